source flow/settings.tcl
set start_def $layout_dir/2_scan_swap.def
set placed_def $layout_dir/4_placed.def
if {[info exists ::env(CHECK_PLACED_DEF)]} {
  set placed_def $::env(CHECK_PLACED_DEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set failures 0

# a case under tests/cases changes the design before it is judged
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
if {abs($core_x1 - $core_x0 - $core_width) > 0.001 || abs($core_y1 - $core_y0 - $core_height) > 0.001} {
  fail "core is [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um, settings give $core_width x $core_height"
}

# macros: kind, orientation, grid, fixed and inside the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set accumulators {}
set profile_store {}
set dirty_state {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient], only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach value [list [um $x] [um $y]] grid [list $macro_grid_x $macro_grid_y] axis {x y} {
    set steps [expr {$value / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      fail "macro $name has $axis = $value um, off the $grid um grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  if {$master == "fakeregfile_128x64" && [matches_any $name [list $accumulator_pattern]]} {
    lappend accumulators $inst
  } elseif {$master == "fakeram_256x128" && [matches_any $name [list $profile_pattern]]} {
    lappend profile_store $inst
  } elseif {$master == "fakeram7_64x28" && [matches_any $name [list $dirty_pattern]]} {
    lappend dirty_state $inst
  } else {
    fail "macro $name ($master) is not one of the planned memories"
  }
}
if {[llength $accumulators] != 8 || [llength $profile_store] != 1 || [llength $dirty_state] != 1} {
  fail "found [llength $accumulators] accumulator, [llength $profile_store] profile and [llength $dirty_state] dirty-state macros"
  puts "check_floorplan: $failures failures"
  exit 1
}

# accumulator row: back-to-back pairs with pins outward, window 0 west of window 1
set row_y {}
set sorted {}
foreach inst $accumulators {
  lappend sorted [list [lindex [$inst getLocation] 0] $inst]
}
set sorted [lsort -integer -index 0 $sorted]
set names_by_x {}
foreach pair {0 1 2 3} {
  set west [lindex $sorted [expr {2 * $pair}] 1]
  set east [lindex $sorted [expr {2 * $pair + 1}] 1]
  if {[$west getOrient] != "R0" || [$east getOrient] != "MY"} {
    fail "accumulator pair $pair is [$west getOrient] and [$east getOrient], pins must face outward (R0 west, MY east)"
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $pair_spacing - 1e-6 || $gap >= $pair_spacing + $macro_grid_x || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    fail [format "accumulator pair %d stands %.3f um apart, back to back needs %.3f um to one site more" \
      $pair $gap $pair_spacing]
  }
  lappend names_by_x [$west getName] [$east getName]
  lappend row_y [um [[$west getBBox] yMin]]
}
set order_names {}
foreach inst $accumulators {
  lappend order_names [$inst getName]
}
if {$names_by_x != [lsort -dictionary $order_names]} {
  fail "accumulators are not in index order from west to east: $names_by_x"
}
set band_y1 [expr {[tcl::mathfunc::min {*}$row_y] - $macro_halo}]
set band_x1 [expr {floor(($core_x0 + $lane_band_fraction * $core_width) / $macro_grid_x + 1e-6) * $macro_grid_x}]
foreach inst $accumulators {
  if {[um [[$inst getBBox] xMax]] > $band_x1} {
    fail "accumulator [$inst getName] lies east of the lane band"
  }
  if {$core_y1 - [um [[$inst getBBox] yMax]] > $macro_halo} {
    fail "accumulator [$inst getName] leaves more than the halo to the north edge"
  }
}

# profile store on the east edge facing west, dirty state between it and the row
set profile [lindex $profile_store 0]
if {[$profile getOrient] != "R0" || $core_x1 - [um [[$profile getBBox] xMax]] > $macro_halo} {
  fail "profile store must stand on the east edge in R0"
}
set dirty [lindex $dirty_state 0]
if {[um [[$dirty getBBox] xMin]] < $band_x1 || [[$dirty getBBox] xMax] > [[$profile getBBox] xMin]} {
  fail "dirty-state memory must stand between the accumulator row and the profile store"
}

# keep-outs: no row and no standard cell within a macro's halo
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set crossing_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr crossing_rows
    }
  }
}
if {$crossing_rows > 0} {
  fail "$crossing_rows rows enter a macro halo"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders standard cells lie within a macro halo"
}

# starting utilization of the scan netlist, before clock tree and repair
set band_area [expr {($band_x1 - $core_x0) * ($band_y1 - $core_y0)}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set band_cells 0.0
set all_cells 0.0
set start [open $start_def]
set section ""
while {[gets $start line] >= 0} {
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
    continue
  }
  if {$section != "COMPONENTS" || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    continue
  }
  set cell [$db findMaster $master]
  if {$cell == "NULL"} {
    fail "cell $name has the unknown master $master"
    continue
  }
  if {[$cell isBlock] || [$cell getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  set all_cells [expr {$all_cells + $area}]
  if {[matches_any $name $lane_band_patterns]} {
    set band_cells [expr {$band_cells + $area}]
  }
}
close $start
set band_utilization [expr {100.0 * $band_cells / $band_area}]
set block_utilization [expr {100.0 * $all_cells / ($core_width * $core_height - $macro_area)}]
puts [format "utilization: lane band %.1f%% (%.0f um2 of cells in %.0f um2), block %.1f%% (%.0f um2 in %.0f um2 outside macros)" \
  $band_utilization $band_cells $band_area $block_utilization $all_cells [expr {$core_width * $core_height - $macro_area}]]
if {abs($band_utilization - $lane_band_target) > $lane_band_tolerance} {
  fail [format "lane band starts at %.1f%%, the target is %.1f%% within %.1f" $band_utilization $lane_band_target $lane_band_tolerance]
}

# pins: sides, layers and order
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# a pin must be centred on a track of its layer and keep the layer's spacing to its neighbour
proc check_pin_grid {block name box previous} {
  lassign $box x0 y0 x1 y1 layer_name
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set centre [expr {($x0 + $x1) / 2}]
    set patterns [$grid getNumGridPatternsX]
    set getter getGridPatternX
  } else {
    set centre [expr {($y0 + $y1) / 2}]
    set patterns [$grid getNumGridPatternsY]
    set getter getGridPatternY
  }
  set on_track 0
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [$grid $getter $index] origin count step
    if {($centre - $origin) % $step == 0 && $centre >= $origin && $centre < $origin + $count * $step} {
      set on_track 1
    }
  }
  if {!$on_track} {
    fail "pin $name is off the $layer_name tracks"
  }
  if {$previous == {} || [lindex $previous 4] != $layer_name} {
    return
  }
  lassign $previous px0 py0 px1 py1
  if {[$layer getDirection] == "VERTICAL"} {
    set space [expr {max($x0 - $px1, $px0 - $x1)}]
  } else {
    set space [expr {max($y0 - $py1, $py0 - $y1)}]
  }
  if {$space < [$layer getSpacing]} {
    fail "pin $name is [um $space] um from its neighbour on $layer_name, the spacing is [um [$layer getSpacing]] um"
  }
}

set lane_width [expr {($band_x1 - $core_x0) / 16.0}]
set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend south [list "ing_tdata\[[expr {32 * $lane + $bit}]\]" $lane]
  }
  lappend south [list "ing_tuser\[$lane\]" $lane]
}
set tail {ing_tvalid ing_tready ing_tlast dsc_valid dsc_ready}
foreach {bus width} {dsc_data 64} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend tail "$bus\[$bit\]"
  }
}
lappend tail egr_tvalid egr_tready egr_tlast
foreach {bus width} {egr_tdata 128 egr_tuser 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend tail "$bus\[$bit\]"
  }
}
foreach name $tail {
  lappend south [list $name -1]
}

set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $south_pin_layer]]
set m5_pitch [um [lindex [$m5_grid getGridPatternX 0] 2]]
set previous -1
set previous_lane -1
set previous_box {}
foreach item $south {
  lassign $item name lane
  set box [pin_box $block $name]
  if {$box == {}} {
    fail "south pin $name is missing or unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set x [um [expr {($x0 + $x1) / 2}]]
  if {$y0 != [$die yMin]} {
    fail "pin $name is not on the south edge"
  }
  if {$layer ni {M3 M5 M7}} {
    fail "south pin $name is on $layer"
  }
  if {$x <= $previous} {
    fail "pin $name breaks the west-to-east order"
  }
  check_pin_grid $block $name $box $previous_box
  if {$lane >= 0 && $lane == $previous_lane && $x - $previous < $lane_pin_tracks * $m5_pitch - 1e-6} {
    fail [format "pin %s is %.3f um from its neighbour in lane %d, less than %d %s tracks" \
      $name [expr {$x - $previous}] $lane $lane_pin_tracks $south_pin_layer]
  }
  set previous $x
  set previous_lane $lane
  set previous_box $box
  if {$lane >= 0 && ($x < $core_x0 + $lane * $lane_width || $x > $core_x0 + ($lane + 1) * $lane_width)} {
    fail "pin $name is not under lane $lane"
  }
  if {$lane < 0 && $x < $band_x1} {
    fail "pin $name lies under the lane band"
  }
}

set west {cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack}
foreach {bus width} {cfg_addr 8 cfg_wdata 32 cfg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west "$bus\[$bit\]"
  }
}
lappend west core_clk core_rst_n scan_en
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set previous inf
set previous_box {}
foreach name $west {
  set box [pin_box $block $name]
  if {$box == {}} {
    fail "west pin $name is missing or unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set y [um [expr {($y0 + $y1) / 2}]]
  if {$x0 != [$die xMin]} {
    fail "pin $name is not on the west edge"
  }
  if {$layer ni {M4 M6}} {
    fail "west pin $name is on $layer"
  }
  if {$y >= $previous} {
    fail "pin $name breaks the north-to-south order"
  }
  check_pin_grid $block $name $box $previous_box
  set previous $y
  set previous_box $box
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != [llength $south] + [llength $west]} {
  fail "the design has $signal_ports signal ports, the pin order names [expr {[llength $south] + [llength $west]}]"
}

# routing layers: signals up to M7, M8 and M9 for supplies only
if {$top_signal_layer != "M7" || [lindex [split $signal_layers -] end] != $top_signal_layer} {
  fail "signal layers $signal_layers, top $top_signal_layer: signals must stay on M7 and below"
}
set limits [open signoff/lrc_updater.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer] || $limit_layer != $top_signal_layer} {
  fail "the routing top layer of the limits is not $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9 Pad}} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "supply $name has no straps on $layer"
    }
  }
}

# macros join the grid: a via from M5 onto every M4 supply stripe of every macro
set m4_vias {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] == "M4"} {
        dict lappend m4_vias $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set local {VDD {} VSS {}}
  foreach name {VDD VSS} {
    foreach point [dict get $m4_vias $name] {
      lassign $point x y
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        dict lappend local $name $point
      }
    }
  }
  set bare 0
  set stripes 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [dict get {POWER VDD GROUND VSS} [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] == "NULL" || [[$shape getTechLayer] getName] != "M4"} {
          continue
        }
        if {[$inst getOrient] == "MY"} {
          set x0 [expr {[$box xMax] - [$shape xMax]}]
          set x1 [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        set y0 [expr {[$box yMin] + [$shape yMin]}]
        set y1 [expr {[$box yMin] + [$shape yMax]}]
        incr stripes
        set joined 0
        foreach point [dict get $local $net] {
          lassign $point x y
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          incr bare
        }
      }
    }
  }
  if {$stripes == 0 || $bare > 0} {
    fail "macro [$inst getName] has $bare of $stripes M4 supply stripes without a via to M5"
  }
}

# scan chains, traced through buffers from scan_in to scan_out
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_loads {net {target SI}} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found "port:[$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin == $target} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin == "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops $inst 1
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![matches_any [$inst getName] $reset_sync_patterns]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops outside the reset synchronizers have no scan: [lrange $plain_flops 0 4]"
}

# spare flip-flops of a spare stage stand on no chain, as many as its report gives
set spare_flops {}
if {[info exists spare_pitch]} {
  set spare_report $layout_dir/spares.rpt
  if {[info exists ::env(CHECK_SPARE_REPORT)]} {
    set spare_report $::env(CHECK_SPARE_REPORT)
  }
  if {[catch {open $spare_report} report]} {
    fail "no spare report $spare_report"
  } else {
    set reported -1
    while {[gets $report line] >= 0} {
      if {[regexp {^spare_flops (\d+)$} $line -> count]} {
        set reported $count
      } elseif {[regexp {^spare (\S+) (SDF\S+) } $line -> name master]} {
        set inst [$block findInst $name]
        if {$inst == "NULL" || ![dict exists $scan_flops $inst]} {
          fail "spare flip-flop $name of the report is not a scan flop of the design"
        } else {
          dict unset scan_flops $inst
          dict set spare_flops $inst 1
        }
      }
    }
    close $report
    if {$reported < 0 || $reported != [dict size $spare_flops]} {
      fail "the spare report gives $reported spare flip-flops, [dict size $spare_flops] are in the design"
    }
    set unlisted 0
    dict for {inst value} $scan_flops {
      if {[string match spare_* [$inst getName]]} {
        incr unlisted
      }
    }
    if {$unlisted > 0} {
      fail "$unlisted spare scan flops are not in the spare report"
    }
    puts "scan: [dict size $spare_flops] spare flip-flops on no chain, by the spare report"
  }
}

set visited {}
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected [expr {$chain == $scan_cfg_chain ? $cfg_clock_port : $core_clock_port}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -not -glob $loads port:*]
    if {"port:scan_out\[$chain\]" in $loads} {
      break
    }
    if {[llength $flops] != 1} {
      fail "chain $chain breaks after $length flops ([llength $flops] scan inputs follow)"
      break
    }
    set inst [lindex $flops 0]
    if {[dict exists $visited $inst]} {
      fail "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set visited $inst 1
    if {[clock_source $inst] != $expected} {
      fail "chain $chain holds [$inst getName], clocked by [clock_source $inst]"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      fail "chain $chain ends at [$inst getName] with no output net"
      break
    }
  }
  if {$last != "" && [matches_any [$last getName] $sync_first_patterns]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend chain_lengths $length
}
if {[dict size $visited] != [dict size $scan_flops]} {
  fail "the chains hold [dict size $visited] of [dict size $scan_flops] scan flops"
}
set core_lengths [lrange $chain_lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains are unbalanced: $core_lengths"
}
# scan_en must reach every SE pin with its own polarity
set enabled {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin == "SE" && !$inverted} {
      dict set enabled $inst 1
    } elseif {[regexp {^(BUF|HB)} $master] && $pin == "A"} {
      lappend pending [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin == "A"} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
set unenabled 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] != "NULL" && ![dict exists $enabled $inst] && ![dict exists $spare_flops $inst]} {
    incr unenabled
  }
}
if {$unenabled > 0} {
  fail "$unenabled scan flops or clock gates have SE off scan_en or inverted"
}
puts "scan: chain lengths $chain_lengths"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
