# Flat timing and clocks

# Read the settings
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set summary_file [setting FLAT_SUMMARY flat_timing_${corner}_$mode.txt]
set top_module [setting FLAT_TOP accordion_rsp]
set partition_module [setting FLAT_PARTITION vault_partition]
set partition_clock_pin [setting FLAT_PARTITION_CLOCK_PIN clk]
set clock_name [setting FLAT_CLOCK clk]
set port_reference [setting FLAT_PORT_REFERENCE top]
if {![info exists run_label]} {
  set run_label "flat timing"
}

# Record results for the summary
set results {}
set failures 0
proc result {status name text} {
  puts "$status $name: $text"
  lappend ::results "$status $name $text"
  if {$status ne "PASS" && $status ne "INFO"} {
    incr ::failures
  }
}

# Write the summary
proc write_summary {} {
  file mkdir [file dirname $::summary_file]
  set channel [open $::summary_file w]
  puts $channel "corner $::corner"
  puts $channel "mode $::mode"
  puts $channel "port_reference $::port_reference"
  foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
    puts $channel "[string tolower [string range $variable 5 end]] [setting $variable unset]"
  }
  foreach line $::results {
    puts $channel $line
  }
  puts $channel [expr {$::failures ? "status FAIL $::failures" : "status PASS"}]
  close $channel
}

# End the run on anything that cannot be measured
proc unmeasured {name text} {
  result FAIL $name $text
  write_summary
  puts "$::run_label $::corner $::mode: FAIL, $name could not be measured"
  exit 1
}

# Take the specification's limits, which a trial may tighten
proc limit {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    unmeasured limits "$name is '$value', not a number"
  }
  return $value
}
set slack_limit [limit FLAT_SLACK_LIMIT_PS 0]
set insertion_limit [limit FLAT_INSERTION_LIMIT_PS 650]
set skew_limit [limit FLAT_SKEW_LIMIT_PS 120]
set budget_tolerance [limit FLAT_BUDGET_TOLERANCE_PS 20]
set expected_partitions [limit FLAT_PARTITION_COUNT 8]

# Check the inputs
if {$corner ni {slow fast}} {
  unmeasured inputs "FLAT_CORNER is '$corner', not slow or fast"
}
foreach variable {TECH_LEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
  set file [setting $variable ""]
  if {![file isfile $file] || [file size $file] == 0} {
    unmeasured inputs "no file for $variable ('$file')"
  }
}
set cell_lefs [setting CELL_LEFS ""]
set macro_lefs [setting FLAT_MACRO_LEFS ""]
set cell_libs [setting CELL_LIBS_[string toupper $corner] ""]
set macro_libs [setting FLAT_MACRO_LIBS ""]
set budget_files [setting FLAT_BUDGET_SDC ""]
foreach {kind files} [list "cell LEF" $cell_lefs "$corner Liberty" $cell_libs "partition constraints" $budget_files] {
  if {[llength $files] == 0} {
    unmeasured inputs "no $kind files given"
  }
}
foreach file [concat $cell_lefs $macro_lefs $cell_libs $macro_libs $budget_files] {
  if {![file isfile $file]} {
    unmeasured inputs "no file $file"
  }
}

# Read the kit and the macros
puts "$run_label: corner $corner, mode $mode"
read_lef $::env(TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Link the top with the partition as hierarchy
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier $top_module

# Find the partition instances. Linking with hierarchy gives every instance after the first a
# module of its own, named after it.
set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $partition_module ${partition_module}_$name]} {
    lappend partitions $name
  }
}
set partitions [lsort $partitions]
puts "$run_label: [llength $partitions] instances of $partition_module: $partitions"
if {[llength $partitions] != $expected_partitions} {
  unmeasured partitions "[llength $partitions] instances of $partition_module, $expected_partitions expected"
}

# Read the extracted wires of the top and of every partition instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# Find drivers without parasitics that have loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  unmeasured parasitics "no count in the annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found * partially*" $name]} {
    break
  }
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    unmeasured parasitics "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  result FAIL parasitics "[llength $unannotated] drivers with loads have no parasitics: [lrange $unannotated 0 4]"
} elseif {$partial_count > 0} {
  result FAIL parasitics "$partial_count drivers have parasitics for part of their net"
} else {
  result PASS parasitics "every driver with loads annotated ($unannotated_count unannotated drive nothing)"
}

# Read the constraints with the port delays counted from the clock edge, and keep each port delay
# command to give it again below. In the flat design the helper's mean arrival falls among the
# partitions' registers, while the port budgets count from the mean at the top's own registers.
set port_delay_commands {}
proc keep_port_delay {command operation} {
  lappend ::port_delay_commands $command
}
set ::clock_tree_built 0
trace add execution set_input_delay enter keep_port_delay
trace add execution set_output_delay enter keep_port_delay

# Hold back the path delays, which are given after the port delays below
set path_delay_commands {}
foreach verb {set_max_delay set_min_delay} {
  rename ::$verb ::flat_$verb
  proc ::$verb {args} "lappend ::path_delay_commands \[linsert \$args 0 $verb\]"
}
read_sdc $::env(FLAT_SDC)
foreach verb {set_max_delay set_min_delay} {
  rename ::$verb {}
  rename ::flat_$verb ::$verb
}
trace remove execution set_input_delay enter keep_port_delay
trace remove execution set_output_delay enter keep_port_delay
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Take the sink's transition that the rising clock edge causes, which arrives before the one of the
# falling edge whether or not the path inverts
proc sink_arrivals {pin} {
  set late_rise [get_property $pin arrival_max_rise]
  set late_fall [get_property $pin arrival_max_fall]
  foreach value [list $late_rise $late_fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
  }
  set edge [expr {$late_rise <= $late_fall ? "rise" : "fall"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $early] || abs($early) > 1e6} {
    return {}
  }
  return [list $late [expr {($late + $early) / 2.0}] $early]
}

# Name the level of a pin or instance: a partition instance or the top
proc level_of {name} {
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $::partitions} {
    return $prefix
  }
  return top
}

# Find the macro masters of the netlist, whose clock pins are memory sinks
set macro_count 0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# Find the clock sinks: every edge-triggered register and memory clock pin. The top's own
# registers, banks aside, are kept by clock for the port references.
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  unmeasured sinks "no clock $clock_name in $::env(FLAT_SDC)"
}
set sinks {}
set unclocked {}
set top_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$clock_name in $clocks} {
    lappend sinks $pin
  }
  set instance [get_property $pin instance]
  if {[level_of [get_full_name $pin]] eq "top" && [get_property $instance ref_name] ni $macro_masters} {
    foreach pin_clock $clocks {
      dict set top_registers $pin_clock [get_full_name $instance] $pin
    }
  }
}
if {[llength $unclocked] > 0} {
  unmeasured sinks "[llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 4]"
}

# Count the memory clock pins among them against the macros of the netlist
set memory_sinks 0
foreach pin $sinks {
  if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
    incr memory_sinks
  }
}
if {$memory_sinks != $macro_count || $memory_sinks == 0} {
  unmeasured sinks "$memory_sinks memory clock pins on $clock_name, $macro_count macros ($macro_masters) in the netlist"
}

# Port groups of the integration notes (section Pins), by port name, each vault a group of its own
set port_groups {
  frame {frame_*}
  apb {apb_*}
  test {scan_en test_mode scan_in* scan_out*}
  reset {rst_n}
}
proc port_group {name} {
  if {[regexp {^(vault\d+)_} $name -> vault]} {
    return $vault
  }
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Split each kept command into its options, clock, value and ports
proc parse_port_delay {command} {
  set options {}
  set delay_clock ""
  set positional {}
  set arguments [lrange $command 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-clock -reference_pin}} {
      incr index
      if {$argument eq "-clock"} {
        set delay_clock [get_name [get_clocks [lindex $arguments $index]]]
      }
    } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
      lappend options $argument
    } else {
      lappend positional $argument
    }
  }
  if {[llength $positional] != 2} {
    unmeasured port_reference "cannot read '[lrange $command 0 8] ...'"
  }
  return [list [lindex $command 0] $options $delay_clock {*}$positional]
}

# Group the timed ports by interface and clock
set port_delays {}
set timed_ports {}
foreach command $port_delay_commands {
  lassign [parse_port_delay $command] verb options delay_clock value objects
  if {$delay_clock eq ""} {
    unmeasured port_reference "a port delay without a clock: [lrange $command 0 8]"
  }
  if {"-add_delay" in $options} {
    unmeasured port_reference "a port delay with -add_delay would keep the delay from the edge: [lrange $command 0 8]"
  }
  if {"-clock_fall" in $options} {
    unmeasured port_reference "a port delay from the falling edge has no reference arrival: [lrange $command 0 8]"
  }
  set by_group {}
  foreach object $objects {
    set port [get_ports -quiet [get_full_name $object]]
    if {$port eq ""} {
      unmeasured port_reference "[get_full_name $object] is no port: [lrange $command 0 8]"
    }
    set name [get_full_name $port]
    set group [port_group $name]
    if {$group eq ""} {
      unmeasured port_reference "port $name is in no interface group"
    }
    dict lappend by_group $group $port
    dict set timed_ports $group $delay_clock $name $port
  }
  dict for {group ports} $by_group {
    lappend port_delays [list $verb $options $delay_clock $value $group $ports]
  }
}
if {[llength $port_delays] == 0} {
  unmeasured port_reference "no port delays in $::env(FLAT_SDC)"
}

# Keep the ports of one direction
proc ports_toward {ports direction} {
  set kept {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend kept $port
    }
  }
  return $kept
}

# Find the top's own port registers of an interface on one clock: the registers that its inputs
# reach and that drive its outputs through logic alone
proc port_registers {ports port_clock} {
  set inputs [ports_toward $ports input]
  set outputs [ports_toward $ports output]
  set pins {}
  if {[llength $inputs] > 0} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only]
  }
  if {[llength $outputs] > 0} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $::top_registers $port_clock $instance]} {
      dict set registers $instance [dict get $::top_registers $port_clock $instance]
    }
  }
  return [dict values $registers]
}

# Measure a set of clock pins: count, earliest, mean and latest mid arrival, and the pin nearest
# the mean
proc arrival_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set measured [sink_arrivals $pin]
    if {$measured eq ""} {
      unmeasured port_reference "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] [lindex $measured 1] $pin]
  }
  set values [lmap entry $arrivals { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
  }]]]
  lassign [lindex $ranked 0] offset nearest_name nearest_mid nearest_pin
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    $nearest_pin $nearest_mid]
}

# Name a reference with the arrivals that its port delays take
proc reference_text {pin} {
  lassign [sink_arrivals $pin] late mid early
  format "%s, late %.1f ps, mid %.1f ps, early %.1f ps" [get_full_name $pin] $late $mid $early
}

# Choose the reference of each interface and clock: by default the register nearest the mean over
# all of the top's registers on the clock, which the integration notes and the top's sign-off take,
# or with FLAT_PORT_REFERENCE=interface the one nearest the mean at the interface's port registers
if {$port_reference ni {top interface}} {
  unmeasured port_reference "FLAT_PORT_REFERENCE is '$port_reference', not top or interface"
}
set references {}
set top_references {}
dict for {group clocks} $timed_ports {
  dict for {port_clock ports} $clocks {
    if {![dict exists $top_registers $port_clock]} {
      unmeasured port_reference "no register of the top on $port_clock"
    }
    set pins [port_registers [dict values $ports] $port_clock]
    if {[llength $pins] == 0} {
      unmeasured port_reference "no port register of the top on $port_clock for the $group ports"
    }
    lassign [arrival_spread $pins] count earliest mean latest pin pin_mid
    set text [format "%d ports, %d port registers, mid arrival %.1f to %.1f ps, mean %.1f ps" \
      [dict size $ports] $count $earliest $latest $mean]
    if {$port_reference eq "interface"} {
      dict set references $group $port_clock $pin
      append text ", reference [reference_text $pin]"
    } else {
      if {![dict exists $top_references $port_clock]} {
        lassign [arrival_spread [dict values [dict get $top_registers $port_clock]]] \
          top_count top_earliest top_mean top_latest top_pin top_mid
        dict set top_references $port_clock $top_pin
        result INFO reference_$port_clock [format \
          "%d registers of the top, mid arrival %.1f to %.1f ps, mean %.1f ps, reference %s" \
          $top_count $top_earliest $top_latest $top_mean [reference_text $top_pin]]
      }
      dict set references $group $port_clock [dict get $top_references $port_clock]
    }
    result INFO port_registers_${group}_$port_clock $text
  }
}

# Give every port delay of the constraints again against the ideal clock, moved by the reference's
# clock arrival: the late arrival for -max and the early one for -min. The sign-off's timer counts
# a reference pin that way, without credit for the clock path shared with the port register, while
# this timer takes the early arrival with that credit, so the arrival goes in as a number.
set moved_delays {{} {}}
set moved_ports {}
foreach entry $port_delays {
  lassign $entry verb options delay_clock value group ports
  lassign [sink_arrivals [dict get $references $group $delay_clock]] late mid early
  set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  set kept [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set input [expr {$verb eq "set_input_delay"}]
    set moved [expr {$input ? $value + $arrival : $value - $arrival}]
    foreach port $ports {
      dict set moved_ports [get_full_name $port] [string range $side 1 end] [list $delay_clock $arrival]
    }

    # Raise an input's -max before its -min and lower an output's -min before its -max, so that
    # -min never passes -max on the way
    set pass [expr {$input == ($side eq "-max") ? 0 : 1}]
    lset moved_delays $pass end+1 [list $verb {*}$kept -clock $delay_clock $side $moved $ports]
  }
}
foreach command [concat {*}$moved_delays] {
  {*}$command
}

# Split a path delay command into its arguments, the places of its value and of its -to list, and
# the -from and -through lists in the form that find_timing_paths takes
proc parse_path_delay {command} {
  set arguments [lrange $command 1 end]
  set value_index -1
  set to_index -1
  set scope {}
  set ignores_latency 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[regexp {^-(?:rise_|fall_)?(from|through|to)$} $argument -> point]} {
      incr index
      if {$point eq "to"} {
        if {$to_index >= 0} {
          unmeasured path_delay "more than one -to list: [lrange $command 0 8]"
        }
        set to_index $index
      } else {
        lappend scope -$point [lindex $arguments $index]
      }
    } elseif {$argument eq "-comment"} {
      incr index
    } elseif {$argument eq "-ignore_clock_latency"} {
      set ignores_latency 1
    } elseif {![string match -* $argument] || [string is double -strict $argument]} {
      if {$value_index >= 0} {
        unmeasured path_delay "cannot read '[lrange $command 0 8] ...'"
      }
      set value_index $index
    }
  }
  if {$value_index < 0} {
    unmeasured path_delay "no value in '[lrange $command 0 8] ...'"
  }
  return [list $arguments $value_index $to_index $scope $ignores_latency]
}

# Name an object of a command and its kind: Port, Clock, Pin and so on
proc object_name {object} {
  if {[regexp {_p_(\w+)$} $object -> kind]} {
    return [list [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}] $kind]
  }
  foreach kind {Port Clock Pin} command {get_ports get_clocks get_pins} {
    if {[$command -quiet $object] ne ""} {
      return [list $object $kind]
    }
  }
  return [list $object other]
}

# Show the start of a command with its objects by name
proc command_text {command} {
  join [lmap word [lrange $command 0 8] {
    lmap element $word { expr {[regexp {_p_\w+$} $element] ? [lindex [object_name $element] 0] : $element} }
  }]
}

# List the moved ports of one direction and side on the given clocks, or on every clock
proc moved_ports_toward {direction side clocks} {
  set found {}
  dict for {name sides} $::moved_ports {
    if {[dict exists $sides $side] && ([llength $clocks] == 0 || [lindex [dict get $sides $side] 0] in $clocks)
        && [get_property [get_ports $name] direction] eq $direction} {
      lappend found $name
    }
  }
  return $found
}

# Give the path delays again. A path delay to an output port takes off the port's output delay,
# which now holds the reference's arrival, so that arrival comes off the path delay as well.
set named_outputs {}
set open_path_delays {}
foreach command $path_delay_commands {
  lassign [parse_path_delay $command] arguments value_index to_index scope ignores_latency
  set verb [lindex $command 0]
  set side [expr {$verb eq "set_max_delay" ? "max" : "min"}]
  set scope_key [lmap {point objects} $scope { list $point [lsort [lmap object $objects { lindex [object_name $object] 0 }]] }]
  if {$to_index < 0} {
    $verb {*}$arguments
    lappend open_path_delays [list $command $side $scope $scope_key all {} $ignores_latency]
    continue
  }
  set value [lindex $arguments $value_index]
  set by_arrival {}
  set to_clocks {}
  foreach object [lindex $arguments $to_index] {
    lassign [object_name $object] name kind
    set arrival 0.0
    if {$kind eq "Port" && [dict exists $moved_ports $name $side]
        && [get_property [get_ports $name] direction] eq "output"} {
      set arrival [lindex [dict get $moved_ports $name $side] 1]
      dict set named_outputs $scope_key $name 1
    } elseif {$kind eq "Clock"} {
      lappend to_clocks $name
    }
    dict lappend by_arrival $arrival $object
  }
  dict for {arrival objects} $by_arrival {
    set moved [lreplace $arguments $value_index $value_index [expr {$value - $arrival}]]
    $verb {*}[lreplace $moved $to_index $to_index $objects]
  }
  if {[llength $to_clocks] > 0 || $ignores_latency} {
    lappend open_path_delays [list $command $side $scope $scope_key $to_clocks \
      [list -to [lindex $arguments $to_index]] $ignores_latency]
  }
}

# Stop where a path delay may end at a moved output that it does not name, or start at a moved
# input while it ignores clock latency, because those paths would not be counted as at sign-off
foreach entry $open_path_delays {
  lassign $entry command side scope scope_key to_clocks to ignores_latency
  if {[llength $to_clocks] > 0} {
    set outputs {}
    foreach name [moved_ports_toward output $side [expr {$to_clocks eq "all" ? {} : $to_clocks}]] {
      if {![dict exists $named_outputs $scope_key $name]} {
        lappend outputs $name
      }
    }
    if {[llength $outputs] > 0
        && [llength [find_timing_paths {*}$scope -to [get_ports $outputs] -path_delay $side -group_path_count 1]] > 0} {
      unmeasured path_delay "a path under '[command_text $command]' ends at a moved output delay that it does not name"
    }
  }
  if {!$ignores_latency} {
    continue
  }
  set inputs {}
  set from_clocks {}
  set selection {}
  foreach {point objects} $scope {
    if {$point eq "-through"} {
      lappend selection -through $objects
      continue
    }
    foreach object $objects {
      lassign [object_name $object] name kind
      if {$kind eq "Port" && [dict exists $moved_ports $name $side]} {
        lappend inputs $name
      } elseif {$kind eq "Clock"} {
        lappend from_clocks $name
      }
    }
  }
  if {[llength $from_clocks] > 0 || "-from" ni $scope} {
    lappend inputs {*}[moved_ports_toward input $side $from_clocks]
  }
  if {[llength $inputs] > 0 && [llength [find_timing_paths -from [get_ports [lsort -unique $inputs]] {*}$selection \
      {*}$to -path_delay $side -group_path_count 1]] > 0} {
    unmeasured path_delay "a path under '[command_text $command]' starts at a moved input delay and ignores clock latency"
  }
}

# Show the means that the constraints' helper and the top's own sign-off take, over the registers
# of the flat design and of the top alone
set flat_registers [lsearch -all -inline -not [lmap pin $sinks {
  expr {[get_property [get_property $pin instance] ref_name] in $macro_masters ? "" : $pin} }] ""]
foreach {label pins} [list flat $flat_registers top [dict values [dict get $top_registers $clock_name]]] {
  lassign [arrival_spread $pins] register_count($label) earliest mean_arrival($label)
}
result INFO mean_arrival [format "%s over %d registers of the flat design %.1f ps, over %d of the top %.1f ps" \
  $clock_name $register_count(flat) $mean_arrival(flat) $register_count(top) $mean_arrival(top)]

# Find the partition's budgeted clock-pin latency in its constraints
proc partition_budget {} {
  set budgets {}
  foreach file $::budget_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^\s*set_clock_latency\s+(.*)$} $line -> arguments] && [string match *-source* $arguments]} {
        if {![regexp {(?:^|\s)(-?[0-9.]+)(?:\s|$)} $arguments -> value]} {
          unmeasured pin_budget "no value in '$line' of $file"
        }
        lappend budgets [list [file tail $file] $value]
      }
    }
  }
  if {[llength $budgets] == 0} {
    unmeasured pin_budget "no set_clock_latency -source in [llength $::budget_files] partition constraint files"
  }
  set values [lsort -unique -real [lmap entry $budgets { lindex $entry 1 }]]
  if {[llength $values] != 1} {
    unmeasured pin_budget "the partition's constraints differ in their budget: $budgets"
  }
  return [lindex $values 0]
}

# Measure the arrival at a partition's clock pin (late, mid, early). It is taken at the cells
# that the pin drives inside the partition, so the partition's own wire from its pin is counted
# in.
proc pin_arrivals {partition} {
  set net [get_nets -quiet $partition/$::partition_clock_pin]
  if {$net eq ""} {
    unmeasured pin_budget "no net at $partition/$::partition_clock_pin"
  }
  set arrivals ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
    if {![string match $partition/* [get_full_name $load]]} {
      continue
    }
    set measured [sink_arrivals $load]
    if {$measured eq ""} {
      unmeasured pin_budget "no clock arrival at [get_full_name $load]"
    }
    if {$arrivals eq "" || [lindex $measured 1] < [lindex $arrivals 1]} {
      set arrivals $measured
    }
  }
  if {$arrivals eq ""} {
    unmeasured pin_budget "$partition/$::partition_clock_pin drives no cell inside $partition"
  }
  return $arrivals
}

# Stop here where the clock report reads the design
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# Check the worst setup and the worst hold slack, both at this session's corner
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file rootname $summary_file]_${check}_paths.txt
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    unmeasured ${check}_slack "no timed paths"
  }
  set worst_path [lindex $worst 0]
  set slack [get_property $worst_path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    unmeasured ${check}_slack "slack '$slack' is not a number"
  }
  set endpoint [get_full_name [get_property $worst_path endpoint]]
  set startpoint [get_full_name [get_property $worst_path startpoint]]
  set failing [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack -$side]
  set text [format "worst %.1f ps (limit %.1f ps), total %.1f ps over %d ends, %s to %s" $slack $slack_limit $total $failing $startpoint $endpoint]
  result [expr {$slack >= $slack_limit ? "PASS" : "FAIL"}] ${check}_slack $text
  dict set worst_slacks $side $slack
}

# Report the worst port path of each interface, for setup and hold at either corner, to compare
# with the sign-off's corner of the same name
set port_paths_file [file rootname $summary_file]_ports.txt
file delete $port_paths_file
foreach {port_side port_check} {max setup min hold} {
  dict for {group clocks} $timed_ports {
    set ports {}
    dict for {port_clock named} $clocks {
      lappend ports {*}[dict values $named]
    }
    set worst ""
    foreach {direction selection} [list -from [ports_toward $ports input] -to [ports_toward $ports output]] {
      if {[llength $selection] == 0} {
        continue
      }
      set path [lindex [find_timing_paths $direction $selection -path_delay $port_side -group_path_count 1 -sort_by_slack] 0]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property [lindex $worst 0] slack])} {
        set worst [list $path $direction $selection]
      }
    }
    if {$worst eq ""} {
      result INFO port_${port_check}_$group "no timed path"
      continue
    }
    lassign $worst path direction selection
    result INFO port_${port_check}_$group [format "worst %.1f ps, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks $direction $selection -path_delay $port_side -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $port_paths_file
  }
}

# Sort the ends that miss by where their paths run: through a port, on a hop between levels,
# inside a partition or inside the top
foreach {side check} {max setup min hold} {
  if {[dict get $worst_slacks $side] >= $slack_limit} {
    continue
  }
  set misses {}
  foreach path [find_timing_paths -path_delay $side -slack_max [expr {$slack_limit - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set from_level [level_of [get_full_name $from]]
    set to_level [level_of [get_full_name $to]]
    if {[get_property $from is_port] || [get_property $to is_port]} {
      set kind port
    } elseif {$from_level ne $to_level} {
      set kind hop
    } elseif {$from_level eq "top"} {
      set kind top
    } else {
      set kind partition
    }
    dict lappend misses $kind $path
  }
  foreach kind {port hop partition top} {
    if {![dict exists $misses $kind]} {
      continue
    }
    set paths [dict get $misses $kind]
    set slacks [lmap each $paths { get_property $each slack }]
    set path [lindex $paths [lsearch -exact -real $slacks [tcl::mathfunc::min {*}$slacks]]]
    set total [tcl::mathop::+ {*}$slacks]
    result INFO ${check}_misses_$kind [format "%d ends, worst %.1f ps, total %.1f ps, %s to %s" [llength $paths] \
      [get_property $path slack] $total [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Stop here outside the functional mode. The clock checks' limits are the plan's slow-corner
# figures, so the fast session prints the same figures for information.
if {$mode ne "func"} {
  write_summary
  puts "flat timing $corner $mode: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}
set clock_checked [expr {$corner eq "slow"}]
proc clock_result {passed name text} {
  if {$::clock_checked} {
    result [expr {$passed ? "PASS" : "FAIL"}] $name $text
  } else {
    result INFO $name $text
  }
}

# Measure every sink, by level
set latest -1e9
set latest_pin ""
set earliest_mid 1e9
set earliest_pin ""
set latest_mid -1e9
set latest_mid_pin ""
set unmeasured_pins {}
array set level_count {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrivals [sink_arrivals $pin]
  if {$arrivals eq ""} {
    lappend unmeasured_pins $name
    continue
  }
  lassign $arrivals late mid
  set level [expr {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $partitions ? $prefix : "top"}]
  incr level_count($level)
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$mid < $earliest_mid} {
    set earliest_mid $mid
    set earliest_pin $name
  }
  if {$mid > $latest_mid} {
    set latest_mid $mid
    set latest_mid_pin $name
  }
}
if {[llength $unmeasured_pins] > 0} {
  unmeasured sinks "no clock arrival at [llength $unmeasured_pins] sinks: [lrange $unmeasured_pins 0 4]"
}
set counts [lmap level [concat top $partitions] {
  if {![info exists level_count($level)] || $level_count($level) == 0} {
    unmeasured sinks "no sinks of $clock_name in $level"
  }
  string cat $level " " $level_count($level)
}]
result INFO sinks "[llength $sinks] on $clock_name ($memory_sinks memory clock pins), by level: [join $counts {, }]"

# Check the insertion delay and the skew
clock_result [expr {$latest <= $insertion_limit}] insertion_delay \
  [format "latest late arrival %.1f ps (limit %.1f ps) at %s" $latest $insertion_limit $latest_pin]
set skew [expr {$latest_mid - $earliest_mid}]
clock_result [expr {$skew <= $skew_limit}] skew \
  [format "%.1f ps (limit %.1f ps), mid arrivals %.1f ps at %s to %.1f ps at %s" $skew $skew_limit \
    $earliest_mid $earliest_pin $latest_mid $latest_mid_pin]

# Check the flat arrival at each partition's clock pin against the budget
set budget [partition_budget]
foreach partition $partitions {
  set arrival [lindex [pin_arrivals $partition] 1]
  set offset [expr {$arrival - $budget}]
  clock_result [expr {abs($offset) <= $budget_tolerance}] pin_budget_$partition \
    [format "mid arrival %.1f ps against the budget of %.1f ps, %+.1f ps (limit %.1f ps)" $arrival $budget $offset $budget_tolerance]
}

# Summarize
write_summary
puts "flat timing $corner $mode: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
