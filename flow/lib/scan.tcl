# scan: swap every flop for its scan twin, then stitch chains by location

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    $new setLocation {*}$location
    $new setOrient $orient
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# the clock port behind a flop, through clock gates and buffers; with gated set, 1 is appended when
# the way passes a clock gate
proc scan_clock_root {iterm {gated 0}} {
  set through_gate 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$gated ? [list [$bterm getName] $through_gate] : [$bterm getName]}]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set through_gate 1
    }
    set next ""
    foreach input [$driver getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && $pin in {CLK A}} {
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# chains: a list of {clock_port first_chain_index chain_count}
proc scan_stitch {chains band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($band_um * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $root [list $row $key $inst]
  }
  set total 0
  foreach chain_set $chains {
    lassign $chain_set clock first count
    if {![dict exists $flops $clock]} {
      error "scan: no flops on clock $clock"
    }
    set ordered [lsort -integer -index 1 [dict get $flops $clock]]
    set ordered [lsort -integer -index 0 $ordered]
    dict unset flops $clock
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      if {[llength $members] == 0} {
        error "scan: chain $index is empty"
      }
      # a chain must not end on a synchronizer's first stage: the last member that is none goes to the end,
      # since a multi-bit synchronizer's first stages stand side by side
      set keep [llength $members]
      while {$keep > 0 && [string match *stage1* [[lindex $members [expr {$keep - 1}] 2] getName]]} {
        incr keep -1
      }
      if {$keep > 0 && $keep < [llength $members]} {
        set moved [lindex $members [expr {$keep - 1}]]
        set members [concat [lreplace $members [expr {$keep - 1}] [expr {$keep - 1}]] [list $moved]]
      }
      set previous [scan_port_net $block "scan_in\[$index\]"]
      foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          $q connect $previous
        }
      }
      # the RTL ties each scan output to its input; that net now carries scan_in alone
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      set in_net [scan_port_net $block "scan_in\[$index\]"]
      if {$old ne "NULL" && $old ne $in_net && [llength [$old getBTerms]] == 0} {
        set sinks [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] == 0} {
          # drop the buffer that synthesis put on the tie
          foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
              odb::dbInst_destroy $inst
            }
          }
          odb::dbNet_destroy $old
        }
      }
      if {[$in_net getName] ne "scan_in\[$index\]" && [$block findNet "scan_in\[$index\]"] eq "NULL"} {
        $in_net rename "scan_in\[$index\]"
      }
      puts "scan: chain $index on $clock holds [llength $members] flops"
      incr total [llength $members]
    }
  }
  if {[dict size $flops] > 0} {
    error "scan: flops left on clocks [dict keys $flops]"
  }
  return $total
}
