source flow/settings.tcl
set_thread_count $thread_count

read_db $layout_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# swap every plain flop for its scan twin
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set counts [dict create swapped 0 inverted 0 synchronizer 0 scan 0]
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master_name]} {
    dict incr counts scan
    continue
  }
  if {![string match DFF* $master_name] && ![string match D?Lx* $master_name]} {
    continue
  }
  if {[matches_any $name $reset_sync_patterns]} {
    dict incr counts synchronizer
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x[0-9]+(_ASAP7_75t_\w+)$} $master_name -> edge inverted library]} {
    lappend unknown "$name ($master_name)"
    continue
  }
  set scan_flop [$db findMaster [string map [list H $edge] $scan_master]$library]
  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set output [pin_net $inst [expr {$inverted == "N" ? "QN" : "Q"}]]
  $inst rename "${name}_plain"
  set new [odb::dbInst_create $block $scan_flop $name]
  odb::dbInst_destroy $inst

  [$new findITerm D] connect $data
  [$new findITerm CLK] connect $clock
  [$new findITerm SE] connect $scan_enable
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  # a flop with a true output keeps it through an inverter, since the scan flop has only QN
  if {$inverted == "N"} {
    [$new findITerm QN] connect $output
  } else {
    set complement [odb::dbNet_create $block "${name}_qn"]
    [$new findITerm QN] connect $complement
    set buffer [odb::dbInst_create $block $inverter "${name}_q"]
    [$buffer findITerm A] connect $complement
    [$buffer findITerm Y] connect $output
    dict incr counts inverted
  }
  dict incr counts swapped
}

if {[llength $unknown] > 0} {
  puts "error: [llength $unknown] sequential cells have no scan twin: [lrange $unknown 0 9]"
  exit 1
}
puts "scan swap: [dict get $counts swapped] flops swapped ([dict get $counts inverted] with an output inverter),\
  [dict get $counts synchronizer] reset synchronizer flops kept, [dict get $counts scan] already scan"

global_connect
write_db $layout_dir/2_scan_swap.odb
write_def $layout_dir/2_scan_swap.def
