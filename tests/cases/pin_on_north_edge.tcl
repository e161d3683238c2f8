# ing_tdata[40] moved from the south edge to the north edge
set bterm [$block findBTerm {ing_tdata[40]}]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
}
set top [[$block getDieArea] yMax]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
$bpin setPlacementStatus PLACED
