# a standard cell moved against the west side of the profile store
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 5400}]
    break
  }
}
