# Synchroniser on clk's reset state, on release 1.1's top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

# Read release 1.1's top and its extracted wires
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
bar_cells
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
foreach run_corner $run_corners {
  read_spef -corner $run_corner $::env(ECO_START_SPEF)
}
report_timing_summary $build_dir/reports/eco_start_timing.txt $build_dir/reports/eco_start_paths.txt

set db [ord::get_db]
set block [ord::get_db_block]

# Find the asynchronous reset state: the one gate behind the catch flop's output
#
# Synthesis folds the catch synchroniser's test bypass into one gate, whose output is the caught
# state that the synchroniser takes.
set catch_flop [$block findInst u_main_state_sync.u_second]
if {$catch_flop eq "NULL" || $catch_flop eq ""} {
  error "eco: no catch flop u_main_state_sync.u_second"
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set catch_net [[$catch_flop findITerm QN] getNet]
set catch_loads [net_loads $catch_net]
if {[llength $catch_loads] != 1} {
  error "eco: the catch flop drives [llength $catch_loads] pins, not one gate"
}
set state_gate [[lindex $catch_loads 0] getInst]
set state_net ""
foreach iterm [$state_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set state_net [$iterm getNet]
  }
}
set state_loads [net_loads $state_net]
puts "eco: reset state [$state_net getName] from [$state_gate getName] ([[$state_gate getMaster] getName]), [llength $state_loads] loads"

# Check the synthesized patch for the registers that the ECO adds
set synth_text [read [open $::env(ECO_SYNTH)]]
set capture_name {u_main_state_data_sync.capture$_DFF_P_}
set settled_name {u_main_state_data_sync.settled$_DFF_P_}
set flop_master DFFHQNx1_ASAP7_75t_R
foreach name [list $capture_name $settled_name] {
  if {[string first "$flop_master \\$name " $synth_text] < 0} {
    error "eco: the patched synthesis has no $flop_master $name"
  }
}

# Note each cell's place and each net's pins before the change
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Take out the fill, which is put back after placement
set fill_pattern {^(FILLER|DECAP)}
set fill_cells {}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: took out [llength $fill_cells] fill cells"
global_route -start_incremental

# Add the synchroniser with the registers' polarity of the RTL
#
# The flops have only an inverted output, so an inverter after each keeps both registers' values
# those of the gate's output, and the loads get the settled value in the gate's polarity.
proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
}
set capture_net [odb::dbNet_create $block eco2_main_state_capture_qn]
set settled_d_net [odb::dbNet_create $block eco2_main_state_settled_d]
set settled_net [odb::dbNet_create $block eco2_main_state_settled_qn]
set synced_net [odb::dbNet_create $block eco2_main_running_apb]
set capture_flop [new_cell $flop_master $capture_name]
set settled_inverter [new_cell INVx1_ASAP7_75t_R eco2_main_state_settled_inv]
set settled_flop [new_cell $flop_master $settled_name]
set synced_inverter [new_cell INVx1_ASAP7_75t_R eco2_main_running_apb_inv]
set new_insts [list $capture_flop $settled_inverter $settled_flop $synced_inverter]

# Move the reset state's loads to the synchronised copy, then wire the chain
foreach iterm $state_loads {
  $iterm disconnect
  $iterm connect $synced_net
}
[$capture_flop findITerm D] connect $state_net
[$capture_flop findITerm QN] connect $capture_net
[$settled_inverter findITerm A] connect $capture_net
[$settled_inverter findITerm Y] connect $settled_d_net
[$settled_flop findITerm D] connect $settled_d_net
[$settled_flop findITerm QN] connect $settled_net
[$synced_inverter findITerm A] connect $settled_net
[$synced_inverter findITerm Y] connect $synced_net

# Clock both flops from the catch flop's leaf net
set clock_net [[$catch_flop findITerm CLK] getNet]
[$capture_flop findITerm CLK] connect $clock_net
[$settled_flop findITerm CLK] connect $clock_net
puts "eco: synchroniser clocked from [$clock_net getName]"

# Place the new cells between the catch flop and the loads, then legalize them with every start
# cell locked
set xs {}
set ys {}
foreach inst [list $catch_flop $state_gate {*}[lmap iterm $state_loads {$iterm getInst}]] {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set mean_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set mean_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
foreach inst $new_insts {
  $inst setLocation $mean_x $mean_y
  $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
  global start_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# Repair only the new nets, with every start cell and untouched net held
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[dict exists $start_nets [$net getName]] && [dict get $start_nets [$net getName]] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_insts] cells and [llength $held_nets] nets held during repair"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 6
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new_cells

# Unroute every net whose pins changed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# Put back the fill that no new cell covers, and fill the rest of the gaps anew
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped {}
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set x_max [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: put back $restored fill cells, [llength $dropped] are covered by new cells"
set channel [open $build_dir/reports/eco_fill_removed.txt w]
puts $channel [join $dropped \n]
close $channel
set fill_masters {}
foreach vt {L R SL} {
  foreach fill {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_FILL_ $fill_masters
global_connect
check_placement

# Report what was added and what moved
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![regexp $fill_pattern [[$inst getMaster] getName]]} {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
puts "eco: [llength $added] cells added"
set channel [open $build_dir/reports/eco_cells_added.txt w]
puts $channel [join [lsort $added] \n]
close $channel
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      lappend moved $name
    }
  }
}
puts "eco: [llength $moved] start cells moved"
if {[llength $moved] > 0} {
  error "eco: start cells moved: [lrange $moved 0 9]"
}

# Route the changes
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
set violations [route_in_detail $build_dir/reports/final_drc.rpt $build_dir/reports/final_violations.txt]
write_stage final

# Write the netlist without taps and fill
set physical_cells {}
foreach lib [$db getLibs] {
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
report_timing_summary $build_dir/reports/final_timing.txt $build_dir/reports/final_paths.txt
report_watched_paths final $build_dir/reports/final_watched.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_cells $build_dir/reports/final_cells.txt

# Report the synchroniser's own paths
set sync_pins [get_pins [list [string map {[ \[ ] \]} $capture_name]/D [string map {[ \[ ] \]} $settled_name]/D]]
report_checks -to $sync_pins -path_delay max -format full_clock_expanded > $build_dir/reports/eco_sync_paths.txt
report_checks -to $sync_pins -path_delay min -format full_clock_expanded >> $build_dir/reports/eco_sync_paths.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary $build_dir/reports/final_timing_func.txt $build_dir/reports/final_paths_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]
