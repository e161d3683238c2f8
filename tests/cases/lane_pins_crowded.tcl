# ing_tdata[1] moved to two M5 tracks east of ing_tdata[0]
set first [lindex [[lindex [[$block findBTerm {ing_tdata[0]}] getBPins] 0] getBoxes] 0]
set bterm [$block findBTerm {ing_tdata[1]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
}
set shift [expr {2 * 48}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$first xMin] + $shift}] [$first yMin] [expr {[$first xMax] + $shift}] [$first yMax]
$bpin setPlacementStatus PLACED
