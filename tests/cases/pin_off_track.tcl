# ing_tdata[40] moved 10 nm east, off the M5 tracks
set bterm [$block findBTerm {ing_tdata[40]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set coordinates [list [expr {[$box xMin] + 10}] [$box yMin] [expr {[$box xMax] + 10}] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$coordinates
$bpin setPlacementStatus PLACED
