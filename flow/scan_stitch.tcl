source flow/settings.tcl
set_thread_count $thread_count
set stage_input 4_1_global
source flow/load.tcl
set block [ord::get_db_block]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# clock port behind a flop, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# order flops along east-west strips that turn at each end
proc serpentine {insts strip_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / [ord::microns_to_dbu $strip_height])}]
    set key [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops {}
set cfg_flops {}
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source $inst]
  if {$clock == $core_clock_port} {
    lappend core_flops $inst
  } elseif {$clock == $cfg_clock_port} {
    lappend cfg_flops $inst
  } else {
    lappend strays "[$inst getName] ($clock)"
  }
}
if {[llength $strays] > 0} {
  puts "error: [llength $strays] scan flops have no clock port: [lrange $strays 0 9]"
  exit 1
}

# chains 0 to 14 split the core flops evenly, the last chain takes the register clock
set strip_height 5.4
set ordered [serpentine $core_flops $strip_height]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $ordered]) / $core_chains}]
  lappend chains [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}
lappend chains [serpentine $cfg_flops $strip_height]

# a synchronizer's first stage never ends a chain
set checked {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {$last > 0 && [matches_any [[lindex $chain end] getName] $sync_first_patterns]} {
    set tail [lindex $chain end]
    set chain [lreplace $chain end end]
    set chain [linsert $chain end-1 $tail]
  }
  lappend checked $chain
}
set chains $checked

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set record [open $layout_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    puts "error: scan chain $chain is empty"
    exit 1
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $record "$chain $position [$inst getName]"
    incr position
  }

  # the port net loses its tie-off and takes the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
}
close $record

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "scan stitch: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops, chain lengths $lengths"

global_placement -timing_driven -incremental -density $place_density

write_db $layout_dir/4_2_stitched.odb
write_def $layout_dir/4_2_stitched.def
