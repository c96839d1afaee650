# Views of a hardened level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# Time the hardened blocks by their own view of this corner, where they have one
if {[info exists ::env(CORNER)]} {
  set ::env(MACRO_LIBS) [lmap lib $::env(MACRO_LIBS) {
    set view [string map [list _slow.lib _$::env(CORNER).lib] $lib]
    expr {[file exists $view] ? $view : $lib}
  }]
}
source $flow_dir/common/setup.tcl
set level $::env(LEVEL)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/$::env(VIEWS_FROM).odb

# Write the abstract, or the timing model of this corner alone
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  puts "views: wrote $views_dir/$level.lef"
} else {
  # Time a routed layout by its extracted wires, an earlier one by estimates
  set spef $build_dir/$::env(VIEWS_FROM).spef
  if {$::env(VIEWS_FROM) ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  set_wire_values
  if {$::env(VIEWS_FROM) ni {floorplan place}} {
    set_propagated_clock [all_clocks]
  }
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
  puts "views: wrote $views_dir/${level}_$corner.lib from $::env(VIEWS_FROM)[expr {[file exists $spef] ? " with extracted wires" : ""}]"
}
