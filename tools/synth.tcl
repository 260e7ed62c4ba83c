set_thread_count $::env(SYNTH_THREADS)

# slow corner, with the cells first because the first library sets the units
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(SYNTH_MACROS) {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}

# wires from the process rather than the library's wire load model
read_lef -tech [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef -library [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach macro $::env(SYNTH_MACROS) {
    read_lef -library [file join $kit sg13g2_sram lef $macro.lef]
}

# scan flops are left to the scan step, which swaps every flop, and delay cells to hold repair
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*}

# every register of the RTL keeps its name and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# module borders are kept only to count cells by module, and the netlist is written flat
set_keep_hierarchy -all -across

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
}
set include rtl
if {[info exists ::env(SYNTH_INCLUDE)]} {
    set include $::env(SYNTH_INCLUDE)
}
read_rtl -top $::env(SYNTH_TOP) -include $include {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design

# instantiated clock gates stay, also those whose enable is constant
set gates {}
foreach cell [get_cells -hierarchical u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

set out $::env(SYNTH_OUT)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages [file join $out stages]

report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells_by_module.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 30 -digits 3 > [file join $out paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out limits.txt]
write_netlist -flat -paths [file join $out synth.v]

# cells and flops by instance of the top, from the flat netlist
set cells [dict create]
set flops [dict create]
set netlist [open [file join $out synth.v]]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?([^\s(]+)\s+\($} $line -> master name]} {
        continue
    }
    set unit [regsub {\[\d+\]$} [lindex [split $name .] 0] {[*]}]
    if {[llength [split $name .]] == 1 && [regexp {^(sg13g2|RM)_} $master]} {
        set unit (top)
    }
    dict incr cells $unit
    dict incr flops $unit [regexp {^sg13g2_(s?df|dll)} $master]
}
close $netlist
set summary [open [file join $out cells_by_instance.txt] w]
puts $summary [format "%8s %8s  %s" cells flops instance]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    puts $summary [format "%8d %8d  %s" $count [dict get $flops $unit] $unit]
}
close $summary
