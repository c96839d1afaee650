# accordion_rsp, flow constraints

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 709 [get_ports clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 21 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Vault returns
set outside [at_mean_arrival clk]
set vault_inputs [get_ports {vault*_valid vault*_data* vault*_check* vault*_tag* vault*_beat* vault*_last}]
set_input_delay {*}$outside -max 320 $vault_inputs
set_input_delay {*}$outside -min 0 $vault_inputs
set_output_delay {*}$outside -max 320 [get_ports vault*_ready]
set_output_delay {*}$outside -min 0 [get_ports vault*_ready]

# Frames
set_input_delay {*}$outside -max 355 [get_ports frame_credit]
set_input_delay {*}$outside -min 0 [get_ports frame_credit]
set frame_outputs [get_ports {frame_data* frame_valid*}]
set_output_delay {*}$outside -max 355 $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test ports at 40% of the period of their chain's clock
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 283.6 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set clk_chains {0 1 2 3 4 5 6 7 8 9 10}
set clk_scan_inputs [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$outside -max 283.6 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 283.6 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set apb_chain 11
set_input_delay {*}$apb_outside -max 4000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 4000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# Leave scan_en and test_mode out of setup, and keep their hold checks. The functional mode holds
# both at 0 by case analysis and the shift mode times them at 5 ns, so a setup check at 709 ps
# exists only here, where repair would chase it. They stay free rather than held, so that hold
# repair also covers the shift paths.
set_false_path -setup -from $test_inputs

# Resets
# Bound rst_n to each vault<i>_ready by one clk period, the 320 ps output budget included. rst_n falls
# at any time against clk, so a vault then sees ready low at every edge that comes at least one period
# after the fall, and no beat transfers from then on. The edge before may still take a beat.
set_max_delay 709 -from [get_ports rst_n] -to [get_ports vault*_ready]

# Bound apb_rst_n to apb_ready by one apb_clk period, for the same reason on the APB side. The 4 ns output
# budget comes off this figure.
set_max_delay 10000 -from [get_ports apb_rst_n] -to [get_ports apb_ready]

# Bound the other functional paths of rst_n by one clk period: into the clear of its synchroniser,
# through that clear into the first stage of each reset pipeline, and into the beat valid of each vault
# port, which it gates as it gates ready. It asserts without a clock and its release is synchronised, so
# it has no clock of its own to be timed against. The test_mode bypass of the synchroniser is left
# unbounded, because the functional mode holds test_mode at 0 and the shift mode times rst_n as an input.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n] -to [get_pins u_main_reset_sync.*/RESETN]
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n] -through [get_pins u_main_reset_sync.*/QN]
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n] -to [get_pins vault*.u_port.beat_valid*/D]

# Bound the other paths of apb_rst_n by one apb_clk period, for the same reason
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]

# Delay both resets into their synchronisers' clears by the skew limit and the hold uncertainty. In
# the shift mode the tester releases each reset at the mean clock arrival, and a synchroniser clocked
# later needs that much more delay for removal (-80.6 ps, run L16). No register is clocked more than
# the 120 ps skew limit after the mean arrival, so hold repair can pad these paths once, for every
# corner and placement.
set_min_delay -ignore_clock_latency 128 -from [get_ports rst_n] -to [get_pins u_main_reset_sync.*/RESETN]
set_min_delay -ignore_clock_latency 128 -from [get_ports apb_rst_n] -to [get_pins u_apb_reset_sync.*/RESETN]

# Leave out hold from rst_n and apb_rst_n into every other register, because their release reaches
# the logic only through the synchronisers
set reset_ends [get_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -data_pins] { get_full_name $pin }] *_reset_sync.*]]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] -to $reset_ends

# Clock crossings
# Bound configuration and access data from apb_clk by two clk periods. It is held stable behind a request,
# and clk takes it two edges after its synchroniser first samples the request, so a longer bound could let
# the data settle only after it is taken. The request's own delay only moves the edge at which it is seen.
set_max_delay -ignore_clock_latency 1418 -from [get_clocks apb_clk] -to [get_clocks clk]

# Bound counter and status data into apb_clk by one clk period. It is held on clk behind an acknowledge
# that takes two apb_clk edges through its synchroniser, so this bound leaves ample margin.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk] -to [get_clocks apb_clk]

# Leave out hold from apb_clk to clk, because the clocks are asynchronous and the data is held stable
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Leave out hold from clk to apb_clk, because the clocks are asynchronous and the data is held stable
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Scan paths in functional mode
# Leave the scan input ports out of functional setup. In functional operation scan_en is low, so every
# scan flop takes D and not SI (the flop's function), and the tester drives scan_in only in shift, which
# shift.sdc times at 5 ns. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# Leave the scan output ports out of functional setup, because the tester reads them only in shift
set_false_path -setup -to [get_ports scan_out*]

# Leave the joints between each partition's four chains out of functional setup. They end on the
# partitions' scan inputs, which are selected only while scan_en is high.
set_false_path -setup -to [get_pins u_vault*/scan_in*]
