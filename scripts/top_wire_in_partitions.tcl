proc stop {message} {
  puts "TOP WIRE FAIL: $message"
  exit 1
}

set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach name {DEF PART_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set lefs [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $::env(PART_LEF)]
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4 TopVia1}

# a top wire may enter a partition only to land on a pin of its own net; 0.6 um round the pin takes the wire's
# line end and a trunk's double width on the pin, but not a second wire beside it (0.2 um wide at 0.21 um)
set access_um 0.6
set access [expr {round($access_um * $dbu)}]

# partition outlines and the pins of each net on them
set partitions {}
array set outline {}
array set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_part"} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    stop "$name is not placed"
  }
  lappend partitions $name
  set box [$inst getBBox]
  set outline($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins([$net getName]) [list $name [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions in $::env(DEF), expected 4"
}

# interval of a centre line [low, high] at a fixed cross position that lies in a box, grown by half the width
proc inside {low high cross half box horizontal} {
  lassign $box x0 y0 x1 y1
  if {!$horizontal} {
    lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
  }
  if {$cross <= $y0 - $half || $cross >= $y1 + $half} {
    return {}
  }
  set from [expr {max($low, $x0 - $half)}]
  set to [expr {min($high, $x1 + $half)}]
  if {$to < $from || ($to == $from && $low != $high)} {
    return {}
  }
  return [list $from $to]
}

# length of an interval not covered by a list of intervals
proc uncovered {interval covers} {
  lassign $interval from to
  set left $from
  set length 0
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover low high
    if {$low > $left} {
      set length [expr {$length + min($low, $to) - $left}]
    }
    set left [expr {max($left, $high)}]
    if {$left >= $to} {
      return $length
    }
  }
  return [expr {$length + $to - $left}]
}

foreach part $partitions {
  foreach layer [concat $layers $cuts] {
    set wire($part,$layer) 0
    set vias($part,$layer) 0
  }
}
array set by_net {}

proc add_segment {net_name part layer x0 y0 x1 y1 half} {
  global outline pins wire by_net
  set horizontal [expr {$y0 == $y1 && $x0 != $x1}]
  if {$horizontal} {
    lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0] low high cross
  } else {
    lassign [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $x0] low high cross
  }
  set span [inside $low $high $cross $half $outline($part) $horizontal]
  if {![llength $span] || [lindex $span 0] == [lindex $span 1]} {
    return
  }
  set covers {}
  if {[info exists pins($net_name)]} {
    foreach pin $pins($net_name) {
      if {[lindex $pin 0] ne $part} {
        continue
      }
      set cover [inside {*}$span $cross 0 [lrange $pin 1 4] $horizontal]
      if {[llength $cover]} {
        lappend covers $cover
      }
    }
  }
  set length [uncovered $span $covers]
  if {$length > 0} {
    set wire($part,$layer) [expr {$wire($part,$layer) + $length}]
    set key "$net_name $part"
    set by_net($key) [expr {([info exists by_net($key)] ? $by_net($key) : 0) + $length}]
  }
}

proc add_via {net_name part cut x y} {
  global outline pins vias by_net
  lassign $outline($part) x0 y0 x1 y1
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return
  }
  if {[info exists pins($net_name)]} {
    foreach pin $pins($net_name) {
      lassign $pin name left bottom right top
      if {$name eq $part && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return
      }
    }
  }
  incr vias($part,$cut)
  set key "$net_name $part"
  if {![info exists by_net($key)]} {
    set by_net($key) 0
  }
}

# every signal and clock wire of the top, segment by segment
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire_db [$net getWire]
  if {$wire_db eq "NULL"} {
    continue
  }
  incr nets
  set net_name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire_db
  set last ""
  set half 0
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set cut ""
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
          set cut [$box_layer getName]
        }
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      if {$last ne "" && $cut in $cuts} {
        foreach part $partitions {
          add_via $net_name $part $cut {*}$last
        }
      }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [$layer getName] in $layers && $point ne $last} {
        foreach part $partitions {
          add_segment $net_name $part [$layer getName] {*}$last {*}$point $half
        }
      }
      set last $point
    }
  }
}
if {!$nets} {
  stop "no routed signal net in $::env(DEF)"
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

# length by layer and partition, and vias by cut layer
puts [format "%-8s %12s %12s %12s %12s %12s" layer {*}$partitions total]
set total_wire 0
foreach layer $layers {
  set row {}
  set sum 0
  foreach part $partitions {
    lappend row [um $wire($part,$layer)]
    set sum [expr {$sum + $wire($part,$layer)}]
  }
  set total_wire [expr {$total_wire + $sum}]
  puts [format "%-8s %12s %12s %12s %12s %12s" $layer {*}$row [um $sum]]
}
set total_vias 0
foreach cut $cuts {
  set row {}
  set sum 0
  foreach part $partitions {
    lappend row $vias($part,$cut)
    incr sum $vias($part,$cut)
  }
  incr total_vias $sum
  puts [format "%-8s %12s %12s %12s %12s %12s" $cut {*}$row $sum]
}

# every net with wire or a via inside, longest first
set ranked [lsort -real -decreasing -stride 2 -index 1 [array get by_net]]
foreach {key length} $ranked {
  puts [format "  %-48s %10s um" $key [um $length]]
}

set figures "$nets routed nets, pin access within $access_um um of a pin of the net excepted"
set offenders [expr {[llength $ranked] / 2}]
if {$total_wire > 0 || $total_vias > 0} {
  puts "TOP WIRE FAIL: [um $total_wire] um of top wire and $total_vias vias inside the partition outlines\
    in $offenders pairs of net and partition ($figures)"
  exit 1
}
puts "TOP WIRE PASS: no top wire or via inside the partition outlines ($figures)"
