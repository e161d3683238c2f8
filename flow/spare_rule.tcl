# spare clusters on a grid over the core rows, clear of the memories by their halo and 1 um
# more, and between the grid's columns at half the pitch in y, where the control logic holds
# at least the given share of the cell area within a pitch around the point
set spare_control_patterns {u_cfg_regs/* u_cfg_port/* u_dispatch/* u_hazard/* u_flush/* u_egress/*}
set spare_kinds {
  inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi AOI22x1 oai OAI22x1 xor XOR2x1 buf BUFx4 flop SDFHx1
}
set spare_suffix _ASAP7_75t_L

proc spare_in_keep_out {keep_out x y} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# share of the control logic in the cell area of the square of one pitch around a point
proc spare_control_share {cells half x y} {
  set total 0.0
  set control 0.0
  foreach {ix iy area is_control} $cells {
    if {abs($ix - $x) <= $half && abs($iy - $y) <= $half} {
      set total [expr {$total + $area}]
      if {$is_control} {
        set control [expr {$control + $area}]
      }
    }
  }
  return [expr {$total > 0 ? $control / $total : 0.0}]
}

# points of the clusters as a list of x y grid, grid being base or control
proc spare_points {pitch_um control_share} {
  set block $::block
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch_um * $dbu)}]
  set halo [expr {round(($::macro_halo + 1.0) * $dbu)}]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set x0 [expr {[$core xMin] + $pitch / 2}]
  set y0 [expr {[$core yMin] + $pitch / 2}]
  set points {}
  for {set y $y0} {$y < [$core yMax]} {incr y $pitch} {
    for {set x $x0} {$x < [$core xMax]} {incr x $pitch} {
      if {![spare_in_keep_out $keep_out $x $y]} {
        lappend points $x $y base
      }
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set control 0
    foreach pattern $::spare_control_patterns {
      if {[string match $pattern $name]} {
        set control 1
        break
      }
    }
    lassign [$inst getLocation] ix iy
    lappend cells $ix $iy [expr {double([$master getWidth]) * [$master getHeight]}] $control
  }
  set half [expr {$pitch / 2}]
  for {set y [expr {$y0 - $pitch / 2}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {$y > [$core yMin] && ![spare_in_keep_out $keep_out $x $y]
          && [spare_control_share $cells $half $x $y] >= $control_share} {
        lappend points $x $y control
      }
    }
  }
  return $points
}

# at every point a tie-low cell and one cell of each kind, every input tied low. Each cluster
# is returned as {prefix grid x y tie_net cells}, in the order of the points.
proc create_spare_clusters {points} {
  set block $::block
  set db [ord::get_db]
  set clusters {}
  set cluster 0
  foreach {x y grid} $points {
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1$::spare_suffix] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name} $::spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name$::spare_suffix] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend clusters [list $prefix $grid $x $y $tie_net $members]
    incr cluster
  }
  return $clusters
}
