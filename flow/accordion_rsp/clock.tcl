# Top clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Clock tree settings
#
# The tree is routed from M4 up and timed on M5, from SLVT buffers. Each partition's timing was
# closed against a latency of 300 ps at its clock pin, and the pins are held within
# clock_budget_tolerance of it by delay buffers of about clock_budget_step ps each.
set clock_min_layer M4
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 40
set clock_max_skew 40
set partition_clock_budget 300.0
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set clock_budget_step 14.0
set clock_budget_tolerance 10.0
set hold_margin 6

# Read the placement and constraints
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
set_wire_values
bar_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Time clock wires on the layers that the tree is routed on
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release the placement's regions
#
# The strip's regions held the port cells beside their pins, and only their members may be
# legalized into them. The port cells are placed now, and the tree's buffers need room beside
# the port registers, or they stand outside the strip and reach them over long nets.
foreach cluster [$block getGroups] {
  odb::dbGroup_destroy $cluster
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set partition_clocks [get_pins [lmap name [dict keys $partition_grid] { format "%s/clk" $name }]]

# Return the mean rising arrival of pins at one corner, with the earliest and latest
proc arrivals {pins corner} {
  set times [lmap pin $pins { pin_arrival $pin $corner }]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Build one tree to the top's registers, its clock gates and the partition clock pins
#
# The tree builder balances each partition pin against the registers by the clock tree delay
# inside the partition, which its timing model gives, so the partitions' own registers come out
# level with the top's. Skew on purpose is off, because the port registers must stay at the mean
# arrival, against which the port budgets count.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -useful_skew 0 -may_skew 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [arrivals $partition_clocks slow] pin_mean pin_least pin_most
puts [format "clock: tree built, partition pins at %.1f ps (%.1f to %.1f) at the slow corner" $pin_mean $pin_least $pin_most]

# Bring the partition pins onto the budget
#
# Each partition was closed against a clock latency of $partition_clock_budget ps at its pin. A
# pin that comes late is first moved one level up the tree, onto the input of the buffer that
# drives it. A chain of buffers between the clock pin and the tree's root then moves every sink
# alike, and is made as long as the latest partition pin allows. Each partition pin that is
# still early gets buffers of its own, beside the tree's buffer that drives it. The root's chain
# stands beside the clock pin, in the open south-west site.
foreach pin $partition_clocks {
  set iterm [$block findITerm [get_full_name $pin]]
  set moves 0
  while {[pin_arrival $pin slow] > $partition_clock_budget + $clock_budget_tolerance && $moves < 3} {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moves
    estimate_parasitics -placement
  }
  if {$moves > 0} {
    puts [format "clock: %s moved %d levels up the tree, now at %.1f ps" [get_full_name $pin] $moves [pin_arrival $pin slow]]
  }
}
lassign [arrivals $partition_clocks slow] pin_mean pin_least pin_most
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
set chain_x [expr {$strip + 2.0}]
set chain_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set delay_cells 0
while {$pin_most + $clock_budget_step <= $partition_clock_budget + $clock_budget_tolerance && $delay_cells < 20} {
  set root_net [[$block findBTerm clk] getNet]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_delay_buffer -net [sta::db_net_to_sta $root_net] \
    -location [list $chain_x $chain_y] -buffer_name clock_delay -net_name clock_delay]]
  estimate_parasitics -placement
  lassign [arrivals $partition_clocks slow] pin_mean pin_least pin_most

  # Take the buffer out again if it moved the latest pin past the window
  if {$pin_most > $partition_clock_budget + $clock_budget_tolerance} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    lassign [arrivals $partition_clocks slow] pin_mean pin_least pin_most
    break
  }
  incr delay_cells
}
foreach pin $partition_clocks {
  set driver [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set padded 0
  while {[pin_arrival $pin slow] < $partition_clock_budget - $clock_budget_tolerance && $padded < 10} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
    incr padded
    incr delay_cells
    estimate_parasitics -placement
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
lassign [arrivals $partition_clocks slow] pin_mean pin_least pin_most
puts [format "clock: %d delay buffers, partition pins at %.1f ps (%.1f to %.1f)" \
  $delay_cells $pin_mean $pin_least $pin_most]

# Report the partition pins against their budget and the top's registers, at each corner
proc report_tree {file} {
  set channel [open $file w]
  set registers [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    foreach pin $::partition_clocks {
      set time [pin_arrival $pin $corner]
      puts $channel [format "%s %s %.1f ps, %+.1f from the budget" $corner [get_full_name $pin] $time \
        [expr {$time - $::partition_clock_budget}]]
    }
    lassign [arrivals $::partition_clocks $corner] mean least most
    puts $channel [format "%s partition pins mean %.1f min %.1f max %.1f ps" $corner $mean $least $most]
    set times [dict values [dict get $registers $corner]]
    puts $channel [format "%s top registers %d mean %.1f min %.1f max %.1f ps" $corner [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $channel
  report_clock_latency -include_internal_latency -digits 1 >> $file
  report_clock_skew -setup -digits 1 >> $file
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "* partition pins *" $line] || [string match "* top registers *" $line]} {
      puts "clock: $line"
    }
  }
  close $channel
}
report_tree $build_dir/reports/clock_tree.txt
report_timing_summary $build_dir/reports/clock_tree_timing.txt $build_dir/reports/clock_tree_paths.txt

# Repair setup, then hold at both corners, and legalize
#
# The drops stay held here. On placement parasitics their hold misses by 34 ps on average, and
# the 10,447 buffers that repair gave them stood up to 75 ps beyond need once their relays and
# routes were known (run L18). Global route repairs their hold instead.
repair_timing -setup -skip_buffer_removal
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_share [expr {100.0 * ([cell_area] - $area_before_hold) / [cell_area]}]
puts [format "clock: hold repair added %.1f%% of the cell area" $hold_share]
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_tree $build_dir/reports/clock_tree_repaired.txt
report_timing_summary $build_dir/reports/clock_timing.txt $build_dir/reports/clock_paths.txt
report_watched_paths clock $build_dir/reports/clock_watched.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/clock_electrical.txt
report_cells $build_dir/reports/clock_cells.txt
set channel [open $build_dir/reports/clock_timing.txt a]
puts $channel [format "hold_buffer_area_pct %.2f" $hold_share]
close $channel
write_stage clock
