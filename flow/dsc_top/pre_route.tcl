# a diode beside every partition input: the abstract carries the pins' gate area but not the partition's own
# diodes, and the long channelizer and command wires across the spine break the antenna rule at these pins
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master_name} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "diode_[$inst getName]_$diodes"]
    set gap [expr {round(($part_halo + 2.0) * $dbu)}]
    set diode_y [expr {$north ? [$box yMin] - $gap - round(3.78 * $dbu) : [$box yMax] + $gap}]
    $diode setLocation $x $diode_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
detailed_placement
puts "antenna: $diodes diodes beside the partitions' inputs"
