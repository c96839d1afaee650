# Read-back of a level's hand-off views

package require csv

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set wrapper_file $::env(READBACK_WRAPPER)

# Read the abstract and the timing model of one corner
read_lef $::env(TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)

# Find the level's pins in the abstract, with each bus as one range
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster $level]] ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  error "readback: $::env(READBACK_LEF) has no macro $level"
}
set ports {}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  set direction [string tolower [$mterm getIoType]]
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if {![dict exists $ports $name]} {
    dict set ports $name [list $direction $bit $bit]
  } elseif {$bit ne ""} {
    lassign [dict get $ports $name] direction low high
    dict set ports $name [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
  }
}

# Write a wrapper with one instance of the level, its pins taken from the abstract
set declarations {}
set connections {}
dict for {name port} $ports {
  lassign $port direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $wrapper_file w]
puts $channel "module ${level}_readback ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_$level ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "readback: wrote $wrapper_file with [llength $lef_pins] pins of $level"

# Compare the model's pins with the abstract's, bit by bit
set lib_pins {}
set lib_ports [[get_lib_cells $level] liberty_port_iterator]
while {[$lib_ports has_next]} {
  set lib_port [$lib_ports next]
  if {[$lib_port is_bus]} {
    set members [$lib_port member_iterator]
    while {[$members has_next]} {
      lappend lib_pins [get_name [$members next]]
    }
    $members finish
  } elseif {[get_name $lib_port] ni $supply_pins} {
    lappend lib_pins [get_name $lib_port]
  }
}
$lib_ports finish
set lib_pins [lsort $lib_pins]
set lef_pins [lsort $lef_pins]
if {$lib_pins ne $lef_pins} {
  set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  error "readback: pins differ, in the model alone: [lrange $only_lib 0 9], in the abstract alone: [lrange $only_lef 0 9]"
}
puts "readback: the model and the abstract have the same [llength $lib_pins] pins"

# Link the wrapper
read_verilog $wrapper_file
link_design ${level}_readback

# Clock the wrapper at the periods of the level's functional mode
set channel [open $::env(READBACK_BUDGETS)]
gets $channel
set clocks {}
while {[gets $channel line] >= 0} {
  set row [csv::split $line]
  if {[lindex $row 0] eq "func" && [lindex $row 1] eq "clock period"} {
    dict set clocks [lindex $row 3] [list [lindex $row 2] [lindex $row 5]]
  }
}
close $channel
if {[dict size $clocks] == 0} {
  error "readback: no clock of the functional mode in $::env(READBACK_BUDGETS)"
}
dict for {clock entry} $clocks {
  lassign $entry port period
  create_clock -name $clock -period $period [get_ports $port]
}

# Propagate the clocks, so that the model's own clock tree counts in every arc. With an ideal clock
# the timer leaves it out.
set_propagated_clock [all_clocks]
set clock_ports [get_ports [lmap entry [dict values $clocks] { lindex $entry 0 }]]
set inputs [lmap port [all_inputs] { expr {$port in $clock_ports ? [continue] : $port} }]
set input_pins [get_pins -quiet [lmap port $inputs { format "u_%s/%s" $level [get_full_name $port] }]]
if {[dict size $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] { list -group $clock }]]
}

# Time a set of ends: {clock pin time} for each, with the time that the script reads from the path
# end. The path ends are read at once, because the next search frees them.
proc port_times {pins side script} {
  set times {}
  foreach end [find_timing_paths {*}$pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$end is_unconstrained]} {
      lappend times [list [get_name [$end target_clk]] [get_full_name [[$end path] pin]] [apply [list end $script] $end]]
    }
  }
  return $times
}

# Give each clock the times of the ends that it captures
proc clock_values {times} {
  set values {}
  foreach entry $times {
    lassign $entry clock pin time
    dict lappend values $clock $time
  }
  return $values
}

proc extreme {function values} {
  format %.1f [tcl::mathfunc::$function {*}$values]
}

# Time the outputs from the clock first, with the inputs left free, so that only the model's clock
# to output counts. Times are from the clock edge at the level's clock pin.
set add ""
dict for {clock entry} $clocks {
  set_output_delay 0 -clock $clock {*}$add [all_outputs]
  set add -add_delay
}
set arrival { sta::time_sta_ui [$end data_arrival_time] }
set output_times [port_times [list -to [all_outputs]] max $arrival]
set late [clock_values $output_times]
set early [clock_values [port_times [list -to [all_outputs]] min $arrival]]
set timed {}
foreach entry $output_times {
  dict set timed [lindex $entry 1] 1
}

# Time the inputs. Setup is how long before the next edge an input must settle, and hold how long
# after the edge it must stay.
set add ""
dict for {clock entry} $clocks {
  set_input_delay 0 -clock $clock {*}$add $inputs
  set add -add_delay
}
set required { sta::time_sta_ui [$end data_required_time] }
set setup {}
foreach entry [port_times [list -to $input_pins] max $required] {
  lassign $entry clock pin time
  dict lappend setup $clock [expr {[lindex [dict get $clocks $clock] 1] - $time}]
  dict set timed [string range $pin [string length "u_$level/"] end] 1
}
set hold_times [port_times [list -to $input_pins] min $required]
set hold [clock_values $hold_times]
foreach entry $hold_times {
  dict set timed [string range [lindex $entry 1] [string length "u_$level/"] end] 1
}

# Time the paths from inputs straight to outputs
set through {}
foreach entry [port_times [list -from $inputs -to [all_outputs]] max $arrival] {
  lassign $entry clock pin time
  if {![dict exists $through $pin] || $time > [dict get $through $pin]} {
    dict set through $pin $time
  }
}

# Write the summary, a line for each clock
set lines {}
dict for {clock entry} $clocks {
  set summary [list $level $corner $clock]
  if {[dict exists $setup $clock]} {
    lappend summary inputs [llength [dict get $setup $clock]] setup_max [extreme max [dict get $setup $clock]]
  }
  if {[dict exists $hold $clock]} {
    lappend summary hold_inputs [llength [dict get $hold $clock]] hold_max [extreme max [dict get $hold $clock]]
  }
  if {[dict exists $late $clock]} {
    lappend summary outputs [llength [dict get $late $clock]] output_max [extreme max [dict get $late $clock]] \
      output_min [extreme min [dict get $early $clock]]
  }
  if {[llength $summary] == 3} {
    error "readback: no port of $level is timed against $clock"
  }
  lappend lines $summary
  puts "readback: $summary"
}
if {[dict size $through] > 0} {
  lappend lines [list $level $corner through [dict size $through] max [extreme max [dict values $through]]]
  puts "readback: [dict size $through] outputs reached straight from inputs, at most [extreme max [dict values $through]] ps: [dict keys $through]"
}

# Note the ports that no arc times, such as inputs that reach no register
set untimed {}
foreach port [concat $inputs [all_outputs]] {
  if {![dict exists $timed [get_full_name $port]]} {
    lappend untimed [get_full_name $port]
  }
}
lappend lines [list $level $corner untimed [llength $untimed] {*}$untimed]
puts "readback: [llength $untimed] ports without an arc to or from a clock: [lrange $untimed 0 19]"

set channel [open $::env(READBACK_SUMMARY) w]
puts $channel [join $lines \n]
close $channel
