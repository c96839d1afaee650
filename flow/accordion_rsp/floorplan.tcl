# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Read the netlist and constraints
read_verilog $build_dir/synth.v
link_design $top
read_sdc $::env(SDC_FILE)
set_wire_values
bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Derive the outline from the partition's size
set partition [$db findMaster $partition_master]
set side_x [expr {[$partition getWidth] / double($dbu)}]
set side_y [expr {[$partition getHeight] / double($dbu)}]
set die_x [expr {0.002 * ceil(($strip + 3 * $side_x + 2 * $channel + $margin) / 0.002 - 1e-6)}]
set die_y [expr {$aspect * $die_x}]
set band [expr {$die_y - $margin - 3 * $side_y - 2 * $channel}]
puts [format "floorplan: partition %.3f x %.3f um, outline %.3f x %.3f um, south band %.1f um" \
  $side_x $side_y $die_x $die_y $band]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin [expr {$die_x - $core_margin}] [expr {$die_y - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place the partitions by grid position
#
# Origins step on 0.432 um in x and 0.192 um in y, so that the partition's pin tracks (M4, M5)
# and supply straps (M6) fall on the top's tracks. The strip is rounded up and the channels
# down, so no channel grows past 12 um.
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}
set column_step [snap [expr {$side_x + $channel}] 0.432]
set row_step [snap [expr {$side_y + $channel}] 0.192]
set first_x [expr {-[snap [expr {-$strip}] 0.432]}]
set first_y [snap [expr {$die_y - $margin - $side_y}] 0.192]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $partition} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $partition_grid $name]} {
    error "floorplan: partition $name has no grid position"
  }
  lassign [dict get $partition_grid $name] column row
  set x [expr {$first_x + ($column - 1) * $column_step}]
  set y [expr {$first_y - ($row - 1) * $row_step}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s column %d row %d at %.3f %.3f to %.3f %.3f" \
    $name $column $row $x $y [expr {$x + $side_x}] [expr {$y + $side_y}]]
  incr placed
}
if {$placed != [dict size $partition_grid]} {
  error "floorplan: placed $placed of [dict size $partition_grid] partitions"
}
puts [format "floorplan: strip %.3f um, channels %.3f um across and %.3f um down" \
  $first_x [expr {$column_step - $side_x}] [expr {$row_step - $side_y}]]

# Cut the rows around the partitions and place taps
#
# Row pieces under 14 um are dropped, which clears the channels between columns (9.5 um of
# rows) and the east margin. The vault buses climb those channels to their partitions' pins
# and need every track there; the channels between rows keep their rows for the vault buses'
# buffers.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $least_row

# Build the power grid
#
# Rails on M1 and M2 follow the rows, and M5 and M6 straps feed them in the strip, channels and
# band. M7 straps run north over the whole die and land on the partitions' M6 supply pins, and
# an M8 and M9 mesh above them carries the supply, with the M9 straps as the top's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.0 -snap_to_grid

# Lay the M8 straps at half the M9 pitch. The sign-off's static drop reached 1.549% on VDD over
# u_vault6 (run L20), where the current ran up to 4 um along M8 and 1 um along M7 to each pin's
# V6 array. Twice the M8 straps halve those runs and cost no signal track.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0 -snap_to_grid

# Start the M9 straps 1 um in. At an offset of 3 um on the 481.68 um outline, the grid added a
# last VDD strap 0.28 um from the last VSS strap, which the router reported as M9 spacing.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 78 nm and the V8 cuts 114 nm apart, because the generated arrays break the
# kit's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Check that no M9 strap stands closer to a strap of the other supply than their spacing
set m9_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps [list [$box xMin] [$box xMax] $net_name]
      }
    }
  }
}
set m9_straps [lsort -integer -index 0 $m9_straps]
foreach left [lrange $m9_straps 0 end-1] right [lrange $m9_straps 1 end] {
  if {[lindex $left 2] ne [lindex $right 2] && [lindex $right 0] - [lindex $left 1] < round(3.8 * $dbu)} {
    error [format "floorplan: M9 straps of %s and %s only %.3f um apart at x %.3f um" [lindex $left 2] [lindex $right 2] \
      [expr {([lindex $right 0] - [lindex $left 1]) / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}]]
  }
}
puts "floorplan: [llength $m9_straps] M9 straps, each at least 3.8 um from the other supply's"

# Swap the top's flops for scan flops
scan_swap scan_en $scan_exclude

report_cells $build_dir/reports/floorplan_cells.txt
write_stage floorplan
