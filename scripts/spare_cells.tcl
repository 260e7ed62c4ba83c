proc stop {message} {
  puts "SPARE CELLS FAIL: $message"
  exit 1
}

set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach name {DEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set lefs [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
  lappend lefs $::env(PART_LEF)
}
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
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set distance_limit 150.0
set narrow_rows 60.0
set spare_share 0.01

# registers held to the distance rule, by unit
switch -- $level {
  dsc_part {
    set units {u_seq.* u_park.* u_span.u_delay.*}
  }
  dsc_top {
    set units {u_merge.* u_drain.* u_stage.*}
  }
  default {
    stop "unknown level $level"
  }
}

# every group holds one of each kind, and buffers of two strengths
set kinds {sg13g2_inv_* sg13g2_nand2_* sg13g2_nor2_* sg13g2_and2_* sg13g2_or2_* sg13g2_mux2_* sg13g2_buf_*
  sg13g2_sdfrbp* sg13g2_tiehi sg13g2_tielo}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# census
set functional 0
set physical 0
set diodes 0
set macros 0
set registers {}
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_g([0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    incr physical
  } elseif {$master eq "sg13g2_antennanp"} {
    incr diodes
  } else {
    incr functional
    if {[regexp {^sg13g2_s?df} $master]} {
      foreach pattern $units {
        if {[string match $pattern $name]} {
          lappend registers $inst
          break
        }
      }
    }
  }
}

# groups: the mix, held in place, inputs on the group's own ties but for a flop's clock, outputs open
set failures 0
set spares 0
set ties 0
set places {}
set rows {}
dict for {group members} $groups {
  set masters [lmap inst $members {[$inst getMaster] getName}]
  foreach kind $kinds {
    if {[llength [lsearch -all -glob $masters $kind]] == 0} {
      puts "FAIL group $group holds no $kind"
      incr failures
    }
  }
  if {[llength [lsort -unique [lsearch -all -inline -glob $masters sg13g2_buf_*]]] < 2} {
    puts "FAIL group $group holds no buffers of two strengths"
    incr failures
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      incr ties
    } else {
      incr spares
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      puts "FAIL $name is [$inst getPlacementStatus], not fixed"
      incr failures
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || $master in {sg13g2_tiehi sg13g2_tielo}} {
          continue
        }
        puts "FAIL $name/$pin drives [$net getName]"
        incr failures
        continue
      }
      set tied 0
      if {$pin eq "CLK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}
              && [string match spare_g${group}_* [$driver getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        puts "FAIL $name/$pin is not on a tie cell of group $group"
        incr failures
      }
    }
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    lassign [$inst getLocation] left bottom
    lappend rows [list [$inst getName] $master [um $left] [um $bottom] $group]
  }
  lappend places [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# hand-off report
set report [open $::env(REPORT) w]
puts $report [format "%-28s %-18s %10s %10s %6s" instance cell x_um y_um group]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [format "%-28s %-18s %10s %10s %6s" {*}$row]
}
close $report

# count
set needed [expr {int(ceil($spare_share * $functional))}]
puts "census: $functional functional cells, $spares spare cells and $ties spare ties in [dict size $groups] groups,\
  $physical fill cells, $diodes diodes, $macros macros"
if {$spares < $needed} {
  puts "FAIL $spares spare cells, under 1 % of $functional functional cells ($needed)"
  incr failures
} else {
  puts "ok   $spares spare cells, [format %.2f [expr {100.0 * $spares / $functional}]] % of $functional functional cells"
}

# distance; a register in rows too narrow for a group is listed, not failed
set far 0
set excepted 0
set worst 0
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest 1e12
  foreach place $places {
    lassign $place group gx gy
    set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
  }
  if {$nearest <= $distance_limit * $dbu} {
    set worst [expr {max($worst, $nearest)}]
    continue
  }
  set row_width ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row_width [expr {([$box xMax] - [$box xMin]) / $dbu}]
    }
  }
  set distance [expr {[dict size $groups] ? "[um $nearest] um from the nearest group" : "no group"}]
  if {$row_width ne "" && $row_width < $narrow_rows} {
    incr excepted
    puts "except [$inst getName] at ([um $x], [um $y]): $distance, in rows [format %.2f $row_width] um wide"
    continue
  }
  incr far
  if {$far <= 10} {
    puts "FAIL [$inst getName] at ([um $x], [um $y]): $distance"
  }
}
if {$far > 0} {
  puts "FAIL $far of [llength $registers] registers of $units lie over $distance_limit um from a group"
  incr failures
} else {
  puts "ok   [llength $registers] registers of $units within $distance_limit um of a group\
    (farthest [um $worst] um), $excepted in narrow rows"
}

if {$failures > 0} {
  puts "SPARE CELLS FAIL: $level, $failures failures"
  exit 1
}
puts "SPARE CELLS PASS: $level, $spares spares in [dict size $groups] groups"
