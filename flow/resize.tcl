source flow/settings.tcl
set_thread_count $thread_count
set stage_input 4_2_stitched
source flow/load.tcl
set block [ord::get_db_block]

# buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {$output_buffers_at_pins} {
  source flow/port_buffers.tcl
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $layout_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts [format "place: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# an unconstrained endpoint, a supply pin off the grid or a misplaced macro stops the flow
set failures {}
check_setup -unconstrained_endpoints -no_clock -verbose > $reports/place_unconstrained.rpt
set unconstrained [open $reports/place_unconstrained.rpt]
set unconstrained_lines [regexp -all -line {\S} [read $unconstrained]]
close $unconstrained
if {$unconstrained_lines > 0} {
  lappend failures "unconstrained endpoints or unclocked registers, see $reports/place_unconstrained.rpt"
}

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  lappend failures "$unpowered supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is outside the core, unfixed or in [$inst getOrient]"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "error: $failure"
  }
  exit 1
}

write_db $layout_dir/4_placed.odb
write_def $layout_dir/4_placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/lrc_updater_placed.v

# routing estimate for congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
report_wire_length -net * -global_route -summary > $reports/place_wire_length.rpt
