# Vault partition, flow constraints

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Budget the clock at the partition pin. The top's tree must deliver clk here at 300 ps, within 20 ps,
# in every one of the eight placements, so the block's timing views are made against this latency.
set_clock_latency -source 300 [get_clocks clk]

# Leave scan_en and test_mode free, so that repair also fixes hold on the shift paths. The sign-off modes
# hold them by case analysis.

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

# Top hops
# Each hop between the top and a partition is one cycle from a port register to a port register. The
# partition's register sits at its pin and keeps 128 ps for a pin buffer and setup or clock-to-output, so
# the top's register and its route across the outline get 709 - 21 - 128 = 560 ps.
#
# Hold the hop inputs to their earliest arrival rather than 0. The top's port register drives each one through
# the inverter behind its QN output (the scan flop has no true output). At the fast corner that register gives
# at least 27 ps from clock to output (SDFHx1, LVT, least load) and the inverter 4 ps, 29 ps after the 5% early
# derate, and the shortest route to a partition pin (8.5 um) adds almost nothing, so inputs arrive no earlier
# than 28 ps. The top's flat hold check confirms this side.
#
# Hold the hop outputs against the top's register, which needs at most 5 ps of hold at the fast corner for
# clock and data slews up to 40 ps. The route to it is counted as nothing.
set outside [at_mean_arrival clk]
set hop_inputs [get_ports {rst_n vault_id* vault_valid vault_data* vault_check* vault_tag* vault_beat* vault_last pkt_lanes*}]
set_input_delay {*}$outside -max 560 $hop_inputs
set_input_delay {*}$outside -min 28 $hop_inputs
set hop_outputs [get_ports {vault_ready pkt_start* pkt_length* pkt_flit* pkt_valid* pkt_tail* event_*}]
set_output_delay {*}$outside -max 560 $hop_outputs
set_output_delay {*}$outside -min -5 $hop_outputs

# Test ports at 40% of the period. Unlike the functional sign-off mode, scan paths stay in setup here,
# so that the block's timing views carry the arcs of scan_in and scan_out that the top times in shift.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 283.6 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 283.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
