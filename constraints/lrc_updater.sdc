# mode: func or shift from the mode files; the layout flow reads this file alone and
# leaves scan_en free, so that both functional and shift paths get setup and hold repair
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# speed grade: g1125 (888.8 ps, the default) or g1250 (800 ps), from the environment's
# GRADE, which the build and sign-off's mode variables set
set grade g1125
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
set grade_periods {g1125 888.8 g1250 800.0}
if {![dict exists $grade_periods $grade]} {
  error "unknown speed grade '$grade'"
}
set grade_period [dict get $grade_periods $grade]

# clocks
if {$shift} {
  set core_period 10000.0
  set cfg_period 10000.0
} else {
  set core_period $grade_period
  set cfg_period 4000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held at 0 in functional mode, which keeps every flop on its data input
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_en is 1 while the chains shift, which selects the scan input of every flop
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port groups
set ingress_in [get_ports {ing_tvalid ing_tdata* ing_tuser* ing_tlast}]
set ingress_out [get_ports ing_tready]
set descriptor_in [get_ports {dsc_valid dsc_data*}]
set descriptor_out [get_ports dsc_ready]
set egress_in [get_ports egr_tready]
set egress_out [get_ports {egr_tvalid egr_tdata* egr_tuser* egr_tlast}]
set register_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_rst_n}]
set register_out [get_ports {cfg_ack cfg_rdata*}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in [get_ports {scan_in[15]}]
set cfg_scan_out [get_ports {scan_out[15]}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_scan_budget [expr {0.3 * $core_period}]
set cfg_scan_budget [expr {0.3 * $cfg_period}]

if {$shift} {
  set core_inputs [concat $ingress_in $descriptor_in $egress_in [get_ports core_rst_n] [get_ports scan_en] $core_scan_in]
  set core_outputs [concat $ingress_out $descriptor_out $egress_out $core_scan_out]
  set_input_delay {*}$core_outside -max $core_scan_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $core_scan_budget $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set register_budget $cfg_scan_budget
  set cfg_inputs [concat $register_in $cfg_scan_in]
  set cfg_outputs [concat $register_out $cfg_scan_out]
  set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
  set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
} else {
  # ingress
  set_input_delay {*}$core_outside -max 360 $ingress_in
  set_input_delay {*}$core_outside -min 0 $ingress_in
  set_output_delay {*}$core_outside -max 360 $ingress_out
  set_output_delay {*}$core_outside -min 0 $ingress_out

  # descriptor
  set_input_delay {*}$core_outside -max 450 $descriptor_in
  set_input_delay {*}$core_outside -min 0 $descriptor_in
  set_output_delay {*}$core_outside -max 450 $descriptor_out
  set_output_delay {*}$core_outside -min 0 $descriptor_out

  # egress
  set_input_delay {*}$core_outside -max 400 $egress_in
  set_input_delay {*}$core_outside -min 0 $egress_in
  set_output_delay {*}$core_outside -max 400 $egress_out
  set_output_delay {*}$core_outside -min 0 $egress_out

  # core reset, from a reset flop beside the block; it also reaches ing_tready,
  # dsc_ready and egr_tvalid through their gates, which leaves 320 ps inside
  set_input_delay {*}$core_outside -max 180 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

  # register port, cfg_rst_n included
  set register_budget 1800
  set_input_delay {*}$cfg_outside -max $register_budget $register_in
  set_input_delay {*}$cfg_outside -min 0 $register_in
  set_output_delay {*}$cfg_outside -max $register_budget $register_out
  set_output_delay {*}$cfg_outside -min 0 $register_out

  # scan ports at speed, each chain on its own clock
  set core_inputs [concat [get_ports scan_en] $core_scan_in]
  set_input_delay {*}$core_outside -max $core_scan_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_in
  set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
  set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_out
  set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out
}

# crossings between core_clk and cfg_clk
# the clocks are unrelated, so each crossing is bounded to one core period inside the
# block and has no hold check, since a clock group would remove the bound; paths that
# start or end at a port count its delay, so their bound adds the port budget
set crossing_bound $grade_period
set request_sync [get_pins u_cfg_regs/u_request_sync/meta*/D]
set ack_sync [get_pins u_cfg_port/u_ack_sync/meta*/D]
set core_init_sync [get_pins u_cfg_port/u_core_init_sync/meta*/D]
set busy_sync [get_pins u_cfg_port/u_busy_sync/meta*/D]
set held_request [get_pins {u_cfg_port/write_held*/CLK u_cfg_port/address_held*/CLK u_cfg_port/data_held*/CLK}]
set read_data [get_pins u_cfg_regs/read_data*/CLK]
set read_held [get_pins u_cfg_port/read_held*/D]

# the captured request level enters the core request synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $request_sync
# the request is unrelated to core_clk, so hold is not checked at the synchronizer
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# write flag, address and data are loaded with the request level and held until the
# next request, and the core reads them two edges after the level reaches its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to [get_clocks core_clk]
# the held fields are stable while the core reads them, so hold is not checked
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# the core acknowledge level enters the cfg_clk synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $ack_sync
# the acknowledge is unrelated to cfg_clk, so hold is not checked at the synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $ack_sync

# the core busy level enters the cfg_clk synchronizer that holds off a new request
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $busy_sync
# the busy level is unrelated to cfg_clk, so hold is not checked at the synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $busy_sync

# the core's initializing level enters the cfg_clk synchronizer behind RESET_SEEN
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $core_init_sync
# the initializing level is unrelated to cfg_clk, so hold is not checked at the synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $core_init_sync

# read data is loaded at the edge that raises the core acknowledge, and the register
# port takes it one cfg_clk edge after the acknowledge leaves its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $read_data -to $read_held
# read data is stable while the register port takes it, so hold is not checked
set_false_path -hold -from $read_data -to $read_held

# scan_en into the cfg_clk chain, in the layout's own mode
if {$sdc_mode eq "flow"} {
  # scan_en is free here and also reaches the SE pins of the cfg_clk flops, an unrelated
  # clock, so that path is bounded like a crossing from its port
  set_max_delay -ignore_clock_latency [expr {$core_scan_budget + $crossing_bound}] -from [get_ports scan_en] -to [get_clocks cfg_clk]
  # scan_en is static while the functional clocks run, so hold is not checked into cfg_clk
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
