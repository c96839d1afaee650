# Top global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Read the clock tree and constraints, with port delays from the mean clock arrival
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
bar_cells

# Route clocks from M4 up, and hold back routing_adjustment of every layer for detailed
# routing
set clock_min_layer M4
set hold_margin 6
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# Find the drops from the partitions' south edges to their landing buffers
set block [ord::get_db_block]
set drop_nets {}
foreach inst [$block getInsts] {
  if {![string match land* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq ""} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lappend drop_nets $net
        break
      }
    }
  }
}

hold_drops_straight

# Route globally and stop on any overflow
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose

# Report the routed length of the drops against the straight distance between their pins
proc report_drops {nets file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  report_wire_length -net [lmap net $nets { sta::db_net_to_sta $net }] -global_route -file $file.lengths
  set routed [dict create]
  set channel [open $file.lengths]
  while {[gets $channel line] >= 0} {
    if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
      dict set routed $name $length
    }
  }
  close $channel
  set rows {}
  set straight_sum 0.0
  set routed_sum 0.0
  foreach net $nets {
    set points [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points 1] x1 y1
    set straight [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set length [expr {[dict exists $routed [$net getName]] ? [dict get $routed [$net getName]] : 0.0}]
    set straight_sum [expr {$straight_sum + $straight}]
    set routed_sum [expr {$routed_sum + $length}]
    lappend rows [list [$net getName] $straight $length [expr {$length - $straight}]]
  }
  set channel [open $file w]
  puts $channel [format "drops %d, straight %.0f um, routed %.0f um" [llength $rows] $straight_sum $routed_sum]
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 19] {
    puts $channel [format "%s straight %.1f um routed %.1f um" {*}[lrange $row 0 2]]
  }
  close $channel
  puts [format "groute: %d drops, straight %.0f um, routed %.0f um" [llength $rows] $straight_sum $routed_sum]
}
report_drops $drop_nets $build_dir/reports/groute_drops.txt

# Time on the global routes
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/groute_first_timing.txt $build_dir/reports/groute_first_paths.txt

# Repair on the global routes and update them
#
# Setup repair takes on the worst third of the failing ends only. The hop paths fail by the
# thousand on the first routes, and a repair of all of them ran past 15 minutes. Only one round
# is made, because a second one on the updated routes packs the band under column 2 far over
# its tracks.
#
# The hops from the partitions are held out of hold timing until the finish stage. On global
# routes the tree reached the landing registers about 50 ps later than on the extracted wires,
# and the partition pins were not yet on their budget, so this stage padded 12,150 hops that met
# hold on the final wires (run L20), and crowded the landing rows where the drops turn down to
# their registers. Left in the timing unrepaired, their hold misses made setup repair take
# itself back.
global_route -start_incremental
repair_design
set partition_outputs [get_pins -of_objects [get_cells u_vault*] -filter "direction == output"]
set_false_path -hold -through $partition_outputs
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -few_cells -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -through $partition_outputs
set hold_share [expr {100.0 * ([cell_area] - $area_before_hold) / [cell_area]}]
puts [format "groute: hold repair added %.1f%% of the cell area" $hold_share]

# Buffer every port that still meets logic
#
# The placement's port buffers are taken out again by the design repair as not paying for
# themselves (60 ports in run L20), and held from the start they changed the placement (runs L17
# and L23). They are put back now, after the last setup repair, beside the pin, and held. The
# inputs here reach a gate that masks them, and the outputs come from the gates that force the
# ready signals low in reset.
proc is_port_stage {master} {
  return [expr {[$master isBlock] || [regexp {^(BUF|INV|HB|DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk apb_clk} || $net eq "NULL" || $net eq ""} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT") && ![is_port_stage [[$iterm getInst] getMaster]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [sta::db_net_to_sta $net] \
    -location [list [expr {$core_margin + 2.0}] $y] -buffer_name port_buffer -net_name port_buffer]
  lappend port_buffers $buffer
}
set_dont_touch $port_buffers
puts "groute: [llength $port_buffers] ports that meet logic get a buffer beside their pin"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_repaired.rpt
check_placement

# Report
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/groute_timing.txt $build_dir/reports/groute_paths.txt
report_watched_paths groute $build_dir/reports/groute_watched.txt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $build_dir/reports/groute_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/groute_electrical.txt
report_cells $build_dir/reports/groute_cells.txt
set channel [open $build_dir/reports/groute_timing.txt a]
puts $channel [format "hold_buffer_area_pct %.2f" $hold_share]
close $channel

# Report the functional mode, with scan_en and test_mode held at 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary $build_dir/reports/groute_timing_func.txt $build_dir/reports/groute_paths_func.txt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $build_dir/reports/groute_failing_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]
write_stage groute
