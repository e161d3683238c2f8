source flow/settings.tcl
set stage_name 6_routed
if {[info exists ::env(FINISH_INPUT)]} {
  set stage_name $::env(FINISH_INPUT)
}
set stage_input $backend_dir/$stage_name.odb
set stage_corners {slow fast}
set stage_constraints 1
set ::clock_tree_built 1
source flow/stage.tcl

# final database and DEF come before extraction, which drops the router's patches
write_db $backend_dir/final.odb
write_def $backend_dir/final.def

# netlist without the cells that carry no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $backend_dir/final.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/final.spef
read_spef -corner slow $backend_dir/final.spef
read_spef -corner fast $backend_dir/final.spef

# reports
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
report_wire_length -net * -detailed_route -summary > $reports/final_wire_length.rpt
puts [format "finish: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, %d slew and %d capacitance violations" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
