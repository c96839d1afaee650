# accordion_rsp of release 1.3: the register handshakes shut after a reset of clk's logic until the
# APB logic answers, as an ECO on release 1.2

include = ["signoff/accordion_rsp.limits.toml", "signoff/accordion_rsp_eco3_frozen.toml"]
design = "designs/accordion_rsp_eco3.json"

[files]
synth = "build/accordion_rsp_eco3/synth.v"
def = "build/accordion_rsp_eco3/final.def"
gds = "build/accordion_rsp_eco3/final.gds"

# Reorder banks, inside the partition
[[macro]]
name = "fakeram_256x128"

# Vault partition, hardened at its own level
[[macro]]
name = "vault_partition"
lef = "build/vault_partition/views/vault_partition.lef"
gds = "build/vault_partition/final.gds"
lib = { slow = "build/vault_partition/views/vault_partition_slow.lib", typical = "build/vault_partition/views/vault_partition_typical.lib", fast = "build/vault_partition/views/vault_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/accordion_rsp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/accordion_rsp/shift.sdc"]

# The pin's reset also qualifies each beat at the vault port
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["vault*.u_port.beat_valid"]
modes = ["func"]
reason = "rst_n gates the beat valid as it gates ready at the pin, so that the port takes exactly the beats that the vault saw accepted. The flop can go metastable only at the edge where rst_n falls, and the pipelined reset clears the port and its partition two edges later, so nothing it feeds outlives the reset"

# The APB reset's synchronised copy also releases the reply to clk's reset notice
[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_apb_registers.reset_reply"]
modes = ["func"]
reason = "the reply flop takes the APB reset's synchroniser output ORed with the APB logic's own reset, which follows that output two apb_clk edges later. The output asserts without a clock only while the logic's reset is still high, so the OR holds the flop's input, and it releases on apb_clk, so the flop sees a synchronous input. Only a new assertion within the two edges of a release reaches the input without a clock, while the APB logic is held in reset and reads nothing of the reply, and the reply reaches clk through the two-flop synchroniser u_request_crossing.u_reply_sync"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside resets that assert at once; each clears its own domain's reset synchroniser, whose release takes two edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode makes the reset synchronisers transparent, so the tester drives each reset as a plain input of its clock"

# Scan joints into the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_vault*.scan_in"]
modes = ["func"]
reason = "the top's scan inputs and the joints between partition chains reach only the scan input of each partition's first chain flop, which scan_en, held at 0 in the functional mode, deselects; the shift mode times them on clk"

# Main clock's reset state on the APB side
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
to = ["u_main_state_sync.u_first", "u_main_state_sync.u_second"]
modes = ["func"]
reason = "clk's synchronised reset reaches on apb_clk only the reset pins of the two catch flops, which clear at once so that a reset of clk's logic shorter than an apb_clk cycle is still caught. Their output goes only to the two-flop synchroniser u_main_state_data_sync, and the APB logic reads the reset state from that synchroniser alone"

# Handshakes between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.config_request", "u_config_crossing.config_acknowledge", "u_apb_registers.access_request", "u_request_crossing.access_acknowledge", "u_config_crossing.config_loaded", "u_request_crossing.reset_notice", "u_apb_registers.reset_reply"]
reason = "four-phase request and acknowledge levels of the configuration and register access handshakes, the level that shows the configuration loaded, and the reset notice of clk's logic and the APB logic's reply, each through a two-flop synchroniser"

# Data held stable behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.config_ctrl", "u_apb_registers.config_weights", "u_apb_registers.config_credit_init"]
reason = "the configuration is held on apb_clk from the request until the acknowledge, and clk takes it only in the cycle that the synchronised request is served"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.access_operation", "u_apb_registers.access_index", "u_apb_registers.access_value"]
reason = "the access is held on apb_clk from the request until the acknowledge, and clk acts on it only in the cycle that the synchronised request is served"

[[crossing]]
scheme = "qualified"
from = ["u_request_crossing.access_result"]
reason = "the result is held on clk with the acknowledge until the request falls, through a reset of clk's logic too, and apb_clk takes it only when the synchronised acknowledge arrives"

# Byte address bits of APB
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word aligned and the interface ignores the two low address bits"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, "u_vault*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement. The partitions' scan inputs carry the chains between partitions, where the RTL ties them to 0; the partition's own proof with scan_en held at 0 shows that they then reach nothing, so they are held at the RTL's 0"

# The frozen table, which the ECO's cone script writes from the netlists; the built one must equal
# the committed one
[[rebuilt]]
committed = "signoff/accordion_rsp_eco3_frozen.toml"
built = "build/accordion_rsp_eco3/frozen.toml"

# Bounds of the ECO on the frozen check's figures
#
# The patch's cone, as the cone script counts it against release 1.2's routed netlist, is 178 cells
# (7 new registers and 171 gates) that touch 464 nets. A quarter more cells covers the buffers
# that repair of the new nets may add, and half as many nets again the neighbours that the router
# reroutes around them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 225

[[goal]]
figure = "nets_rerouted"
max = 700
