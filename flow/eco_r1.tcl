source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set stage_input $backend_dir/final.odb
set stage_corners {slow fast}
set stage_constraints 1
set ::clock_tree_built 1
source flow/stage.tcl
set reports $eco_dir/reports
file mkdir $reports

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/eco_before.spef
}
puts [format "eco_r1: before, setup wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# start cells and their places
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco_r1: [dict size $start_places] start cells"

# utilization: standard cells over the core area that the memories leave free, and over the
# lane band
proc utilization {x0 y0 x1 y1} {
  set cells 0.0
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set free [expr {$free - $area}]
    } elseif {![is_fill $inst]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list [expr {$cells / 1e6}] [expr {100.0 * $cells / $free}]]
}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[string match $accumulator_pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
  }
}
set band_width [expr {round($lane_band_fraction * ([$core xMax] - [$core xMin]) / $site_width) * $site_width}]
set band [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band_width}] $band_top]
set whole [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set utilization_before [concat [utilization {*}$whole] [utilization {*}$band]]


# pins and places of every net, to find the nets that the change touches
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

# wire shapes of every net, to find all that the router changed
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  $::shape_iterator begin $wire
  set shapes {}
  while {[$::shape_iterator next $::shape]} {
    set layer via
    if {![$::shape isVia]} {
      set layer [[$::shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
  }
  return $shapes
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set wires_before [$net getName] [wire_shapes $net]
  }
}

remove_fillers
global_route -start_incremental

# registers by name, matched without the escapes of hierarchical names
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "error: [llength $found] registers match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

# output net of a register, and whether it carries the complement of the state
proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  puts "error: [$inst getName] drives no net"
  exit 1
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    puts "error: [$inst getName] has no pin $name"
    exit 1
  }
  return $iterm
}

# new cells of the change, each placed where its loads are
set new_logic {}
set cell_count 0
proc new_cell {master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts "error: no cell $master_name"
    exit 1
  }
  set name [format {u_cfg_regs\/eco_r1_%03d} $::cell_count]
  incr ::cell_count
  set inst [odb::dbInst_create $::block $master $name]
  set output_net [odb::dbNet_create $::block "${name}_out"]
  foreach {pin net} $pins {
    [input_pin $inst $pin] connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend ::new_logic $inst
  return $output_net
}

# a literal is a net and the value that it must have; the result is a net that is high
# when every literal holds
set cell_suffix _ASAP7_75t_L
proc gate_of {masters nets} {
  set pins {}
  foreach net $nets pin {A B C D E} {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [new_cell [lindex $masters [llength $nets]]$::cell_suffix $pins]
}

proc and_of {literals} {
  set high {}
  set low {}
  foreach {net value} $literals {
    if {$value} {lappend high $net} else {lappend low $net}
  }
  while {[llength $high] > 3} {
    set size [expr {min(4, [llength $high] - 2)}]
    lappend high [gate_of {- - AND2x2 AND3x1 AND4x1} [lrange $high 0 $size-1]]
    set high [lrange $high $size end]
  }
  set low_limit [expr {[llength $high] == 0 ? 3 : 2}]
  while {[llength $low] > $low_limit} {
    set size [expr {min(5, [llength $low] - $low_limit + 1)}]
    lappend low [gate_of {- - OR2x2 OR3x1 OR4x1 OR5x1} [lrange $low 0 $size-1]]
    set low [lrange $low $size end]
  }
  if {[llength $low] == 0} {
    if {[llength $high] == 1} {
      return [lindex $high 0]
    }
    return [gate_of {- - AND2x2 AND3x1} $high]
  }

  # the high nets are joined by a NAND, then a NOR takes it with the low nets
  set inputs $low
  if {[llength $high] == 1} {
    lappend inputs [gate_of {- INVx1} $high]
  } elseif {[llength $high] > 1} {
    lappend inputs [gate_of {- - NAND2x1 NAND3x1} $high]
  }
  return [gate_of {- INVx1 NOR2x1 NOR3x1} $inputs]
}

# a literal that a register's state is at a value
proc state_is {pattern value} {
  lassign [register_output [find_register $pattern]] net inverted
  return [list $net [expr {$value ^ $inverted}]]
}

# stall counter: its event is masked when the counter is all ones (byte 3 all ones and the
# three lower byte flags set), ahead of every carry and byte gate
set counter {u_cfg_regs/gen_counter\[2\]}
set saturated_literals {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend saturated_literals {*}[state_is "$counter.gen_byte\\\[3\\\].value\\\[$bit\\\]*" 1]
}
for {set byte 0} {$byte < 3} {incr byte} {
  lappend saturated_literals {*}[state_is "$counter.gen_byte\\\[$byte\\\].gen_full.all_ones*" 1]
}
set saturated [and_of $saturated_literals]

set event_register [find_register {u_cfg_regs/stall_event*}]
lassign [register_output $event_register] event_net event_inverted
set event_loads {}
foreach iterm [$event_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI}} {
    lappend event_loads $iterm
  }
}
if {$event_inverted} {
  set masked [new_cell OR2x2$cell_suffix [list A $event_net B $saturated]]
} else {
  set not_saturated [new_cell INVx1$cell_suffix [list A $saturated]]
  set masked [new_cell AND2x2$cell_suffix [list A $event_net B $not_saturated]]
}
foreach iterm $event_loads {
  $iterm disconnect
  $iterm connect $masked
}
puts "eco_r1: stall event [$event_net getName] masked for [llength $event_loads] loads"

# REVISION read: a direct read of 0x15 loads the revision into read data bits 3 to 0; the
# access starts when the synchronized request is high, no acknowledge is out, the block is
# initialized and the access sequence is idle
set revision 1
set select_literals [concat \
  [state_is {u_cfg_regs/u_request_sync/held*} 1] \
  [state_is {u_cfg_regs/ack*} 0] \
  [state_is {u_init/initialized*} 1] \
  [state_is {u_cfg_regs/state\[0\]*} 0] \
  [state_is {u_cfg_regs/state\[1\]*} 0] \
  [state_is {u_cfg_port/write_held*} 0]]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend select_literals {*}[state_is "u_cfg_port/address_held\\\[$bit\\\]*" [expr {(0x15 >> $bit) & 1}]]
}
set revision_select [and_of $select_literals]

# a tie-high and tie-low pair a revision bit, named as the wrapper's cells; the bit's value
# picks the cell that drives it
set revision_cells {}
for {set bit 0} {$bit < 4} {incr bit} {
  set read_register [find_register "u_cfg_regs/read_data\\\[$bit\\\]*"]
  set data_pin [input_pin $read_register D]
  set data_net [$data_pin getNet]
  set high [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1$cell_suffix] "u_cfg_regs\\/u_revision\\/gen_bit\\\[$bit\\\].u_high"]
  set low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1$cell_suffix] "u_cfg_regs\\/u_revision\\/gen_bit\\\[$bit\\\].u_low"]
  set bit_net [odb::dbNet_create $block "u_cfg_regs\\/revision\\\[$bit\\\]"]
  if {($revision >> $bit) & 1} {
    [$high findITerm H] connect $bit_net
  } else {
    [$low findITerm L] connect $bit_net
  }
  lappend revision_cells $high $low
  set loaded [new_cell AO21x1$cell_suffix [list A1 $revision_select A2 $bit_net B $data_net]]
  $data_pin disconnect
  $data_pin connect $loaded
  lappend revision_cells_by_bit $bit $read_register $high $low
}
puts "eco_r1: revision $revision on read data bits 3 to 0"

# initial places: each new cell at the centre of the pins of its nets
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_logic {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach {bit register high low} $revision_cells_by_bit {
  lassign [$register getLocation] x y
  $high setLocation $x $y
  $low setLocation $x $y
  $high setPlacementStatus PLACED
  $low setPlacementStatus PLACED
}

# spare clusters at revision 1's own pitch and share, whatever the settings give
source flow/spare_rule.tcl
set spare_cells {}
set spare_ties {}
set spare_grid {}
set cluster 0
foreach item [create_spare_clusters [spare_points 20.0 0.5]] {
  lassign $item prefix grid x y tie_net members
  lappend spare_cells {*}$members
  lappend spare_ties $tie_net
  lappend spare_grid $prefix $grid
  incr cluster
}
puts "eco_r1: $cluster spare clusters, [llength $spare_cells] cells"

# the change's cells are kept through repair, which may only add cells
foreach inst [concat $revision_cells $spare_cells] {
  $inst setDoNotTouch 1
}
foreach net $spare_ties {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set eco_setup_margin [expr {$setup_kept + 5}]
# a hold margin just under zero mends real misses only, so that start nets that meet hold
# narrowly keep their wires
set eco_hold_margin -0.01
puts [format "eco_r1: edited, setup wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# start cells are held in place while the new ones are legalized
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of changed and new nets are removed and routed again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco_r1: [llength $touched] nets touched"
global_route -end_incremental

# a pin that the router finds no access to stops it; the nets of such pins lose their wires
# and the route is run again
lassign [split $signal_layers -] bottom_layer top_layer
proc route_touched {} {
  detailed_route -output_drc $::reports/eco_r1_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -droute_end_iter 64 -verbose 1
}
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  if {[catch route_touched message]} {
    puts "eco_r1: route attempt $attempt stopped: $message"
    set names {}
    foreach word [regexp -all -inline {[^\s']+/[^\s']+} $message] {
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 $slash-1]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $word $slash+1 end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    if {$names eq {}} {
      puts "error: the router stopped on no pin that this stage can name"
      exit 1
    }
    global_route -start_incremental
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
    global_route -end_incremental
  } else {
    set routed 1
  }
}
if {!$routed} {
  puts "error: the router did not finish"
  exit 1
}
set touched [lsort -unique $touched]

set drc_file [open $reports/eco_r1_drc.rpt]
set drc_count 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc_file]] {
  if {[regexp {net:} $sources]} {
    incr drc_count
  }
}
close $drc_file
set antennas [check_antennas -report_file $reports/eco_r1_antenna.rpt]

# cells and wires that the change added or moved, for the deck check's windows
set shapes_file [open $eco_dir/eco_r1_shapes.txt w]
set wires_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shapes} continue
  incr wires_changed
  foreach item $shapes {
    lassign $item layer x0 y0 x1 y1
    puts $shapes_file [format "wire %s %s %.3f %.3f %.3f %.3f" [string map {" " _} $name] $layer \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [is_fill $inst]} continue
  set box [$inst getBBox]
  puts $shapes_file [format "cell %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $shapes_file
puts "eco_r1: $wires_changed nets with changed wires"

set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $eco_dir/final.v

# what the change did to the start layout
set added {}
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_places $name]} {
    lappend added $inst
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start_places] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}

set report [open $eco_dir/eco_r1.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [llength $touched]"
puts $report "nets_with_changed_wires $wires_changed"
puts $report "logic_cells [llength $new_logic]"
puts $report "revision_cells [llength $revision_cells]"
puts $report "spare_clusters $cluster"
puts $report "spare_cells [llength $spare_cells]"
dict for {kind count} $kinds {
  puts $report "added $kind $count"
}
lassign $utilization_before area percent band_area band_percent
puts $report [format "core_utilization_before %.1f %.2f" $area $percent]
puts $report [format "band_utilization_before %.1f %.2f" $band_area $band_percent]
lassign [utilization {*}$whole] area percent
puts $report [format "core_utilization_after %.1f %.2f" $area $percent]
lassign [utilization {*}$band] area percent
puts $report [format "band_utilization_after %.1f %.2f" $area $percent]
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $report [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach {prefix grid} $spare_grid {
  puts $report "cluster $prefix $grid"
}
foreach name $touched {
  puts $report "rerouted $name"
}
close $report

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
puts [format "eco_r1: after, setup wns %.1f ps, hold wns %.1f ps, %d router violations, %d antenna violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] $drc_count $antennas]
puts "eco_r1: [llength $added] cells added, $resized resized, $moved moved, $removed removed, [llength $touched] nets rerouted"
if {$drc_count > 0 || $antennas > 0 || $moved > 0 || $removed > 0} {
  puts "error: the layout after the change is not clean"
  exit 1
}
