# Top pin order

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Name the edge that a pin shape touches
proc pin_edge {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return ""
}

# Name the group of a port
proc pin_group {name} {
  if {[regexp {^vault([0-9]+)_} $name -> vault]} {
    return vault$vault
  }
  foreach {pattern group} {frame_* frames apb_* apb scan_* test test_mode test clk clock rst_n clock} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "pin order: port $name belongs to no group"
}

# Collect every signal pin with its shape
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin order: port $name has [llength $bpins] pins"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin order: port $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set edge [pin_edge $box]
  if {$edge eq ""} {
    error "pin order: port $name is not on an edge of the die"
  }
  lappend pins [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] [pin_group $name]]
}
if {[llength $pins] == 0} {
  error "pin order: the design has no signal pins"
}

# Write them north to south
set pins [lsort -real -decreasing -index 5 $pins]
set channel [open $::env(PIN_ORDER) w]
puts $channel "position,port,direction,edge,layer,x_um,y_um,width_um,height_um,group"
set position 0
foreach pin $pins {
  lassign $pin name direction edge layer x y width height group
  incr position
  puts $channel [format "%d,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" $position $name $direction $edge $layer $x $y $width $height $group]
}
close $channel
puts "pin order: wrote $position pins from $build_dir/final.odb to $::env(PIN_ORDER)"

# Report the edges, layers, pitch and the span of each group
foreach key {2 3} {
  set counts {}
  foreach pin $pins {
    dict incr counts [lindex $pin $key]
  }
  puts "pin order: [join [lmap {value count} $counts { format "%d on %s" $count $value }] {, }]"
}
set spacings {}
for {set index 1} {$index < [llength $pins]} {incr index} {
  lappend spacings [expr {[lindex $pins $index-1 5] - [lindex $pins $index 5]}]
}
if {[llength $spacings] > 0} {
  set spacings [lsort -real $spacings]
  puts [format "pin order: pitch %.4f um on average, %.3f to %.3f um between neighbours" \
    [expr {([lindex $pins 0 5] - [lindex $pins end 5]) / ([llength $pins] - 1)}] [lindex $spacings 0] [lindex $spacings end]]
}
set spans {}
foreach pin $pins {
  lassign $pin name direction edge layer x y width height group
  if {![dict exists $spans $group]} {
    dict set spans $group [list $y $y 0]
  }
  lassign [dict get $spans $group] north south count
  dict set spans $group [list $north $y [incr count]]
}
dict for {group span} $spans {
  lassign $span north south count
  puts [format "pin order: %-7s %4d pins from y %.3f to %.3f um, %.1f um" $group $count $north $south [expr {$north - $south}]]
}
