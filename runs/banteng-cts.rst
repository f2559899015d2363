banteng clock tree
==================

The top placed at commit 85dcbbf (clk_1g +58.4 ps, clk_reg +541 ps, shift +2,189 ps, hold -8.7 ps before repair,
21.6% utilization) took its clock tree on the partition's views written from the partition's clock-tree database
(commit f5cdd98), whose ``max_clock_tree_path`` is 412 ps rise and 461 ps fall at SS.

The tree builder counted that insertion into the four partitions' clock pins. It reached the partition pins at about
296 ps and the top's own registers at up to 1,089 ps, across a band 460 um long, so the top's clock_1g skew read
823 ps before repair. Repair at SS then met setup but for five endpoints (-57 ps, the worst a scan input of port 3) and
stopped in hold repair at its buffer limit (RSZ-0060) after 4,532 hold buffers, with 968 endpoints found and
-405 ps left at ``u_port1/tx_tready``. The transmit ready enters on the top's port against ``tx1_clk`` and is
captured in the partition by ``clk_1g``, whose view places it 700 ps behind the port.

The path report of a band register shows where the 1,089 ps come from: the builder put a chain of 34 delay buffers
(750 ps) ahead of the ungated ``clk_1g`` register tree, which then adds 170 ps, so that those registers land near
943 to 1,109 ps, well past the 708 ps at which the partitions' own registers see the clock. The fall edge reads
-186 ps at ``u_port0/clk_1g``, which suggests the views' fall-edge clock path is also taken into the balance.

The top therefore stops after its clock tree. What it needs is a trunk that reaches the partitions early and the
band's registers at the partition registers' latency, and a decision on the transmit ready's hold across the two
clocks.
