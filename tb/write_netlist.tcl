# Netlist of a database for simulation

read_db $::env(SIM_DB)

# Leave out the cells that carry no signal
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

# Write the netlist
file mkdir [file dirname $::env(SIM_NETLIST)]
write_verilog -remove_cells $physical_cells $::env(SIM_NETLIST)
puts "netlist: wrote $::env(SIM_NETLIST) from $::env(SIM_DB), [llength [[ord::get_db_block] getInsts]] instances"
