# Start shared by the stages after placement: clock tree, route, ECO, finish and views.
# A stage sources flow/settings.tcl, sets these and then sources this file:
#   stage_input        the database that the stage starts from
#   stage_corners      the corners whose libraries are loaded: {slow fast}, or one corner,
#                      which is then the session's only corner
#   stage_constraints  1 to read the constraints, the wire resistances, the cells kept out
#                      and the routing layers; 0 where the stage reads constraints of its own
set_thread_count $thread_count
set reports $backend_dir/reports
file mkdir $reports

set corner_cells [dict create slow $slow_libs fast [string map {_SS_ _FF_} $slow_libs]]
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [concat [dict get $corner_cells $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [dict get $corner_cells $stage_corners] $macro_libs] {
    read_liberty $lib
  }
}
read_db $stage_input
set block [ord::get_db_block]

if {$stage_constraints} {
  read_sdc $sdc_file
  source $rc_file
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(GRADE_HOOKS)] && $::env(GRADE_HOOKS) ne ""} {
    source $::env(GRADE_HOOKS)
  }
}
