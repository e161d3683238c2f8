source flow/settings.tcl
set_thread_count $thread_count

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site
source $tracks_file

# macros
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc macros_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

set accumulators [macros_matching $block $accumulator_pattern]
set profile_store [macros_matching $block $profile_pattern]
set dirty_state [macros_matching $block $dirty_pattern]
if {[llength $accumulators] != 8 || [llength $profile_store] != 1 || [llength $dirty_state] != 1} {
  puts "error: expected 8 accumulator, 1 profile and 1 dirty-state macros, found\
    [llength $accumulators], [llength $profile_store] and [llength $dirty_state]"
  exit 1
}

# accumulator row, four back-to-back pairs along the north edge; the names sort as
# {window, half, part}, so each pair is one window half with its global part to the west
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
set band_x1 [snap [expr {$core_x0 + $lane_band_fraction * $core_width}] $macro_grid_x]
set east_offset [snap_up [expr {$regfile_width + $pair_spacing}] $macro_grid_x]
set pair_width [expr {$east_offset + $regfile_width}]
set pair_step [snap_up [expr {$pair_width + $channel_width}] $macro_grid_x]

# window 0 from the west edge, window 1 from the band's east end, the centre channel between
set west_x [snap_up [expr {$core_x0 + $channel_width}] $macro_grid_x]
set east_x [snap [expr {$band_x1 - $channel_width - $pair_width}] $macro_grid_x]
set pair_xs [list $west_x [expr {$west_x + $pair_step}] [expr {$east_x - $pair_step}] $east_x]
set row_y [snap [expr {$core_y1 - $regfile_height}] $macro_grid_y]
foreach {west east} $accumulators x $pair_xs {
  place_fixed $block $west $x $row_y R0
  place_fixed $block $east [expr {$x + $east_offset}] $row_y MY
}
set center_channel [expr {[lindex $pair_xs 2] - [lindex $pair_xs 1] - $pair_width}]
if {$center_channel < $channel_width} {
  puts [format "error: the centre channel of the accumulator row is %.3f um, narrower than %.1f um" \
    $center_channel $channel_width]
  exit 1
}
set band_y1 [expr {$row_y - $macro_halo}]

# profile store on the east edge, pins facing west
set profile [[ord::get_db] findMaster fakeram_256x128]
set profile_width [ord::dbu_to_microns [$profile getWidth]]
set profile_height [ord::dbu_to_microns [$profile getHeight]]
set profile_x [snap [expr {$core_x1 - $profile_width}] $macro_grid_x]
set profile_y [snap [expr {$core_y1 - $profile_height}] $macro_grid_y]
place_fixed $block [lindex $profile_store 0] $profile_x $profile_y R0

# dirty-state memory between the profile store and the accumulator row
set dirty [[ord::get_db] findMaster fakeram7_64x28]
set dirty_width [ord::dbu_to_microns [$dirty getWidth]]
set dirty_height [ord::dbu_to_microns [$dirty getHeight]]
set dirty_x [snap [expr {($band_x1 + $profile_x - $dirty_width) / 2}] $macro_grid_x]
set dirty_y [snap [expr {$core_y1 - $dirty_height}] $macro_grid_y]
place_fixed $block [lindex $dirty_state 0] $dirty_x $dirty_y R0

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

global_connect

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# south pins in gather order, each lane under its own slice
proc on_track {value layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] == "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {round(([ord::microns_to_dbu $value] - $origin) / double($step))}]
  return [ord::dbu_to_microns [expr {$origin + $track * $step}]]
}

proc place_row {names x0 x1 layer width depth} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $x $layer] [expr {$depth / 2}]] \
      -pin_size [list $width $depth]
    set x [expr {$x + $pitch}]
  }
}

set lane_width [expr {($band_x1 - $core_x0) / 16.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "ing_tdata\[[expr {32 * $lane + $bit}]\]"
  }
  lappend names "ing_tuser\[$lane\]"
  set x0 [expr {$core_x0 + $lane * $lane_width}]
  place_row $names $x0 [expr {$x0 + $lane_width}] $south_pin_layer $pin_width $pin_depth
}

set names {ing_tvalid ing_tready ing_tlast dsc_valid dsc_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "dsc_data\[$bit\]"
}
lappend names egr_tvalid egr_tready egr_tlast
for {set bit 0} {$bit < 128} {incr bit} {
  lappend names "egr_tdata\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "egr_tuser\[$bit\]"
}
place_row $names $band_x1 $core_x1 $south_pin_layer $pin_width $pin_depth

# west pins, register port to the north, then clocks and resets, then scan
proc place_column {names y0 y1 layer width depth} {
  set pitch [expr {($y1 - $y0) / [llength $names]}]
  set y [expr {$y1 - $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2}] [on_track $y $layer]] \
      -pin_size [list $depth $width]
    set y [expr {$y - $pitch}]
  }
}

set names {cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack}
foreach bus {cfg_addr cfg_wdata cfg_rdata} width {8 32 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
}
lappend names core_clk core_rst_n scan_en
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_column $names $core_y0 $core_y1 $west_pin_layer $pin_width $pin_depth

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    puts "error: port [$bterm getName] has no place in the pin order"
    exit 1
  }
}

# lane band record
puts [format "floorplan: core %.2f x %.2f um, lane band %.2f x %.2f um, accumulator row at y %.2f" \
  $core_width $core_height [expr {$band_x1 - $core_x0}] [expr {$band_y1 - $core_y0}] $row_y]
puts [format "floorplan: accumulator pairs at x %s um, %.3f um wide with %.3f um inside, centre channel %.3f um" \
  [join [lmap x $pair_xs {format %.3f $x}] " "] $pair_width [expr {$east_offset - $regfile_width}] $center_channel]

file mkdir $layout_dir
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
