# leaf buffers of the core clock out of the short row pieces between and beside the macros
# the rails of such a piece reach the grid through few straps, and a leaf buffer of the
# faster clock there made the worst VSS drop of the block (1.42%, against 1.27% around it)
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

set short_row [expr {round($short_row_um * [$block getDbUnitsPerMicron])}]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_*_core_clk $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [row_at $block $x $y]
  if {$row == "NULL" || [[$row getBBox] dx] >= $short_row} {
    continue
  }
  set target "NULL"
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] >= $y || $x < [$box xMin] || $x >= [$box xMax] || [$box dx] < $short_row} {
      continue
    }
    if {$target == "NULL" || [$box yMin] > [[$target getBBox] yMin]} {
      set target $candidate
    }
  }
  if {$target == "NULL"} {
    continue
  }
  $inst setLocation $x [[$target getBBox] yMin]
  lappend moved $name
}
detailed_placement
puts "cts: [llength $moved] clock buffers moved out of short rows: $moved"
