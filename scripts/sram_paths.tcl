proc stop {message} {
  puts "SRAM PATHS FAIL: $message"
  exit 1
}

foreach name {DESIGN CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "no corner $corner, only slow and fast"
  }
}
set libs [list $kit_dir/sg13g2_stdcell_$cell_corner.lib \
  $kit_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
  lappend libs $::env(PART_LIB)
}
foreach path [concat $libs $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# routed netlist, its extracted parasitics and the functional constraints after the tree
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  stop "cannot read $::env(NETLIST): $message"
}
if {[catch {link_design $::env(DESIGN)} message]} {
  stop "cannot link $::env(DESIGN): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
  stop "no SRAM in $::env(DESIGN)"
}

# hold at every timed input pin, and setup of every path from a DOUT pin
set rows {}
set failures {}
foreach sram $srams {
  set name [get_full_name $sram]
  set hold ""
  set hold_pin ""
  set timed 0
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    incr timed
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
      set hold_pin [get_name $pin]
    }
  }
  if {!$timed} {
    lappend failures "$name has no timed input pin"
    continue
  }
  set douts [get_pins -of_objects $sram -filter "direction == output"]
  set setup ""
  set setup_pin ""
  foreach pin $douts {
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
        set setup_pin [get_name $pin]
      }
    }
  }
  if {$setup eq ""} {
    lappend failures "$name has no timed DOUT path"
    continue
  }
  lappend rows [format "%-48s %4d inputs  hold %7.3f ns at %-12s  DOUT setup %7.3f ns at %s" \
    $name $timed $hold $hold_pin $setup $setup_pin]
  if {$hold < 0} {
    lappend failures [format "hold %.3f ns at %s/%s" $hold $name $hold_pin]
  }
  if {$setup < 0} {
    lappend failures [format "DOUT setup %.3f ns at %s/%s" $setup $name $setup_pin]
  }
}

puts "SRAM paths of $::env(DESIGN) in func at $corner:"
foreach row $rows {
  puts "  $row"
}
if {[llength $failures]} {
  puts "SRAM PATHS FAIL at $corner: [join $failures {; }]"
  exit 1
}
puts "SRAM PATHS PASS at $corner: [llength $rows] SRAMs, hold and DOUT setup met"
