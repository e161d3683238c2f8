source flow/settings.tcl
set stage_input $backend_dir/5_cts.odb
set stage_corners {slow fast}
set stage_constraints 1
set ::clock_tree_built 1
source flow/stage.tcl

# global route, which stops on overflow
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repair on global routes
set route_setup_margin [expr {$setup_kept + 5}]
set route_hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
# a hold buffer can land in front of a macro bus, so limits and setup are repaired once more
repair_design
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "route: repaired setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# antennas
# the kit's technology LEF carries no antenna rules and the kit has no diode cell, so
# the check stays for a LEF that has them and the repair can only bridge
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# memory pin columns
# the memories' pins are 24 nm squares on M4 at the macro edge, 48 nm from the supply
# stripes inside, and a via dropped onto one puts M4 enclosure against those stripes,
# so M3 and M5 are kept off the pin columns while routing and pins are entered on M4
set tech [$block getTech]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach side [list [$outline xMin] [$outline xMax]] {
      if {[$box xMin] <= $side && [$box xMax] >= $side} {
        if {![dict exists $columns $side]} {
          dict set columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $columns $side] x0 y0 x1 y1
        dict set columns $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  dict for {side column} $columns {
    foreach layer {M3 M5} {
      lappend pin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$column]
    }
  }
}
puts "route: [llength $pin_blockages] blockages over memory pin columns"

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1

# markers between two macros' own obstructions come from the floorplan and are counted apart
proc count_markers {report} {
  set drc_file [open $report]
  set nets {}
  set macro_markers 0
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc_file]] {
    set named [regexp -all -inline {net:\S+} $sources]
    if {[llength $named] > 0} {
      foreach item $named {
        lappend nets [string range $item 4 end]
      }
      lappend nets {}
    } else {
      incr macro_markers
    }
  }
  close $drc_file
  return [list [llength [lsearch -all -exact $nets {}]] [lsort -unique [lsearch -all -inline -not -exact $nets {}]] $macro_markers]
}
lassign [count_markers $reports/route_drc.rpt] drc_count drc_nets macro_markers

# a marker left on signal nets after the last iteration is mended by routing those nets
# again on their global routes, up to twice
for {set pass 1} {$drc_count > 0 && $pass <= 2} {incr pass} {
  puts "route: pass $pass routes [llength $drc_nets] nets again for $drc_count markers: [lrange $drc_nets 0 9]"
  foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/route_drc_pass$pass.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
  lassign [count_markers $reports/route_drc_pass$pass.rpt] drc_count drc_nets macro_markers
}
if {$macro_markers > 0} {
  puts "warning: $macro_markers router markers lie between macro obstructions alone, see $reports/route_drc.rpt"
}
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# fill every gap in the rows
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# rows left unfilled
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
  }
}
set unfilled [expr {($row_area - $cell_area) / [$block getDbUnitsPerMicron] ** 2}]

write_db $backend_dir/6_routed.odb
write_def $backend_dir/6_routed.def
puts [format "route: %d router violations, %d antenna violations, %.3f um2 of rows unfilled" \
  $drc_count $antennas $unfilled]
if {$drc_count > 0 || $antennas > 0 || $unfilled > 0.001} {
  puts "error: the routed design is not clean"
  exit 1
}
