source flow/settings.tcl
set_thread_count $thread_count
set stage_input 4_placed
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach name {spare_pitch spare_control_share} {
  if {![info exists $name]} {
    puts "error: $name is not set, and the spare stage has no default for it"
    exit 1
  }
}
source flow/spare_rule.tcl

# clusters that the rule gives at other pitches on this placement
set candidates {}
foreach pitch {20 18 16 15 14 13 12 10} {
  set count [expr {[llength [spare_points $pitch $spare_control_share]] / 3}]
  lappend candidates $pitch $count
  puts "spares: pitch $pitch um gives $count clusters"
}

set clusters [create_spare_clusters [spare_points $spare_pitch $spare_control_share]]
set spare_cells {}
set spare_flops {}
foreach item $clusters {
  lassign $item prefix grid x y tie_net members
  $tie_net setDoNotTouch 1
  foreach inst $members {
    $inst setDoNotTouch 1
    lappend spare_cells $inst
    if {[[$inst getMaster] getName] eq "SDFHx1$spare_suffix"} {
      lappend spare_flops $inst
    }
  }
}
puts "spares: [llength $clusters] clusters, [llength $spare_cells] cells at pitch $spare_pitch um"

# the spare flip-flops are clocked by nothing, so the tree builder finds no sink in them
set clocked {}
foreach inst $spare_flops {
  if {[llength [get_property [get_pins [$inst getName]/CLK] clocks]] > 0} {
    lappend clocked [$inst getName]
  }
}
if {[llength $clocked] > 0} {
  puts "error: [llength $clocked] spare flip-flops have a clock: [lrange $clocked 0 9]"
  exit 1
}

# the revision cell that drives nothing goes beside the other cell of its pair, so that a
# later change in metal alone can swap them with a short wire
set revision_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\\?/gen_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
    dict set revision_cells $bit $kind $inst
  }
}
if {[dict size $revision_cells] != 4} {
  puts "error: [dict size $revision_cells] revision bits found, 4 expected"
  exit 1
}
set revision_moved {}
dict for {bit pair} $revision_cells {
  if {[dict size $pair] != 2} {
    puts "error: revision bit $bit has [dict size $pair] cells, 2 expected"
    exit 1
  }
  set driving {}
  set idle {}
  foreach kind {high low} {
    set inst [dict get $pair $kind]
    $inst setDoNotTouch 1
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driving $inst
    } else {
      lappend idle $inst
    }
  }
  if {[llength $driving] != 1} {
    puts "error: revision bit $bit has [llength $driving] driving cells, 1 expected"
    exit 1
  }
  set moved_cell [lindex $idle 0]
  $moved_cell setLocation {*}[[lindex $driving 0] getLocation]
  $moved_cell setPlacementStatus PLACED
  lappend revision_moved $moved_cell
}
puts "spares: [llength $revision_moved] idle revision cells moved beside their pairs"

# every other cell is locked while the spares and those revision cells are legalized
set spare_names [dict create]
foreach inst [concat $spare_cells $revision_moved] {
  dict set spare_names [$inst getName] 1
}
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $spare_names [$inst getName]]} continue
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  puts "error: $moved cells other than the spares moved in their legalization"
  exit 1
}
puts "spares: legalized with [llength $locked] cells locked, none of them moved"

write_db $layout_dir/4_3_spares.odb
write_def $layout_dir/4_3_spares.def

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set report [open $layout_dir/spares.rpt w]
puts $report "spare_pitch $spare_pitch"
puts $report "spare_control_share $spare_control_share"
puts $report "spare_clusters [llength $clusters]"
puts $report "spare_cells [llength $spare_cells]"
puts $report "spare_flops [llength $spare_flops]"
foreach {pitch count} $candidates {
  puts $report "pitch_candidate $pitch $count"
}
foreach item $clusters {
  lassign $item prefix grid x y
  puts $report "cluster $prefix $grid [microns $x] [microns $y]"
}
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $report "spare [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]"
}
dict for {bit pair} $revision_cells {
  foreach kind {high low} {
    set inst [dict get $pair $kind]
    lassign [$inst getLocation] x y
    puts $report "revision_cell $bit [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]"
  }
}
close $report
