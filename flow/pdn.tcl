source flow/settings.tcl
set_thread_count $thread_count

read_db $layout_dir/2_scan_swap.odb
set block [ord::get_db_block]
global_connect

# standard-cell grid: rails, M5 and M6 straps, M7 risers, M8 and M9 mesh
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} strap [list $m5_strap $m6_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# the mesh puts a VDD strap on every bump column, VSS half a pitch away;
# pdngen counts these offsets from 0.08 um inside the die edge, not from the core
lassign $vdd_bump_origin bump_x bump_y
set mesh_base 0.08
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($bump_x - $mesh_width / 2 - $mesh_base + $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $mesh_width / 2 - $mesh_base + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# M6 and M8 both run east-west, so M7 straps carry the current between them
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$mesh_pitch / 2 - $m7_width}] \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros: a denser grid of their own, from the M4 supply pins up to the mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# an accumulator memory draws about 12 mA, far more than the one core M7 strap a net
# over it can lift to the mesh, so its grid carries wide M6 and M7 straps
foreach layer {M5 M6 M7} strap [list $macro_m5_strap $macro_m6_strap $macro_m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points, each of which must land on an M9 strap of its own net
proc on_strap {block net x y} {
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"
          && [$box xMin] <= $point_x && $point_x <= [$box xMax]
          && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set sources [open $layout_dir/power_sources.txt w]
foreach net {VDD VSS} shift {0 0.5} {
  for {set x [expr {$bump_x + $shift * $bump_pitch}]} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_y + $shift * $bump_pitch}]} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
      if {![on_strap $block $net $x $y]} {
        puts "error: the $net feed point ($x, $y) is on no M9 strap of $net"
        exit 1
      }
      puts $sources [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $sources

write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
