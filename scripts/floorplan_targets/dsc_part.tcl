# outline: 1.5:1 at 52 percent of the core with cells and SRAMs
set ratio [expr {$die_w / $die_h}]
if {abs($ratio - 1.5) <= 0.015} {
  pass "aspect ratio [format %.3f $ratio]"
} else {
  fail "aspect ratio [format %.3f $ratio], expected 1.5"
}
if {$utilization >= 0.45 && $utilization <= 0.53} {
  pass "utilization [format %.3f $utilization] at placement"
} else {
  fail "utilization [format %.3f $utilization] outside 0.45 to 0.53 at placement"
}

# SRAMs: two rows on the long edges, north R0 and south MX
set north 0
set south 0
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMax] == [$core yMax] && $orient eq "R0"} {
    incr north
  } elseif {[$box yMin] == [$core yMin] && $orient eq "MX"} {
    incr south
  } else {
    fail "SRAM [$inst getName] at [um [$box xMin]] [um [$box yMin]] $orient is off its row"
  }
}
if {$north == 2 && $south == 2} {
  pass "SRAM rows: two R0 on the north edge, two MX on the south edge"
} else {
  fail "SRAM rows: $north north, $south south"
}

# keep-out: no cell within the halo of an SRAM
set halo [expr {int($sram_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $sram_halo um of an SRAM"
} else {
  fail "$intruders cells within $sram_halo um of an SRAM"
}

# pins: south edge, in the channel between the south SRAMs, on Metal2 and Metal4
set south_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $macros {expr {[$inst getOrient] eq "MX" ? $inst : [continue]}}]]
set channel_x0 [[[lindex $south_macros 0] getBBox] xMax]
set channel_x1 [[[lindex $south_macros 1] getBBox] xMin]
set bad_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  lassign $box layer x0 y0 x1 y1
  if {[pin_side $box] ne "bottom" || $x0 < $channel_x0 || $x1 > $channel_x1 || $layer ni $pin_layers} {
    fail "pin [$bterm getName] on $layer at [um $x0] [um $y0] is off the feed-through channel"
    incr bad_pins
  }
}
if {$bad_pins == 0} {
  pass "every signal pin on the south edge between [um $channel_x0] and [um $channel_x1] um, on $pin_layers"
}
