source flow/settings.tcl

proc fail {message} {
  puts "error: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting FIGURES_CORNER SS]
set mode [setting FIGURES_MODE func]
set odb_file [setting FIGURES_ODB build/g1125/signoff/release/layout/final.odb]
set spef_file [setting FIGURES_SPEF build/g1125/signoff/release/parasitics/$corner.spef]
set sdc_file [setting FIGURES_SDC constraints/lrc_updater_$mode.sdc]
set figures_dir [setting FIGURES_DIR build/g1125/figures]
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode is unknown"
}
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# setup at the slow corner, hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# libraries, layout and parasitics
set_thread_count 4
set libs $slow_libs
if {$corner eq "FF"} {
  set libs [string map {_SS_ _FF_} $slow_libs]
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# groups: the worst path, then in func mode the worst path under each port budget
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
  fail "$mode $corner has no $check path"
}
set groups [list worst [list -to [get_property $worst endpoint]]]
if {$mode eq "func"} {
  set reset_group [dict get {max recovery min removal} $side]
  lappend groups \
    "ingress inputs" [list -from $ingress_in] \
    "ingress output" [list -to $ingress_out] \
    "descriptor inputs" [list -from $descriptor_in] \
    "descriptor output" [list -to $descriptor_out] \
    "egress input" [list -from $egress_in] \
    "egress outputs" [list -to $egress_out] \
    "register port inputs" [list -from $register_in] \
    "register port outputs" [list -to $register_out] \
    "core_rst_n $reset_group" [list -from [get_ports core_rst_n] -path_group asynchronous] \
    "core_rst_n data" [list -from [get_ports core_rst_n] -path_group core_clk]
}

# one path of a report as a short block
proc summary {name text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {Path Group: ([^\n]+)} $text -> group]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "$name: the report has no startpoint, endpoint, path group or slack"
  }
  set halves [split [string map {"data arrival time" \x01} $text] \x01]
  if {[llength $halves] != 3} {
    fail "$name: a path of the report has no data arrival time"
  }

  # a bound set with -ignore_clock_latency counts no clock arrival at either end
  set latencies {}
  foreach half [lrange $halves 0 1] {
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $half -> latency]} {
      lappend latencies "$latency ps"
    } else {
      lappend latencies none
    }
  }

  set stages {}
  foreach line [split [lindex $halves 0] \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay pin cell]
        || $cell in {in out}} {
      continue
    }
    # the launching register's clock pin
    if {[string first $start/ $pin] == 0 && $delay == 0} {
      continue
    }
    lappend stages [list $delay $pin $cell]
  }
  if {![llength $stages]} {
    fail "$name: a path of the report has no cell"
  }

  set block [list "$name ($::mode, $::corner, $::check)"]
  lappend block [format "  %-10s %s" startpoint $start]
  lappend block [format "  %-10s %s" endpoint $end]
  lappend block [format "  %-10s %s" group $group]
  lappend block [format "  %-10s %.1f ps" slack $slack]
  lappend block [format "  %-10s launch %s, capture %s" clock {*}$latencies]
  set label stages
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lappend block [format "  %-10s %6.1f ps %s (%s)" $label {*}$stage]
    set label ""
  }
  return [list $slack [join $block \n]]
}

# a report of the timer as text
proc report {name args} {
  set error [with_output_to_variable text [list report_checks {*}$args]]
  if {$error ne ""} {
    fail "$name: $error"
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "$name: no $::check path found"
  }
  return $text
}

# a group reports one path in each path group that it reaches, and the summary keeps the worst
set blocks {}
set full_reports {}
foreach {name options} $groups {
  set text [report $name -path_delay $side {*}$options -format full -digits 1]
  set paths [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end]
  set found [lmap path $paths { summary $name $path }]
  lappend blocks [lindex [lsort -real -index 0 $found] 0 1]
  set text [report $name -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  lappend full_reports "Group: $name\n$text"
}

set full_file $figures_dir/worst_paths_${mode}_$corner.rpt
set output [open $full_file w]
puts $output "# generated by scripts/worst_paths.tcl (make worst-paths), $mode mode, $corner corner, $check"
puts $output [join $full_reports \n]
close $output
set summary_file $figures_dir/worst_paths_${mode}_$corner.txt
set output [open $summary_file w]
puts $output [join $blocks \n\n]
close $output
puts "wrote $full_file and $summary_file"
