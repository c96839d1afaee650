# Budget tables of a level

# Read every constraint file of the level in an interpreter of its own, in which each SDC command
# only notes its arguments. A command that is not listed here stops the script, so that no
# constraint is left out of the tables unseen.
set level $::env(BUDGET_LEVEL)
set sdc_files $::env(BUDGET_SDC)
set rows {}

proc objects {kind names} {
  lmap name $names { list $kind $name }
}

# Name a set of objects, with runs of bits such as scan_in[0] to scan_in[10] as one range
proc object_text {objects} {
  set names {}
  foreach object $objects {
    lassign $object kind name
    switch $kind {
      port - clock - pin - lib_cell { lappend names $name }
      all { lappend names "all $name" }
      default { error "budgets: cannot name $object" }
    }
  }
  set words {}
  set run {}
  foreach name [concat $names {{}}] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && [llength $run] > 0 \
      && [lindex $run 0] eq $base && $bit == [lindex $run 2] + 1} {
      lset run 2 $bit
      continue
    }
    if {[llength $run] > 0} {
      lassign $run base first last
      lappend words [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
      set run {}
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set run [list $base $bit $bit]
    } elseif {$name ne ""} {
      lappend words $name
    }
  }
  join $words " "
}

proc ports_only {objects} {
  expr {[llength $objects] > 0 && [llength [lsearch -all -inline -not -index 0 $objects port]] == 0}
}

# Split a command's arguments into options and the values that stand alone
proc parse {argv} {
  set valued {-name -period -clock -reference_pin -lib_cell -pin -from -to -through -waveform}
  set parsed {options {} values {}}
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word in $valued} {
      incr index
      dict set parsed options $word [lindex $argv $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set parsed options $word 1
    } else {
      dict lappend parsed values $word
    }
  }
  return $parsed
}

proc option {argv name} {
  set options [dict get [parse $argv] options]
  expr {[dict exists $options $name] ? [dict get $options $name] : ""}
}

proc flag {argv name} {
  dict exists [dict get [parse $argv] options] $name
}

proc value {argv index} {
  lindex [dict get [parse $argv] values] $index
}

proc note {constraint objects clock low high from} {
  global mode rows
  set key [list $mode $constraint $objects $clock $from]
  set values [expr {[dict exists $rows $key] ? [dict get $rows $key] : {}}]
  if {$low ne ""} {
    dict set values low $low
  }
  if {$high ne ""} {
    dict set values high $high
  }
  dict set rows $key $values
}

# Note a port delay, against the mean clock arrival if the constraints ask for it
proc port_delay {constraint argv} {
  set value [value $argv 0]
  set objects [value $argv 1]
  set clock [option $argv -clock]
  set from [expr {[option $argv -reference_pin] eq "mean_arrival" ? "mean arrival" : "clock edge"}]
  set min [flag $argv -min]
  set max [flag $argv -max]
  if {!$min && !$max} {
    set min 1
    set max 1
  }
  note $constraint [object_text $objects] $clock [expr {$min ? $value : ""}] [expr {$max ? $value : ""}] $from
}

# Note a bound between two sets of ports; bounds into the logic stay with the exceptions
proc path_bound {constraint argv} {
  set from [option $argv -from]
  set to [option $argv -to]
  if {[ports_only $from] && [ports_only $to]} {
    set text "[object_text $from] to [object_text $to]"
    if {$constraint eq "max delay"} {
      note $constraint $text "" "" [value $argv 0] ""
    } else {
      note $constraint $text "" [value $argv 0] "" ""
    }
  }
}

# Stand in for the SDC commands, noting what the tables need
set commands {
  source {
    if {![string match /opt/signoff/* [lindex $args 0]]} {
      error "budgets: the constraints source [lindex $args 0]"
    }
  }
  get_ports { objects port [value $args 0] }
  get_pins { objects pin [value $args 0] }
  get_clocks { objects clock [value $args 0] }
  get_lib_cells { objects lib_cell [value $args 0] }
  all_inputs { list [list all [expr {[flag $args -no_clocks] ? "inputs but clocks" : "inputs"}]] }
  all_outputs { objects all outputs }
  all_registers { objects all registers }
  get_full_name { lindex $args 0 1 }
  at_mean_arrival { list -clock [lindex $args 0] -reference_pin mean_arrival }
  create_clock {
    note "clock period" [object_text [value $args 0]] [option $args -name] "" [option $args -period] "clock edge"
  }
  set_clock_uncertainty {
    set value [value $args 0]
    note "clock uncertainty" [object_text [value $args 1]] "" \
      [expr {[flag $args -hold] ? $value : ""}] [expr {[flag $args -setup] ? $value : ""}] ""
  }
  set_clock_latency {
    set value [value $args 0]
    note [expr {[flag $args -source] ? "source latency" : "latency"}] [object_text [value $args 1]] "" $value $value ""
  }
  set_case_analysis {
    note "held constant" [object_text [value $args 1]] "" [value $args 0] [value $args 0] ""
  }
  set_driving_cell {
    note "driving cell [option $args -lib_cell]" [object_text [value $args 0]] "" "" "" ""
  }
  set_load {
    note "load fF" [object_text [value $args 1]] "" [value $args 0] [value $args 0] ""
  }
  set_input_delay { port_delay "input delay" $args }
  set_output_delay { port_delay "output delay" $args }
  set_max_delay { path_bound "max delay" $args }
  set_min_delay { path_bound "min delay" $args }
  set_timing_derate {}
  set_false_path {}
}

# Read each mode's constraints
foreach sdc_file $sdc_files {
  set mode [file rootname [file tail $sdc_file]]
  set reader [interp create]
  $reader eval {rename unknown ""}
  dict for {name body} $commands {
    proc sdc_$name {args} $body
    $reader alias $name sdc_$name
  }
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    error "budgets: $sdc_file: $message"
  }
  interp delete $reader
  puts "budgets: read $sdc_file"
}

# Write the table as CSV and as a document
proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

set header {Mode Constraint Objects Clock Min Max "Counted from"}
set lines [list [join [lmap field $header { csv_field $field }] ,]]
dict for {key values} $rows {
  lassign $key mode constraint objects clock from
  set low [expr {[dict exists $values low] ? [dict get $values low] : ""}]
  set high [expr {[dict exists $values high] ? [dict get $values high] : ""}]
  lappend lines [join [lmap field [list $mode $constraint $objects $clock $low $high $from] { csv_field $field }] ,]
}
if {[llength $lines] < 2} {
  error "budgets: no constraint found in $sdc_files"
}

set channel [open $::env(BUDGET_CSV) w]
puts $channel [join $lines \n]
close $channel

set title "$level budgets"
set modes [lsort -unique [lmap file $sdc_files { file rootname [file tail $file] }]]
set channel [open $::env(BUDGET_DOC) w]
puts $channel [string repeat = [string length $title]]
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "This file is generated by flow/common/handoff_budgets.tcl from the $level constraints of the"
puts $channel "modes [join $modes { and }], which the sign-off reads. Do not edit it. Change the constraints and"
puts $channel "run make handoff, which writes it again."
puts $channel ""
puts $channel "Times are in ps and loads in fF. For the clock uncertainty, Min is the hold figure and Max the"
puts $channel "setup figure. A port delay counted from the mean arrival starts at the mean clock arrival at the"
puts $channel "level's own registers, at each corner. A later row for the same ports replaces the value that"
puts $channel "an earlier one gives."
puts $channel ""
puts $channel ".. csv-table::"
puts $channel "   :header: [join [lmap field $header { csv_field $field }] {, }]"
puts $channel ""
foreach line [lrange $lines 1 end] {
  puts $channel "   $line"
}
close $channel
puts "budgets: wrote [expr {[llength $lines] - 1}] rows to $::env(BUDGET_CSV) and $::env(BUDGET_DOC)"
