set hardened_blocks {}
set top_routing_layer M6
set supply_pin_layer M6
set target_utilization 0.58
set core_aspect [expr {148.0 / 72.0}]
set core_margin 1.08
set macro_halo 2.0
set chain_count 8
set chain_first_port 0
set placement_density 0.68

proc pin_side {name} {
  expr {[string match tx_* $name] ? "south" : "north"}
}
