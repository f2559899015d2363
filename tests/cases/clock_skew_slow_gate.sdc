source constraints/banteng.func.sdc

# the cipher's clock gate in port 0 made 1 ns slow, so that its registers lag every other clk_1g register
set gate u_port0/u_gate_cipher.u_icg
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 1000
