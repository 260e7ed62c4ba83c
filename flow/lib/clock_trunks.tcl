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
