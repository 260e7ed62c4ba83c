# clock nets that reach no register or SRAM clock pin: the trunks, which take in the nets into the
# partitions' clock pins at the top
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK clk_core clk_link}} {
        set master [[$iterm getInst] getMaster]
        if {([$master isBlock] && [$master getName] ne "dsc_part") || [string match sg13g2_*df* [$master getName]]} {
          set leaf 1
          break
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# pieces of trunk wire and patches away from the net's pins that are off the trunk layers, or on them below the
# rule's width: a piece whose two ends lie within this reach of a pin is pin access, which the rule leaves free
set trunk_pin_reach_um 2.5
proc trunk_pieces_off_rule {} {
  set block [ord::get_db_block]
  set reach [expr {round($::trunk_pin_reach_um * [$block getDbUnitsPerMicron])}]
  set layers [lmap name [split $::trunk_layers -] {[ord::get_db_tech] findLayer $name}]
  set pieces {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set ruled 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set ruled 0
        set last ""
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set ruled 1
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && (!$ruled || $layer ni $layers) && $point ne $last} {
          lassign $last x0 y0
          lassign $point x1 y1
          if {![trunk_pin_access $boxes $x0 $y0 $x1 $y1]} {
            lappend pieces [list [$net getName] [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
              [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_RECT && $last ne ""} {
        lassign $last x0 y0
        if {![trunk_pin_access $boxes $x0 $y0 $x0 $y0]} {
          lappend pieces [list [$net getName] [$layer getName] $x0 $y0 $x0 $y0]
        }
      }
    }
  }
  return $pieces
}

proc trunk_pin_access {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) >= $left && max($x0, $x1) <= $right && min($y0, $y1) >= $bottom && max($y0, $y1) <= $top} {
      return 1
    }
  }
  return 0
}
