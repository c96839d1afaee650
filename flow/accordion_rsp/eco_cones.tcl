# Functional ECO on a routed top, from the plan of the cone script

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set run_corners {slow fast}
source $flow_dir/accordion_rsp/corners.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl
source $::env(ECO_PLAN)

# Read the released top and its extracted wires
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

# Report the worst setup and hold slack at the register inputs that the change touches
proc report_changed_ends {stage names file} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [lindex $name 0]]/[lindex $name 1]]
    if {[llength $pin] == 0} {
      error "eco: no pin [lindex $name 0]/[lindex $name 1] at $stage"
    }
    lappend pins $pin
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -sort_by_slack] 0]
  set line [format "%s: %d register inputs, setup %.1f ps at %s, hold %.1f ps at %s" $stage [llength $pins] \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  puts $line
  set channel [open $file a]
  puts $channel $line
  close $channel
}
file delete $build_dir/reports/eco_changed_ends.txt
report_changed_ends start $eco_changed_pins $build_dir/reports/eco_changed_ends.txt

set db [ord::get_db]
set block [ord::get_db_block]

# Note each cell's place and each net's pins before the change
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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

# Find the net of a plan's reference
proc plan_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        error "eco: no cell $name in the released top"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $name]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for $reference"
  }
  return $net
}

# Resolve every reference before any cell is removed
set resolved {}
foreach connection $eco_connections {
  lassign $connection inst_name pin kind name reference_pin
  if {$kind ne "net"} {
    lappend resolved [list $inst_name $pin [plan_net [list $kind $name $reference_pin]]]
  } else {
    lappend resolved [list $inst_name $pin $kind $name]
  }
}

# Make the new nets and cells
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_new_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "eco: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
puts "eco: made [llength $eco_new_nets] nets and [llength $new_insts] cells"

# Disconnect the changed register inputs and remove the cells left without a load
set freed_nets {}
foreach sink $eco_changed_pins {
  lassign $sink inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend freed_nets [$iterm getNet]
  $iterm disconnect
}
foreach name $eco_removed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && ![[$iterm getNet] isSpecial]} {
      lappend freed_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: removed [llength $eco_removed_cells] cells and $removed_nets nets"

# Connect the cones
foreach connection $resolved {
  set inst_name [lindex $connection 0]
  set pin [lindex $connection 1]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[llength $connection] == 3} {
    $iterm connect [lindex $connection 2]
  } else {
    $iterm connect [$block findNet [lindex $connection 3]]
  }
}

# Place each new cell at the mean of the cells it joins, then legalize it with every start cell
# locked
#
# Nets of more than 24 pins are left out of the mean, so that a clock or an enable does not pull
# a cell toward the middle of the die.
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
  $inst setLocation 0 0
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ($round > 0 || [dict exists $start_cells [$other_inst getName]])} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}
foreach inst $new_insts {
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

# Clock each new register from the leaf net of the nearest released register of its clock, and
# link it into that register's scan chain just ahead of it
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set stitched 0
foreach flop $eco_flops {
  lassign $flop name scanned siblings
  set inst [$block findInst $name]
  set nearest ""
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL" || $sibling eq ""} {
      continue
    }
    if {$scanned && ([$sibling findITerm SI] eq "NULL" || [$sibling findITerm SI] eq "")} {
      continue
    }
    if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
      set nearest $sibling
    }
  }
  if {$nearest eq ""} {
    error "eco: no released register to clock $name from"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  if {$scanned} {
    set chain_net [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    incr stitched
  }
  puts "eco: $name clocked beside [$nearest getName]"
}
puts "eco: $stitched new registers linked into scan chains"

# Repair only what the change touched
#
# Every start cell and every net that the change left alone is held, so that repair can size and
# buffer only the new cells and the nets that they drive or load.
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
filler_placement -prefix $::env(ECO_FILL_PREFIX) $fill_masters
global_connect
check_placement

# Report what moved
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
report_changed_ends final $eco_changed_pins $build_dir/reports/eco_changed_ends.txt
set new_ends {}
foreach flop $eco_flops {
  lappend new_ends [list [string map {\[ [ \] ]} [lindex $flop 0]] D]
}
report_changed_ends final-new $new_ends $build_dir/reports/eco_changed_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_cells $build_dir/reports/final_cells.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_summary $build_dir/reports/final_timing_func.txt $build_dir/reports/final_paths_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]
