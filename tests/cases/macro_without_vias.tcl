# the supply vias onto the dirty-state memory removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x28"} {
    set macro [$inst getBBox]
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
          && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
