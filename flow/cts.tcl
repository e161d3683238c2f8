source flow/settings.tcl
# slow corner for setup, fast corner for hold
set stage_input $layout_dir/$placed_db.odb
set stage_corners {slow fast}
set stage_constraints 1
source flow/stage.tcl

# memories off the clock nets
# the tree builder would put the ten memories on a macro tree of their own, clocked well
# ahead of the registers, so their clock pins wait until the register tree stands
set clock_ports [list $core_clock_port $cfg_clock_port]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend memory_clock_pins [list $iterm [$bterm getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins taken off the clock ports"

# clock trees
# the core clock's tree is built of SLVT buffers, so that with the bank gates in its
# branches it reaches the registers no later than the tree without them did, since the
# DPU times the ports against that insertion delay
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_sink_slew 60
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

# the register clock has ten sinks, and the tree builder leaves so small a clock unbuffered
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_L \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port had $direct unbuffered sinks, given a root buffer"
  }
}

# the register clock has no gates, and keeps its tree on LVT buffers and its insertion delay
set cfg_pending [list [[$block findBTerm $cfg_clock_port] getNet]]
set cfg_swapped 0
while {[llength $cfg_pending] > 0} {
  set net [lindex $cfg_pending 0]
  set cfg_pending [lrange $cfg_pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![string match BUF* $master]} {
      continue
    }
    if {[string match *_75t_SL $master]} {
      $inst swapMaster [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
      incr cfg_swapped
    }
    lappend cfg_pending [[$inst findITerm Y] getNet]
  }
}
puts "cts: $cfg_swapped $cfg_clock_port tree buffers on LVT"

# register leaves of a clock, through its buffers but not through clock gates
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] == "CLK"} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# each memory gets a buffer of its own beside its clock pins, driven by the net that feeds
# the nearest leaf buffer, so that it is clocked at about the depth of the registers around
# it, and the largest clock cell drives it, because a memory's clock pins load it more than
# a leaf of registers
set memory_clock_buffer BUFx16f_ASAP7_75t_SL
set leaves [dict create]
foreach port $clock_ports {
  dict set leaves $port [register_leaves [[$block findBTerm $port] getNet]]
}
set memory_pins [dict create]
foreach pin $memory_clock_pins {
  lassign $pin iterm port
  dict lappend memory_pins [[$iterm getInst] getName] $pin
}
dict for {name pins} $memory_pins {
  lassign [lindex $pins 0] iterm port
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e30
  foreach net [dict get $leaves $port] {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    puts "error: no register leaf of $port near $name"
    exit 1
  }
  set feed [[$best findITerm A] getNet]
  set load_pins {}
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm connect $feed
    lappend load_pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
  }
  set buffer_name "[string map {\\ {} / _ . _ [ _ ] _} $name]_clock"
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts [format "cts: %s on %s beside leaf %s, %.1f um away" $name [$feed getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
detailed_placement
if {$clock_buffers_in_full_rows} {
  source flow/clock_buffer_rows.tcl
}

# timing behind the tree, with port budgets taken from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt

set cts_setup_margin [expr {$setup_kept + 10}]
set cts_hold_margin 8
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
puts [format "cts: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $backend_dir/5_cts.odb
write_def $backend_dir/5_cts.def
