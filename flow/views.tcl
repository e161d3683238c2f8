source flow/settings.tcl
set_thread_count $thread_count
set backend_dir build/backend
if {[info exists ::env(BACKEND_DIR)]} {
  set backend_dir $::env(BACKEND_DIR)
}
set views_dir $backend_dir/views
file mkdir $views_dir

# one corner and one mode a session, since a second corner in the session
# would give the fast model the slow clock-to-output times
set view_corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set view_corner $::env(VIEW_CORNER)
}
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
set corner_libs [dict create slow $slow_libs fast [string map {_SS_ _FF_} $slow_libs]]
foreach lib [concat [dict get $corner_libs $view_corner] $macro_libs] {
  read_liberty $lib
}
read_db $backend_dir/final.odb
set block [ord::get_db_block]
read_spef $backend_dir/final.spef

# constraints without the driving cells, which would count the slow library's input
# buffer into every arc of the model
set source_file [open $sdc_file]
set constraints [read $source_file]
close $source_file
set view_sdc $backend_dir/view_constraints_${view_mode}_${view_corner}.sdc
set driver_sdc $backend_dir/view_drivers_${view_mode}_${view_corner}.sdc
set copy [open $view_sdc w]
set drivers [open $driver_sdc w]
puts $copy "set sdc_mode $view_mode"
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    puts $drivers $line
  } else {
    puts $copy $line
  }
}
close $copy
close $drivers
set ::clock_tree_built 1
read_sdc $view_sdc

if {$view_mode == "func"} {
  set cell_name $design
  set library_name ${design}_$view_corner
  write_timing_model -library_name $library_name -cell_name $cell_name $views_dir/$library_name.lib
}

# the handed-off constraints have their drivers again
if {$view_corner == "slow"} {
  read_sdc $driver_sdc
  write_sdc -map_hpins $views_dir/${design}_$view_mode.sdc
}

if {$view_corner != "slow" || $view_mode != "func"} {
  exit 0
}

# abstract, netlist and parasitics
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
file copy -force $backend_dir/final.v $views_dir/$design.v
file copy -force $backend_dir/final.spef $views_dir/$design.spef

# pin order, edge by edge along the die
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edges [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
      set position [expr {$edge in {south north} ? $x : $y}]
      lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
set order [open $views_dir/${design}_pins.txt w]
puts $order "# edge index port layer x_um y_um"
foreach edge {south east north west} {
  set index 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $order [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $order

# scan chains as stitched, each with its length and inversion from scan_in to scan_out,
# searched from each net through buffers and inverters to the next scan input
proc next_scan_stop {net port} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $port} {
        return [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] == "SI"} {
        return [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return [list none "" 0]
}

set chains [open $views_dir/${design}_scan_chains.txt w]
puts $chains "# chain flops inverting first_flop last_flop"
set broken 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while {[llength $flops] < 100000} {
    lassign [next_scan_stop $net $port] kind object count
    incr inversions $count
    if {$kind != "flop"} {
      break
    }
    lappend flops [$object getName]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$kind != "port"} {
    puts "error: scan chain $chain does not reach $port"
    incr broken
  }
  puts $chains [format "%d %d %s %s %s" $chain [llength $flops] [expr {$inversions % 2 ? "yes" : "no"}] \
    [lindex $flops 0] [lindex $flops end]]
}
close $chains
file copy -force $layout_dir/scan_chains.txt $views_dir/${design}_scan_order.txt
if {$broken > 0} {
  exit 1
}
