# gatesyn tools/synth.tcl out=DIR engines=N grade=MHZ threads=N vt="LVT SLVT" files=rtl/files.f sdc=FILE
# (the constraints take the period from the environment's GRADE)
set settings [dict create out build/g1125/synth engines 4 grade 1125 threads 4 vt {LVT SLVT} files rtl/files.f \
  sdc constraints/lrc_updater_func.sdc top lrc_updater]
foreach word $argv {
  set split [string first = $word]
  dict set settings [string range $word 0 $split-1] [string range $word $split+1 end]
}
dict for {key value} $settings {
  set $key $value
}
file mkdir $out $out/reports

# libraries at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads
foreach flavour $vt {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# the layout swaps every flop for SDFHx1, so only its plain twin DFFHQNx1 may be chosen;
# DFFASRHQNx1 stays for the reset synchronizers, which clear asynchronously and are on no chain
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQNx2_* DFFHQNx3_* DHL* DLL*}

# registers and hierarchy
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n cfg_rst_n}
set_keep_hierarchy -all -across
set_flatten_separator /

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# sources
set sources {}
set includes {}
set list_file [open $files]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
  if {[string match +incdir+* $line]} {
    lappend includes [string range $line 8 end]
  } else {
    lappend sources $line
  }
}
close $list_file
set options [list -top $top -parameter ENGINES=$engines -define LRC_GRADE=$grade]
foreach folder $includes {
  lappend options -include $folder
}
foreach macro $macros {
  foreach source $sources {
    if {[regexp "module\\s+$macro\\M" [slurp $source]]} {
      lappend options -blackbox $macro
      break
    }
  }
}
read_rtl {*}$options {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc
file copy -force $sdc $out/[file tail $sdc]
file copy -force [file join [file dirname $sdc] lrc_updater.sdc] $out/lrc_updater.sdc

synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/reports/registers.tsv

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/electrical.txt

set summary [open $out/reports/summary.txt w]
set cells [get_cells *]
set flops [get_cells * -filter "ref_name =~ DFF*"]
set gates [get_cells * -filter "ref_name =~ ICG*"]
set memories [get_cells * -filter "is_macro == true"]
set fast [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set memory_area 0.0
foreach cell $memories {
  set memory_area [expr {$memory_area + [get_property $cell area]}]
}
puts $summary "engines $engines"
puts $summary "cells [llength $cells]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "cell_area_um2 [format %.1f [expr {$area - $memory_area}]]"
puts $summary "flops [llength $flops]"
puts $summary "clock_gates [llength $gates]"
puts $summary "macros [llength $memories]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [llength $fast] / [llength $cells]}]]"
foreach clock {core_clk cfg_clk} {
  report_checks -to [get_clocks $clock] -path_count 4 > $out/reports/paths_$clock.txt
  if {[regexp {\n\s*(-?[0-9.]+)\s+slack} [slurp $out/reports/paths_$clock.txt] -> slack]} {
    puts $summary "worst_slack_${clock}_ps $slack"
  } else {
    puts $summary "worst_slack_${clock}_ps none"
  }
}
close $summary
