source flow/settings.tcl

proc fail {message} {
  puts "error: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting VIEWS_CORNER SS]
set netlist_file [setting VIEWS_NETLIST $backend_dir/final.v]
set spef_file [setting VIEWS_SPEF build/g1125/signoff/release/parasitics/$corner.spef]
set handoff_sdc [setting VIEWS_SDC views/g1125/${design}_func.sdc]
set points [setting VIEWS_POINTS {20 5 80 46.08}]
set derates [setting VIEWS_DERATES sdc]
set uncertainty [setting VIEWS_UNCERTAINTY none]
set report_file [setting VIEWS_OUT build/g1125/views_check/timing_${corner}_signoff.txt]
# the view writer's timer settings, where this script runs in the writer's timer
set timer_settings [setting VIEWS_TIMER_SETTINGS none]
if {$corner ni {SS FF} || $derates ni {sdc none} || $uncertainty ni {sdc none}} {
  fail "corner $corner, derates $derates or uncertainty $uncertainty is unknown"
}
if {[llength $points] == 0 || [llength $points] % 2} {
  fail "VIEWS_POINTS must hold pairs of transition (ps) and load (fF)"
}
set inputs [list $netlist_file $spef_file $handoff_sdc]
if {$timer_settings ne "none"} {
  lappend inputs $timer_settings
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir [file dirname $report_file]

# libraries, netlist and parasitics, one thread a session since four run side by side
set_thread_count 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set libs $slow_libs
if {$corner eq "FF"} {
  set libs [string map {_SS_ _FF_} $slow_libs]
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design
read_spef $spef_file
if {$timer_settings ne "none"} {
  source $timer_settings
}

# a driver without parasitics must drive nothing, such as a spare carry output or an
# unused input, since any other would time its net without wires
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_lines [split [string trim $annotation] \n]
if {![regexp {^Found ([0-9]+) unannotated drivers} [lindex $annotation_lines 0] -> unannotated_count]} {
  fail "no parasitic annotation report"
}
set unannotated 0
foreach line [lrange $annotation_lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found [0-9]+ partially unannotated drivers} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "driver $name has loads but no parasitics in $spef_file"
  }
  incr unannotated
}
if {$unannotated != $unannotated_count} {
  fail "read $unannotated of $unannotated_count unannotated drivers"
}

# hand-off constraints without port delays, drivers and loads, which are set here;
# each port keeps the clock of its delays
set source_file [open $handoff_sdc]
set constraints [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set kept {}
set port_clocks {}
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_(input|output)_delay\s} $line -> direction]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock port]} {
      fail "cannot read the port delay: $line"
    }
    if {[dict exists $port_clocks $direction $port] && [dict get $port_clocks $direction $port] ne $clock} {
      fail "$port has delays against two clocks"
    }
    dict set port_clocks $direction $port $clock
  } elseif {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    lappend kept $line
  }
}
set measured_sdc [file rootname $report_file].sdc
set output [open $measured_sdc w]
puts $output [join $kept \n]
close $output
read_sdc $measured_sdc

# uncertainty and derates as the models carry them
if {$uncertainty eq "none"} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}
if {$derates eq "none"} {
  unset_timing_derate
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {direction ports} [list input $inputs output $outputs] {
  foreach port $ports {
    if {![dict exists $port_clocks $direction [get_full_name $port]]} {
      fail "[get_full_name $port] has no $direction delay in $handoff_sdc"
    }
  }
}
if {[llength [dict get $port_clocks input]] != 2 * [llength $inputs]
    || [llength [dict get $port_clocks output]] != 2 * [llength $outputs]} {
  fail "$handoff_sdc has delays on ports that the netlist lacks"
}

proc ps {time} {
  format %.2f [expr {$time * 1e12}]
}

proc port_delays {direction ports} {
  foreach port $ports {
    set clock [dict get $::port_clocks $direction [get_full_name $port]]
    set_${direction}_delay 0 -clock $clock $port
  }
}

proc remove_port_delays {direction ports} {
  foreach port $ports {
    set clock [dict get $::port_clocks $direction [get_full_name $port]]
    unset_${direction}_delay -clock $clock $port
  }
}

# the worst path end of each path group, late and early, as {side role end startpoint}
proc path_ends {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay min_max -group_path_count 1] {
    set side [$end min_max]
    set role [$end check_role]
    set start [get_property $end startpoint]
    lappend found [list $side $role $end $start]
  }
  return $found
}

set lines [list "# generated by scripts/views_timing.tcl (make views-check)"]
lappend lines "corner $corner"
lappend lines "netlist $netlist_file"
lappend lines "parasitics $spef_file"
lappend lines "constraints $handoff_sdc"
lappend lines "derates $derates"
lappend lines "uncertainty $uncertainty"
lappend lines "settings $timer_settings"
lappend lines "unannotated $unannotated"

foreach {transition load} $points {
  set_input_transition $transition [all_inputs]
  set_load $load $outputs
  # OpenSTA keeps the reduction of an output's net made at the earlier load until the
  # parasitics are read again; without this the wire from an output buffer to its port gets
  # no delay at the second load (0.0 ps for 5.6 at 46.08 fF on egr_tdata[7], FF)
  read_spef $spef_file
  lappend lines "point $transition $load"

  # clock to output, from the registers alone
  port_delays output $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
      foreach entry [path_ends -${edge}_to $port] {
        lassign $entry side role end start
        if {[get_property $start is_port]} {
          lappend lines "unexpected $name $edge $role from_port [get_full_name $start]"
          continue
        }
        set clock [get_name [get_property $end startpoint_clock]]
        set kind [dict get {max late min early} $side]
        lappend lines "$kind $name $edge $clock [ps [$end data_arrival_time]] [get_full_name $start]"
        incr found
      }
    }
    if {!$found} {
      lappend lines "untimed output $name"
    }
  }

  # inputs through to outputs; every pair that a path joins is measured
  port_delays input $inputs
  set pairs {}
  foreach end [find_timing_paths -from $inputs -to $outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    dict set pairs [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] 1
  }
  dict for {from targets} $pairs {
    foreach to [dict keys $targets] {
      foreach edge {rise fall} {
        set found 0
        foreach entry [path_ends -from [get_ports $from] -${edge}_to [get_ports $to]] {
          lassign $entry side role end start
          set kind [dict get {max through_late min through_early} $side]
          lappend lines "$kind $to $edge $from [ps [$end data_arrival_time]] -"
          incr found
        }
        if {!$found} {
          lappend lines "unexpected $to $edge through from_port $from"
        }
      }
    }
  }

  # setup and hold of the inputs, with the outputs free so that no output check
  # takes the place of a register check in a path group
  remove_port_delays output $outputs
  set checks {setup setup recovery setup hold hold removal hold}
  foreach port $inputs {
    set name [get_full_name $port]
    set found 0
    foreach edge {rise fall} {
      set worst {}
      foreach entry [path_ends -${edge}_from $port] {
        lassign $entry side role end start
        if {![dict exists $checks $role]} {
          lappend lines "unexpected $name $edge $role to [get_full_name [$end pin]]"
          continue
        }
        set kind [dict get $checks $role]
        set clock [get_name [$end target_clk]]
        if {$clock ne [dict get $port_clocks input $name]} {
          lappend lines "unexpected $name $edge $role to [get_full_name [$end pin]] on $clock"
          continue
        }
        set slack [expr {[$end slack] * 1e12}]
        if {$kind eq "setup"} {
          set value [expr {[get_property [$end target_clk] period] - $slack}]
        } else {
          set value [expr {-$slack}]
        }
        if {![dict exists $worst $kind] || $value > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $value $clock [get_full_name [$end pin]] $role]
        }
      }
      dict for {kind entry} $worst {
        lassign $entry value clock pin role
        lappend lines [format "%s %s %s %s %.2f %s" $kind $name $edge $clock $value $pin]
        incr found
      }
    }
    if {!$found} {
      lappend lines "untimed input $name"
    }
  }
  remove_port_delays input $inputs
  lappend lines "end point $transition $load"
}
lappend lines "end"

set output [open $report_file w]
puts $output [join $lines \n]
close $output
puts "wrote $report_file"
