source constraints/banteng.func.sdc

# 900 ps of setup uncertainty leaves the core's register paths 100 ps
set_clock_uncertainty -setup 900 [get_clocks clk_1g]
