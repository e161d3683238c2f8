# one accumulator turned to R180, which puts its pins on the wrong side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
