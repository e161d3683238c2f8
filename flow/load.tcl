foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/$stage_input.odb

# constraints, where a pattern that matches nothing stops the flow
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
  puts "error: $unmatched constraints in $sdc_file match nothing"
  exit 1
}

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# settings of the speed grade, where it has any
if {[info exists ::env(GRADE_HOOKS)] && $::env(GRADE_HOOKS) ne ""} {
  source $::env(GRADE_HOOKS)
}
