source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(UTIL_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# standard cells, without fill, decap and taps
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  set accumulator_register [expr {[$master isSequential] && [matches_any [$inst getName] [list $accumulator_pattern]]}]
  lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $accumulator_register]
}
if {[llength $cells] == 0 || [llength $macros] != 10} {
  puts "error: [llength $cells] cells and [llength $macros] macros in $::env(UTIL_DEF)"
  exit 1
}

# cell area whose centre lies in a box, over the box less the macros in it
proc region {label x0 y0 x1 y1} {
  set area 0.0
  set registers 0
  foreach cell $::cells {
    lassign $cell cx0 cy0 cx1 cy1 accumulator_register
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + ($cx1 - $cx0) * ($cy1 - $cy0)}]
      incr registers $accumulator_register
    }
  }
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst $::macros {
    set box [$inst getBBox]
    set ox [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    set oy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
    if {$ox > 0 && $oy > 0} {
      set free [expr {$free - $ox * $oy}]
    }
  }
  puts [format "region %-16s %8.1f um2 of cells in %8.1f um2, %5.1f%%, %4d accumulator registers  (x %.2f to %.2f, y %.2f to %.2f)" \
    $label $area $free [expr {$free > 0 ? 100.0 * $area / $free : 0.0}] $registers $x0 $x1 $y0 $y1]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set band_x1 [expr {floor(($core_x0 + $lane_band_fraction * ($core_x1 - $core_x0)) / $macro_grid_x + 1e-6) * $macro_grid_x}]

set accumulators {}
foreach inst $macros {
  if {[matches_any [$inst getName] [list $accumulator_pattern]]} {
    lappend accumulators [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]]]
  } elseif {[matches_any [$inst getName] [list $profile_pattern]]} {
    set profile [$inst getBBox]
  }
}
set accumulators [lsort -real -index 0 $accumulators]
set row_y [lindex $accumulators 0 2]
set band_y1 [expr {$row_y - $macro_halo}]

region block $core_x0 $core_y0 $core_x1 $core_y1
region lane_band $core_x0 $core_y0 $band_x1 $band_y1
region east $band_x1 $core_y0 $core_x1 $core_y1
region under_store [um [$profile xMin]] $core_y0 [um [$profile xMax]] [expr {[um [$profile yMin]] - $macro_halo}]

# accumulator channels: west end, between the pairs, east end
set edges [list $core_x0]
foreach {west east} $accumulators {
  lappend edges [lindex $west 0] [lindex $east 1]
}
lappend edges $band_x1
foreach {x0 x1} $edges index {0 1 2 3 4} {
  region channel_$index $x0 $row_y $x1 $core_y1
}

# the rows just under the accumulator row, where the registers that the channels no longer
# hold are placed
region under_row_10um $core_x0 [expr {$band_y1 - 10.0}] $band_x1 $band_y1
