# Physical netlist of a finished level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

read_db $build_dir/final.odb

# Write every instance, taps, fill and decaps included, with its supply pins
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
write_verilog -include_pwr_gnd $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) from $build_dir/final.odb, [llength [$block getInsts]] instances of which $physical taps, fill and decaps"
