# inputs of one gate on the same net are timed one at a time, as sign-off's timer does;
# switching them together made the AO32 arcs of the register port up to 21 ps slower
set_joint_inputs 0

# write_timing_model follows no cell arc that starts at an output pin, such as CON to SN of
# FAx1, which the timer and OpenSTA do follow. Where the worst path of an input edge takes such
# an arc (dsc_valid falling on g1250), the model takes the next path and asks too little of the
# input. Just before the model is written, the shortfall of each input edge is measured with
# these arcs on and off and put on the port's wire as a late delay, which the writer does take.
# Hold and output figures are only compared, since no wire can be made earlier.

proc output_pin_arcs {} {
  set arcs {}
  foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL" && [sta::liberty_port_direction $from] in {output tristate bidirect}} {
        lappend arcs [list $cell [$from name] [[$arc_set to] name]]
      }
    }
  }
  return $arcs
}

proc switch_output_pin_arcs {arcs on} {
  foreach arc $arcs {
    lassign $arc cell from to
    if {$on} {
      unset_disable_timing -from $from -to $to $cell
    } else {
      set_disable_timing -from $from -to $to $cell
    }
  }
}

# negative slack of the worst check of a port edge
proc port_figure {port direction edge side} {
  set roles [dict get {from {max {setup recovery} min {hold removal}} to {max {{output setup}} min {{output hold}}}} \
    $direction $side]
  set worst ""
  foreach path [find_timing_paths -${edge}_${direction} $port -path_delay $side \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path check_role] ni $roles} {
      continue
    }
    set figure [expr {-[sta::time_sta_ui [$path slack]]}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return $worst
}

proc port_figures {} {
  set figures {}
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach port $ports {
      foreach edge {rise fall} {
        foreach side {max min} {
          set figure [port_figure $port $direction $edge $side]
          if {$figure ne ""} {
            dict set figures [list [get_full_name $port] $direction $edge $side] $figure
          }
        }
      }
    }
  }
  return $figures
}

proc port_loads {port} {
  get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"
}

proc wire_delay {port load edge} {
  set mark [dict get {rise {\^} fall v} $edge]
  with_output_to_variable text { report_edges -from $port -to $load -digits 6 }
  if {![regexp "$mark -> $mark \[0-9.eE+-\]+:(\[0-9.eE+-\]+)" $text -> delay]} {
    error "views model: no $edge wire delay from [get_full_name $port] to [get_full_name $load]"
  }
  return $delay
}

proc assign_port_wire {port edge delays extra} {
  foreach load [port_loads $port] {
    set_assigned_delay -net -max -$edge -from $port -to $load \
      [expr {[dict get $delays [get_full_name $load]] + $extra}]
  }
}

# solved with the output-pin arcs off, as the writer sees the design; the second try takes
# out the wire derate
proc lift_input_edge {port edge target before} {
  set name [get_full_name $port]
  set delays {}
  foreach load [port_loads $port] {
    dict set delays [get_full_name $load] [wire_delay $port $load $edge]
  }
  set shortfall [expr {$target - $before}]
  assign_port_wire $port $edge $delays $shortfall
  set trial [port_figure $port from $edge max]
  if {$trial - $before < 0.5 * $shortfall} {
    error "views model: $name $edge setup does not follow its port wire"
  }
  set extra [expr {$shortfall * $shortfall / ($trial - $before)}]
  assign_port_wire $port $edge $delays $extra
  set left [expr {$target - [port_figure $port from $edge max]}]
  puts [format "views model: %s %s setup %.2f ps short without output-pin arcs; port wire +%.3f ps, %.2f ps left" \
    $name $edge $shortfall $extra $left]
  if {abs($left) > 0.01} {
    error "views model: $name $edge setup is still [format %.2f $left] ps short"
  }
  if {[llength [find_timing_paths -${edge}_from $port -to [all_outputs] -path_delay max]]} {
    puts "warning: views model: the late arcs from $name $edge to outputs grow by as much"
  }
}

proc lift_model_arcs {args} {
  set arcs [output_pin_arcs]
  if {![llength $arcs]} {
    return
  }
  set full [port_figures]
  switch_output_pin_arcs $arcs 0
  set without [port_figures]
  set lifted 0
  dict for {key figure} $full {
    lassign $key name direction edge side
    if {![dict exists $without $key] || $figure - [dict get $without $key] <= 0.005} {
      continue
    }
    if {$direction eq "from" && $side eq "max"} {
      lift_input_edge [get_ports $name] $edge $figure [dict get $without $key]
      incr lifted
    } else {
      puts [format "warning: views model: %s %s %s %s %.2f ps short without output-pin arcs, not corrected" \
        $name [dict get {from input to output} $direction] $edge [dict get {max late min early} $side] \
        [expr {$figure - [dict get $without $key]}]]
    }
  }
  switch_output_pin_arcs $arcs 1
  puts "views model: [llength $arcs] output-pin arc sets, $lifted input edges lifted"
}

trace add execution write_timing_model enter lift_model_arcs
