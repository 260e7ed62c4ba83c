proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach name {CORNER TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC} {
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
    set role slow
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set role typical
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set role fast
  }
  default {
    stop "no corner $corner, only slow, typ and fast"
  }
}
set libs [list $kit_dir/sg13g2_stdcell_$cell_corner.lib \
  $kit_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
set instances {u_part0 u_part1 u_part2 u_part3}
set skew_limit 0.8
set insertion_limit 5.1

foreach path [concat $libs $::env(PART_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
}

# the top linked with the partition's own netlist as hierarchy
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
foreach netlist [list $::env(PART_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "cannot read $netlist: $message"
  }
}
if {[catch {link_design dsc_top} message]} {
  stop "cannot link dsc_top: $message"
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "dsc_part"} {
    stop "no partition $instance in the top"
  }
  if {![get_property [get_cells $instance] is_hierarchical]} {
    stop "$instance is linked as a black box, not from $::env(PART_NETLIST)"
  }
}

# parasitics of each level, the partition's once for every instance
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "cannot read $::env(TOP_SPEF): $message"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $::env(PART_SPEF)} message]} {
    stop "cannot read $::env(PART_SPEF) for $instance: $message"
  }
}

# the top's constraints after the tree, with the grade's derates of this corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# every clock net needs its wire from one of the two levels (the tree's dummy loads drive no net and are left out)
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
set bare {}
foreach pin [get_pins -hierarchical *] {
  if {[dict exists $unannotated [get_full_name $pin]] && [sta::is_clock $pin] && [$pin net] ne "NULL"} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  stop "[llength $bare] clock nets without parasitics, e.g. [lindex $bare 0]"
}

# worst slack first, which also brings every arrival up to date
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failures {}
set figures {}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}

# clock arrival at every register clock pin, partitions included
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set inside 0
  set untimed 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    # a two-port SRAM lists both of its clock pins under either clock
    if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late_path eq "NULL" || $early_path eq "NULL"} {
      incr untimed
      continue
    }
    lappend late [sta::time_sta_ui [$late_path arrival]]
    lappend early [sta::time_sta_ui [$early_path arrival]]
    if {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
      incr inside
    }
  }
  if {$untimed} {
    lappend failures "$untimed clock pins of $name without an arrival"
  }
  if {![llength $late]} {
    lappend failures "$name reaches no register"
    continue
  }
  # skew is the wider spread of the late or of the early arrivals, because mixing the two would count
  # the grade's derates as skew
  set late [lsort -real $late]
  set early [lsort -real $early]
  set insertion [lindex $late end]
  set skew [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]
  lappend figures [format "%s skew %.3f insertion %.3f ns over %d pins, %d in the partitions" \
    $name $skew $insertion [llength $late] $inside]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.1f" $name $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns over %.1f" $name $insertion $insertion_limit]
  }
}
if {![llength $figures]} {
  stop "no clock reaches a register"
}
lappend figures [format "setup %.3f hold %.3f ns" $setup $hold]

report_clock_latency
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

if {[llength $failures]} {
  puts "FLAT TIMING FAIL at $corner: [join $failures {, }] ([join $figures {; }])"
  exit 1
}
puts "FLAT TIMING PASS at $corner: [join $figures {; }]"
