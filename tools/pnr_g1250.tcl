# laypnr settings of the g1250 grade, sourced by each layout stage once its constraints are read

# setup repair goes on past the ends that cannot meet yet, so that the reset-gated port paths,
# which need their route first, do not hold the repair of the others back
set_opt_config -close_reachable 1

# the core reset trunk and the handshake outputs that it gates keep to the upper signal
# layers; repeaters that repair puts on these nets take the range over
proc grade_reset_nets {} {
  set nets {}
  foreach output {dsc_ready ing_tready egr_tvalid} {
    foreach path [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $output] -path_delay max] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ni $nets} {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  return $nets
}
set grade_trunk [grade_reset_nets]
set_net_routing -layers M6-M7 [get_nets $grade_trunk]
puts "grade g1250: [llength $grade_trunk] reset trunk nets kept to M6-M7"
