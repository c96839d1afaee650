# Vault partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Budget the clock at the partition pin, as in functional mode, because the tree is the same
set_clock_latency -source 300 [get_clocks clk]

# Hold scan on, which selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Hold the test mode on, as the tester does for the whole of shift
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Load the south-edge outputs with the top's drop to its landing stage. Up to 520 um of M7 runs
# straight down over the partitions below, where the top can place no buffer, so the partition
# must drive it. The routed drops measured about 0.17 fF/um.
set_load 70 [get_ports {pkt_start* pkt_length* pkt_flit* pkt_valid* pkt_tail* event_*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the banks by 10%, because their memory has a typical timing view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Every port at 40% of the shift period
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Hold the hops to the top as in functional mode, because the same registers launch and capture them. The
# derivation of 28 ps and -5 ps is in the functional constraints.
set hop_inputs [get_ports {rst_n vault_id* vault_valid vault_data* vault_check* vault_tag* vault_beat* vault_last pkt_lanes*}]
set_input_delay {*}$outside -min 28 $hop_inputs
set hop_outputs [get_ports {vault_ready pkt_start* pkt_length* pkt_flit* pkt_valid* pkt_tail* event_*}]
set_output_delay {*}$outside -min -5 $hop_outputs
