# egress outputs under the profile store: each port's pin, the buffer that drives it, the
# register behind the buffer, and the layers of their wires, in the routed layout
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EGRESS_DEF)
set block [ord::get_db_block]
if {[info exists ::env(EGRESS_CASE)]} {
  source $::env(EGRESS_CASE)
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set store [$inst getBBox]
  }
}
if {![info exists store]} {
  puts "error: no profile store in $::env(EGRESS_DEF)"
  exit 1
}
set store_x0 [um [$store xMin]]
set store_x1 [um [$store xMax]]
set store_y0 [um [$store yMin]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set report [open $::env(EGRESS_OUT) w]
set ports 0
set under 0
set registers_under 0
set failures 0
set all_layers {}
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
  lassign $bterm name bterm
  if {![regexp {^egr_(tdata|tuser|tvalid|tlast)} $name]} {
    continue
  }
  incr ports
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set net [$bterm getNet]
  set path {}
  set layers [wire_layers $net]
  set register ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend path [format "%s %s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      break
    }
    lappend layers {*}[wire_layers $net]
  }
  set layers [lsort -unique $layers]
  lappend all_layers {*}$layers
  set is_under [expr {$pin_x >= $store_x0 && $pin_x <= $store_x1}]
  if {$register eq ""} {
    puts $report "FAIL $name: no register behind the port"
    incr failures
    continue
  }
  lassign [$register getLocation] rx ry
  set register_under [expr {[um $rx] >= $store_x0 - 1.0 && [um $ry] < $store_y0}]
  if {$is_under} {
    incr under
    incr registers_under $register_under
  }
  puts $report [format "%s pin x %.3f%s, layers %s: %s" $name $pin_x [expr {$is_under ? " under the store" : ""}] \
    [join $layers ","] [join $path " <- "]]
}
set all_layers [lsort -unique $all_layers]
set summary [format "egress: %d output ports, %d pins under the profile store (x %.2f to %.2f, bottom at y %.2f), %d of them driven from registers in the rows under it; wire layers %s" \
  $ports $under $store_x0 $store_x1 $store_y0 $registers_under [join $all_layers ","]]
puts $report $summary
close $report
puts $summary
if {$ports == 0 || $failures > 0} {
  exit 1
}

# the south-east corner, with the rows under the store
if {[info exists ::env(EGRESS_PICTURE)]} {
  set options {}
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Misc/Instances/Names Misc/Labels} {
    lappend options -display_option [list $control false]
  }
  save_image -area [list [expr {$store_x0 - 12}] 0 [um [[$block getDieArea] xMax]] [expr {$store_y0 + 6}]] \
    -width 900 {*}$options $::env(EGRESS_PICTURE)
}
