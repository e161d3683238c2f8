# the scan input of one flop in the middle of a chain left open
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}
