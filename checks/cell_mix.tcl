# Cell mix

# Read the settings
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set level [setting CELL_MIX_LEVEL vault_partition]
set database [setting CELL_MIX_ODB ""]
set summary_file [setting CELL_MIX_SUMMARY cell_mix_$level.txt]
set partition_summary [setting CELL_MIX_PARTITION_SUMMARY ""]
set partition_module [setting CELL_MIX_PARTITION vault_partition]
set slvt_suffix _ASAP7_75t_SL

# Recognize a hold buffer by the name that hold repair gives every buffer it inserts
set hold_pattern {^hold[0-9]+$}
set buffer_pattern {^BUF}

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
proc write_summary {figures} {
  file mkdir [file dirname $::summary_file]
  set channel [open $::summary_file w]
  puts $channel "level $::level"
  puts $channel "database $::database"
  foreach {name value} $figures {
    puts $channel "$name $value"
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
  write_summary {}
  puts "cell mix $::level: FAIL, $name could not be measured"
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
set slvt_limit [limit CELL_MIX_SLVT_LIMIT_PCT 28]
set hold_limit [limit CELL_MIX_HOLD_LIMIT_PCT 7]

# Read the database
if {![file isfile $database] || [file size $database] == 0} {
  unmeasured inputs "no database for $level ('$database')"
}
puts "cell mix: $level from $database"
read_db $database
set block [ord::get_db_block]
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]

# Count the standard cells, leaving out macros and cells without logic (taps, fill, decaps)
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set physical 0
set partitions 0
set macros 0
set hold_misfits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq $partition_module} {
      incr partitions
    } else {
      incr macros
    }
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *$slvt_suffix $name]} {
    incr slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    if {![regexp $buffer_pattern $name]} {
      lappend hold_misfits "[$inst getName] ($name)"
      continue
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0 || $cell_area <= 0} {
  unmeasured inputs "no standard cells in $database"
}
puts [format "cell mix: %d cells of %.1f um2, %d SLVT, %d hold buffers of %.1f um2; left out %d taps and fill, %d macros, %d partitions" \
  $cells $cell_area $slvt $hold_buffers $hold_area $physical $macros $partitions]

# Check that every instance named as a hold buffer is one
if {[llength $hold_misfits] > 0} {
  unmeasured hold_definition "[llength $hold_misfits] instances named as hold buffers are no buffers: [lrange $hold_misfits 0 4]"
}
result PASS hold_definition "every one of $hold_buffers instances named hold<N> is a buffer"

# Check the level's own cells
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
result [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_$level \
  [format "%.2f%% of cells (limit %.1f%%), %d of %d" $slvt_share $slvt_limit $slvt $cells]
# Report a level that holds partitions by its share alone, because the limit applies to the
# assembled block, which is checked below
if {$partitions > 0} {
  result INFO hold_buffers_$level \
    [format "%.2f%% of the level's own cell area (the limit applies to the assembled block), %d buffers of %.1f um2 in %.1f um2" $hold_share $hold_buffers $hold_area $cell_area]
} else {
  result [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}] hold_buffers_$level \
    [format "%.2f%% of cell area (limit under %.1f%%), %d buffers of %.1f um2 in %.1f um2" $hold_share $hold_limit $hold_buffers $hold_area $cell_area]
}
set figures [list cells $cells cell_area_um2 [format %.3f $cell_area] slvt_cells $slvt \
  hold_buffers $hold_buffers hold_area_um2 [format %.3f $hold_area] physical_cells $physical macros $macros partitions $partitions]

# Add the partition's figures once for each instance of it, for the assembled block
if {$partitions > 0 && $partition_summary eq ""} {
  unmeasured assembled "$partitions instances of $partition_module and no partition summary given"
}
if {$partition_summary ne ""} {
  if {![file isfile $partition_summary]} {
    unmeasured assembled "no partition summary '$partition_summary'"
  }
  if {$partitions == 0} {
    unmeasured assembled "no instance of $partition_module in $database"
  }
  set channel [open $partition_summary]
  set partition_figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name value]} {
      dict set partition_figures $name $value
    }
  }
  close $channel
  foreach name {cells cell_area_um2 slvt_cells hold_area_um2} {
    if {![dict exists $partition_figures $name] || ![string is double -strict [dict get $partition_figures $name]]} {
      unmeasured assembled "no figure $name in $partition_summary"
    }
  }
  if {[dict get $partition_figures level] ne $partition_module} {
    unmeasured assembled "$partition_summary is of [dict get $partition_figures level], not $partition_module"
  }
  set total_cells [expr {$cells + $partitions * [dict get $partition_figures cells]}]
  set total_area [expr {$cell_area + $partitions * [dict get $partition_figures cell_area_um2]}]
  set total_slvt [expr {$slvt + $partitions * [dict get $partition_figures slvt_cells]}]
  set total_hold [expr {$hold_area + $partitions * [dict get $partition_figures hold_area_um2]}]
  set slvt_share [expr {100.0 * $total_slvt / $total_cells}]
  set hold_share [expr {100.0 * $total_hold / $total_area}]
  puts [format "cell mix: assembled from %s and %d x %s (%s)" $level $partitions $partition_module [dict get $partition_figures database]]
  result [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}] slvt_assembled \
    [format "%.2f%% of cells (limit %.1f%%), %d of %d" $slvt_share $slvt_limit $total_slvt $total_cells]
  result [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}] hold_buffers_assembled \
    [format "%.2f%% of cell area (limit under %.1f%%), %.1f um2 in %.1f um2" $hold_share $hold_limit $total_hold $total_area]
  lappend figures partition_database [dict get $partition_figures database]
}

# Summarize
write_summary $figures
puts "cell mix $level: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
