# the east macro of the first accumulator pair moved one site west, 10 nm from its partner
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
    lappend regfiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set east [lindex [lsort -integer -index 0 $regfiles] 1 1]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x - 54}] $y
$east setPlacementStatus FIRM
