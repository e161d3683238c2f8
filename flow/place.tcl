source flow/settings.tcl
set_thread_count $thread_count
set stage_input 3_pdn
source flow/load.tcl

global_placement -timing_driven -density $place_density

write_db $layout_dir/4_1_global.odb
write_def $layout_dir/4_1_global.def
