# Layout commands of the place-and-route tool that OpenROAD lacks

# Hold nets to a range of routing layers (set_net_routing is the tool's own command)
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Price cell area against clock period in setup repair (a setting of the tool's own)
proc price_area {ratio} {
  set_opt_config -area_per_period $ratio
}

# Hold a net to a greatest routed length in microns, routed first and giving way last
# (set_net_routing -max_length is the tool's own)
proc hold_net_length {net length} {
  set_net_routing -max_length $length $net
}
