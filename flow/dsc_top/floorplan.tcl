set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# outline from the partition's abstract
set part_master [$db findMaster $part_master_name]
set part_w [expr {[$part_master getWidth] / double($dbu)}]
set part_h [expr {[$part_master getHeight] / double($dbu)}]
set fifo_master [$db findMaster $fifo_master_name]
set fifo_w [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_h [expr {[$fifo_master getHeight] / double($dbu)}]
set site_w 0.48
set row_h 3.78
set spine_h [expr {ceil($spine_height / $row_h) * $row_h}]
set gap_w [expr {floor($channel_width / $site_w) * $site_w}]
set die_w [expr {2 * $part_w + $gap_w}]
set die_h [expr {2 * $part_h + $spine_h}]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um" $part_w $part_h $die_w $die_h]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site CoreSite
source $::env(FLOW_DIR)/lib/tracks.tcl

# partitions: P0 and P1 north in R0, P2 and P3 south in MX, channels facing the spine
set spine_y0 $part_h
set spine_y1 [expr {$part_h + $spine_h}]
set east_x [expr {$part_w + $gap_w}]
set part_places [dict create \
  u_part0 [list 0 $spine_y1 R0] u_part1 [list $east_x $spine_y1 R0] \
  u_part2 [list 0 0 MX] u_part3 [list $east_x 0 MX]]
dict for {name place} $part_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# staging FIFO macros: east half of the spine, either side of the P1/P3 channel mouths,
# pins down toward the drain logic
set mouth_x0 $die_w
set mouth_x1 $east_x
foreach bterm [$part_master getMTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set mouth_x0 [expr {min($mouth_x0, $east_x + [$box xMin] / double($dbu))}]
  set mouth_x1 [expr {max($mouth_x1, $east_x + [$box xMax] / double($dbu))}]
}
set fifo_y [expr {floor(($spine_y1 - $part_halo - $fifo_h - 2 * $fifo_halo) / $row_h) * $row_h + $fifo_halo}]
set fifo_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master_name} {
    lappend fifo_insts $inst
  }
}
set fifo_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_insts]
set fifo_xs [list \
  [expr {floor(($mouth_x0 - $fifo_mouth_gap - $fifo_w) / $site_w) * $site_w}] \
  [expr {ceil(($mouth_x1 + $fifo_mouth_gap) / $site_w) * $site_w}]]
foreach inst $fifo_insts x $fifo_xs {
  place_macro -macro_name [$inst getName] -location [list $x $fifo_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at $x $fifo_y R0"
}

# rows in the spine and the channels only, and none at the die's north and south edges, where the
# trigger and clock pins enter the channels: their rails' via stacks would short the pins' wires
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo
set edge_keepout [expr {round(8.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($die_h * $dbu) - $edge_keepout || [$box yMin] < $edge_keepout} {
    odb::dbRow_destroy $row
  }
}
set halo [expr {round($fifo_halo * $dbu)}]
foreach inst $fifo_insts {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins: channelizer and test on the west end of the spine, capture and link on the east end,
# trigger stream at the north end of the P0/P1 channel, core clock at the south end of the P2/P3 channel
set west_pins [concat [get_ports chan_*] [get_ports rst_core_n] [get_ports scan_*] [get_ports test_mode]]
set east_pins [concat [get_ports cap_*] [get_ports clk_link] [get_ports rst_link_n]]
set north_pins [get_ports trig_*]
set spine_range "[expr {$spine_y0 + 10}]-[expr {$spine_y1 - 10}]"
set gap_range "[expr {$part_w + 2}]-[expr {$part_w + $gap_w - 2}]"
set_io_pin_constraint -pin_names $west_pins -region left:$spine_range
set_io_pin_constraint -pin_names $east_pins -region right:$spine_range
set_io_pin_constraint -pin_names $north_pins -region top:$gap_range
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {$part_w + $gap_w / 2}] 0] -pin_size {0.4 0.8}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks

source $::env(FLOW_DIR)/dsc_top/power.tcl
