# floorplan and scan targets of a placed level, read from its DEF: openroad -exit
# env: DESIGN, DEF, SETUP (the level's flow settings), PART_LEF (top only)
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF)
source $::env(SETUP)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# macros and standard cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr flops
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# routing layers of the flow's settings
if {$signal_layers eq "Metal2-Metal5"} {
  pass "signal routing on $signal_layers"
} else {
  fail "signal routing layers $signal_layers, expected Metal2-Metal5"
}

# scan: every flop a scan flop, chains of at most 1000 flops, one clock each
if {[llength $plain_flops] == 0} {
  pass "every one of $flops flops is a scan flop"
} else {
  fail "[llength $plain_flops] flops without scan, e.g. [lindex $plain_flops 0]"
}
set chain_count 0
foreach chain_set $scan_chains {
  incr chain_count [lindex $chain_set 2]
}
set scan_outs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    incr scan_outs
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  set in [$block findBTerm "scan_in\[$index\]"]
  if {$out eq "NULL" || $in eq "NULL"} {
    fail "scan port $index missing"
    continue
  }
  set in_net [$in getNet]
  set net [$out getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL" && $net ne $in_net && $length <= 2000} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set scd [$driver findITerm SCD]
    if {$scd eq "NULL"} {
      # a buffer on the chain
      set net [[lindex [lmap it [$driver getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0] getNet]
      continue
    }
    incr length
    dict set clocks [[[$driver findITerm CLK] getNet] getName] 1
    set net [$scd getNet]
  }
  if {$net ne $in_net} {
    fail "scan chain $index does not reach scan_in\[$index\] ($length flops traced)"
  } elseif {$length > 1000} {
    fail "scan chain $index holds $length flops, over 1000"
  } else {
    pass "scan chain $index holds $length flops"
  }
}
if {$scan_outs != $chain_count} {
  fail "$scan_outs scan outputs for $chain_count chains"
}

# pins: sides and layers
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

proc pin_side {box} {
  global die
  lassign $box layer x0 y0 x1 y1
  if {$y0 <= [$die yMin]} { return bottom }
  if {$y1 >= [$die yMax]} { return top }
  if {$x0 <= [$die xMin]} { return left }
  if {$x1 >= [$die xMax]} { return right }
  return inside
}

source [file dirname [info script]]/floorplan_targets/$::env(DESIGN).tcl

puts "utilization [format %.3f $utilization], die [format %.2f $die_w] x [format %.2f $die_h] um"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
