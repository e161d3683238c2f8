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

set run [setting POWER_RUN build/g1125/signoff/release]
set out_dir [setting POWER_OUT build/g1125/power/release]
set limits_file [setting POWER_LIMITS signoff/lrc_updater.limits.toml]
set clock_ports [setting POWER_CLOCKS {core_clk cfg_clk}]
set activity_file [setting POWER_ACTIVITY $run/activity/activity.tcl]
set table_file [setting POWER_TABLE $run/power/instances.tsv]
set odb_file $run/layout/final.odb
set spef_file $run/parasitics/SS.spef
set port_file $run/power/ports.sdc
set power_script $run/power/power.tcl
set report_file $run/report.json
foreach file [list $odb_file $spef_file $port_file $power_script $report_file $activity_file $table_file $limits_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# sign-off's libraries, the memories' own Liberty from the run included
if {![regexp -line {^set ::so::libs \[list (.*)\]$} [read_text $power_script] -> libs]} {
  fail "no library list in $power_script"
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "library $lib is missing"
  }
}

# fixed memory estimate of the specification, per memory kind
set macro_estimate {}
set section {}
foreach line [split [read_text $limits_file] \n] {
  regexp {^\[(.*)\]\s*$} $line -> section
  if {$section eq "power" && [regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} $line -> kind value]} {
    dict set macro_estimate $kind $value
  }
}
if {![dict size $macro_estimate]} {
  fail "no macro_mw figures in $limits_file"
}

# sign-off's total
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_text $report_file] -> signoff_mw]} {
  fail "no power_mw in $report_file"
}

# activity: data lines first, then the loop that applies them
set activity {}
set tail {}
set line_number 0
foreach line [split [string trimright [read_text $activity_file] \n] \n] {
  incr line_number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {[llength $tail]} {
      fail "$activity_file:$line_number: activity after the loop that applies it"
    }
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$activity_file:$line_number: unparsed line: $line"
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {[llength $tail] || [string match "foreach *" $line]} {
    lappend tail $line
  } else {
    fail "$activity_file:$line_number: unparsed line: $line"
  }
}
set tail [join $tail \n]
if {![string match "*sta::set_power_pin_activity*" $tail] || ![string match "*sta::set_power_input_port_activity*" $tail]
    || ![info complete $tail]} {
  fail "$activity_file ends without the loop that applies the activity"
}

# design
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_file

# annotation as the loop in the activity file applies it, every connected pin required
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
set used {}
set missing {}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    dict set used $name 1
  } elseif {[get_property $port direction] eq "input"} {
    lappend missing $name
  }
}
set instances [sta::network_leaf_instances]
foreach inst $instances {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      dict set used $name 1
    } elseif {[$pin net] ne "NULL" && [$inst liberty_cell] ne "NULL"} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] pins have no activity in $activity_file, first [lrange $missing 0 4]"
}
set unused [expr {[dict size $activity] - [dict size $used]}]
if {$unused} {
  fail "$unused activity entries name no pin or port"
}
puts "annotated [dict size $used] pins and ports"

# kinds of cells
set memory_kinds [dict keys $macro_estimate]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc cell_kind {inst} {
  set cell [get_property $inst ref_name]
  set lib_cell [$inst liberty_cell]
  if {$cell in $::memory_kinds} {
    return memory
  } elseif {[string match ICG* $cell]} {
    return gate
  } elseif {[dict exists $::registers [get_full_name $inst]]} {
    return register
  } elseif {$lib_cell ne "NULL" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    return buffer
  }
  return logic
}

# clock network from each clock port, through buffers, inverters and clock gates
set tree {}
set leaves {}
proc clock_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}
foreach port_name $clock_ports {
  set root [get_nets -quiet $port_name]
  if {[get_ports -quiet $port_name] eq "" || $root eq ""} {
    fail "no clock port $port_name"
  }
  set front [list [list $root 1 -]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level gate
      foreach pin [clock_loads $net] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set kind [cell_kind $inst]
        set through [expr {$kind eq "buffer" || ($kind eq "gate" && [get_property $pin lib_pin_name] eq "CLK")}]
        if {$through} {
          if {[dict exists $tree $name]} {
            fail "clock cell $name is reached twice"
          }
          dict set tree $name [list $port_name $level $gate]
          set below_gate [expr {$kind eq "gate" ? $name : $gate}]
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[$output net] ne "NULL"} {
              lappend next [list [$output net] [expr {$level + 1}] $below_gate]
            }
          }
        } else {
          dict set leaves [get_full_name $pin] [list $port_name $level $gate $kind]
        }
      }
    }
    set front $next
  }
}
set leaf_kinds {}
foreach item [dict values $leaves] {
  dict incr leaf_kinds [lindex $item 3]
}
puts "clock tree [dict size $tree] cells, leaf pins by kind: $leaf_kinds"

# sign-off's table, every instance on one line
set table {}
set line_number 0
foreach line [split [string trimright [read_text $table_file] \n] \n] {
  incr line_number
  if {$line_number == 1} {
    if {$line ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
      fail "$table_file:1: unexpected header"
    }
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$table_file:$line_number: unparsed line: $line"
  }
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} {
      fail "$table_file:$line_number: unparsed line: $line"
    }
  }
  dict set table [lindex $fields 0] [lrange $fields 2 5]
}
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $table $name]} {
    fail "$name is not in $table_file"
  }
}
if {[dict size $table] != [llength $instances]} {
  fail "[expr {[dict size $table] - [llength $instances]}] instances of $table_file are not in the layout"
}

# power of every leaf instance
proc power_pass {} {
  set result {}
  foreach inst $::instances {
    dict set result [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $result
}
set base [power_pass]

# against sign-off's table
set mismatches 0
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set ours [lindex [dict get $base [get_full_name $inst]] 3]
  set theirs [lindex [dict get $table $name] 3]
  if {abs($ours - $theirs) > 1e-12 + 1e-6 * abs($theirs)} {
    incr mismatches
    if {$mismatches <= 5} {
      puts "mismatch $name: $ours W here, $theirs W in sign-off's table"
    }
  }
}
if {$mismatches} {
  fail "$mismatches instances differ from $table_file"
}

# clock and output pins of registers and memories
set clock_pins {}
set write_clock_pins {}
set output_pins {}
set memory_output_pins {}
foreach inst $instances {
  set kind [cell_kind $inst]
  if {$kind ni {register memory}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || ![dict exists $activity [activity_name $pin]]} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
      if {$kind eq "memory"} {
        lappend memory_output_pins $pin
      }
    } elseif {$kind eq "register" && $pin_name eq "CLK" || $kind eq "memory" && $pin_name in {clk rclk}} {
      lappend clock_pins $pin
    } elseif {$kind eq "memory" && $pin_name eq "wclk"} {
      lappend write_clock_pins $pin
    }
  }
}

# An output's internal power is weighted by the density of its related clock pin, so a
# zeroed clock pin also drops the output's share. The outputs are zeroed in every pass
# and the clock pins' power is taken against the pass with only the outputs zeroed.
proc zeroed_pass {pins} {
  foreach pin $pins {
    sta::set_power_pin_activity $pin 0 [lindex [dict get $::activity [activity_name $pin]] 1]
  }
  set result [power_pass]
  foreach pin $pins {
    sta::set_power_pin_activity $pin {*}[dict get $::activity [activity_name $pin]]
  }
  return $result
}
set without_outputs [zeroed_pass $output_pins]
set without_clocks [zeroed_pass [concat $output_pins $clock_pins]]
set without_write_clocks [zeroed_pass [concat $memory_output_pins $write_clock_pins]]

# every other instance must keep its power when these pins are zeroed
set zeroed {}
foreach pin [concat $output_pins $clock_pins $write_clock_pins] {
  dict set zeroed [get_full_name [$pin instance]] 1
}
foreach pass [list $without_outputs $without_clocks $without_write_clocks] {
  dict for {name power} $pass {
    if {![dict exists $zeroed $name] && $power ne [dict get $base $name]} {
      fail "zeroing clock and output pins moved the power of $name"
    }
  }
}
proc internal_in {pass name} {
  lindex [dict get $pass $name] 0
}

# per-instance table for the post-processor
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set slash [string first / $name]
  if {$slash < 0} {
    return {}
  }
  set unit [lindex [split [string range $name 0 [expr {$slash - 1}]] .] 0]
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  return $unit
}
set rows [open $out_dir/instances.tsv w]
puts $rows "# generated by scripts/power_breakdown.tcl from $run"
puts $rows [join {instance cell unit kind internal_w switching_w leakage_w clock_pin_w write_clock_pin_w output_internal_w clock level gate} \t]
set group_w {}
proc add {group value} {
  if {![dict exists $::group_w $group]} {
    dict set ::group_w $group 0.0
  }
  dict set ::group_w $group [expr {[dict get $::group_w $group] + $value}]
}
set memory_count {}
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set kind [cell_kind $inst]
  lassign [dict get $base $name] internal switching leakage
  set clock_pin [expr {[internal_in $without_outputs $name] - [internal_in $without_clocks $name]}]
  set output_internal [expr {$internal - [internal_in $without_outputs $name]}]
  set write_clock_pin 0.0
  if {$kind eq "memory"} {
    set write_clock_pin [expr {[internal_in $without_outputs $name] - [internal_in $without_write_clocks $name]}]
  }
  set clock -
  set level -
  set gate -
  if {[dict exists $tree $name]} {
    lassign [dict get $tree $name] clock level gate
    set kind [expr {$kind eq "gate" ? "clock_gate" : "clock_buffer"}]
  } elseif {$kind in {register memory}} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[dict exists $leaves [get_full_name $pin]]} {
        lassign [dict get $leaves [get_full_name $pin]] clock level gate
      }
    }
  }
  if {$kind eq "gate" || $kind eq "buffer"} {
    set kind logic
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    set unit [expr {[dict exists $tree $name] ? "clock tree" : "top level"}]
  }
  puts $rows [join [list [string map {\\ {}} $name] $cell $unit $kind $internal $switching $leakage $clock_pin $write_clock_pin $output_internal $clock $level $gate] \t]

  switch $kind {
    memory {
      dict incr memory_count $cell
      add "memory clock" [expr {$clock_pin + $write_clock_pin}]
      add "memory other pins" [expr {$internal - $clock_pin - $write_clock_pin + $switching}]
      add "memory leakage" $leakage
    }
    clock_buffer - clock_gate {
      add "clock tree" [expr {$internal + $switching}]
      add "cell leakage" $leakage
    }
    register {
      add "register clock pins" $clock_pin
      add "register other" [expr {$internal - $clock_pin + $switching}]
      add "cell leakage" $leakage
    }
    default {
      add "combinational" [expr {$internal + $switching}]
      add "cell leakage" $leakage
    }
  }
}
close $rows

# memory clock pins
set pins [open $out_dir/memory_pins.tsv w]
puts $pins "# generated by scripts/power_breakdown.tcl from $run"
puts $pins [join {instance cell pin density_per_s duty internal_w gate} \t]
foreach pin [concat $clock_pins $write_clock_pins] {
  set inst [$pin instance]
  if {[cell_kind $inst] ne "memory"} {
    continue
  }
  set name [get_full_name $inst]
  set pass [expr {$pin in $clock_pins ? $without_clocks : $without_write_clocks}]
  set delta [expr {[internal_in $without_outputs $name] - [internal_in $pass $name]}]
  puts $pins [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
    {*}[dict get $activity [activity_name $pin]] $delta [lindex [dict get $leaves [get_full_name $pin]] 2]] \t]
}
close $pins

# the sum against sign-off's power_mw
set estimate_mw 0.0
dict for {kind count} $memory_count {
  if {![dict exists $macro_estimate $kind]} {
    fail "no fixed estimate for memory $kind"
  }
  set estimate_mw [expr {$estimate_mw + $count * [dict get $macro_estimate $kind]}]
}
set summary [open $out_dir/groups.tsv w]
puts $summary "# generated by scripts/power_breakdown.tcl from $run"
puts $summary "group\tpower_mw"
set total_mw $estimate_mw
dict for {group value} $group_w {
  puts $summary [format "%s\t%.6f" $group [expr {$value * 1e3}]]
  set total_mw [expr {$total_mw + $value * 1e3}]
}
puts $summary [format "memory estimate\t%.6f" $estimate_mw]
puts $summary [format "total\t%.6f" $total_mw]
puts $summary [format "signoff power_mw\t%.6f" $signoff_mw]
close $summary
set error_pct [expr {100.0 * abs($total_mw - $signoff_mw) / $signoff_mw}]
puts [format "groups %.4f mW against sign-off's %.4f mW, %.4f%% apart" $total_mw $signoff_mw $error_pct]
if {$error_pct > 0.5} {
  fail "the groups miss sign-off's power_mw by more than 0.5%"
}
puts "wrote $out_dir/instances.tsv $out_dir/memory_pins.tsv $out_dir/groups.tsv"
