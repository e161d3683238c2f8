source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/4_placed.def

# placement and macros, without the supply mesh that would hide them
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
# at this width the viewer draws no standard cells unless the detailed view is on
lappend options -display_option {Misc/Detailed\ view true}
save_image -width 600 {*}$options $layout_dir/layout.png
