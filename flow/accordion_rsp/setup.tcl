# Top settings

set top accordion_rsp

# Outline
#
# The partition's side sets the outline. East of a 25 um west strip stand three columns of
# partitions with 12 um channels, and 5 um of margin is kept at the north and east edges. The
# west edge is 1.5 times the north edge, and what is left below the third row is the south band.
set strip 25.0
set channel 12.0
set margin 5.0
set aspect 1.5
set core_margin 1.08

# Partitions by grid position, column and row from the north-west
set partition_master vault_partition
set partition_grid {
  u_vault0 {1 1}  u_vault1 {2 1}  u_vault2 {3 1}
  u_vault3 {1 2}  u_vault4 {2 2}  u_vault5 {3 2}
                  u_vault6 {2 3}  u_vault7 {3 3}
}
set partition_halo 1.08
set least_row 14.0

# Rows, taps and layers
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_layer M2
set max_layer M7

# Global routing holds back this share of every layer for detailed routing. With none held back,
# the first detailed route of the landing stages left 96,448 violations.
set routing_adjustment 0.15

# Pins
set pin_layers {M4 M6}
set pin_end_margin 3.0
set pin_length 0.3

# Scan
#
# Chains 0 to 7 run through the partitions, four partition chains each. Chains 8 to 10 hold the
# top's clk flops and chain 11 its apb_clk flops, so that no chain mixes the two clocks.
set scan_partition_chains {0 1 2 3 4 5 6 7}
set scan_clk_chains {8 9 10}
set scan_apb_chains {11}
set scan_exclude {*sync*}
set scan_band 5.4

# Placement
#
# The registers of these modules are held in a box of this size east of the strip, beside the
# middle of the frame pins.
set place_density 0.60
set packer_width 70.0
set packer_height 90.0
set packer_modules {u_frame_scheduler.* u_tail_sealer.* u_credit_counter.*}

# Hold repair on the drops
#
# The nets from the partitions' south edges down to their landings, and the relays' nets along
# them, are kept from setup repair, which would buffer them through the channels. Hold repair
# must still pad them at their landing end, so they are released around it.
proc repair_hold_with_drops {margin} {
  set drops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match relay* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne "" && [$net isDoNotTouch]} {
        lappend drops [sta::db_net_to_sta $net]
      }
    }
  }
  unset_dont_touch $drops
  repair_timing -hold -hold_margin $margin
  set_dont_touch $drops
  puts "hold: [llength $drops] drops released for hold repair"
}

# Route in detail, and route again from the wires left while violations remain
#
# An incremental route after repair left 14 violations after its last round (run L17), and the
# router reports that a further call goes on from the wires it left.
proc route_in_detail {drc_file violations_file} {
  global min_layer max_layer
  set violations -1
  for {set call 1} {$call <= 5 && $violations != 0} {incr call} {
    detailed_route -output_drc $drc_file -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set violations [report_router_markers $drc_file $violations_file]
    puts "route: call $call of the detailed router leaves $violations violations"
  }
  return $violations
}

# Report the setup slack of the paths that moved most between placements
proc report_watched_paths {stage file} {
  set groups [list \
    "scheduler start decision" [list -to [get_pins -quiet -of_objects [get_cells -quiet -regexp {u_frame_scheduler\.(current|announce)_.*}] -filter "lib_pin_name == D"]] \
    "vault 2 input bus" [list -from [get_ports -quiet vault2_*]] \
    "merge register" [list -to [get_pins -quiet -of_objects [get_cells -quiet -regexp {u_frame_packer\.merged_flits.*}] -filter "lib_pin_name == D"]]]
  set channel [open $file w]
  foreach {name arguments} $groups {
    if {[llength [lindex $arguments 1]] == 0} {
      close $channel
      error "$stage: no pins for the $name"
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      close $channel
      error "$stage: no timed path for the $name"
    }
    set path [lindex $paths 0]
    set line [format "%s: %s %.1f ps at %s" $stage $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Hold the drops straight
#
# Global routing sent about a tenth of the drops into the column channels and round the die's
# east edge, with jogs of up to 60 um on M6 where the drops turn down to their registers, and
# those drops broke the slew limit (runs L20 and L25 to L28). Each drop of 100 um or more is held to
# its straight length and a little more, so that it is routed first and gives way last.
proc hold_drops_straight {} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([[$driver getMaster] isBlock] || [string match relay* [$driver getName]])} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straight [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$straight >= 100.0} {
      hold_net_length [sta::db_net_to_sta $net] [expr {$straight + 15.0}]
      incr held
    }
  }
  puts "drops: $held drops held to their straight length"
}
