# the port buffer of egr_tdata[100] loses its input
set net [[$block findBTerm {egr_tdata[100]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        $input disconnect
      }
    }
  }
}
