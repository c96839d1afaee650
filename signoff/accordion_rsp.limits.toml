# accordion_rsp: the specification's limits for the top level
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 33,000 cells
cells = 66000

[limits]
# 2% per rail for the assembled block, of which the top takes 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# vault returns: 320 ps both ways
[[timing.port]]
name = ["vault*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# frames: 355 ps both ways
[[timing.port]]
name = ["frame*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# APB: 4 ns both ways on its own clock
[[timing.port]]
name = ["apb*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port in shift mode: 40% of the period
[[timing.port]]
name = ["scan*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained link rate: four FLITs of 128 bits per cycle
[[goal]]
figure = "bench_link_gbps"
min = 722.0

# header latency with no other traffic
[[goal]]
figure = "bench_header_latency_cycles"
max = 13

# outline fixed at RTL freeze: 481.68 x 722.52 um, west edge 1.5 times the north edge
[[goal]]
figure = "die_area_um2"
min = 348023.4
max = 348023.5
