# Extraction of the final layout for the hand-off, made as the sign-off extraction is made:
# OpenROAD's extractor on the final DEF, the kit's rules file with its one process model
# (index 0), and the kit's cut resistances in ohms a cut, set on the technology's cut layers,
# which the rules file does not give. The handed-off SPEF and both timing models come from
# this file, so the DPU times the block on the parasitics that it was signed off with.
source flow/settings.tcl
set def_file $backend_dir/final.def
set spef_file $backend_dir/handoff.spef
if {[info exists ::env(EXTRACT_DEF)]} {
  set def_file $::env(EXTRACT_DEF)
}
if {[info exists ::env(EXTRACT_SPEF)]} {
  set spef_file $::env(EXTRACT_SPEF)
}

# one thread, as the sign-off extraction runs
set_thread_count 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# cut resistances of flow/settings.tcl (the kit's values, also used by the drop estimate);
# the first cut, under M1, has none in the kit
set tech [ord::get_db_tech]
[$tech findLayer V0] setResistance 0.0
foreach {layer ohms} $grid_resistance {
  if {[string match V* $layer]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 handoff
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

# the writer's date line would make every extraction differ from the last
set file [open $spef_file]
set text [read $file]
close $file
regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"\"" text
set file [open $spef_file w]
puts -nonewline $file $text
close $file
puts [format "extract: %d nets written to %s" [llength [regexp -all -inline -line {^\*D_NET } $text]] $spef_file]
