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
global_route -start_incremental
repair_design
set area_before_hold [cell_area]
repair_hold_with_drops $hold_margin
repair_timing -setup -few_cells -skip_buffer_removal
repair_hold_with_drops $hold_margin
set hold_share [expr {100.0 * ([cell_area] - $area_before_hold) / [cell_area]}]
puts [format "groute: hold repair added %.1f%% of the cell area" $hold_share]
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
