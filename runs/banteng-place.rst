banteng through global route
============================

The top was floorplanned on the placed partition's abstract (commit 4b51d12): a LEF with supply pins on M6 and one
Liberty view a corner, each written in its own session. That partition had been placed with an intermediate state of the select-splitting
change of commit d30aeb8, at +17 ps on clk_1g. The core is 443.232 x 221.67 um, set by the row of partitions,
at 31.7% top utilization (the arithmetic is in the specification's floorplan sizes). The placement and global route
below were run by hand with the committed scripts, in a scratch folder, because a make target would have rebuilt the
partition first.

Placement
---------

Global placement diverged at a target density of 0.60 (GPL-0305) and converged at 0.45 in 107 s. The top's own
cells are 15,443, 3,553 um\ :sup:`2` after 2,072 placement buffers, and utilization is 33.5%. Four scan chains of 941
flops were stitched. Timing at SS with ideal clocks and the partitions' slow view:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing
     - Hold WNS (ps)
   * - clk_1g
     - -1,219
     - -698.8
     - 1,063
     - -8.6
   * - clk_reg
     - +514
     - 0
     - 0
     - +56

The worst clk_1g path runs through about 20 levels of the association lookup's control logic (2.1 ns). The transmit
clocks read +11,943 ps, which is not a valid figure: the path report shows a -9,665 ps arc at ``u_port0/tx_tvalid``
where ``report_dcalc`` gives about 335 ps on the same arc. The cause was not found. ``check_setup`` also names 12
unconstrained endpoints: each partition's ``rst_n`` (the view has no check on it), ``txN_tkeep[0]`` and the
``txN_clk`` ports. The ``txN_tkeep[0]`` endpoints came from a constant partition output, which commit 191fa8a removed
(keep is now cleared between beats); the top has not been placed again since.

Global route
------------

With the platform's layer adjustment of 0.25 and five congestion iterations, total overflow was 84,086 (M2 27,602,
M4 21,384, M6 16,485, M3 14,594, M7 83). Of the 20,000 congested gcells that the report lists, 18,351 lie over the
partitions, 1,091 in the north band, 413 in the column and 91 in the transmit strip. clk_1g read -1,654 ps.

The likely cause is the 161 register and scan pins on the west edge, which lie beside port 0 at y 115 to 146 um. Port
0 is flush with the west core edge, so their nets must cross the partition, above which only M7 is free. A west
channel beside port 0, or the pins moved into the band, are the candidate fixes. The run with 100 congestion
iterations that the script asks for was stopped after about 19 iterations in ten minutes. DR-11 is therefore not
shown: the band is congested, although most of the overflow lies elsewhere.

Second floorplan and the lookup pipeline
----------------------------------------

The association lookup read its 128 control entries and all six macros in one cycle, and the association commands
decoded their index into every control flop. The lookup now reads the controls in two steps (16-way, then 8-way) and
the macros a cycle later, the commands step through fetch, check, a registered write and a drain, and each macro row
has its own copy of the read flag. The header builder selects its word by a one-hot index, the time-of-day counter
registers the carry into its upper half, and the drop counters take registered events. Frames reach the partitions
one cycle later, and consecutive lookups are 7 and 15 cycles apart at least, as the specification now states.

The floorplan gained a 10 um channel along the west edge for the register and scan nets, which now enter beside the
upper half of port 0, and a 36 um macro column with the packet-number memory turned to face the band, its top level
with the partitions. The core is 460.296 x 230.31 um with a 21.06 um band, at 21.3% top utilization. The top's
placement now runs repair_design and repair_timing (a setting of the top alone).

Run in a scratch build on the same placed partition and its views, with those views' transmit-clock figure left
aside:

.. list-table::
   :header-rows: 1

   * - Run
     - clk_1g placed WNS / TNS / failing
     - After global route
   * - First floorplan, no repair (above)
     - -1,219 ps / -698.8 ns / 1,063
     - -1,654 ps, overflow 84,086
   * - First floorplan and RTL, with repair
     - -644 ps / -382.7 ns / 1,057
     - not routed
   * - Second floorplan and RTL, with repair
     - +105.5 ps / 0 / 0
     - +57.9 ps, no overflow anywhere, 353,728 um of wire

clk_reg was +522 ps and hold -8.6 ps before hold repair. A narrower trial (6 um west channel, 32 um column, about
25%) read -126 ps at placement, and its global route had not converged after 18 congestion iterations in 45 minutes.

The transmit clocks' figure came from the partition's view. Written from the placed partition, the view gives
``clk_1g`` a ``max_clock_tree_path`` of 10,070 ps rise and 7,629 ps fall, the delay of the unbuffered clock net at
placement, and the top subtracts it from every output arc (405 - 10,070 = -9,665 ps). It hides every partition output
path at the top. With 0 in a copy of the view, tx0_clk read +1,873 ps, and a scan wire from port 3 to the west edge
missed by 37 ps. The views are now written from the finished partition, after its clock tree.

Committed flow
--------------

``make place-banteng route-banteng`` at commit 85dcbbf, with the partition that CI placed at 191fa8a (its footprint
0.2 um wider and 0.5 um taller than before) and views written from that partition's clock-tree database: core
461.16 x 230.58 um, 21.6% utilization, four chains of 979 or 980 flops, floorplan check passed. Placed, clk_1g read
+58.4 ps and clk_reg +541 ps, shift mode +2,189 ps, hold -8.7 ps before repair. Global route:

.. code-block:: text

   Total          3437149        555413           16.16%             0 /  0 /  0
   [INFO FLW-0050] 0 congested gcells, 0 of them above the partitions (y > 210.87 um)
   clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing
   clk_1g      25.039026          0.0  -8.599918          0
   clk_reg    554.848816          0.0   18.70652          0
   tx0_clk     1850.5896          0.0 554.683044          0
   tx1_clk    1850.825073          0.0 554.803162          0
   tx2_clk    1851.07605          0.0  554.84436          0
   tx3_clk    1849.829468          0.0 554.715149          0

The transmit clocks' figures are now valid, since the views carry the built tree's clock path.
