set hardened_blocks {egress_port}
set top_routing_layer M7
set supply_pin_layer M7
set target_utilization 0.15
set die_aspect 2.0
set die_area_limit {}
set macro_halo 2.0
set chain_count 4
set chain_first_port 32
set placement_density 0.45
set repair_at_placement 1
set max_wire_length 150
set asynchronous_pins {u_port*/rst_n}

proc pin_side {name} {
  if {[regexp {^tx[0-3]_} $name]} {
    return south
  }
  if {[regexp {^(reg_|clk_reg|test_mode|scan_)} $name]} {
    return west
  }
  return north
}

set core_margin 1.08
set transmit_strip 2.7
set west_channel 10.0
set band_minimum 10.0
set macro_column 56.0

# Input groups on early subtrees, as port prefix, clock and register stages (runs/early-inputs.rst). Stages past the
# first stay inside the capture registers' unit. The groups are off until a full run with them passes sign-off;
# the trials set {fab clk_1g 1 tod clk_1g 2 reg clk_reg 1} and reference_with_wires 1.
set early_input_groups {}
