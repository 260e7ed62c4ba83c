proc stop {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

foreach name {DESIGN MODE CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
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
set slew_limit 0.5

foreach path [concat $libs $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# routed netlist and its extracted parasitics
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

# the mode's constraints after the tree, with the grade's derates of this corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  stop "$mode defines no clock"
}

# every pin of the clock network: ports, buffers, clock gates, register, SRAM and partition clock pins
set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {$source ni $pins} {
      lappend pins $source
    }
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  stop "no clock pin in $::env(DESIGN)"
}

# an unannotated clock net would be timed without its wire (the tree's dummy loads drive no net and are left out)
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
set bare {}
foreach pin $pins {
  if {[dict exists $unannotated [get_full_name $pin]] && ([$pin is_top_level_port] || [$pin net] ne "NULL")} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  stop "[llength $bare] clock nets have no parasitics in $::env(SPEF), e.g. [lindex $bare 0]"
}

set measured {}
foreach pin $pins {
  lappend measured [list [get_property $pin slew_max] [get_full_name $pin]]
}
set measured [lsort -real -decreasing -index 0 $measured]
set over 0
foreach entry $measured {
  if {[lindex $entry 0] > $slew_limit} {
    incr over
  }
}

puts "worst clock-path slew in $mode at $corner:"
foreach entry [lrange $measured 0 9] {
  lassign $entry slew name
  puts [format "  %6.3f ns  %s" $slew $name]
}

lassign [lindex $measured 0] worst worst_pin
set figures [format "%d clock pins, worst %.3f ns at %s" [llength $measured] $worst $worst_pin]
if {$over} {
  puts "CLOCK SLEW FAIL in $mode at $corner: $over pins over $slew_limit ns, $figures"
  exit 1
}
puts "CLOCK SLEW PASS in $mode at $corner: $figures, none over $slew_limit ns"
