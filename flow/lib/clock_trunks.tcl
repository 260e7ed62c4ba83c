# clock nets that reach no register or macro clock pin: the trunks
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
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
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
