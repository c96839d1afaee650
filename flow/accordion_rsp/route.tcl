# Top detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Read the global route and constraints
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# Fill the rows before detailed routing, because decap cells added after it can break spacing
# to the wires
set fill_cells {}
foreach vt {L R SL} {
  foreach fill {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

hold_drops_straight

# Route the guides again around the fill
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

# Route in detail
route_in_detail $build_dir/reports/route_drc.rpt $build_dir/reports/route_violations.txt

# Write the layout before extraction, which drops the router's patches
write_stage route

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach run_corner $run_corners {
  read_spef -corner $run_corner $build_dir/route.spef
}
report_timing_summary $build_dir/reports/route_timing.txt $build_dir/reports/route_paths.txt
report_watched_paths route $build_dir/reports/route_watched.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary $build_dir/reports/route_timing_func.txt $build_dir/reports/route_paths_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_arrivals $build_dir/reports/route_arrivals.txt
