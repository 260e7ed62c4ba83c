proc stop {message} {
  puts "CLOCK TRUNKS FAIL: $message"
  exit 1
}

# views and layout
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lefs [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
  lappend lefs $::env(PART_LEF)
}
foreach name {DEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $lefs $::env(DEF)] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
  set command [expr {$path eq $::env(DEF) ? "read_def" : "read_lef"}]
  if {[catch {$command $path} message]} {
    stop "cannot read $path: $message"
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trunk_layers {Metal4 Metal5}

# a wire whose two ends lie within this distance of a pin of its net counts as pin access, which covers
# the via stack and the short jogs on Metal1 to Metal3 that the router needs to reach a cell pin or a port
set stub_um 2.5
set stub_reach [expr {round($stub_um * $dbu)}]

# trunk nets, from the clock ports through buffers and clock gates
set clock_ports {clk_core clk_link}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
set queue {}
set roots {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
    lappend roots $port
  }
}
if {![llength $queue]} {
  stop "none of the clock ports $clock_ports is in $::env(DEF)"
}

set trunks {}
array set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # a partition's clock pin leads on to its own tree, so the net into it is still trunk
    if {[$master isBlock] && [$master getName] eq "dsc_part"} {
      continue
    }
    if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} {
      set leaf 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  if {!$leaf} {
    lappend trunks $net
  }
}
if {![llength $trunks]} {
  stop "no clock trunk net below $clock_ports"
}

proc near_pin {boxes reach x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left - $reach && max($x0, $x1) <= $right + $reach &&
        min($y0, $y1) >= $bottom - $reach && max($y0, $y1) <= $top + $reach} {
      return 1
    }
  }
  return 0
}

# the drawn rectangle of a path piece: the width across it, and at each end the given extension or half the width
proc drawn_shape {x0 y0 ext0 x1 y1 ext1 width} {
  set half [expr {$width / 2}]
  if {$ext0 eq ""} {
    set ext0 $half
  }
  if {$ext1 eq ""} {
    set ext1 $half
  }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
  }
  if {$y0 == $y1} {
    return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
  }
  return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

proc add {name key value} {
  upvar $name lengths
  if {![info exists lengths($key)]} {
    set lengths($key) 0
  }
  set lengths($key) [expr {$lengths($key) + $value}]
}

set rows {}
set exempt {}
set longest_all 0
set longest_free_all 0
set covered_all 0
set failed {}
set total_wire 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set name [$net getName]
  set problems {}

  # the net's own rule
  set rule [$net getNonDefaultRule]
  set rule_text none
  if {$rule eq "NULL"} {
    lappend problems "no non-default rule"
  } else {
    set parts {}
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend problems "rule has no $layer_name"
        continue
      }
      set width [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      lappend parts "$layer_name [um $width]/[um $spacing]"
      if {$width < 2 * [$layer getWidth]} {
        lappend problems "rule width [um $width] on $layer_name"
      }
      if {$spacing < 2 * [$layer getSpacing]} {
        lappend problems "rule spacing [um $spacing] on $layer_name"
      }
    }
    set rule_text "[$rule getName] [join $parts {, }]"
  }

  # wires segment by segment, where a path without a rule has the layer's default width (TAPER in the DEF)
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  array unset wire
  array unset stubs
  array unset narrow
  array unset ruled_shapes
  set narrow_pieces {}
  set covered_pieces 0
  set loose_patches 0
  set longest_stub 0
  set longest_free 0
  set narrowest ""
  set wire_db [$net getWire]
  if {$wire_db eq "NULL"} {
    lappend problems "not routed"
  } else {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire_db
    set last ""
    set last_ext ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set ruled 0
        set last ""
        set last_ext ""
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set width [[$decoder getRule] getWidth]
        set ruled 1
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set given [$decoder getPoint]
        set point [lrange $given 0 1]
        set ext [expr {[llength $given] > 2 ? [lindex $given 2] : ""}]
        if {$last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          set layer_name [$layer getName]
          set shape [drawn_shape $x0 $y0 $last_ext $x1 $y1 $ext $width]
          if {$length > 0 && $layer_name in $trunk_layers && $width >= 2 * [$layer getWidth]} {
            lappend ruled_shapes($layer_name) $shape
          }
          if {$length > 0 && [near_pin $boxes $stub_reach $x0 $y0 $x1 $y1]} {
            add stubs $layer_name $length
            set longest_stub [expr {max($longest_stub, $length)}]
            if {$layer_name ni $trunk_layers || $width < 2 * [$layer getWidth]} {
              set longest_free [expr {max($longest_free, $length)}]
            }
          } elseif {$length > 0} {
            add wire $layer_name $length
            if {$layer_name in $trunk_layers && $width < 2 * [$layer getWidth]} {
              lappend narrow_pieces [list $layer_name $width $length $shape]
            } elseif {$narrowest eq "" || $width < $narrowest} {
              set narrowest $width
            }
          }
        }
        set last $point
        set last_ext $ext
      } elseif {$op == $odb::dbWireDecoder_RECT && $last ne ""} {
        # a patch has no length of its own, so it counts only where it is not at a pin
        lassign $last x0 y0
        if {![near_pin $boxes $stub_reach $x0 $y0 $x0 $y0]} {
          incr loose_patches
        }
      }
    }
  }

  # a narrow piece whose drawn shape lies wholly inside the drawn shape of one ruled piece of the net on the same
  # layer adds no narrow metal (the router can write a few nanometres beside a via at the default width inside
  # the wide wire); it is counted apart, and any other narrow piece breaks the rule
  foreach piece $narrow_pieces {
    lassign $piece layer_name width length shape
    set inside 0
    if {[info exists ruled_shapes($layer_name)]} {
      foreach wide $ruled_shapes($layer_name) {
        if {[lindex $shape 0] >= [lindex $wide 0] && [lindex $shape 1] >= [lindex $wide 1] &&
            [lindex $shape 2] <= [lindex $wide 2] && [lindex $shape 3] <= [lindex $wide 3]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      incr covered_pieces
      incr covered_all
      continue
    }
    add narrow "$layer_name at [um $width] um" $length
    if {$narrowest eq "" || $width < $narrowest} {
      set narrowest $width
    }
  }

  set layer_text {}
  foreach layer_name [lsort [array names wire]] {
    lappend layer_text "$layer_name [um $wire($layer_name)]"
    if {$layer_name in $trunk_layers} {
      set total_wire [expr {$total_wire + $wire($layer_name)}]
    } else {
      lappend problems "[um $wire($layer_name)] um on $layer_name"
    }
  }
  foreach key [lsort [array names narrow]] {
    lappend problems "[um $narrow($key)] um on $key"
  }
  if {$loose_patches} {
    lappend problems "$loose_patches patches away from pins"
  }
  set stub_text {}
  set stub_total 0
  foreach layer_name [lsort [array names stubs]] {
    lappend stub_text "$layer_name [um $stubs($layer_name)]"
    set stub_total [expr {$stub_total + $stubs($layer_name)}]
  }
  set longest_all [expr {max($longest_all, $longest_stub)}]
  set longest_free_all [expr {max($longest_free_all, $longest_free)}]

  # a net whose whole wire is pin access, such as a clock gate driving the buffer in the next row, has no
  # trunk wire for the rule to govern; it is listed apart with its lengths
  if {$wire_db ne "NULL" && ![llength $layer_text] && ![llength $problems]} {
    lappend exempt [list $name [join $stub_text {, }] [um $stub_total] [um $longest_stub] $rule_text]
    continue
  }
  if {$wire_db ne "NULL" && ![llength $layer_text]} {
    lappend problems "no wire beyond the pin stubs"
  }
  set verdict ok
  if {$covered_pieces} {
    set verdict "ok, $covered_pieces narrow inside ruled wire"
  }
  if {[llength $problems]} {
    set verdict "FAIL [join $problems {, }]"
    lappend failed "$name: [join $problems {, }]"
  }
  if {$narrowest ne ""} {
    set narrowest [um $narrowest]
  }
  lappend rows [list $name [join $layer_text {, }] [join $stub_text {, }] $narrowest $rule_text $verdict]
}

# hand-off table
proc table_line {row widths} {
  set cells {}
  foreach cell $row width $widths {
    if {$cell eq ""} {
      set cell -
    }
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

proc write_table {report heading rows} {
  set widths {}
  for {set column 0} {$column < [llength $heading]} {incr column} {
    set width [string length [lindex $heading $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set border [join [lmap width $widths {string repeat = $width}] "  "]
  puts $report $border
  puts $report [table_line $heading $widths]
  puts $report $border
  foreach row $rows {
    puts $report [table_line $row $widths]
  }
  puts $report $border
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Clock trunks of [$block getName]"
puts $report ""
puts $report "The trunk nets run from [join $roots { and }] to the last net that reaches no register, latch or SRAM clock pin; nets into partition clock pins are trunk."
puts $report "Every wire of a trunk net must lie on [join $trunk_layers { and }] at twice the default width, under a rule with twice the default spacing."
puts $report "Pin access is exempt: a wire piece whose two ends lie within $stub_um um of a pin of its net (pin stubs, on any layer and at any width). Vias are not counted."
puts $report "The longest pin access piece is [um $longest_all] um, and the longest off Metal4 and Metal5 or below twice the default width is [um $longest_free_all] um."
puts $report "The rule judges drawn metal: $covered_all pieces written at the default width lie wholly inside the drawn shape of a ruled piece of their net on the same layer, add no narrow metal and are not counted."
puts $report ""
write_table $report {net {wire by layer (um)} {pin stubs (um)} {narrowest (um)} {rule, width/spacing (um)} verdict} $rows
puts $report ""
puts $report "Nets made of pin access only ([llength $exempt]), listed apart"
puts $report ""
if {[llength $exempt]} {
  write_table $report {net {pin stubs (um)} {total (um)} {longest piece (um)} {rule, width/spacing (um)}} $exempt
} else {
  puts $report "none"
}
close $report

set count [llength $trunks]
if {[llength $failed]} {
  puts "CLOCK TRUNKS FAIL: [llength $failed] of $count trunk nets off the rule ([llength $exempt] of pin access only), [join [lrange $failed 0 3] {; }] (table in $::env(REPORT))"
  exit 1
}
puts "CLOCK TRUNKS PASS: $count trunk nets, [um $total_wire] um on [join $trunk_layers { and }] at double width and spacing, [llength $exempt] nets of pin access only, longest pin access piece [um $longest_all] um, [um $longest_free_all] um off the rule's layers or width, $covered_all narrow pieces inside ruled wire (table in $::env(REPORT))"
