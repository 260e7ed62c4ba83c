# checks of a placed level: constraints, macros and supplies
set ::env(FROM) 2_global_place
source $::env(FLOW_DIR)/lib/open.tcl
set block [ord::get_db_block]
set failures 0

# constraints: every endpoint timed, nothing unclocked, no loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  puts "FAIL constraints: check_setup reports problems"
  incr failures
} else {
  puts "ok   constraints: check_setup is clean"
}

# macros: inside the core, on the manufacturing grid, no overlap
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "ok   [llength $macros] macros checked"

# supplies: every supply pin on its net, each net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 0} {
  incr failures
} else {
  puts "ok   every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply net $net: $message"
    incr failures
  } else {
    puts "ok   supply net $net is in one piece"
  }
}

if {$failures > 0} {
  puts "PLACED CHECKS FAILED: $failures"
  exit 1
}
puts "PLACED CHECKS PASSED"
