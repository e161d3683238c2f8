source flow/settings.tcl
set_thread_count $thread_count
set stage_input 4_placed
if {[info exists ::env(IR_STAGE)]} {
  set stage_input $::env(IR_STAGE)
}
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and via resistances of the platform's RC rules, per square and per cut;
# M8 and M9 have no entry there and take M7's, as extraction does
foreach {layer ohms} $grid_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
estimate_parasitics -placement

# logic at a uniform activity, macros at their clock-pin power plus the specification's estimate
set activity 0.2
if {[info exists ::env(ACTIVITY)]} {
  set activity $::env(ACTIVITY)
}
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# a power table of a routed run (instance, cell, internal, switching, leakage, total)
# replaces the activity where its names match; the macros keep the specification's share on top
set table_power {}
if {[info exists ::env(POWER_TABLE)]} {
  set table [open $::env(POWER_TABLE)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set table_power [lindex $fields 0] [lindex $fields end]
  }
  close $table
}
set matched 0
set macro_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $table_power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $table_power $name]
    incr matched
  }
}
if {[info exists ::env(POWER_TABLE)]} {
  puts "ir_estimate: $matched instances take the power of $::env(POWER_TABLE)"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr macro_count
  }
}
if {$macro_count != 10} {
  puts "error: $macro_count macros found, 10 expected"
  exit 1
}

# static drop from the bump feed points at the slow corner's supply, whose libraries are loaded
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} volts [list $supply 0] {
  set points [open $layout_dir/ir_$net.vsrc w]
  set sources [open $layout_dir/power_sources.txt]
  set point_count 0
  while {[gets $sources line] >= 0} {
    lassign $line source_net layer x y
    if {$source_net == $net} {
      puts $points "$x,$y,$bump_size,$volts"
      incr point_count
    }
  }
  close $sources
  close $points
  if {$point_count == 0} {
    puts "error: no feed point of $net in $layout_dir/power_sources.txt"
    exit 1
  }
  analyze_power_grid -net $net -vsrc $layout_dir/ir_$net.vsrc -voltage_file $layout_dir/ir_$net.voltage.csv
}

# worst drop over every supply pin, against the limit per rail
set failed 0
foreach net {VDD VSS} volts [list $supply 0] {
  set csv [open $layout_dir/ir_$net.voltage.csv]
  gets $csv
  set worst 0
  set worst_at ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir_estimate: %s %.2f %% (%.1f mV) at %s" $net $percent [expr {1000 * $worst}] $worst_at]
  if {$worst == 0 || $percent > $ir_limit_pct} {
    set failed 1
  }
}
if {$failed} {
  puts "error: static drop above $ir_limit_pct % or not measured"
  exit 1
}
