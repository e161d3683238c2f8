# picture of the final routed layout, at the die's outline, with the supply mesh and the
# labels left out; the memories' outlines are drawn over it from the rectangles written here
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $backend_dir/final.def
set block [ord::get_db_block]

set die [$block getDieArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width_px 600
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Misc/Instances/Names Misc/Labels} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Detailed\ view true}
save_image -area $die_box -width $width_px {*}$options $backend_dir/layout.png

# memory outlines as drawing primitives in pixels of that picture
lassign $die_box x0 y0 x1 y1
set scale [expr {$width_px / ($x1 - $x0)}]
set outlines [open $backend_dir/layout_macros.mvg w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {round(([ord::dbu_to_microns [$box xMin]] - $x0) * $scale)}]
  set right [expr {round(([ord::dbu_to_microns [$box xMax]] - $x0) * $scale)}]
  set top [expr {round(($y1 - [ord::dbu_to_microns [$box yMax]]) * $scale)}]
  set bottom [expr {round(($y1 - [ord::dbu_to_microns [$box yMin]]) * $scale)}]
  puts $outlines "rectangle $left,$top $right,$bottom"
  incr count
}
close $outlines
puts "picture: $width_px px wide, $count memory outlines"
