# connectivity of a netlist or a database, one line an instance, for the cone patch
source $::env(FLOW_DIR)/lib/kit.tcl
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(DUMP_DB)
}

set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
foreach inst [$block getInsts] {
  set line [list inst [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend line "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $out [join $line \t]
}
close $out
