# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir/reports
puts "synthesis: $top into $out_dir"

# Read the slow corner, macros last so that the cells set the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin and the slow adder cells
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, so that the sign-off's register check and the
# equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

# Read the RTL
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}

# Keep hardened blocks as instances, timed by their views among the macro libraries
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Read the constraints, which may source procedures from the folders given
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Build for the clock of the constraints
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# Write the reports and the netlist
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"
