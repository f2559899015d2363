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

Second tree
-----------

Two causes were found. The partition's views had come from its clock-tree database, and ``write_timing_model``
gives the forwarded ``tx_clk`` a falling-edge arc whose rise is 503 ps ahead of the edge; the top's generated
transmit clocks took that negative delay as their latency, which made the transmit ready's hold read -519 ps. The
views now come from the finished partition and the view step rewrites ``tx_clk`` as one combinational clock arc
(flow/lib/forwarded_clock.tcl). The transmit ready's hold at the tree then read +11 ps.

The tree builder balances each ``clk_1g`` branch (the ungated registers and each clock gate's registers) to the
latest of them with chains of delay buffers, and ``repair_clock_nets`` then buffers the long leaf wires of some
subtrees and not others, about 85 ps a level. flow/banteng/cts_balance.tcl, sourced by the tree stage at the top
only, measures at SS the partitions' mean (pin arrival plus the view's ``max_clock_tree_path``), takes out delay
buffers that serve only late branches whole, and puts clock buffers ahead of each subtree whose latest sink is early,
as high in the tree as it can go. ``clk_reg`` is padded to its own latest subtree.

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - clk_1g register arrivals
     - Setup before repair
   * - Builder only, 36 um column
     - 472 to 811 ps, partitions' registers at 627 ps
     - -159 ps (first floorplan), -40 ps
   * - With the balancing step, 36 um column
     - 594 to 734 ps; 11 delay buffers out, 64 buffers in
     - -21 ps
   * - With the balancing step, 56 um column, finished partition (commit 1380854)
     - every branch's latest leaf net within 12 ps of the partitions' 594 ps mean; 9 out, 39 in (15 on clk_reg)
     - +49 ps after repair, hold +24 ps

Hold repair, one corner a session, then inserted 1,739 buffers at SS, 2,586 at FF and 1,246 in shift mode at FF.
Most go to the fabric inputs, whose capture registers lie 40 ps after the mean arrival at FF while they meet it
at SS, and to the lookup and time-of-day registers. Global route with its own repair: +24.2 ps setup and
-22.2 ps hold at SS, no overflow.

Partition trunk
---------------

With the partition's clock structure of this pass (runs/egress_port-clock.rst), its view gives a
``max_clock_tree_path`` of 409 ps and a ``min_clock_tree_path`` of 1.7 ps (the divider's registers on the pin's own
net), and its ``clk_1g`` pin 24.1 fF. A tree stage on the clean-checkout top placement then put chains of delay
buffers ahead of the partitions' pins, which it balanced against the top's registers with the views' latency::

    [INFO FLW-0079] u_port0/clk_1g: clock at 322.4 ps, its registers at 731.5 ps
    [INFO FLW-0079] u_port1/clk_1g: clock at 365.8 ps, its registers at 774.9 ps
    [INFO FLW-0079] u_port2/clk_1g: clock at 285.2 ps, its registers at 677.5 ps
    [INFO FLW-0079] u_port3/clk_1g: clock at 310.7 ps, its registers at 719.8 ps

Taking those delay buffers out left long unbuffered wires and pins 184 to 357 ps apart. The balancing step now
gives the four pins a trunk of their own after the tree: a BUFx24 at the centre of the pins, one between each pair
and a BUFx16f beside each pin, all in the band's rows, and removes the builder's buffers that are left without a
load. The pins then see the clock within 2 ps of each other at 217 to 219 ps, and in the closure pass at 210 to
212 ps (placement parasitics, SS). Wider trunk buffers changed nothing: the wires set the delay.

In the closure pass the top's own registers came within 10 ps of the partitions' 586 ps mean, and ``clk_reg`` was
padded to the same target, which cut shift-mode hold buffers at FF from 1,246 to 165. Flat at SS after routing, the
top's ``clk_1g`` registers lie at 503 to 602 ps, 1.8 ps over the 600 ps insertion target, and the skew across
levels is 98.4 ps against 100.
