# vault_partition: the specification's limits for one hardened vault partition
kind = "block"
kit = "asap7"

# planned size: twice the partition estimate of 36,000 cells
cells = 72000

[limits]
# 2% per rail for the assembled block, of which the partition takes 0.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# functional clock: 1.41 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# outline fixed at RTL freeze: 142.56 x 142.56 um, 63% utilization at 56 slots
[[goal]]
figure = "die_area_um2"
min = 20323.3
max = 20323.4
