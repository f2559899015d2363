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

Next step
---------

Balance the top's registers once more after global route, on global-route parasitics, since those follow the
routed spread: pads ahead of early leaves, and late parent nets split or given a nearer driver, judged at global
route before detailed routing. Flat clock skew at SS and FF is the judge. This is not yet done.
