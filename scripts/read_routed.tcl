proc stop {message} {
  puts "$::verdict FAIL: $message"
  exit 1
}

foreach name {DESIGN MODE CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# the SRAMs have no -40 C view, so the fast corner takes their -55 C one as sign-off does
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "no corner $corner, only slow, typ and fast"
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

# routed netlist and the extraction that sign-off timed
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  stop "cannot read $::env(NETLIST): $message"
}
if {[catch {link_design $design} message]} {
  stop "cannot link $design: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "cannot read $::env(SPEF): $message"
}
