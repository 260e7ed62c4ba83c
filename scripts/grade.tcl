proc usage {} {
    puts stderr "usage: tclsh scripts/grade.tcl ?-kit DIR? ?-late F? ?-early F? ?-aging F? ?-fast_early F?"
    puts stderr "       ?-data_slew NS? ?-clock_slew NS? ?-fanout N? ?-extra_lib CORNER=FILE ...? OUTPUT"
    exit 2
}

proc refuse {message} {
    puts stderr "grade: refused: $message"
    exit 1
}

# options
set kit ""
if {[info exists env(PDK_ROOT)]} {
    set kit [file join $env(PDK_ROOT) ihp-sg13g2]
}
array set grade {late 1.05 early 0.95 aging 1.06 fast_early 0.97 data_slew 1.0 clock_slew 0.5 fanout ""}
set extra {}
set output ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -glob -- $word {
        -kit { set argv [lassign $argv kit] }
        -extra_lib {
            set argv [lassign $argv pair]
            if {![regexp {^([^=]+)=(.+)$} $pair -> corner file]} usage
            dict lappend extra $corner $file
        }
        -* {
            set key [string range $word 1 end]
            if {![info exists grade($key)] || ![llength $argv]} usage
            set argv [lassign $argv grade($key)]
            if {![string is double -strict $grade($key)]} {
                refuse "-$key takes a number, not '$grade($key)'"
            }
        }
        default {
            if {$output ne ""} usage
            set output $word
        }
    }
}
if {$output eq "" || $kit eq ""} usage

# the grade may only tighten the kit
if {$grade(late) < 1.0} { refuse "late derate $grade(late) is below 1" }
if {$grade(early) > 1.0} { refuse "early derate $grade(early) is above 1" }
if {$grade(aging) < 1.0} { refuse "aging factor $grade(aging) is below 1" }
if {$grade(fast_early) > 1.0} { refuse "fast-corner early derate $grade(fast_early) is above 1" }
foreach key {data_slew clock_slew} {
    if {$grade($key) <= 0.0} { refuse "$key $grade($key) must be above 0" }
}

# the SRAM views have no -40 C corner, so their -55 C view stands in at the fast corner
set corners {
    slow_1p08V_125C {sram slow_1p08V_125C}
    typ_1p20V_25C {sram typ_1p20V_25C}
    fast_1p32V_m40C {sram fast_1p32V_m55C}
}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# library limits and every pin limit, as {cell pin value}
proc read_limits {file} {
    if {[catch {open $file r} channel]} {
        puts stderr "grade: cannot read $file"
        exit 3
    }
    set limits [dict create file $file pins {}]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            dict set limits max_transition $value
        } elseif {[regexp {^\s*default_max_fanout\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            dict set limits max_fanout $value
        } elseif {[regexp {^\s*time_unit\s*:\s*"?([^";]+)} $line -> value]} {
            dict set limits time_unit [string trim $value]
        } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
            dict lappend limits pins [list $cell $pin $value]
        }
    }
    close $channel
    if {![dict exists $limits max_transition]} {
        puts stderr "grade: $file gives no default_max_transition"
        exit 3
    }
    if {![dict exists $limits time_unit] || [dict get $limits time_unit] ne "1ns"} {
        puts stderr "grade: $file is not in ns"
        exit 3
    }
    return $limits
}

# kit limits by corner
set report {}
dict for {corner views} $corners {
    set files [list [file join $kit libs.ref sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
    foreach macro $macros {
        lappend files [file join $kit libs.ref sg13g2_sram lib ${macro}_[dict get $views sram].lib]
    }
    if {[dict exists $extra $corner]} {
        lappend files {*}[dict get $extra $corner]
    }

    set tighter 0
    set least {}
    set fanout ""
    foreach file $files {
        set limits [read_limits $file]
        set kit_slew [dict get $limits max_transition]
        foreach key {data_slew clock_slew} {
            if {$grade($key) > $kit_slew} {
                refuse "$key $grade($key) ns at $corner is above the default_max_transition $kit_slew ns of [file tail $file]"
            }
        }
        if {[dict exists $limits max_fanout]} {
            set value [dict get $limits max_fanout]
            if {$fanout eq "" || $value < $fanout} { set fanout $value }
        }
        # a tighter pin limit stays in force beside the grade, since the timer takes the lower of the two
        foreach entry [dict get $limits pins] {
            lassign $entry cell pin value
            if {$value < $grade(data_slew)} { incr tighter }
            if {![llength $least] || $value < [lindex $least 0]} { set least [list $value $cell/$pin] }
        }
    }
    if {$fanout eq ""} {
        puts stderr "grade: no library of $corner gives default_max_fanout"
        exit 3
    }
    if {$grade(fanout) eq ""} {
        dict set report $corner fanout $fanout
    } elseif {$grade(fanout) > $fanout} {
        refuse "fanout $grade(fanout) at $corner is above the kit's $fanout"
    } else {
        dict set report $corner fanout $grade(fanout)
    }
    dict set report $corner tighter $tighter
    dict set report $corner least $least
}

# one fanout limit for every corner
set fanouts [lsort -real [lmap corner [dict keys $report] { dict get $report $corner fanout }]]
set fanout [format %g [lindex $fanouts 0]]

# aging on the slow cells and the extra cold margin on the fast ones
set late [format %.6g $grade(late)]
set early [format %.6g $grade(early)]
set derates [dict create \
    slow_1p08V_125C [list [format %.6g [expr {$grade(late) * $grade(aging)}]] $late $early $early] \
    typ_1p20V_25C [list $late $late $early $early] \
    fast_1p32V_m40C [list $late $late [format %.6g [expr {$grade(early) * $grade(fast_early)}]] [format %.6g [expr {$grade(early) * $grade(fast_early)}]]]]

set text "# generated by scripts/grade.tcl from the kit's Liberty files, do not edit\n"
append text "\n"
append text "if {!\[info exists ::env(SIGNOFF_CORNER)\]} {\n"
append text "    error \"SIGNOFF_CORNER is not set, so the long-life derates can't be chosen\"\n"
append text "}\n"
append text "switch -- \$::env(SIGNOFF_CORNER) {\n"
dict for {corner values} $derates {
    lassign $values late_cell late_net early_cell early_net
    append text "    $corner {\n"
    append text "        set_timing_derate -late -cell_delay $late_cell\n"
    append text "        set_timing_derate -late -net_delay $late_net\n"
    append text "        set_timing_derate -early -cell_delay $early_cell\n"
    append text "        set_timing_derate -early -net_delay $early_net\n"
    append text "    }\n"
}
append text "    default {\n"
append text "        error \"the long-life grade has no corner \$::env(SIGNOFF_CORNER)\"\n"
append text "    }\n"
append text "}\n"
append text "\n"
append text "set_max_transition [format %g $grade(data_slew)] \[current_design\]\n"
append text "set_max_transition -clock_path [format %g $grade(clock_slew)] \[all_clocks\]\n"
append text "set_max_fanout $fanout \[current_design\]\n"

set channel [open $output w]
puts -nonewline $channel $text
close $channel

dict for {corner values} $derates {
    lassign $values late_cell late_net early_cell early_net
    lassign [dict get $report $corner least] value pin
    puts [format "%-16s late %s cells, %s nets; early %s cells, %s nets; %d pin limits under %g ns, the least %s ns at %s" \
        $corner $late_cell $late_net $early_cell $early_net [dict get $report $corner tighter] $grade(data_slew) $value $pin]
}
puts "wrote $output"
