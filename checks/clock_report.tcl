# Clock report of the assembled block

# Load the block and its constraints as the flat timing does
set flat_load_only 1
set run_label "clock report"
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set report_path [setting CLOCK_REPORT clock_report_$corner.txt]
set top_def [setting CLOCK_TOP_DEF ""]
set partition_def [setting CLOCK_PARTITION_DEF ""]
set latest_count [limit CLOCK_LATEST_COUNT 10]
foreach {variable file} [list CLOCK_TOP_DEF $top_def CLOCK_PARTITION_DEF $partition_def] {
  if {![file isfile $file] || [file size $file] == 0} {
    unmeasured inputs "no file for $variable ('$file')"
  }
}
file delete $report_path
file mkdir [file dirname $report_path]
set lines {}
proc line {text} {
  lappend ::lines $text
}

# Read the placement of named instances from a DEF, in um
proc def_units {def} {
  if {[catch {exec grep -m1 -E {^UNITS DISTANCE MICRONS} $def} text] || ![regexp {MICRONS\s+(\d+)} $text -> units]} {
    unmeasured locations "no units in $def"
  }
  return $units
}
proc def_locations {def names} {
  set units [def_units $def]
  set patterns [file join [file dirname $::report_path] clock_report_$::corner.names]
  set channel [open $patterns w]
  foreach name $names {
    puts $channel "- [string map {\[ \\\[ \] \\\]} $name] "
  }
  close $channel
  set found_lines [catch {exec grep -F -f $patterns $def} text]
  file delete $patterns
  if {$found_lines != 0} {
    unmeasured locations "none of [llength $names] instances found in $def"
  }
  set found {}
  foreach def_line [split $text \n] {
    if {[regexp {^\s*-\s+(\S+)\s+\S+\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $def_line -> name x y orientation]} {
      set name [string map {\\ ""} $name]
      dict set found $name [list [expr {$x / double($units)}] [expr {$y / double($units)}] $orientation]
    }
  }
  foreach name $names {
    if {![dict exists $found $name]} {
      unmeasured locations "$name not placed in $def"
    }
  }
  return $found
}

# Find where each partition lies. The die location of a partition's cell is taken for an unflipped
# partition only.
set origins [def_locations $top_def $partitions]
dict for {partition origin} $origins {
  if {[lindex $origin 2] ne "N"} {
    unmeasured locations "$partition is placed [lindex $origin 2], and only N is handled"
  }
}

# Place a list of instances on the die
proc die_locations {instances} {
  set by_level {}
  foreach instance $instances {
    set level [level_of $instance]
    if {$level eq "top"} {
      dict lappend by_level top $instance
    } else {
      dict lappend by_level inside [string range $instance [string length $level/] end]
    }
  }
  set located {}
  if {[dict exists $by_level top]} {
    dict for {name place} [def_locations $::top_def [lsort -unique [dict get $by_level top]]] {
      dict set located $name [lrange $place 0 1]
    }
  }
  if {[dict exists $by_level inside]} {
    set inside [def_locations $::partition_def [lsort -unique [dict get $by_level inside]]]
    foreach instance $instances {
      set level [level_of $instance]
      if {$level ne "top"} {
        lassign [dict get $::origins $level] origin_x origin_y
        lassign [dict get $inside [string range $instance [string length $level/] end]] x y
        dict set located $instance [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
      }
    }
  }
  return $located
}

# Measure every sink of the main clock
set measured {}
foreach pin $sinks {
  set arrivals [sink_arrivals $pin]
  if {$arrivals eq ""} {
    unmeasured sinks "no clock arrival at [get_full_name $pin]"
  }
  set instance [get_property $pin instance]
  set kind [expr {[get_property $instance ref_name] in $macro_masters ? "bank" : "flop"}]
  lappend measured [list [get_full_name $pin] [level_of [get_full_name $pin]] $kind {*}$arrivals]
}

# Sum up arrivals: count, earliest, mean and latest mid arrival, and the latest late one
proc spread {entries} {
  set mids [lmap entry $entries { lindex $entry 4 }]
  set lates [lmap entry $entries { lindex $entry 3 }]
  return [list [llength $mids] [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
    [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}

# Header
line "Clock report of $top_module, $corner corner, $mode constraints"
line "Top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
line "Partition: $::env(FLAT_PARTITION_NETLIST), $::env(FLAT_PARTITION_SPEF)"
line "Arrivals in ps from the rising edge of $clock_name at its port. Mid is the mean of the early"
line "and late arrival, which is how the port budgets count, and late includes the late derate."
line ""

# Partitions: clock pin against the budget, then the sinks inside
set budget [partition_budget]
set pin_checked [expr {$corner eq "slow"}]
set pins_off 0
line "Partition clock pins (budget [format %.1f $budget] ps, limit +/-[format %.1f $budget_tolerance] ps at the slow corner)"
line [format "%-9s %8s %8s %8s | %6s %8s %8s %8s | %8s %8s %8s | %8s %8s" partition pin_mid offset pin_late \
  flops earliest mean latest bank_min bank_mean bank_max skew latest_late]
foreach partition $partitions {
  lassign [pin_arrivals $partition] pin_late pin_mid
  set offset [expr {$pin_mid - $budget}]
  set flops [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 2 -exact $measured flop] $partition]
  set banks [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 2 -exact $measured bank] $partition]
  if {[llength $flops] == 0 || [llength $banks] == 0} {
    unmeasured sinks "$partition has [llength $flops] flops and [llength $banks] banks on $clock_name"
  }
  lassign [spread $flops] flop_count flop_min flop_mean flop_max flop_late
  lassign [spread $banks] bank_count bank_min bank_mean bank_max bank_late
  lassign [spread [concat $flops $banks]] all_count all_min all_mean all_max all_late
  line [format "%-9s %8.1f %+8.1f %8.1f | %6d %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f | %8.1f %8.1f" $partition \
    $pin_mid $offset $pin_late $flop_count $flop_min $flop_mean $flop_max $bank_min $bank_mean $bank_max \
    [expr {$all_max - $all_min}] $all_late]
  set text [format "mid arrival %.1f ps against the budget of %.1f ps, %+.1f ps (limit %.1f ps)" $pin_mid $budget \
    $offset $budget_tolerance]
  if {$pin_checked} {
    if {abs($offset) > $budget_tolerance} {
      incr pins_off
    }
    result [expr {abs($offset) <= $budget_tolerance ? "PASS" : "FAIL"}] pin_budget_$partition $text
  } else {
    result INFO pin_budget_$partition $text
  }
}
line ""

# Top registers by group, from the instance names of the RTL's units
set top_groups {
  "vault port registers" {^vault\[\d+\]\.u_port\.}
  "frame port registers" {^u_tail_sealer\.lane\[\d+\]\.flit\[|^u_tail_sealer\.frame_valid\[|^u_credit_counter\.credit_pulse}
  "landing stages" {^u_landing_column\d+\.}
  "scheduler, packer and sealer" {^u_frame_scheduler\.|^u_frame_packer\.|^u_tail_sealer\.|^u_credit_counter\.}
  "APB registers" {^u_apb_registers\.|^u_apb_reset|^u_main_state_sync\.|^u_main_state_data_sync\.}
  "resets, crossings and counters" {^u_core_reset\.|^u_main_reset_sync\.|^vault\[\d+\]\.u_partition_reset\.|^u_config_crossing\.|^u_request_crossing\.|^u_error_counters\.}
}
set grouped {}
set top_count 0
dict for {group_clock registers} $top_registers {
  dict for {instance pin} $registers {
    incr top_count
    set group ""
    foreach {name pattern} $top_groups {
      if {[regexp $pattern $instance]} {
        set group $name
        break
      }
    }
    if {$group eq ""} {
      unmeasured groups "$instance of the top is in no group"
    }
    set arrivals [sink_arrivals $pin]
    if {$arrivals eq ""} {
      unmeasured groups "no clock arrival at [get_full_name $pin]"
    }
    dict lappend grouped [list $group $group_clock] [list $instance top flop {*}$arrivals]
  }
}
line "Registers of the top by group"
line [format "%-31s %-8s %6s %8s %8s %8s %8s %8s" group clock count earliest mean latest spread latest_late]
set listed 0
foreach {name pattern} $top_groups {
  foreach group_clock [lsort [dict keys $top_registers]] {
    if {![dict exists $grouped [list $name $group_clock]]} {
      continue
    }
    lassign [spread [dict get $grouped [list $name $group_clock]]] count earliest mean latest late
    incr listed $count
    line [format "%-31s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $group_clock $count $earliest $mean $latest \
      [expr {$latest - $earliest}] $late]
  }
}
if {$listed != $top_count} {
  unmeasured groups "$listed of $top_count registers of the top listed"
}
line ""

# Reference of the port budgets on each clock, then the port registers of each interface
line "Reference of the port budgets (mean over the top's registers on the clock)"
line [format "%-8s %6s %8s  %s" clock count mean "register nearest the mean"]
set clock_means {}
foreach group_clock [lsort [dict keys $top_registers]] {
  lassign [arrival_spread [dict values [dict get $top_registers $group_clock]]] count earliest mean latest pin pin_mid
  dict set clock_means $group_clock $mean
  line [format "%-8s %6d %8.1f  %s" $group_clock $count $mean [get_full_name $pin]]
}
line ""
line "Port registers by interface (offset is the mean less the reference)"
line [format "%-9s %-8s %6s %6s %8s %8s %8s %8s" interface clock ports count earliest mean latest offset]
dict for {group clocks} $timed_ports {
  dict for {port_clock ports} $clocks {
    set pins [port_registers [dict values $ports] $port_clock]
    if {[llength $pins] == 0} {
      unmeasured port_reference "no port register of the top on $port_clock for the $group ports"
    }
    lassign [arrival_spread $pins] count earliest mean latest pin pin_mid
    line [format "%-9s %-8s %6d %6d %8.1f %8.1f %8.1f %+8.1f" $group $port_clock [dict size $ports] $count $earliest \
      $mean $latest [expr {$mean - [dict get $clock_means $port_clock]}]]
  }
}
line ""

# Whole tree
lassign [spread $measured] count earliest mean latest late
line [format "Whole tree: %d sinks, mid arrival %.1f to %.1f ps (skew %.1f ps, limit %.1f ps), latest late arrival %.1f ps (insertion limit %.1f ps)" \
  $count $earliest $latest [expr {$latest - $earliest}] $skew_limit $late $insertion_limit]
line ""

# Latest sinks of the whole tree, then the latest of each kind, with the partition pin's share
set sorted [lsort -real -decreasing -index 3 $measured]
set ranked [lrange $sorted 0 [expr {$latest_count - 1}]]
set kinds {}
foreach entry $sorted {
  set key [list [expr {[lindex $entry 1] eq "top" ? "top" : "partition"}] [lindex $entry 2]]
  if {![dict exists $kinds $key]} {
    dict set kinds $key $entry
  }
}
set pins_late {}
foreach partition $partitions {
  dict set pins_late $partition [lindex [pin_arrivals $partition] 0]
}
set places [die_locations [lmap entry [concat $ranked [dict values $kinds]] { file dirname [lindex $entry 0] }]]
line "Latest sinks (late arrival; pin is the partition clock pin's late arrival, inside the rest)"
line [format "%8s %8s %8s %8s %-5s %-17s  %s" late mid pin inside kind "x, y um" sink]
foreach entry [concat $ranked [list {}] [dict values $kinds]] {
  if {$entry eq ""} {
    line "Latest of each kind"
    continue
  }
  lassign $entry name level kind late mid
  lassign [dict get $places [file dirname $name]] x y
  if {$level eq "top"} {
    set pin_text [format "%8s %8s" - -]
  } else {
    set pin_late [dict get $pins_late $level]
    set pin_text [format "%8.1f %8.1f" $pin_late [expr {$late - $pin_late}]]
  }
  line [format "%8.1f %8.1f %s %-5s %-17s  %s" $late $mid $pin_text $kind [format "%.1f, %.1f" $x $y] $name]
}
line ""

# The latest sink in every placement, to part the pin's share from the partition's own tree
lassign [lindex $ranked 0] latest_name latest_level
if {$latest_level ne "top"} {
  set local [string range $latest_name [string length $latest_level/] end]
  line "The same sink in each placement: $local"
  line [format "%-9s %8s %8s %8s" partition late pin inside]
  foreach partition $partitions {
    set pin [get_pins -quiet $partition/$local]
    set arrivals [sink_arrivals $pin]
    if {$pin eq "" || $arrivals eq ""} {
      unmeasured sinks "no clock arrival at $partition/$local"
    }
    set pin_late [dict get $pins_late $partition]
    line [format "%-9s %8.1f %8.1f %8.1f" $partition [lindex $arrivals 0] $pin_late [expr {[lindex $arrivals 0] - $pin_late}]]
  }
  line ""
}

# Walk back from the latest sink to the clock port. The walk leaves a partition through its clock
# pin, whose inner net has no driver of its own.
set stages {}
set pin [get_pins $latest_name]
while {1} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    unmeasured clock_path "no net at [get_full_name $pin]"
  }
  set level [level_of [get_full_name $pin]]
  if {$level ne "top" && [get_full_name $net] eq "$level/$partition_clock_pin"} {
    set net [get_nets -quiet -of_objects [get_pins $level/$partition_clock_pin]]
  }
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} {
    unmeasured clock_path "[llength $drivers] drivers on [get_full_name $net]"
  }
  set driver [lindex $drivers 0]
  if {[get_property $driver is_port]} {
    break
  }
  set instance [get_property $driver instance]
  lappend stages [list [get_full_name $instance] [get_property $instance ref_name] [lindex [sink_arrivals $driver] 0]]
  set inputs [lsearch -all -inline -not [lmap input [get_pins -of_objects $instance -filter "direction == input"] {
    expr {[llength [get_property $input clocks]] > 0 ? $input : ""} }] ""]
  if {[llength $inputs] != 1} {
    unmeasured clock_path "[llength $inputs] clock inputs on [get_full_name $instance]"
  }
  set pin [lindex $inputs 0]
  if {[llength $stages] > 100} {
    unmeasured clock_path "no clock port within 100 stages of $latest_name"
  }
}
set stages [lreverse $stages]
set places [die_locations [lmap stage $stages { lindex $stage 0 }]]
line "Clock path to $latest_name (late arrival at each stage's output; step is the distance from the stage before)"
line [format "%8s %8s %-17s %8s  %s" late delay "x, y um" step stage]
set previous_late 0.0
set previous_place ""
foreach stage $stages {
  lassign $stage name cell stage_late
  lassign [dict get $places $name] x y
  set step [expr {$previous_place eq "" ? "-" : [format "%.1f" [expr {abs($x - [lindex $previous_place 0]) + abs($y - [lindex $previous_place 1])}]]}]
  line [format "%8.1f %8.1f %-17s %8s  %s (%s)" $stage_late [expr {$stage_late - $previous_late}] [format "%.1f, %.1f" $x $y] \
    $step $name $cell]
  set previous_late $stage_late
  set previous_place [list $x $y]
}
line [format "%8.1f %8.1f %-17s %8s  %s" [lindex $ranked 0 3] [expr {[lindex $ranked 0 3] - $previous_late}] "" "" $latest_name]
line ""

# Write the report, then the verdict
if {!$pin_checked} {
  line "INFO at the $corner corner, where the budget is not checked"
} elseif {$pins_off > 0} {
  line "FAIL at the $corner corner, $pins_off partition clock pins off their budget"
} else {
  line "PASS at the $corner corner, every partition clock pin within its budget"
}
file mkdir [file dirname $report_path]
set channel [open $report_path.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $report_path.new $report_path
write_summary
puts "clock report $corner: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}], $report_path"
exit [expr {$failures ? 1 : 0}]
