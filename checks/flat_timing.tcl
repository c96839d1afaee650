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
  puts "flat timing $::corner $::mode: FAIL, $name could not be measured"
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
puts "flat timing: corner $corner, mode $mode"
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
puts "flat timing: [llength $partitions] instances of $partition_module: $partitions"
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

# Read the mode's constraints on the built tree, whose port delays then count from the mean clock
# arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths
set report_file [file rootname $summary_file]_paths.txt
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file

# Check the worst slack of the corner's side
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
  return [list $late [expr {($late + $early) / 2.0}]]
}

# Find the clock sinks: every edge-triggered register and memory clock pin
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  unmeasured sinks "no clock $clock_name in $::env(FLAT_SDC)"
}
set sinks {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {$clock_name in $clocks} {
    lappend sinks $pin
  }
}
if {[llength $unclocked] > 0} {
  unmeasured sinks "[llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 4]"
}

# Count the memory clock pins among them against the macros of the netlist
set macro_count 0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set memory_sinks 0
foreach pin $sinks {
  if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
    incr memory_sinks
  }
}
if {$memory_sinks != $macro_count || $memory_sinks == 0} {
  unmeasured sinks "$memory_sinks memory clock pins on $clock_name, $macro_count macros ($macro_masters) in the netlist"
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

# Find the partition's budgeted clock-pin latency in its constraints
set budgets {}
foreach file $budget_files {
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
  unmeasured pin_budget "no set_clock_latency -source in [llength $budget_files] partition constraint files"
}
set budget_values [lsort -unique -real [lmap entry $budgets { lindex $entry 1 }]]
if {[llength $budget_values] != 1} {
  unmeasured pin_budget "the partition's constraints differ in their budget: $budgets"
}
set budget [lindex $budget_values 0]

# Check the flat arrival at each partition's clock pin against the budget. The arrival is taken at
# the cells that the pin drives inside the partition, so the partition's own wire from its pin is
# counted in.
foreach partition $partitions {
  set net [get_nets -quiet $partition/$partition_clock_pin]
  if {$net eq ""} {
    unmeasured pin_budget "no net at $partition/$partition_clock_pin"
  }
  set arrival ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
    if {![string match $partition/* [get_full_name $load]]} {
      continue
    }
    set arrivals [sink_arrivals $load]
    if {$arrivals eq ""} {
      unmeasured pin_budget "no clock arrival at [get_full_name $load]"
    }
    set mid [lindex $arrivals 1]
    set arrival [expr {$arrival eq "" ? $mid : min($arrival, $mid)}]
  }
  if {$arrival eq ""} {
    unmeasured pin_budget "$partition/$partition_clock_pin drives no cell inside $partition"
  }
  set offset [expr {$arrival - $budget}]
  clock_result [expr {abs($offset) <= $budget_tolerance}] pin_budget_$partition \
    [format "mid arrival %.1f ps against the budget of %.1f ps, %+.1f ps (limit %.1f ps)" $arrival $budget $offset $budget_tolerance]
}

# Summarize
write_summary
puts "flat timing $corner $mode: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
