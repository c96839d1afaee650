# Layout commands of the place-and-route tool that OpenROAD lacks

# Hold nets to a range of routing layers (set_net_routing is the tool's own command)
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Price cell area against clock period in setup repair (a setting of the tool's own)
proc price_area {ratio} {
  set_opt_config -area_per_period $ratio
}
