set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the netlist: cells and SRAMs at 52 percent of the core, 1.5:1
set sram_insts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master_name} {
    lappend sram_insts $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_master [[ord::get_db] findMaster $sram_master_name]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {[llength $sram_insts] * $sram_w * $sram_h}]
set core_area [expr {($sram_area + $cell_area * $cell_growth) / $util_target}]
set core_h [expr {sqrt($core_area / $aspect_ratio)}]
set core_w [expr {$core_h * $aspect_ratio}]

# snap to the site grid so that rows fill the core
set site_w 0.48
set row_h 3.78
set core_h [expr {ceil($core_h / $row_h) * $row_h}]
# the 1.5:1 ratio holds for the die, margins included
set core_w [expr {round((($core_h + 2 * $margin_y) * $aspect_ratio - 2 * $margin_x) / $site_w) * $site_w}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um from the netlist" $cell_area $sram_area \
  $die_w $die_h]

# a frozen outline stands in for the derived one, so that the top's floorplan and pin plan keep their partition
if {[info exists die_frozen]} {
  lassign $die_frozen die_w die_h
  set core_w [expr {$die_w - 2 * $margin_x}]
  set core_h [expr {$die_h - 2 * $margin_y}]
  puts [format "outline: die %.2f x %.2f um as frozen, %.1f %% of the derived core area" $die_w $die_h \
    [expr {100.0 * $core_w * $core_h / $core_area}]]
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
  -site CoreSite
source $::env(FLOW_DIR)/lib/tracks.tcl

# SRAMs: north row R0 and south row MX, pin edges toward the spine
set x_west $margin_x
set x_east [expr {floor(($die_w - $margin_x - $sram_w) / $site_w) * $site_w}]
set y_south $margin_y
set y_north [expr {$die_h - $margin_y - $sram_h}]
set channel_w [expr {$x_east - $x_west - $sram_w}]
if {$channel_w < $channel_min_width} {
  error "feed-through channel of $channel_w um is narrower than $channel_min_width um"
}
set places [list \
  [list $x_west $y_north R0] [list $x_east $y_north R0] \
  [list $x_west $y_south MX] [list $x_east $y_south MX]]
set sram_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_insts]
foreach inst $sram_insts place $places {
  lassign $place x y orient
  set snapped_x [expr {round($x / $site_w) * $site_w}]
  place_macro -macro_name [$inst getName] -location [list $snapped_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at $snapped_x $y $orient"
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# keep-out ring round each SRAM, so that placement leaves its pins room
set halo [expr {round($sram_halo * $dbu)}]
foreach inst $sram_insts {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins: south edge, in the channel between the south SRAMs, on Metal2 and Metal4
set channel_x0 [expr {$x_west + $sram_w + $sram_halo}]
set channel_x1 [expr {$x_east - $sram_halo}]
# the clock enters at the middle of the channel on a pin of double width, like its trunk
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {round(($channel_x0 + $channel_x1) / 2 / $site_w) * $site_w}] 0] -pin_size {0.4 0.8}
place_pins -hor_layers Metal3 -ver_layers $pin_layers \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$channel_x0 -exclude bottom:$channel_x1-$die_w \
  -min_distance 2 -min_distance_in_tracks

source $::env(FLOW_DIR)/dsc_part/power.tcl
