Clock skew across levels
========================

The specification allows 100 ps between the earliest and the latest clk_1g register of the whole block, top and
partitions together. Release 1.1 attempt 2 met it with 90.0 ps at SS. Attempt 3 (c3b1ad5) missed it, in the flat
clock report of its routed databases::

    top      clk_1g        3612    468.4    591.4    123.0       600      -
    u_port0  clk_1g       10113    497.8    529.5     31.6       600     80
    u_port3  clk_1g       10113    484.6    516.2     31.6       600     80
    clk_1g across levels: skew 123.0, budget 100 MISS

At FF the same databases give 96.9 ps. The partitions' own spread is 31.6 ps. The miss lies in the top, whose
3,612 clk_1g registers spread over 123 ps.

Estimate against route
----------------------

The tree stage balances the top's branches to the partitions' mean on placement estimates, with clock wires at the
resistance of M5. The arrival of each top register (mean of early and late, SS) was read three ways: on the tree
stage's database with placement estimates, on a global-routed database with global-route estimates, and in flat
timing of the routed netlists with sign-off's parasitics. The global-routed database is trial t22 (37cc042), which
repeats attempt 3's top from its placement with the later feed-repeater change, so its clk_1g tree is the same.

.. list-table:: Top clk_1g registers at SS (ps)
   :header-rows: 1

   * - Estimate
     - Earliest
     - Latest
     - Routed minus estimate, mean
     - Standard deviation
   * - Placement (tree stage)
     - 494.6
     - 526.5
     - +1.7
     - 27.0
   * - Global route
     - 514.4
     - 628.6
     - -36.7
     - 10.3
   * - Routed (flat timing)
     - 468.4
     - 591.4
     -
     -

The placement estimate is right on average and wrong by up to 68 ps on single leaves, in both directions. The
global-route estimate is pessimistic by a near-constant 37 ps and follows the routed spread within 10 ps.

Late and early leaves
---------------------

The latest registers hang on two nets that the router took far longer than their loads' spread suggests.

.. list-table:: Leaves furthest from the placement estimate
   :header-rows: 1

   * - Leaves
     - Parent net
     - Routed minus placement estimate
   * - ``clkbuf_leaf_3`` to ``_12_clk_lookup`` (100 registers)
     - ``clknet_4_2__leaf_clk_lookup``: 10 loads 28 to 50 um from the driver in the memory column, routed 175 um
       (136 um on M5)
     - +56 to +64 ps
   * - ``clkbuf_leaf_0``, ``_1``, ``_9``, ``_12_clk_header``
     - ``clknet_1_0_1_clk_header``: 14 loads up to 88 um away, routed 217 um, 59 um of it on M2 and M3
     - +48 to +67 ps
   * - ``clkbuf_leaf_105`` to ``_154_clk_lookup``
     - behind ``clksplit_0``, whose 167 um input net has no repeater
     - -26 to -27 ps

The latest register, ``u_header_builder.ing_data[39]``, is clocked at 591.4 ps through ``clkbuf_1_0_1_clk_header``
(53.3 fF, 68.8 ps slew) and a balancing pad that takes 76.5 ps with its input wire. The earliest,
``u_assoc_lookup.result_rows[364]``, is at 468.4 ps.

Trim on the routed top
----------------------

A second balance on global-route parasitics, before detailed routing, was tried first (trial t22). It left the
top's registers at 509 to 616 ps in one run and 510 to 576 ps in another at global route, and a pad can only
delay a leaf, while the late leaves above lie 80 ps behind their own branch. It was not carried on.

The top's ECO now opens with a session of its own, ``eco_clock`` (func, SS), in flow/banteng/clock_trim.tcl. It
times the routed top on its extracted wires, the same extraction as sign-off's, and takes the window that the
partitions' registers leave: each partition's clock pin arrival plus the view's mean register latency, 20 ps
either side, and 88 ps of spread. A delay buffer goes from the path of a branch whose registers are late, when
every register below it stays in the window without it. A leaf buffer that is still late is hung on a net of its
own branch with a load within 30 um that arrives earlier, choosing the move that centres its registers in the
window. A buffer left without loads goes too. The repair sessions and both reroutes follow as before.

Trial t23 ran the ECO chain and the finish at 8 threads on attempt 4's routed top, with attempt 4's partition.
The session removed ``delaybuf_13_clk_1g`` (24.7 ps, ahead of the header and staging branches), moved
``clkbuf_leaf_3`` to ``_12_clk_lookup`` from ``clknet_4_2__leaf_clk_lookup`` to ``clknet_3_1_0_clk_lookup`` (six) and
``clknet_4_0__leaf_clk_lookup`` (four), and removed ``clkbuf_4_2__f_clk_lookup``. Flat timing of its final netlist
with its own extraction and attempt 4's partition netlist and parasitics gave:

.. list-table:: clk_1g register latency by level, flat (ps)
   :header-rows: 1

   * - Run
     - Corner
     - Top registers
     - Partition registers
     - Skew across levels
   * - attempt 4
     - SS
     - 477.3 to 591.1
     - 483.2 to 538.0
     - 113.8
   * - trial t23
     - SS
     - 465.9 to 561.2
     - 485.1 to 536.0
     - 95.2
   * - attempt 4
     - FF
     - 294.5 to 389.2
     - 
     - 94.7
   * - trial t23
     - FF
     - 288.4 to 348.9
     - 303.2 to 340.3
     - 60.5

The same sessions reproduced attempt 4's 113.8 ps from its final database, so the method matches the release's
own check. Flat timing passes in func at SS and FF on t23. The earliest register is now
``u_assoc_lookup.result_rows[170]`` behind a moved leaf, which came 11 ps earlier than the session's estimate, so
the margin at SS is 4.8 ps. Sign-off of t23's top was not run.

Release 1.1 attempt 5
---------------------

Attempt 5 (dd12ea7) built the top from its floorplan with the trim and the partition views that carry their wires,
and its own clock-skew check passed at both corners. The trim saw the partitions' registers at 486.2 to 538.0 ps
and the top's at 478.0 to 590.1 ps, removed ``delaybuf_14_clk_1g`` and moved two lookup leaves, as in trial t24dbg.
From the check's reports (ps)::

    func SS  top      clk_1g   3612   479.1   557.0   77.9
             u_port0  clk_1g  10113   507.1   538.7   31.6
             u_port3  clk_1g  10113   496.1   527.7   31.6
             clk_1g across levels: skew 77.9, budget 100
    func FF  top      clk_1g   3612   296.3   353.3   57.0
             u_port3  clk_1g  10113   313.7   333.4   19.6
             clk_1g across levels: skew 57.0, budget 100

The earliest register at both corners is the lookup memory ``u_assoc_lookup.g_row[1].u_assoc_rf.u_macro``, and the
latest at SS is ``u_header_builder.ing_data[93]``, 2.1 ps after the trim's estimate of 554.9 ps. The
margin at SS is 22.1 ps.
