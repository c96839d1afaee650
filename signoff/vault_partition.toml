# Vault partition, hardened once and placed eight times

include = "signoff/vault_partition.limits.toml"
design = "designs/vault_partition.json"

[files]
synth = "build/vault_partition/synth.v"
def = "build/vault_partition/final.def"
gds = "build/vault_partition/final.gds"

# Reorder banks
[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vault_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vault_partition/shift.sdc"]

# Hops to the top: one cycle from a port register to a port register. The partition keeps 128 ps at its pin
# for a pin buffer and setup or clock-to-output, and the top's register and route get 709 - 21 - 128 = 560 ps.
# The least input delay is the earliest arrival from the top's port register, and the least output delay the
# top's hold need; both are derived in the functional constraints.
[[timing.port]]
name = ["rst_n", "vault_*", "pkt_*", "event_*"]
modes = ["func"]
input_ns = [0.028, 0.560]
output_ns = [-0.005, 0.560]

[[timing.port]]
name = ["rst_n", "vault_*", "pkt_*", "event_*"]
modes = ["shift"]
input_ns = [0.028, 2.0]
output_ns = [-0.005, 2.0]

# Test ports, and every port in shift mode: 40% of the period
[[timing.port]]
name = ["scan*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Test mode port
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset synchronously from the top's pipeline, so it has no reset synchroniser for test_mode to bypass; the port keeps the partition's test ports the same as the top's"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
