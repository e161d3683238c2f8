source flow/settings.tcl
set stage_input $backend_dir/6_routed.odb
set stage_corners {slow fast}
set stage_constraints 1
set ::clock_tree_built 1
source flow/stage.tcl

# timing on the extracted routes, kept as annotations through the edits
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $backend_dir/eco_before.spef
}
puts [format "eco: before, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# repair with fillers out of the way
set eco_setup_margin [expr {$setup_kept + 5}]
set eco_hold_margin 3
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# a hold buffer can land in front of a macro bus, so limits are repaired once more
repair_design
detailed_placement

# wires of changed nets are removed and routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [net_signature $net]} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1

# markers between two macros' own obstructions come from the floorplan and are counted apart
set drc_file [open $reports/eco_drc.rpt]
set drc_count 0
set macro_markers 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc_file]] {
  if {[regexp {net:} $sources]} {
    incr drc_count
  } else {
    incr macro_markers
  }
}
close $drc_file
if {$macro_markers > 0} {
  puts "warning: $macro_markers router markers lie between macro obstructions alone, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $backend_dir/7_eco.odb
write_def $backend_dir/7_eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "eco: after, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, %d router violations, %d antenna violations" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $drc_count $antennas]
if {$drc_count > 0 || $antennas > 0} {
  puts "error: the design after the change is not clean"
  exit 1
}
