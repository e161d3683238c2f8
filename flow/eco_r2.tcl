source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set stage_input $::env(START_DIR)/final.odb
set stage_corners {slow fast}
set stage_constraints 1
set ::clock_tree_built 1
source flow/stage.tcl
set reports $eco_dir/reports
file mkdir $reports
set dbu [$block getDefUnits]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/eco_before.spef
}
puts [format "eco_r2: before, setup wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# every cell of the start layout with its place and size, fill included, for a change in
# metal alone
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco_r2: [dict size $start_cells] start cells"

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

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

global_route -start_incremental

# revision 1 kept its spare and revision cells and the spares' tie nets from repair; they are
# released for the change and kept again after it
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
puts "eco_r2: [llength $kept_cells] cells and [llength $kept_nets] nets released"

# objects by name, matched without the escapes of hierarchical names
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain_name $net] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [plain_name $inst] $inst
}
proc net_named {name} {
  if {![dict exists $::nets_by_name $name]} {
    puts "error: no net $name"
    exit 1
  }
  return [dict get $::nets_by_name $name]
}
proc inst_named {name} {
  if {![dict exists $::insts_by_name $name]} {
    puts "error: no cell $name"
    exit 1
  }
  return [dict get $::insts_by_name $name]
}
proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    puts "error: [$inst getName] has no pin $name"
    exit 1
  }
  return $iterm
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nets that carry the functions that the change needs, found over the start netlist by
# scripts/eco_r2_find.py: each a list of {net polarity in_cone}
source $eco_dir/found.tcl
proc registered {key} {
  return [inst_named [dict get $::found_register $key]]
}
proc literals {name {cone_only 0}} {
  set result {}
  foreach item [dict get $::found $name] {
    lassign $item net polarity in_cone
    if {$cone_only && !$in_cone} continue
    lappend result [list [net_named $net] $polarity]
  }
  if {$result eq {}} {
    puts "error: no net carries $name"
    exit 1
  }
  return $result
}

# the ERROR flip-flops, the leaf of the ungated core clock that clocks them, and the scan enable
set error_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  set matches {}
  dict for {name inst} $insts_by_name {
    if {[string match "u_cfg_regs/errors\\\[$bit\\\]*" $name] && [[$inst getMaster] isSequential]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    puts "error: [llength $matches] flip-flops hold ERROR bit $bit"
    exit 1
  }
  lappend error_flops [lindex $matches 0]
}
set x 0
set y 0
foreach inst $error_flops {
  lassign [centre $inst] cx cy
  incr x $cx
  incr y $cy
}
set error_centre [list [expr {$x / 6}] [expr {$y / 6}]]

# a leaf is ungated when every driver up to the clock port is a buffer or an inverter
proc ungated_core_leaf {net} {
  set current $net
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$current getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set current [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# spare clusters by distance from the ERROR flip-flops
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_flop$} [$inst getName] -> prefix]} {
    lappend clusters [list $prefix [distance [centre $inst] $error_centre]]
  }
}
set clusters [lmap item [lsort -integer -index 1 $clusters] {lindex $item 0}]
if {$clusters eq {}} {
  puts "error: no spare cluster"
  exit 1
}

# clusters nearest a point first, among the three nearest the ERROR flip-flops
proc clusters_near {point} {
  set ranked {}
  foreach prefix [lrange $::clusters 0 2] {
    lappend ranked [list $prefix [distance [centre [$::block findInst ${prefix}_flop]] $point]]
  }
  set ::clusters_in_use [concat [lmap item [lsort -integer -index 1 $ranked] {lindex $item 0}] [lrange $::clusters 3 end]]
}
set clusters_in_use $clusters
set spare_kinds {inv {inv0 inv1} nand {nand0 nand1} nor {nor0 nor1} aoi aoi oai oai xor xor buf buf flop flop}
set used {}
proc take_spare {kind} {
  foreach prefix $::clusters_in_use {
    foreach member [dict get $::spare_kinds $kind] {
      set name ${prefix}_$member
      if {$name in $::used} continue
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      lappend ::used $name
      return $inst
    }
  }
  return ""
}

# a used spare gate: its inputs leave the cluster's tie-low net for the given nets, the rest stay
# tied, and its output drives a new net
set gate_count 0
proc spare_gate {inst pins} {
  foreach {pin net} $pins {
    set iterm [pin_of $inst $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set name "u_cfg_regs\\/eco_r2_net_$::gate_count"
  incr ::gate_count
  set output [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# gates on literals: a literal is a net and the value at which it is true; NAND2 and NOR2 come
# from the spares, with the AOI22 (its second pair left tied low) and the OAI22 (both pairs on
# the same two nets) as a NAND2 and a NOR2 where those run out
proc invert {literal} {
  lassign $literal net value
  set inst [take_spare inv]
  if {$inst eq ""} {
    set inst [take_spare nor]
    if {$inst eq ""} {
      puts "error: no spare inverter left"
      exit 1
    }
    return [list [spare_gate $inst [list A $net]] [expr {!$value}]]
  }
  return [list [spare_gate $inst [list A $net]] [expr {!$value}]]
}
proc nand2 {a b} {
  set inst [take_spare nand]
  if {$inst ne ""} {
    return [spare_gate $inst [list A $a B $b]]
  }
  set inst [take_spare aoi]
  if {$inst ne ""} {
    return [spare_gate $inst [list A1 $a A2 $b]]
  }
  puts "error: no spare NAND2 left"
  exit 1
}
proc nor2 {a b} {
  set inst [take_spare nor]
  if {$inst ne ""} {
    return [spare_gate $inst [list A $a B $b]]
  }
  set inst [take_spare oai]
  if {$inst ne ""} {
    return [spare_gate $inst [list A1 $a A2 $b B1 $a B2 $b]]
  }
  puts "error: no spare NOR2 left"
  exit 1
}
proc negate {literal} {
  lassign $literal net value
  return [list $net [expr {!$value}]]
}

# each operand is a list of literals of the same signal; the pair of one polarity is taken
# where there is one, else the second operand is inverted
proc and_of {first second} {
  foreach a $first {
    foreach b $second {
      if {[lindex $a 1] == [lindex $b 1]} {
        lassign $a a_net value
        set b_net [lindex $b 0]
        if {$value} {
          return [list [nand2 $a_net $b_net] 0]
        }
        return [list [nor2 $a_net $b_net] 1]
      }
    }
  }
  set a [lindex $first 0]
  set b [invert [lindex $second 0]]
  return [and_of [list $a] [list $b]]
}
proc or_of {first second} {
  return [negate [and_of [lmap literal $first {negate $literal}] [lmap literal $second {negate $literal}]]]
}
proc net_high_when {literal} {
  lassign $literal net value
  if {$value} {
    return $net
  }
  return [lindex [invert $literal] 0]
}

# the flag's flip-flop: the nearest spare scan flip-flop, on the leaf that clocks the most ERROR
# flip-flops and is ungated
set leaves [dict create]
foreach inst $error_flops {
  dict incr leaves [[pin_of $inst CLK] getNet]
}
set leaf ""
foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
  if {[ungated_core_leaf $net]} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  puts "error: no ERROR flip-flop is on an ungated leaf of the core clock"
  exit 1
}
set flop [take_spare flop]
clusters_near [centre $flop]
set flag_net [spare_gate $flop {}]
set flag [list [list $flag_net 0]]
puts "eco_r2: ERROR bit 6 in [$flop getName] on leaf [$leaf getName]"

# next state: set by a stall event at saturation, held until a write of 1 or a core reset,
# the set winning over a clear in the same cycle
set event [literals event]
set saturated [literals saturated]
set strobe [literals clear_strobe 1]
set data [literals data6]
set running [literals reset 1]
set clear [and_of $strobe $data]
set kept [and_of $flag [list [negate $clear]]]
set lost [and_of $event $saturated]
set next [and_of $running [list [or_of [list $lost] [list $kept]]]]
set next_net [net_high_when $next]

set scan_enable [[pin_of [lindex $error_flops 5] SE] getNet]
foreach {pin net} [list CLK $leaf D $next_net SE $scan_enable] {
  set iterm [pin_of $flop $pin]
  $iterm disconnect
  $iterm connect $net
}

# read data bit 6: a direct read of ERROR loads the flag; the select is the read path's own
# qualifier and address decode of bit 5, so that a write or a core reset never loads it
set read_flop ""
dict for {name inst} $insts_by_name {
  if {[string match {u_cfg_regs/read_data\[6\]*} $name] && [[$inst getMaster] isSequential]} {
    set read_flop $inst
  }
}
if {$read_flop eq ""} {
  puts "error: no read data flip-flop of bit 6"
  exit 1
}
set read_pin [pin_of $read_flop D]
set read_net [$read_pin getNet]
clusters_near [centre $read_flop]
set select [and_of [literals read_qualifier 1] [list [and_of $flag [literals error_address 1]]]]

# the read multiplexer gives bit 6 as zero whenever a direct read of ERROR selects the flag, so
# one exclusive OR serves as the OR and puts a single gate on the read data path
set exclusive [take_spare xor]
if {$exclusive ne ""} {
  set loaded [spare_gate $exclusive [list A $read_net B [net_high_when $select]]]
} else {
  set loaded [net_high_when [or_of [list [list $read_net 1]] [list $select]]]
}
$read_pin disconnect
$read_pin connect $loaded
puts "eco_r2: read data bit 6 from [$read_net getName] or the flag"

# scan: the flag's flip-flop goes between two neighbouring flip-flops of a core clock chain,
# the first driving the second's scan input directly
set best ""
set flop_centre [centre $flop]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || $inst eq $flop || [string match spare_* [$inst getName]]} continue
  set input [[pin_of $inst SI] getNet]
  if {$input eq "NULL"} continue
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} continue
  if {![ungated_core_leaf [[pin_of $inst CLK] getNet]] || ![ungated_core_leaf [[pin_of $driver CLK] getNet]]} continue
  set cost [expr {[distance [centre $driver] $flop_centre] + [distance $flop_centre [centre $inst]] \
    - [distance [centre $driver] [centre $inst]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $driver $inst $input]
  }
}
if {$best eq ""} {
  puts "error: no chain segment of the core clock"
  exit 1
}
lassign $best cost chain_from chain_to chain_net
[pin_of $flop SI] disconnect
[pin_of $flop SI] connect $chain_net
[pin_of $chain_to SI] disconnect
[pin_of $chain_to SI] connect $flag_net
puts [format "eco_r2: scan chain from %s through %s to %s (%.1f um added)" [$chain_from getName] [$flop getName] \
  [$chain_to getName] [expr {double($cost) / $dbu}]]

# chain order file with the flag's flip-flop after its scan predecessor
set order_in [open $::env(CHAIN_FILE)]
set order_lines [split [string trim [read $order_in]] \n]
close $order_in
set chain_of_from ""
foreach line $order_lines {
  regexp {^(\S+) (\S+) (.*)$} $line -> chain position name
  if {$name eq [$chain_from getName]} {
    set chain_of_from $chain
    set position_of_from $position
  }
}
if {$chain_of_from eq ""} {
  puts "error: [$chain_from getName] is in no chain of $::env(CHAIN_FILE)"
  exit 1
}
set order_out [open $eco_dir/scan_chains.txt w]
foreach line $order_lines {
  regexp {^(\S+) (\S+) (.*)$} $line -> chain position name
  if {$chain == $chain_of_from && $position > $position_of_from} {
    incr position
  }
  puts $order_out "$chain $position $name"
  if {$chain == $chain_of_from && $position == $position_of_from} {
    puts $order_out "$chain [expr {$position + 1}] [$flop getName]"
  }
}
close $order_out

# revision 2: bit 0 moves to its tie-low cell and bit 1 to its tie-high cell
foreach {bit leaving leaving_pin taking taking_pin} {0 u_high H u_low L 1 u_low L u_high H} {
  set prefix "u_cfg_regs/u_revision/gen_bit\[$bit\]"
  set from_pin [pin_of [inst_named $prefix.$leaving] $leaving_pin]
  set bit_net [$from_pin getNet]
  if {$bit_net eq "NULL"} {
    puts "error: revision bit $bit is not on $prefix.$leaving"
    exit 1
  }
  $from_pin disconnect
  [pin_of [inst_named $prefix.$taking] $taking_pin] connect $bit_net
}
puts "eco_r2: revision 2"

# nets whose pins changed lose their wires and are routed again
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
puts "eco_r2: [llength $touched] nets touched"
global_route -end_incremental

# a pin that the router finds no access to stops it; the nets of such pins lose their wires
# and the route is run again
lassign [split $signal_layers -] bottom_layer top_layer
proc route_touched {} {
  detailed_route -output_drc $::reports/eco_r2_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -droute_end_iter 64 -verbose 1
}
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  if {[catch route_touched message]} {
    puts "eco_r2: route attempt $attempt stopped: $message"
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

set drc_file [open $reports/eco_r2_drc.rpt]
set drc_count 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc_file]] {
  if {[regexp {net:} $sources]} {
    incr drc_count
  }
}
close $drc_file
set antennas [check_antennas -report_file $reports/eco_r2_antenna.rpt]

# changed wires and used cells, for the deck check's windows
set shapes_file [open $eco_dir/eco_r2_shapes.txt w]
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
foreach name $used {
  set box [[$block findInst $name] getBBox]
  puts $shapes_file [format "cell %s %s %.3f %.3f %.3f %.3f" $name [[[$block findInst $name] getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $shapes_file
puts "eco_r2: $wires_changed nets with changed wires"

foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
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

# the base layers: every start cell in its place with its size, and no other cell
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} {
    incr removed
  }
}

set report [open $eco_dir/eco_r2.rpt w]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
puts $report "nets_rerouted [llength $touched]"
puts $report "nets_with_changed_wires $wires_changed"
puts $report "flag_flop [$flop getName]"
puts $report "flag_leaf [$leaf getName]"
puts $report "scan_segment [$chain_from getName] [$chain_to getName]"
set kinds_used [dict create]
foreach name $used {
  set inst [$block findInst $name]
  regexp {^(spare_c[0-9]+)_} $name -> prefix
  lassign [centre $inst] cx cy
  puts $report [format "used %s %s %s %.3f %.3f" $prefix $name [[$inst getMaster] getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  dict incr kinds_used [[$inst getMaster] getName]
}
set kinds_left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_} [$inst getName]] && [$inst getName] ni $used \
      && ![string match *_tie [$inst getName]]} {
    dict incr kinds_left [[$inst getMaster] getName]
  }
}
dict for {kind count} $kinds_used {
  puts $report "used_kind $kind $count"
}
dict for {kind count} $kinds_left {
  puts $report "left_kind $kind $count"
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
report_checks -path_delay max -through $loaded -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/eco_r2_read_path.rpt
report_checks -path_delay min -to [pin_of $flop SI] -format full_clock_expanded -digits 1 > $reports/eco_r2_scan_hold.rpt
report_checks -path_delay max -to [pin_of $flop D] -format full_clock_expanded -digits 1 > $reports/eco_r2_flag_setup.rpt
puts [format "eco_r2: after, setup wns %.1f ps, hold wns %.1f ps, %d router violations, %d antenna violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] $drc_count $antennas]
puts "eco_r2: [llength $used] spare cells used, $added cells added, $resized resized, $moved moved, $removed removed, [llength $touched] nets rerouted"
if {$drc_count > 0 || $antennas > 0 || $added > 0 || $moved > 0 || $removed > 0 || $resized > 0} {
  puts "error: the layout after the change is not clean"
  exit 1
}
