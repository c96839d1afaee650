# Hold buffers by path class

# Read the settings
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [setting HOLD_CORNER fast]
set database [setting HOLD_ODB ""]
set spef_file [setting HOLD_SPEF ""]
set sdc_file [setting HOLD_SDC ""]
set partition_views [setting HOLD_PARTITION_VIEWS ""]
set partition_module [setting HOLD_PARTITION vault_partition]
set summary_file [setting HOLD_SUMMARY hold_buffers_$corner.txt]
set buffer_file [file rootname $summary_file]_buffers.txt

# Recognize a hold buffer as the cell mix check does, by the name that hold repair gives it
set hold_pattern {^hold[0-9]+$}
set buffer_pattern {^BUF}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Try the path classes in this order
set classes {vault_inputs partition_to_landing landing_to_merge port_outputs partition_inputs apb scan other}

# Return the pin or port of a name
proc sta_object {name} {
  if {[string first / $name] >= 0} {
    return [get_pins -quiet $name]
  }
  return [get_ports -quiet $name]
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
set table {}
proc write_summary {} {
  file mkdir [file dirname $::summary_file]
  set channel [open $::summary_file w]
  puts $channel "corner $::corner"
  foreach {name value} [list database $::database spef $::spef_file sdc $::sdc_file partition_views $::partition_views hold_margin_ps [setting HOLD_MARGIN_PS 6]] {
    puts $channel "$name $value"
  }
  foreach line $::table {
    puts $channel $line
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
  puts "hold buffers $::corner: FAIL, $name could not be measured"
  exit 1
}

# Check the inputs
if {$corner ni {fast slow}} {
  unmeasured inputs "HOLD_CORNER is '$corner', not fast or slow"
}
foreach variable {HOLD_ODB HOLD_SPEF HOLD_SDC} {
  set file [setting $variable ""]
  if {![file isfile $file] || [file size $file] == 0} {
    unmeasured inputs "no file for $variable ('$file')"
  }
}
set partition_lib $partition_views/${partition_module}_$corner.lib
set cell_libs [setting CELL_LIBS_[string toupper $corner] ""]
if {[llength $cell_libs] == 0} {
  unmeasured inputs "no $corner Liberty files given (CELL_LIBS_[string toupper $corner])"
}
foreach file [concat $cell_libs [list $partition_lib]] {
  if {![file isfile $file] || [file size $file] == 0} {
    unmeasured inputs "no file $file"
  }
}
set partition_summary [setting HOLD_PARTITION_SUMMARY ""]
if {$partition_summary ne "" && ![file isfile $partition_summary]} {
  unmeasured inputs "no partition summary '$partition_summary'"
}
set hold_margin [setting HOLD_MARGIN_PS 6]
if {![string is double -strict $hold_margin]} {
  unmeasured inputs "HOLD_MARGIN_PS is '$hold_margin', not a number"
}

# Read the layout at the corner, with its extracted wires and the functional constraints on the built tree
puts "hold buffers: corner $corner, $database"
foreach lib [concat $cell_libs [list $partition_lib]] {
  read_liberty $lib
}
read_db $database
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Check that every driver with loads has extracted wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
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
  set driver [sta_object $name]
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0 || $partial_count > 0} {
  unmeasured parasitics "[llength $unannotated] drivers with loads have no parasitics and $partial_count have part of them: [lrange $unannotated 0 4]"
}

set block [ord::get_db_block]
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]

# Find the hold buffers and the top's cell area
set hold [dict create]
set cell_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $partition_module} {
      incr partitions
    }
    continue
  }
  if {[$master getType] in $physical_types} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    if {![regexp $buffer_pattern [$master getName]]} {
      unmeasured hold_definition "[$inst getName] is named as a hold buffer and is a [$master getName]"
    }
    dict set hold [$inst getName] [list $inst $area]
  }
}
if {[dict size $hold] == 0 || $cell_area <= 0} {
  unmeasured inputs "no hold buffers or no standard cells in $database"
}
if {$partitions == 0} {
  unmeasured inputs "no instance of $partition_module in $database"
}
set hold_area [tcl::mathop::+ {*}[lmap {name entry} $hold { lindex $entry 1 }]]
puts [format "hold buffers: %d of %.1f um2 in %.1f um2 of cells (%.2f%%), %d partitions" \
  [dict size $hold] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $partitions]

# Trace a buffer forward to the pins that its chain of hold buffers drives
proc chain_ends {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[dict exists $::hold [$load_inst getName]]} {
        lappend ends {*}[chain_ends $load_inst]
      } else {
        lappend ends "[$load_inst getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return [lsort -unique $ends]
}

# Trace a buffer backward to the pin that drives its chain
proc chain_head {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[dict exists $::hold [$driver_inst getName]]} {
        return [chain_head $driver_inst]
      }
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
  }
  return ""
}

# Find the timing start and end points beyond a chain, through relays and logic
proc launch_points {head} {
  if {![info exists ::launch_cache($head)]} {
    set object [sta_object $head]
    set ::launch_cache($head) [expr {$object eq "" ? {} :
      [lsort -unique [lmap point [get_fanin -to $object -startpoints_only] { get_full_name $point }]]}]
  }
  return $::launch_cache($head)
}
proc capture_points {end} {
  if {![info exists ::capture_cache($end)]} {
    set object [sta_object $end]
    set points [expr {$object eq "" ? {} :
      [lsort -unique [lmap point [get_fanout -from $object -endpoints_only] { get_full_name $point }]]}]
    if {[llength $points] == 0 && [string first / $end] >= 0} {
      set points [buffered_loads $end]
    }
    set ::capture_cache($end) $points
  }
  return $::capture_cache($end)
}

# Follow a pin through buffers and inverters to the pins that they drive. Timing stops at a net that
# the constraints hold constant (scan_en in the functional mode), so such a chain is traced by its
# wires.
proc buffered_loads {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [list $pin]
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] in {NULL ""}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads {*}[buffered_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  return [lsort -unique $loads]
}

# Return the clocks of a register pin's instance
proc instance_clocks {pin} {
  set instance [file dirname $pin]
  if {![info exists ::clock_cache($instance)]} {
    set clocks {}
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet $instance] -filter "is_clock == 1"] {
      lappend clocks {*}[lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    }
    set ::clock_cache($instance) [lsort -unique $clocks]
  }
  return $::clock_cache($instance)
}

# Name the kind of a launch point
proc launch_kind {point} {
  if {[string first / $point] < 0} {
    if {[regexp {^(scan_in|scan_en|test_mode)} $point]} {
      return scan_port
    }
    if {[regexp {^apb_} $point]} {
      return apb_port
    }
    if {[regexp {^vault[0-9]+_} $point]} {
      return vault_port
    }
    return port
  }
  if {[regexp {^u_vault[0-9]+/} $point]} {
    return partition
  }
  if {"apb_clk" in [instance_clocks $point]} {
    return apb_register
  }
  if {[string match u_landing_column* $point]} {
    return landing_register
  }
  return register
}

# Name the class of one capture point, given the kinds of the chain's launch points
proc capture_class {point kinds} {
  set pin_name [file tail $point]
  set is_port [expr {[string first / $point] < 0}]
  if {"scan_port" in $kinds || (!$is_port && $pin_name in {SI SE}) || ($is_port && [string match scan_out* $point])
      || [regexp {^u_vault[0-9]+/(scan_in|scan_en|test_mode)} $point]} {
    return scan
  }
  if {"apb_port" in $kinds || "apb_register" in $kinds || ($is_port && [string match apb_* $point])
      || (!$is_port && "apb_clk" in [instance_clocks $point])} {
    return apb
  }
  if {"vault_port" in $kinds && [regexp {^vault\[[0-9]+\]\.u_port\.} $point]} {
    return vault_inputs
  }
  if {"partition" in $kinds && [string match u_landing_column* $point]} {
    return partition_to_landing
  }
  if {"landing_register" in $kinds && [string match u_frame_packer.* $point]} {
    return landing_to_merge
  }
  if {$is_port} {
    return port_outputs
  }
  if {[regexp {^u_vault[0-9]+/} $point]} {
    return partition_inputs
  }
  return other
}

# Classify every hold buffer by the class that most of its capture points fall in
puts "hold buffers: tracing [dict size $hold] buffers"
set unclassified {}
set shared 0
foreach class $classes {
  dict set class_buffers $class {}
  dict set class_area $class 0.0
  dict set class_ends $class {}
}
set buffer_channel [open $buffer_file w]
puts $buffer_channel "# buffer master area_um2 class chain_head launch_points capture_points"
dict for {name entry} $hold {
  lassign $entry inst area
  set head [chain_head $inst]
  set launches [expr {$head eq "" ? {} : [launch_points $head]}]
  set captures {}
  foreach end [chain_ends $inst] {
    lappend captures {*}[capture_points $end]
  }
  set captures [lsort -unique $captures]
  if {[llength $launches] == 0 || [llength $captures] == 0} {
    lappend unclassified $name
    puts $buffer_channel "$name [[$inst getMaster] getName] [format %.4f $area] unclassified {$head} [llength $launches] [llength $captures]"
    continue
  }
  set kinds [lsort -unique [lmap point $launches { launch_kind $point }]]
  set votes [dict create]
  set class_of_capture [dict create]
  foreach point $captures {
    set class [capture_class $point $kinds]
    dict incr votes $class
    dict set class_of_capture $point $class
  }
  if {[dict size $votes] > 1} {
    incr shared
  }
  set chosen ""
  foreach class $classes {
    if {[dict exists $votes $class] && ($chosen eq "" || [dict get $votes $class] > [dict get $votes $chosen])} {
      set chosen $class
    }
  }
  dict lappend class_buffers $chosen $name
  if {[regexp {^(u_vault[0-9]+)/} [lindex $launches 0] -> source] || [regexp {^(vault[0-9]+)_} [lindex $launches 0] -> source]} {
    dict incr source_buffers "$chosen $source"
  }
  dict set class_area $chosen [expr {[dict get $class_area $chosen] + $area}]
  dict for {point class} $class_of_capture {
    if {$class eq $chosen} {
      dict set ends_of $chosen $point 1
    }
  }
  puts $buffer_channel "$name [[$inst getMaster] getName] [format %.4f $area] $chosen {$head} [llength $launches] [llength $captures] [lindex $launches 0] [lindex $captures 0]"
}
close $buffer_channel

# Check that every buffer has a class
set classified [tcl::mathop::+ {*}[lmap class $classes { llength [dict get $class_buffers $class] }]]
if {$classified + [llength $unclassified] != [dict size $hold]} {
  unmeasured classes "$classified classified and [llength $unclassified] unclassified of [dict size $hold] buffers"
}
set unclassified_share [expr {100.0 * [llength $unclassified] / [dict size $hold]}]
if {[llength $unclassified] > 0} {
  result FAIL unclassified [format "%d buffers (%.2f%%) lead to no launch or no capture point: %s" \
    [llength $unclassified] $unclassified_share [lrange $unclassified 0 4]]
} else {
  result PASS unclassified "every one of [dict size $hold] buffers traced to a launch and a capture point, $shared of them reach ends of several classes"
}

# Find the worst hold path to every end, and at the slow corner the worst setup path
proc worst_paths {side} {
  set paths [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30] {
    set end [get_full_name [$path_end pin]]
    if {![dict exists $paths $end]} {
      dict set paths $end $path_end
    }
  }
  if {[dict size $paths] == 0} {
    unmeasured paths "no timed $side paths"
  }
  puts "hold buffers: [dict size $paths] ends timed on $side paths"
  return $paths
}
set hold_paths [worst_paths min]
if {$corner eq "slow"} {
  set setup_paths [worst_paths max]
}

# Return the clock arrival of a side at the launch of a path: at the launching clock pin, or at the
# reference pin of the port delays
set port_references [dict create]
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  if {[lsearch $reference -reference_pin] < 0} {
    unmeasured arrivals "no reference pin for the port delays of [get_name $clock]"
  }
  dict set port_references [get_name $clock] [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
}
proc launch_arrival {path_end side} {
  set start [$path_end startpoint]
  if {[string first / [get_full_name $start]] < 0} {
    set clock [$path_end source_clk]
    if {$clock in {NULL ""} || ![dict exists $::port_references [get_name $clock]]} {
      return ""
    }
    set clock_pin [dict get $::port_references [get_name $clock]]
  } else {
    set clock_pins [get_fanin -to $start -startpoints_only]
    if {[llength $clock_pins] != 1} {
      return ""
    }
    set clock_pin [lindex $clock_pins 0]
  }
  set arrival [get_property $clock_pin arrival_${side}_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}
}

# Sum the delays of the hold buffers on a path
proc hold_delay {path_end} {
  set total 0.0
  set previous ""
  foreach point [$path_end points] {
    set pin [get_full_name [$point pin]]
    if {$previous ne "" && [regexp {^(hold[0-9]+)/} $pin -> buffer] && [dict exists $::hold $buffer]
        && [string match $buffer/* [get_full_name [$previous pin]]]} {
      set total [expr {$total + ([$point arrival] - [$previous arrival]) * 1e12}]
    }
    set previous $point
  }
  return $total
}

# Return the mean, least and greatest of a list
proc spread {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  format "%.1f (%.1f to %.1f)" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc below {values limit} {
  llength [lmap value $values { expr {$value < $limit ? $value : [continue]} }]
}

# Return the worst slack of a side on the paths that leave the registers capturing a class
proc downstream_slack {side points} {
  set instances [lsort -unique [lmap point $points {
    expr {[string first / $point] >= 0 && ![regexp {^u_vault[0-9]+/} $point] ? [file dirname $point] : [continue]}
  }]]
  if {[llength $instances] == 0} {
    return "-"
  }
  set worst [find_timing_paths -path_delay $side -from [get_cells $instances] -group_path_count 1 -slack_max 1e30]
  if {[llength $worst] == 0} {
    return "-"
  }
  format "%.1f" [expr {[[lindex $worst 0] slack] * 1e12}]
}

# Name the source of a capture point's worst hold path, for the breakdown of a class by partition or vault
proc source_of {path_end} {
  set start [get_full_name [$path_end startpoint]]
  if {[regexp {^(u_vault[0-9]+)/} $start -> partition]} {
    return $partition
  }
  if {[regexp {^(vault[0-9]+)_} $start -> vault]} {
    return $vault
  }
  return ""
}

# Measure a set of capture points: hold at this corner, and setup at the slow corner
proc measure {ends} {
  set figures [dict create untimed 0]
  foreach name {launch start capture requirement slack delay without setup} {
    dict set figures $name {}
  }
  foreach end $ends {
    if {![dict exists $::hold_paths $end]} {
      dict incr figures untimed
      continue
    }
    set path_end [dict get $::hold_paths $end]
    set launch [launch_arrival $path_end min]
    if {$launch ne ""} {
      dict lappend figures launch $launch
    }
    dict lappend figures start [expr {[[lindex [$path_end points] 0] arrival] * 1e12}]
    dict lappend figures capture [expr {[$path_end target_clk_delay] * 1e12}]
    dict lappend figures requirement [expr {([$path_end data_required_time] - [$path_end target_clk_delay] - [$path_end crpr]) * 1e12}]
    set slack [expr {[$path_end slack] * 1e12}]
    set delay [hold_delay $path_end]
    dict lappend figures slack $slack
    dict lappend figures delay $delay
    dict lappend figures without [expr {$slack - $delay}]
    if {$::corner eq "slow" && [dict exists $::setup_paths $end]} {
      dict lappend figures setup [expr {[[dict get $::setup_paths $end] slack] * 1e12}]
    }
  }
  return $figures
}

# Read the partition's cell mix summary, if given, for the share of the assembled block
set assembled_area ""
if {$partition_summary ne ""} {
  set channel [open $partition_summary]
  set partition_figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name value]} {
      dict set partition_figures $name $value
    }
  }
  close $channel
  if {![dict exists $partition_figures cell_area_um2] || ![string is double -strict [dict get $partition_figures cell_area_um2]]} {
    unmeasured inputs "no figure cell_area_um2 in $partition_summary"
  }
  set assembled_area [expr {$cell_area + $partitions * [dict get $partition_figures cell_area_um2]}]
}

# Measure every class at its capture points
lappend table "# class buffers area_um2 top_share_pct assembled_share_pct ends untimed launch_ps data_start_ps capture_ps hold_requirement_ps hold_slack_ps buffer_delay_ps slack_without_ps ends_without_below_0 ends_without_below_margin downstream_hold_ps setup_slack_ps downstream_setup_ps"
foreach class $classes {
  set buffers [llength [dict get $class_buffers $class]]
  set area [dict get $class_area $class]
  set share [expr {100.0 * $area / $cell_area}]
  set assembled_share [expr {$assembled_area eq "" ? "-" : [format %.2f [expr {100.0 * $area / $assembled_area}]]}]
  set ends [expr {[info exists ends_of] && [dict exists $ends_of $class] ? [dict keys [dict get $ends_of $class]] : {}}]
  set figures [measure $ends]
  set without [dict get $figures without]
  set downstream_hold [downstream_slack min $ends]
  set setup "-"
  set downstream_setup "-"
  if {$corner eq "slow"} {
    set setup [spread [dict get $figures setup]]
    set downstream_setup [downstream_slack max $ends]
  }
  lappend table [format "%s %d %.3f %.2f %s %d %d {%s} {%s} {%s} {%s} {%s} {%s} {%s} %d %d %s {%s} %s" $class $buffers $area $share \
    $assembled_share [llength $ends] [dict get $figures untimed] [spread [dict get $figures launch]] [spread [dict get $figures start]] \
    [spread [dict get $figures capture]] [spread [dict get $figures requirement]] [spread [dict get $figures slack]] \
    [spread [dict get $figures delay]] [spread $without] [below $without 0] [below $without $hold_margin] \
    $downstream_hold $setup $downstream_setup]
  result INFO $class [format "%d buffers, %.1f um2, %.2f%% of the top's cell area (%s%% of the assembled block), %d capture points (%d untimed)" \
    $buffers $area $share $assembled_share [llength $ends] [dict get $figures untimed]]
  if {[llength [dict get $figures slack]] == 0} {
    continue
  }
  result INFO ${class}_clock "launch [spread [dict get $figures launch]] ps, data leaves at [spread [dict get $figures start]] ps, capture [spread [dict get $figures capture]] ps, hold requirement [spread [dict get $figures requirement]] ps"
  result INFO ${class}_hold "slack [spread [dict get $figures slack]] ps, hold buffers on the path [spread [dict get $figures delay]] ps, without them [spread $without] ps ([below $without 0] ends below 0, [below $without $hold_margin] below $hold_margin ps), paths leaving the capture registers [format %s $downstream_hold] ps"
  if {$corner eq "slow"} {
    result INFO ${class}_setup "slack $setup ps, paths leaving the capture registers $downstream_setup ps"
  }

  # Break the class down by partition or vault where its paths come from one
  set sources [dict create]
  foreach end $ends {
    if {[dict exists $hold_paths $end] && [set source [source_of [dict get $hold_paths $end]]] ne ""} {
      dict lappend sources $source $end
    }
  }
  foreach source [lsort -dictionary [dict keys $sources]] {
    set source_figures [measure [dict get $sources $source]]
    set source_without [dict get $source_figures without]
    set count [expr {[info exists source_buffers] && [dict exists $source_buffers "$class $source"] ? [dict get $source_buffers "$class $source"] : 0}]
    set text "$count buffers, [llength [dict get $sources $source]] ends, launch [spread [dict get $source_figures launch]] ps, capture [spread [dict get $source_figures capture]] ps, slack [spread [dict get $source_figures slack]] ps, without buffers [spread $source_without] ps ([below $source_without 0] below 0)"
    if {$corner eq "slow"} {
      append text ", setup [spread [dict get $source_figures setup]] ps"
    }
    result INFO ${class}_$source $text
  }
}

# Summarize
write_summary
puts "hold buffers $corner: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
