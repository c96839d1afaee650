# Top finish

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Read the routed layout, its extracted wires and the constraints
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
bar_cells
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
foreach run_corner $run_corners {
  read_spef -corner $run_corner $build_dir/route.spef
}
report_timing_summary $build_dir/reports/finish_routed_timing.txt $build_dir/reports/finish_routed_paths.txt

# Repair what the extracted wires miss, and route the changes
#
# The route is left as it is when it meets setup and keeps 3 ps of hold at both corners, because
# repair also pads ends that meet hold narrowly, which costs setup on the port paths. The sign-off's
# extraction has read hold up to 2 ps worse than the flow's.
set routed_wns [sta::worst_slack -max]
set routed_hold_wns [sta::worst_slack -min]

# Find the partition clock pins that the extracted wires put early
#
# The clock stage brings each partition pin within 10 ps of its 300 ps budget on placement
# parasitics, and the extracted clock wires came out about 35 ps faster. A pin more than 10 ps
# early gets delay buffers of about 14 ps each at the slow corner, in the repair below.
set partition_clock_budget 300.0
set clock_budget_tolerance 10.0
set clock_budget_step 14.0
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set early_pins {}
foreach pin [get_pins [lmap name [dict keys $partition_grid] { format "%s/clk" $name }]] {
  set arrival [pin_arrival $pin slow]
  if {$arrival < $partition_clock_budget - $clock_budget_tolerance} {
    lappend early_pins [list $pin [expr {round(($partition_clock_budget - $arrival) / $clock_budget_step)}]]
  }
  puts [format "finish: %s clocked at %.1f ps on the extracted wires" [get_full_name $pin] $arrival]
}

# Find the relays that drive the heaviest drops
#
# The sign-off read the slowest drop ends up to 0.6 ps over the 0.32 ns limit, where the flow's
# timing read them near 0.2 ns (runs L29 and L31). The sign-off's extraction gave a relayed drop
# of 186 um 65 fF (run L20), and the flow's gives such drops 46 to 49 fF, so the flow's slew can't
# pick them but their load can. The drop ends over 0.29 ns at sign-off were all those of vault
# 1's relays above u_vault6, the heaviest drops here. A relay whose drop carries more than
# relay_load_limit takes a larger buffer in the repair below; BUFx12f relays in that channel left
# 860 router violations (run L32).
set relay_load_limit 45.0
set strong_relay_cell BUFx10_ASAP7_75t_L
set heavy_relays {}
foreach relay [get_cells -quiet relay*] {
  set drop [get_nets -of_objects [get_pins -of_objects $relay -filter "direction == output"]]
  if {[get_property $drop capacitance] > $relay_load_limit} {
    lappend heavy_relays $relay
  }
}
puts "finish: [llength $heavy_relays] relays drive drops of more than $relay_load_limit fF"

if {$routed_wns < 0 || $routed_hold_wns < 3 || [llength $early_pins] > 0 || [llength $heavy_relays] > 0} {
  # Note each cell's place and each net's pins before repair
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  }
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connected [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connected [$net getName] [net_pins $net]
    }
  }

  # Repair what the extracted wires miss
  #
  # The setup margin covers the few picoseconds by which the sign-off's extraction reads the port
  # paths slower than the flow's.
  remove_fillers
  hold_drops_straight
  global_route -start_incremental

  # Bring the early partition pins onto their budget
  #
  # Each delay buffer is placed at the driver of the pin's net. Left without a place, the
  # legalizer put them alternately in the first channel and the north margin, 145 um apart.
  foreach entry $early_pins {
    lassign $entry pin count
    set driver_location {}
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set driver_location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location $driver_location \
        -buffer_name partition_clock_delay -net_name partition_clock_delay
    }
    puts "finish: [get_full_name $pin] takes $count delay buffers"
  }
  foreach relay $heavy_relays {
    unset_dont_touch $relay
    replace_cell $relay $strong_relay_cell
    set_dont_touch $relay
  }
  set routed_setup_margin 5
  repair_timing -setup -setup_margin $routed_setup_margin -skip_buffer_removal
  repair_hold_with_drops 6
  detailed_placement

  # Unroute every net whose pins changed, and the nets of every cell that repair sized or moved
  set changed 0
  set unrouted [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set unrouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $connected [$net getName]] || [dict get $connected [$net getName]] ne [net_pins $net])} {
      dict set unrouted [$net getName] $net
    }
  }
  dict for {name net} $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "finish: repair changed $changed cells and unrouted [dict size $unrouted] nets"

  # Fill again and route the changes
  set fill_cells {}
  foreach vt {L R SL} {
    foreach fill {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/finish_congestion.rpt
  route_in_detail $build_dir/reports/final_drc.rpt $build_dir/reports/final_violations.txt
} else {
  puts [format "finish: the route meets timing (setup %.1f ps, hold %.1f ps) and is kept" $routed_wns $routed_hold_wns]
  report_router_markers $build_dir/reports/route_drc.rpt $build_dir/reports/final_violations.txt
}

# Write the final layout before extraction, which drops the router's patches
write_stage final

# Write the netlist without taps and fill
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Extract the routed wires and time them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach run_corner $run_corners {
  read_spef -corner $run_corner $build_dir/final.spef
}

# Report
foreach pin [get_pins [lmap name [dict keys $partition_grid] { format "%s/clk" $name }]] {
  puts [format "finish: %s clocked at %.1f ps on the final wires" [get_full_name $pin] [pin_arrival $pin slow]]
}
report_timing_summary $build_dir/reports/final_timing.txt $build_dir/reports/final_paths.txt
report_watched_paths final $build_dir/reports/final_watched.txt
report_clock_arrivals $build_dir/reports/final_arrivals.txt
report_clock_skew -setup -digits 1 > $build_dir/reports/final_clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_cells $build_dir/reports/final_cells.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary $build_dir/reports/final_timing_func.txt $build_dir/reports/final_paths_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]
