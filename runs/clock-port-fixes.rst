Clock, slew and port fixes after the closure pass
=================================================

The closure pass's sign-off runs failed the partition on clocks and electrical, and the top on clocks,
electrical and crossings (runs/egress_port-signoff.rst, runs/banteng-signoff.rst). Each cause below was fixed
in the flow at 3a72fba to efe29ed and tried on copies of the closure pass's databases before the final
clean-checkout run (runs/release-1.0.rst), which gives the figures after.

Divider clock in the partition
------------------------------

::

    tree/func      clk_1g: drives 2 registers with no tree between
    slew/func/TT   61.673 ps (at most 60), u_divider.clock_count[0]/CLK; 2 of 11543 pins over

The clock stage connected the divider's two registers and the clock muxes' test inputs straight to the
``clk_1g`` pin's net, ahead of the tree, so that the divided clocks start early. The tree builder moves each clock
mux next to its own tree (the 250 MHz mux ended 97 um from the pin), and that wire loaded the pin's net. The four
pins now take the clock from ``clkbuf_divider``, a BUFx12 at the clock entry, and the test inputs' delay chains
stand at the entry as well, so that the last buffer of each chain drives the wire to its mux.

.. list-table:: Mean clock arrival at the partition's registers after balancing (SS, placement parasitics)
   :header-rows: 1

   * - Clock
     - Closure pass
     - Divider buffer (final run)
   * - ``clk_1g``
     - 425.8 ps
     - 424.5 ps
   * - ``clk_500``
     - 426.2 ps
     - 414.5 ps
   * - ``clk_250``
     - 409.0 ps
     - 397.3 ps
   * - Buffers between the pin and the ``clk_1g`` tree
     - 2
     - 4

The divided clocks now pass one more buffer: before padding, the ``clk_500`` registers' mean rose from 425.9 to
466.6 ps, and the ``clk_1g`` tree takes two more buffers to meet them. In a first trial, every clock net over 100 um got a buffer of its own,
the split landed on the divider's own net, and the divided clocks came 40 ps later still.

Long clock nets at the top
--------------------------

::

    slew/func/SS   93 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.5961 ns (at most 0.32)

The tree builder's ``clkbuf_2_2_0_clk_reg_regs`` stood in the band at x = 117 um and drove 14 leaf buffers in the
memory column, up to 170 um away. The clock stage now gives every clock net whose farthest load lies more than
150 um from its driver a clock buffer at the middle of its loads, before the level's own balancing and again
after it. The trunk to the partitions is left as drawn. On the closure pass's placed top, two nets were split:
``clknet_1_1_1_clk_1g`` (2 loads, 160 um) and ``clknet_2_2_0_clk_reg_regs`` (14 loads, 170 um). The limit of 150 um
keeps the partition's nets from its clock entry to the moved muxes whole.

Slew after the ECO's reroute
----------------------------

::

    slew/func/SS   21 pins over; worst _084318_/A2 0.3267 ns (at most 0.32)
    slew/func/FF   33 pins over; worst _084318_/A2 0.3375 ns (at most 0.32)

Repair at global route had sized these nets with a 10% margin on global-route parasitics. On the closure pass's
routed partition, extracted, ``_084318_/A2`` read 0.314 ns, and the ECO's reroute of every net took it over the
limit. The ECO's first SS and FF sessions and its last SS session now run ``repair_design`` on the extracted
routes with a slew margin of 15%. Tried on the routed partition of the closure pass:

.. list-table::
   :header-rows: 1

   * - Routed partition, SS, extracted
     - Before
     - After the first ECO session
   * - ``_084318_/A2``
     - 0.314 ns
     - 0.052 ns
   * - Pins over 0.272 ns (85% of the limit)
     - 200
     - 7
   * - Buffers added by repair_design
     -
     - 6, on 7 nets

Port buffers
------------

::

    port_buffers   302 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

The top's transmit outputs, the forwarded clocks, the partitions' scan outputs and ``test_mode`` ran straight
from a partition pin to the port. Global route now puts a BUFx4 beside each output port whose net has no buffer
of its own, and beside ``test_mode``, and marks these and the buffers that repair had already placed at a port
dont_touch, so that the ECO cannot take them out. Each forwarded clock and its data take the same buffer. On the
trial top, 13 inputs and 24 outputs got a buffer at global route, with no overflow and +11.3 ps of setup.

Scan-output crossing
--------------------

The chain of ``clk_reg`` registers ends on whichever register lies last in the stitching order, and its scan
output is timed against ``clk_1g``. The listed crossing named ``u_reg_block.irq_status[0]``, which the placement
had made the chain's end, and the run before had named ``bridge_addr[2]``. The entry now names the register unit,
which holds every ``clk_reg`` register, so that it no longer follows the placement.

Partition views without wires
-----------------------------

The hand-off read-back (runs/handoff.rst) found that flow/lib/timing_view.tcl extracts the partition's
parasitics but never reads them into the timer, so the partition's Liberty views, which the top's clock stage
balances to and which the top's sign-off run times the partition with, hold no wire delay. Written with the SPEF
read, the view of the closure pass's partition at SS gives:

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - View as written
     - View with wires
   * - ``clk_1g`` clock tree path (max)
     - 374.9 ps
     - 407.7 ps
   * - ``tx_clk`` forwarded clock
     - 138 ps
     - 233 ps

The fix was not taken into the final run. The top's trunk and registers are balanced to the view's latency, and
flat timing of the closure pass put the partitions' ``clk_1g`` registers at 520 to 572 ps and the top's at 503
to 602 ps against a target of 586 ps: a view 33 ps later would move the top's registers later too, past the
600 ps insertion limit, unless the trunk is rebalanced at the same time. Both go together into the next build.
