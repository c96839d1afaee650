# Extracted wires of a finished level, one file for each corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
set level $::env(LEVEL)

read_db $build_dir/final.odb

# Extract once for each corner of the sign-off. The kit's rules hold a single model, which every
# corner takes, so the files differ only in their names.
file mkdir $::env(SPEF_DIR)
foreach spef_corner $::env(SPEF_CORNERS) {
  define_process_corner -ext_model_index 0 $spef_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_DIR)/${level}_$spef_corner.spef
  puts "spef: wrote $::env(SPEF_DIR)/${level}_$spef_corner.spef from $build_dir/final.odb"
}
