proc stop {message} {
  puts "CHANNELS FAIL: $message"
  exit 1
}

set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach name {DEF PART_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set lefs [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $::env(PART_LEF)]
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set channel_limit 30.0

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

proc by_y {a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}

set partitions {}
set fifos {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dsc_part"} {
    lappend partitions $inst
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend fifos $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions in $::env(DEF), expected 4"
}
if {[llength $fifos] != 2} {
  stop "[llength $fifos] staging FIFO macros in $::env(DEF), expected 2"
}
foreach inst [concat $partitions $fifos] {
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
}

# P0 and P1 north of the spine, P2 and P3 south of it, each pair west to east
set by_height [lsort -command by_y $partitions]
lassign [lsort -command by_x [lrange $by_height 2 3]] p0 p1
lassign [lsort -command by_x [lrange $by_height 0 1]] p2 p3

set failures {}
set figures {}
foreach {label west east} [list P0/P1 $p0 $p1 P2/P3 $p2 $p3] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set names "[$west getName] and [$east getName]"
  if {$y1 <= $y0} {
    lappend failures "$label ($names) do not face each other"
    continue
  }
  set width [expr {($x1 - $x0) / $dbu}]
  lappend figures "$label [um [expr {$x1 - $x0}]] um"
  if {$width <= 0} {
    lappend failures "$label ($names) overlap"
  } elseif {$width > $channel_limit} {
    lappend failures "$label channel [um [expr {$x1 - $x0}]] um over $channel_limit ($names)"
  }

  # a plain channel holds no macro
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend failures "$label channel holds [$inst getName]"
    }
  }
}

# spine between the two pairs, the staging FIFO macros in its east half
set spine_y0 [expr {max([[$p2 getBBox] yMax], [[$p3 getBBox] yMax])}]
set spine_y1 [expr {min([[$p0 getBBox] yMin], [[$p1 getBBox] yMin])}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$spine_y1 <= $spine_y0} {
  lappend failures "no spine between the north and south partitions"
}
set places {}
foreach inst [lsort -command by_x $fifos] {
  set box [$inst getBBox]
  lappend places "[um [$box xMin]] [um [$box yMin]]"
  if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
    lappend failures "[$inst getName] leaves the spine ([um $spine_y0] to [um $spine_y1] um)"
  }
  if {[$box xMin] < $middle || [$box xMax] > [$die xMax]} {
    lappend failures "[$inst getName] at [um [$box xMin]] um is not in the east half (from [um $middle] um)"
  }
}
lappend figures "spine [um $spine_y0] to [um $spine_y1] um, staging FIFO macros at [join $places { and }]"

if {[llength $failures]} {
  puts "CHANNELS FAIL: [join $failures {, }] ([join $figures {, }])"
  exit 1
}
puts "CHANNELS PASS: [join $figures {, }], east half from [um $middle] um"
