# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/accordion_rsp/setup.tcl

read_db $build_dir/pins.odb
read_sdc $::env(SDC_FILE)
set_wire_values
bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  return [regexp {^S?DFF?[HL]} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(S?DFF|ICG|TIE|TAP)} [$master getName]]}]
}

# Return the cells that stand between a port and the logic: the flop that captures an input,
# with the gates before it, and the flop that drives an output with the inverter or gate behind
# it. A vault's valid passes up to three gates (the reset and the configuration) on its way to
# its flop, in a form that synthesis chooses anew each time.
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [input_cells $net 4]
  }
  return [output_cells $net 3]
}

proc input_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend cells $inst
    } elseif {$depth > 1 && [is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [input_cells [$output getNet] [expr {$depth - 1}]]
          if {[llength $found] > 0} {
            lappend cells $inst {*}$found
          }
        }
      }
    }
  }
  return $cells
}

proc output_cells {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {$depth <= 1 || [string match TIE* [[$inst getMaster] getName]]} {
      return {}
    }
    set cells [list $inst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cells {*}[output_cells [$input getNet] [expr {$depth - 1}]]
      }
    }
    return $cells
  }
  return {}
}

# Keep each port register beside its pin
#
# Each vault input register also drives a partition pin up to 440 um away, and with only
# wire length to go by the placer pulls it off toward the partition, or along the strip toward
# the logic that it feeds. The port budgets (320 ps in, 355 ps out) leave no room for that wire
# before the register. So the registers, and the gates between a register and its output pin,
# are held beside their own pins: one inclusive region for each vault's pins, one for the frame
# pins and one for the APB and test pins, each as wide as the strip and as tall as its pins.
# The legalizer keeps every other cell out of the strip.
proc pin_group {name} {
  if {[regexp {^(vault[0-9]+)_} $name -> group]} {
    return $group
  }
  if {[string match frame_* $name]} {
    return frame
  }
  return apb
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unregistered {clk apb_clk rst_n apb_rst_n scan_en test_mode scan_in* scan_out*}
set group_cells [dict create]
set group_low [dict create]
set group_high [dict create]
set registered_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [scan_excluded $name $unregistered]} {
    continue
  }
  set cells [port_cells $bterm]
  if {[llength $cells] == 0} {
    puts "place: port $name has no register beside it"
    continue
  }
  set group [pin_group $name]
  set y [pin_y $bterm]
  dict lappend group_cells $group {*}$cells
  dict set group_low $group [expr {[dict exists $group_low $group] ? min($y, [dict get $group_low $group]) : $y}]
  dict set group_high $group [expr {[dict exists $group_high $group] ? max($y, [dict get $group_high $group]) : $y}]
  incr registered_ports
}

set first_partition_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set first_partition_x [expr {min($first_partition_x, [lindex [$inst getLocation] 0])}]
  }
}
set core [$block getCoreArea]
set strip_east [expr {$first_partition_x - int($partition_halo * $dbu)}]

# Regions meet halfway between the last pin of one group and the first of the next
set groups [lsort -command {apply {{a b} {
  expr {[dict get $::group_high $b] - [dict get $::group_high $a]}
}}} [dict keys $group_cells]]
set top_edge [$core yMax]
set group_edges [dict create]
foreach group $groups next [concat [lrange $groups 1 end] {{}}] {
  if {$next eq ""} {
    set bottom_edge [$core yMin]
  } else {
    set bottom_edge [expr {([dict get $group_low $group] + [dict get $group_high $next]) / 2}]
  }
  set region [odb::dbRegion_create $block ports_$group]
  odb::dbBox_create $region [$core xMin] $bottom_edge $strip_east $top_edge
  $region setRegionType INCLUSIVE
  set cluster [odb::dbGroup_create $region ports_$group]
  set cells [lsort -unique [dict get $group_cells $group]]
  foreach inst $cells {
    $cluster addInst $inst
  }
  puts [format "place: %-6s %4d cells held at x up to %.3f, y %.3f to %.3f um" $group [llength $cells] \
    [expr {$strip_east / double($dbu)}] [expr {$bottom_edge / double($dbu)}] [expr {$top_edge / double($dbu)}]]
  dict set group_edges $group [list $bottom_edge $top_edge]
  set top_edge $bottom_edge
}
puts "place: $registered_ports ports registered beside their pins"

# Buffer the inputs that meet logic
#
# An input whose net reaches a gate, rather than a register, clock gate or buffer, gets a buffer
# of its own beside its pin, so that the outside sees one known load or driver. The buffer joins
# the strip region that covers its pin. The clock ports are left to the tree. Every setup repair
# runs with -skip_buffer_removal, yet the design repair still takes most of these buffers out as
# not paying for themselves, and 60 ports were left without one (run L20). Kept with dont_touch,
# they left 14 router violations in the final stage (run L17), and another placement filled the
# mouth of the first channel to 140% of its tracks (run L23). The global route stage therefore
# puts a held buffer back on each port that still meets logic, after its last setup repair.
proc is_port_stage {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[is_flop $inst] || [regexp {^(ICG|BUF|INV|TIE)} $master] || [[$inst getMaster] isBlock]}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || $name in {clk apb_clk} || $net eq "NULL" || $net eq ""} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![is_port_stage [$iterm getInst]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} {
    continue
  }
  set port_buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [sta::db_net_to_sta $net] \
    -buffer_name port_buffer -net_name port_buffer]
  set buffer [sta::sta_to_db_inst $port_buffer]
  set y [pin_y $bterm]
  dict for {group edges} $group_edges {
    lassign $edges low high
    if {$y >= $low && $y < $high} {
      [$block findGroup ports_$group] addInst $buffer
    }
  }
  $buffer setLocation [expr {round(($core_margin + 1.0) * $dbu)}] $y
  incr port_buffers
}
puts "place: $port_buffers inputs that meet logic get a buffer beside their pin"

# Keep the scheduler and sealer at the band's west end
#
# The scheduler sends its lane grants to every partition and landing, and the sealer's
# sequence and token loop closes in one cycle. Their registers are held in a small box beside
# the frame pins' strip region, and their logic follows. Left free, the scheduler spreads along
# the band toward the eight lane-mask pins, 300 um apart. In a box as tall as the frame pins'
# region (193 um) the token loop's registers stood 200 um apart and missed by 58 ps. The merge
# register is left free, so that each bit settles between its column buses and its frame port
# register.
set hop_cells {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [scan_excluded [$inst getName] $packer_modules]} {
    lappend hop_cells $inst
  }
}
set hop_cells [lsort -unique $hop_cells]

# The box stands east of the strip, centred on the frame pins' region
lassign [dict get $group_edges frame] frame_south frame_north
set box_middle [expr {($frame_south + $frame_north) / 2}]
set box_south [expr {$box_middle - int($packer_height * $dbu / 2)}]
set box_north [expr {$box_middle + int($packer_height * $dbu / 2)}]
set box_east [expr {$strip_east + int($packer_width * $dbu)}]
set region [odb::dbRegion_create $block packer]
odb::dbBox_create $region $strip_east $box_south $box_east $box_north
$region setRegionType INCLUSIVE
set cluster [odb::dbGroup_create $region packer]
foreach inst $hop_cells {
  $cluster addInst $inst
}
puts [format "place: packer %4d registers held at x %.3f to %.3f, y %.3f to %.3f um" [llength $hop_cells] \
  [expr {$strip_east / double($dbu)}] [expr {$box_east / double($dbu)}] \
  [expr {$box_south / double($dbu)}] [expr {$box_north / double($dbu)}]]

# Hold the clock gates of the port and hop registers with their registers
#
# A gate left free goes outside the strip, whose regions take only their members, and drives
# its registers over a long net. They are then clocked well after the mean arrival, against
# which the port budgets and their hold count.
set held_gates 0
foreach cluster [$block getGroups] {
  foreach inst [$cluster getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![is_flop $inst] || $clock_pin eq "NULL" || $clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && ([$gate getGroup] eq "NULL" || [$gate getGroup] eq "")} {
      $cluster addInst $gate
      incr held_gates
    }
  }
}
puts "place: $held_gates clock gates held with their port and hop registers"

# Land the partitions' south-edge buses below their columns
#
# Every net on a partition's south edge runs straight down on M7, over the partitions below
# it, to the band or the south-west site under the column. The drops keep to the vertical
# layers M5 and M7 with M6 between them: held to M7 alone, the router could not reach the pins
# on M5 under the partitions' M6 and left 61,566 violations. A packet FLIT bit lands in its hop
# register, which the column's landing region holds just under the column together with the
# column's clock gates and grant registers. Every other net (starts, lengths, events and lane
# masks) lands in a buffer under its own pin, the partitions of a column in separate rows, four
# rows each. The drops keep no other buffer, so repair strings none of them through the
# channels, whose tracks the vault buses need. Columns 2 and 3 land land_offset lower, so that
# their merged buses leave the corner of u_vault6 free for the vault 6 and 7 buses, and column
# 3's bus runs west under column 2's landing region rather than through it.
set land_offset {2 20.0 3 60.0}
set landing_depth 24.0
set hop_rows 10
set land_cell [get_lib_cells BUFx6f_ASAP7_75t_L]
set land_width [expr {[[$db findMaster BUFx6f_ASAP7_75t_L] getWidth] / double($dbu)}]
set row_height 0.27
set site_width 0.054
set column_bottom [dict create]
set column_west [dict create]
set column_east [dict create]
set column_rank [dict create]
dict for {name position} $partition_grid {
  lassign $position column row
  set box [[$block findInst $name] getBBox]
  dict lappend column_rank $column [list $row $name]
  if {![dict exists $column_bottom $column] || [$box yMin] < [dict get $column_bottom $column]} {
    dict set column_bottom $column [$box yMin]
  }
  dict set column_west $column [$box xMin]
  dict set column_east $column [$box xMax]
}

proc row_orient {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  error "place: no row at $x $y for a landing buffer"
}

# Return the hop registers of a landing stage that a net drives, or nothing if it drives
# anything else
proc hop_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_flop $inst] || ![regexp {^u_landing_column[0-9]+\.} [$inst getName]]} {
      return {}
    }
    lappend registers $inst
  }
  return $registers
}

set landed 0
set hop_landed 0
set drop_nets {}
set band_nets {}
set landing_cells [dict create]
set hop_slots [dict create]
set hop_placed {}
dict for {column members} $column_rank {
  set rank 0
  set offset [expr {[dict exists $land_offset $column] ? [dict get $land_offset $column] : 0.0}]
  set top_row [expr {int(floor(([dict get $column_bottom $column] / double($dbu) - $partition_halo \
    - $offset - $core_margin) / $row_height)) - 1}]
  foreach member [lsort -integer -decreasing -index 0 $members] {
    set inst [$block findInst [lindex $member 1]]
    set first_row [expr {$top_row - 4 * $rank}]
    set slot 0
    foreach iterm [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [$inst getITerms]] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![regexp {^(pkt_|event_)} $pin] || $net eq "NULL" || $net eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set registers [hop_registers $net]
        if {[llength $registers] > 0} {
          dict lappend landing_cells $column {*}$registers
          dict lappend hop_slots "$column $rank" [list [[$iterm getBBox] xCenter] [lindex $registers 0]]
          lappend drop_nets [sta::db_net_to_sta $net]
          incr hop_landed
          continue
        }
      }
      set y [expr {$core_margin + $row_height * ($first_row - $slot % 4)}]
      set x [expr {$core_margin + $site_width * \
        round(([[$iterm getBBox] xCenter] / double($dbu) - $land_width / 2 - $core_margin) / $site_width)}]
      set pin_object [get_pins "[$inst getName]/$pin"]
      if {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -buffer_cell $land_cell -net [sta::db_net_to_sta $net] \
          -location [list $x $y] -buffer_name land -net_name land]
      } else {
        set buffer [insert_buffer -buffer_cell $land_cell -load_pins $pin_object \
          -location [list $x $y] -buffer_name land -net_name land]
      }
      set buffer_inst [sta::sta_to_db_inst $buffer]
      $buffer_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer_inst setOrient [row_orient [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      $buffer_inst setPlacementStatus FIRM
      set_dont_touch $buffer
      set drop [$iterm getNet]
      lappend drop_nets [sta::db_net_to_sta $drop]
      foreach buffer_iterm [$buffer_inst getITerms] {
        set other [$buffer_iterm getNet]
        if {[$buffer_iterm getSigType] eq "SIGNAL" && $other ne "NULL" && $other ne "" && $other ne $drop} {
          lappend band_nets [sta::db_net_to_sta $other]
        }
      }
      incr slot
      incr landed
    }
    incr rank
  }

  # Place each hop register below its own pin
  #
  # Every drop comes down on M7 and needs a via stack to its register's pin on M1. Packed by the
  # placer, 1,536 registers of a column and their hold buffers took 16 um of rows, and the stacks
  # left 93,000 router violations there. Each partition's registers are therefore spread over
  # hop_rows rows, every other row kept free, in the order of their pins, so that a row holds
  # every hop_rows-th register and the stacks stand apart.
  set first_hop_row [expr {$top_row - 4 * [llength $members]}]
  dict for {key entries} $hop_slots {
    lassign $key slot_column rank
    if {$slot_column != $column} {
      continue
    }
    set index 0
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry pin_x register
      set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
      set row [expr {$first_hop_row - 2 * $hop_rows * $rank - 2 * ($index % $hop_rows)}]
      set y [expr {round(($core_margin + $row_height * $row) * $dbu)}]
      set x [expr {round(($core_margin + $site_width * round(($pin_x / double($dbu) - $width / 2 - $core_margin) / $site_width)) * $dbu)}]
      $register setLocation $x $y
      $register setOrient [row_orient $x $y]
      $register setPlacementStatus FIRM
      lappend hop_placed $register
      incr index
    }
  }

  # Hold the column's hop registers, clock gates and grant registers below its landing rows
  set region_north [expr {round(($core_margin + $row_height * ($top_row - 4 * [llength $members] + 1)) * $dbu)}]
  set region_south [expr {$region_north - round($landing_depth * $dbu)}]
  set region [odb::dbRegion_create $block landing_column$column]
  odb::dbBox_create $region [dict get $column_west $column] $region_south [dict get $column_east $column] $region_north
  $region setRegionType INCLUSIVE
  set cluster [odb::dbGroup_create $region landing_column$column]
  set landing_members {}
  if {[dict exists $landing_cells $column]} {
    set landing_members [dict get $landing_cells $column]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "^u_landing_column$column\\." [$inst getName]] && ([is_flop $inst] || [string match ICG* $master])} {
      lappend landing_members $inst
    }
  }
  set landing_members [lsort -unique $landing_members]
  foreach inst $landing_members {
    $cluster addInst $inst
  }
  puts [format "place: column %d landing holds %d cells at y %.3f to %.3f um" $column [llength $landing_members] \
    [expr {$region_south / double($dbu)}] [expr {$region_north / double($dbu)}]]
}

# Relay the long drops
#
# Over 345 um and more of M5 and M7 a drop reached 0.66 ns of slew at the slow corner (run L16)
# against the 0.32 ns limit, with 17 ps at the partition's pin, so the wire alone sets it. Drops of
# up to 190 um stayed under 0.29 ns. A drop longer than relay_reach therefore gets a relay in the
# rows below a partition of its column, the lowest that its driver reaches, until the rest is
# within reach. The relays of one partition share relay_rows rows, every other row, in the order
# of their pins, so that their via stacks stand apart as the hop registers' do. Packed into 8
# rows at the top of a channel, they sent twice as many drops sideways in global routing as in
# 16 rows (run L28).
set relay_reach 200.0
set relay_rows 16
set relay_cell BUFx6f_ASAP7_75t_L
set relay_width [expr {[[$db findMaster $relay_cell] getWidth] / double($dbu)}]
set relay_gaps [dict create]
dict for {name position} $partition_grid {
  lassign $position column row
  set bottom [[[$block findInst $name] getBBox] yMin]
  dict lappend relay_gaps $column [list $bottom $name]
}
proc drop_partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "place: drop [$net getName] reaches no partition"
}
set relays {}
set relay_slots [dict create]
set relay_nets {}
foreach drop $drop_nets {
  set net [sta::sta_to_db_net $drop]
  set partition_pin [drop_partition_pin $net]
  set outward [$partition_pin isOutputSignal]
  set source_name [[$partition_pin getInst] getName]
  set column [lindex [dict get $partition_grid $source_name] 0]
  set pin_x [[$partition_pin getBBox] xCenter]
  set upper_y [[[$partition_pin getInst] getBBox] yMin]
  set landing_y $upper_y
  foreach iterm [$net getITerms] {
    if {$iterm ne $partition_pin} {
      set landing_y [expr {min($landing_y, [lindex [[$iterm getInst] getLocation] 1])}]
    }
  }

  # Walk down from the partition. A relay on an output drives the rest of the drop below it,
  # and one on an input drives the part above it.
  set upper_pin [get_pins "[[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"]
  while {($upper_y - $landing_y) / double($dbu) > $relay_reach} {
    set chosen ""
    foreach gap [lsort -integer -index 0 [dict get $relay_gaps $column]] {
      lassign $gap bottom name
      if {$bottom <= $upper_y && ($upper_y - $bottom) / double($dbu) <= $relay_reach && $bottom > $landing_y} {
        set chosen $gap
        break
      }
    }
    if {$chosen eq ""} {
      error "place: no rows within $relay_reach um below [$net getName] at y [expr {$upper_y / double($dbu)}] um"
    }
    lassign $chosen bottom gap_name
    set key "$gap_name $source_name"
    set slot [expr {[dict exists $relay_slots $key] ? [dict get $relay_slots $key] : 0}]
    dict set relay_slots $key [expr {$slot + 1}]
    set sources_here [lsearch -all -inline -glob [dict keys $relay_slots] "$gap_name *"]
    set block_index [lsearch -exact $sources_here $key]
    set top_row [expr {int(floor(($bottom / double($dbu) - $partition_halo - $core_margin) / $row_height)) - 1}]
    set row [expr {$top_row - 2 * $relay_rows * $block_index - 2 * ($slot % $relay_rows)}]
    set y [expr {round(($core_margin + $row_height * $row) * $dbu)}]
    set x [expr {round(($core_margin + $site_width * round(($pin_x / double($dbu) - $relay_width / 2 - $core_margin) / $site_width)) * $dbu)}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$outward} {
      set relay [sta::sta_to_db_inst [insert_buffer -buffer_cell $relay_cell -net $drop \
        -location $location -buffer_name relay -net_name relay]]
      set drop [sta::db_net_to_sta [[$relay findITerm Y] getNet]]
      lappend relay_nets $drop
    } else {
      set relay [sta::sta_to_db_inst [insert_buffer -buffer_cell $relay_cell -load_pins $upper_pin \
        -location $location -buffer_name relay -net_name relay]]
      set upper_pin [get_pins "[$relay getName]/A"]
      lappend relay_nets [sta::db_net_to_sta [[$relay findITerm Y] getNet]]
    }
    $relay setLocation $x $y
    $relay setOrient [row_orient $x $y]
    $relay setPlacementStatus FIRM
    lappend relays $relay
    set upper_y $bottom
  }
}

# Hold every net of a relayed drop, on both sides of each relay, whichever side kept the old name
foreach relay $relays {
  foreach pin {A Y} {
    lappend relay_nets [sta::db_net_to_sta [[$relay findITerm $pin] getNet]]
  }
}
set drop_nets [lsort -unique [concat $drop_nets $relay_nets]]
set_dont_touch [get_cells [lmap relay $relays { $relay getName }]]
puts "place: [llength $relays] relays on the drops longer than $relay_reach um"
dict for {key count} $relay_slots {
  puts "place: $count relays of [lindex $key 1] below [lindex $key 0]"
}

set_dont_touch $drop_nets
set landing_buffers [lmap net $drop_nets {
  set found ""
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[string match land* [[$iterm getInst] getName]]} {
      set found [$iterm getInst]
      break
    }
  }
  if {$found eq ""} {
    continue
  }
  set found
}]
hold_net_layers M5-M7 $drop_nets
hold_net_layers M4-M7 $band_nets
puts "place: $hop_landed partition nets land in hop registers and $landed in buffers below their columns"

# Give the ready gates a reset chain of their own
#
# Each vault<i>_ready is its register gated with rst_n beside the pin, and the gate must see
# rst_n fall within 368 ps (one period less the output budget and uncertainty). rst_n enters
# beside clk, so vault 0's gate is about 350 um north of it. The synchroniser, its test bypass
# and the beat gates share the synthesized reset net, whose buffers the placer pulls toward
# them. The eight ready gates therefore get a driver of their own at the pin and one buffer
# beside each vault's ready pin, chained up and down the strip, each buffer feeding its vault's
# gate and the next buffer.
proc reset_inversions {net port_net depth} {
  if {$net eq $port_net} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || $driver eq ""} {
    return -1
  }
  set driver_inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName] -> kind]} {
    return -1
  }
  set before [reset_inversions [[$driver_inst findITerm A] getNet] $port_net [expr {$depth - 1}]]
  if {$before < 0} {
    return -1
  }
  return [expr {$before + ($kind eq "INV")}]
}

# Place a cell of the chain at x, y in um and hold it in the strip region that covers y. Only
# members of a region may be legalized into it, and the regions fill the strip.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_y [expr {round(($::core_margin + $::row_height * floor(($y - $::core_margin) / $::row_height)) * $dbu)}]
  set site_x [expr {round(($::core_margin + $::site_width * round(($x - $::core_margin) / $::site_width)) * $dbu)}]
  $inst setLocation $site_x $row_y
  $inst setOrient [row_orient $site_x $row_y]
  $inst setPlacementStatus FIRM
  dict for {group edges} $::group_edges {
    lassign $edges low high
    if {$row_y >= $low && $row_y < $high} {
      [$block findGroup ports_$group] addInst $inst
      return
    }
  }
  error "place: no strip region at y $y um for [$inst getName]"
}

set reset_net [[$block findBTerm rst_n] getNet]
set reset_y [expr {[pin_y [$block findBTerm rst_n]] / double($dbu)}]
set reset_gates {}
for {set vault 0} {$vault < 8} {incr vault} {
  set ready [$block findBTerm vault${vault}_ready]
  set gate [[[$ready getNet] getFirstOutput] getInst]
  set found ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
      continue
    }
    set count [reset_inversions [$iterm getNet] $reset_net 3]
    if {$count >= 0} {
      set found $iterm
      set inverted [expr {$count % 2}]
    }
  }
  if {$found eq ""} {
    error "place: the gate of vault${vault}_ready takes no rst_n"
  }
  lappend reset_gates [list $vault $found [expr {[pin_y $ready] / double($dbu)}] $inverted]
}

set reset_x [expr {$core_margin + 2.0}]
# The chain carries rst_n itself. A gate that synthesis fed with rst_n inverted gets an
# inverter of its own at its stop, because synthesis chooses the gate's form vault by vault.
set reset_root [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] ready_reset_root]
set root_net [odb::dbNet_create $block ready_reset_root_net]
[$reset_root findITerm A] connect $reset_net
[$reset_root findITerm Y] connect $root_net
place_at $reset_root $reset_x $reset_y
set reset_chain [list $reset_root]
set reset_chain_nets [list $root_net]
foreach direction {north south} {
  set gates [lsort -real -index 2 [expr {$direction eq "north" ? "-increasing" : "-decreasing"}] $reset_gates]
  set previous $root_net
  foreach entry $gates {
    lassign $entry vault gate_pin ready_y inverted
    if {($direction eq "north") != ($ready_y > $reset_y)} {
      continue
    }
    set stop [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] ready_reset_$vault]
    set stop_net [odb::dbNet_create $block ready_reset_net_$vault]
    [$stop findITerm A] connect $previous
    [$stop findITerm Y] connect $stop_net
    place_at $stop $reset_x $ready_y
    lappend reset_chain $stop
    lappend reset_chain_nets $stop_net
    $gate_pin disconnect
    if {$inverted} {
      set flip [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_SL] ready_reset_inverter_$vault]
      set flip_net [odb::dbNet_create $block ready_reset_inverted_$vault]
      [$flip findITerm A] connect $stop_net
      [$flip findITerm Y] connect $flip_net
      $gate_pin connect $flip_net
      place_at $flip [expr {$reset_x + 1.0}] $ready_y
      lappend reset_chain $flip
      lappend reset_chain_nets $flip_net
    } else {
      $gate_pin connect $stop_net
    }
    set previous $stop_net
    puts [format "place: vault%d ready gate %s on the reset chain at y %.1f um" $vault [[$gate_pin getInst] getName] $ready_y]
  }
}
global_connect
set_dont_touch [get_cells [lmap inst $reset_chain { $inst getName }]]
set_dont_touch [get_nets [lmap net $reset_chain_nets { $net getName }]]

# Place globally
global_placement -timing_driven -routability_driven -density $place_density

# Join each partition's four chains into one
#
# Chain i enters at scan_in[i], runs through the partition's scan_in[0] to scan_out[3] and
# leaves at scan_out[i].
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    scan_remove_driver $old
  }
  $iterm connect $net
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_vault([0-9]+)$} [$inst getName] -> index]} {
    error "place: unexpected partition [$inst getName]"
  }
  set chain [lindex $scan_partition_chains $index]
  set previous [scan_port_net "scan_in\[$chain\]"]
  for {set bit 0} {$bit < 4} {incr bit} {
    connect_pin [$inst findITerm "scan_in\[$bit\]"] $previous
    set output [$inst findITerm "scan_out\[$bit\]"]
    set previous [$output getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]_$bit"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL" && $old ne ""} {
    $port disconnect
    scan_remove_driver $old
  }
  $port connect $previous
  puts "scan: chain $chain through [$inst getName]"
}

# Stitch the top's flops by clock, so that no chain mixes clk and apb_clk
proc chain_ports {kind chains} {
  return [lmap chain $chains { format "scan_%s\[%d\]" $kind $chain }]
}
set clk_flops {}
set apb_flops {}
set clk_registers [get_cells [all_registers -clock [get_clocks clk] -cells]]
set apb_registers [get_cells [all_registers -clock [get_clocks apb_clk] -cells]]
set clk_names [lsort [lmap cell $clk_registers { [sta::sta_to_db_inst $cell] getName }]]
set apb_names [lsort [lmap cell $apb_registers { [sta::sta_to_db_inst $cell] getName }]]
foreach inst [scan_flops] {
  set name [$inst getName]
  set on_clk [expr {[lsearch -exact -sorted $clk_names $name] >= 0}]
  set on_apb [expr {[lsearch -exact -sorted $apb_names $name] >= 0}]
  if {$on_clk && !$on_apb} {
    lappend clk_flops $inst
  } elseif {$on_apb && !$on_clk} {
    lappend apb_flops $inst
  } else {
    error "place: scan flop $name is clocked by [expr {$on_clk ? "both clocks" : "neither clock"}]"
  }
}
puts "scan: [llength $clk_flops] clk flops and [llength $apb_flops] apb_clk flops"
scan_stitch [chain_ports in $scan_clk_chains] [chain_ports out $scan_clk_chains] $scan_band $clk_flops
scan_stitch [chain_ports in $scan_apb_chains] [chain_ports out $scan_apb_chains] $scan_band $apb_flops

# Let the landing buffers, the hop registers, the relays and the reset chain step clear of the
# taps when legalized
foreach buffer [concat $landing_buffers $reset_chain $hop_placed $relays] {
  $buffer setPlacementStatus PLACED
}

# Repair slew, load and fanout, and legalize
#
# The tie cells get one load each first, so that no tie net runs to several partitions. The
# ports keep no buffers, because each port register stands beside its pin.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_timing_summary $build_dir/reports/place_repair_design_timing.txt $build_dir/reports/place_repair_design_paths.txt

# Repair setup and legalize again
#
# The top's cells take about 2% of its core, so area is priced low against period.
price_area 20
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_cells $build_dir/reports/place_cells.txt
report_timing_summary $build_dir/reports/place_timing.txt $build_dir/reports/place_paths.txt
report_watched_paths place $build_dir/reports/place_watched.txt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $build_dir/reports/place_failing.txt

# Report the slack again with scan held off, as the functional mode times it
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "place: functional mode, scan_en and test_mode held at 0"
report_timing_summary $build_dir/reports/place_timing_func.txt $build_dir/reports/place_paths_func.txt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $build_dir/reports/place_failing_func.txt
unset_case_analysis [get_ports {scan_en test_mode}]

write_stage place
