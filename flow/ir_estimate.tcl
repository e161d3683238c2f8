source flow/settings.tcl
set_thread_count $thread_count
set stage_input 4_placed
source flow/load.tcl
set block [ord::get_db_block]

# the platform leaves M8 and M9 without resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# logic at a uniform activity, macros at the specification's power
set activity 0.2
if {[info exists ::env(ACTIVITY)]} {
  set activity $::env(ACTIVITY)
}
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
set macro_watts {fakeregfile_128x64 0.0025 fakeram_256x128 0.004 fakeram7_64x28 0.0005}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}

# static drop from the bump feed points
set supply 0.63
foreach net {VDD VSS} volts [list $supply 0] {
  set points [open $layout_dir/ir_$net.vsrc w]
  set sources [open $layout_dir/power_sources.txt]
  while {[gets $sources line] >= 0} {
    lassign $line source_net layer x y
    if {$source_net == $net} {
      puts $points "$x,$y,$mesh_width,$volts"
    }
  }
  close $sources
  close $points
  analyze_power_grid -net $net -vsrc $layout_dir/ir_$net.vsrc
}
