set ::env(FROM) 3_place
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
source $::env(FLOW_DIR)/lib/clock_trunks.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# SRAM clock pins leave the tree builder and hang on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dsc_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend sram_clocks [list $iterm [scan_clock_root $iterm 1]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# buffers between a net and its clock port
proc clock_depth {net} {
  set depth 0
  while {$net ne "NULL" && $depth < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

# each SRAM clock pin joins an ungated leaf net of its own clock with room under the fanout limit: of the leaves
# within sram_clock_reach of the nearest one, the one with the fewest buffers above it, because the read path
# from the SRAM binds and a deeper leaf starts it later
foreach pair $sram_clocks {
  lassign $pair iterm root_port
  lassign [$iterm getAvgXY] found x y
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set register ""
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr sinks
        if {[string match sg13g2_sdf* [[[$other getInst] getMaster] getName]]} {
          set register $other
        }
      }
    }
    if {$driver eq "" || $register eq "" || $sinks >= 8} {
      continue
    }
    lassign [$driver getLocation] dx dy
    if {[scan_clock_root $register 1] eq $root_port} {
      lappend leaves [list $net [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
  }
  if {$leaves eq {}} {
    error "no leaf net for [[$iterm getInst] getName]"
  }
  set leaves [lsort -real -index 1 $leaves]
  set reach [expr {[lindex $leaves 0 1] + $sram_clock_reach * [$block getDbUnitsPerMicron]}]
  set best ""
  set best_depth 0
  foreach leaf $leaves {
    lassign $leaf net distance
    if {$distance > $reach} {
      break
    }
    set depth [clock_depth $net]
    if {$best eq "" || $depth < $best_depth} {
      set best $net
      set best_depth $depth
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]

  # where a level gives the SRAM a buffer of its own, that buffer hangs beside the leaf buffer, so that the
  # SRAM's pin and wire load no leaf
  set upper ""
  if {[info exists sram_clock_buffer]} {
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set upper [[[$other getInst] findITerm A] getNet]
      }
    }
    if {$upper ne "" && [llength [$upper getITerms]] > 8} {
      set upper ""
    }
  }
  if {$upper eq ""} {
    $iterm connect $best
    puts "clock: $pin_name on [$best getName]"
    continue
  }
  $iterm connect $upper
  set dbu [$block getDbUnitsPerMicron]
  regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _ label
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_$label -net_name clknet_$label]
  [$iterm getNet] setSigType CLOCK
  set_dont_touch $buffer
  puts "clock: $pin_name behind a buffer on [$upper getName]"
}

# partition clock pins come later than the tree aims, so that the partitions' own trees end among the level's
# registers
if {[info exists partition_clock_buffers]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "dsc_part"} {
      continue
    }
    set name [$inst getName]
    lassign [[$inst findITerm clk_core] getAvgXY] found x y
    set stage 0
    foreach cell $partition_clock_buffers {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk_core] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock_delay$stage -net_name ${name}_clock_delay$stage]
      [[$inst findITerm clk_core] getNet] setSigType CLOCK
      set_dont_touch $buffer
      incr stage
    }
    puts "clock: $name/clk_core behind $stage buffers"
  }
}

source $::env(FLOW_DIR)/lib/spare_clocks.tcl

# trunk rule
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
set trunks [clock_trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk nets on $trunk_layers with the double rule"

# port budgets follow the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/read_constraints.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(OUT)/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $::env(OUT)/4_cts.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT)/4_cts.odb
write_def $::env(OUT)/4_cts.def
