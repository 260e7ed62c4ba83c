# spare flops: each clock pin leaves its tie for the nearest ungated leaf net of the core clock with room under
# the fanout limit, so that no register stays unclocked; the tree builder never meets the fixed flops, and
# dont_touch is lifted from the flop and its tie net for the move alone
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set register ""
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set register $iterm
      } else {
        incr others
      }
    }
  }
  # leaves that clock an SRAM or a clock gate are balanced against their own short paths, so only leaves of
  # registers alone take a spare
  if {$driver eq "" || $register eq "" || $others > 0 || $sinks >= 8 || [scan_clock_root $register 1] ne {clk_core 0}} {
    continue
  }
  dict set leaves $net [list {*}[$driver getLocation] $sinks]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_dff [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  dict for {net leaf} $leaves {
    lassign $leaf dx dy sinks
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$sinks < 8 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net for [$inst getName]"
  }
  set clock_pin [$inst findITerm CLK]
  set tie [$clock_pin getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $best
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
  incr moved
}
puts "clock: $moved spare flops on leaf nets of clk_core"
