egress_port through clock tree, routing and stream-out
======================================================

Started from the partition placed in CI at commit 191fa8a (58% utilization, clk_1g +0.4 ps with ideal clocks) and
run stage by stage on eight threads with the scripts of commit a1f58c1 and later.

Clock tree
----------

The tree builder made one tree under each root clock gate and balanced the ungated ``clk_1g`` leaves against them,
with BUFx12 buffers and wires priced on M5. Its first result put the divided clocks far behind ``clk_1g``: the
divider's registers were ordinary leaves at about 300 ps, so ``clk_500`` reached its registers at 684 to 862 ps and
``clk_250`` at 849 to 981 ps, against 294 to 370 ps for ``clk_1g``. The clock-count registers and the clock muxes'
test inputs now take the clock from the root net after the tree is built. That brought ``clk_500`` to about 450 ps
and ``clk_250`` to about 600 ps. The remaining difference comes from the divider's clock-to-output and the
``clk_250`` mux driving the forwarded clock's long wire to the south edge, and it misses the specification's 80 ps at
crossings.

With the muxes' test inputs still on a leaf, shift mode clocked the divided domains 230 ps behind ``clk_1g``, and hold
repair in shift mode put 4,776 buffers on functional data inputs, which cost 1.9 ns of setup in functional mode. With
the test inputs at the root it needed 8.

Repair
------

Each repair session loads one corner. With SS and FF loaded together, a divided clock took the slow corner's latency up
to its divider at the fast corner too, and hold repair inserted 9,204 buffers that no single corner needed, leaving
clk_250 at -1,541 ps. One corner a session, in the order slow setup and hold, fast hold, fast shift hold and slow
setup and hold once more, it inserted 2,406, 1,432, 8 and 2 hold buffers.

.. code-block:: text

   clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing      (SS, functional, placement parasitics)
   clk_1g      20.256351          0.0  10.557971          0
   clk_250     28.566593          0.0  10.209167          0
   clk_500    192.557083          0.0  10.411394          0
   tx_clk     1705.43811          0.0 256.041473          0
   Design area 12610 um^2 62% utilization.

One slew miss remained on the buffer that drives ``scan_out[0]`` (338 ps against 320 ps).

Global route
------------

No overflow on any layer, 578,152 um of wire. With global-route parasitics at SS: clk_1g -21.9 ps (102 endpoints,
TNS -674 ps, the transmit FIFO's feed address into the tag builder), clk_250 -19.2 ps (2 endpoints), hold -3.8 ps.

Detailed route
--------------

The first run left 24,422 violations after its first iteration, 43 after the seventh, and from the tenth on the count
stayed between 34 and 56 up to the 64th. It reached its three-hour limit before writing a database. Of the 35 left
at the 30th iteration, 34 were shorts at the two banks' pin edges (x 17.8 um and 83.9 um), where the router drops
adjacent pins' nets onto one M5 track or into the bank's own outline, and one a cut-spacing error.

The second run (commit 6e88507) stops after ten iterations and took 1,996 s on ten threads, leaving 37 violations:
35 shorts (23 on M4, 12 on M5) and 2 metal-spacing errors, at the same pin edges. 434,892 um of wire.

Fill and stream-out
-------------------

Fillers and decaps of each threshold's own rows, then the GDS merged with the kit's cell layouts; the banks stay
empty cells, as the kit ships no layout for them. Timing at SS on the routed database with the kit's extraction
rules:

.. code-block:: text

   clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing
   clk_1g      71.694206          0.0 -77.911705          0
   clk_250     26.505131          0.0 -50.276005          0
   clk_500    347.059601          0.0 -44.001831          0
   tx_clk     1888.10437          0.0 190.230087          0
   Design area 12610 um^2 62% utilization.

Setup came out 94 ps better than at global route. Hold went from +10 ps to -78 ps: the repair judged hold on
placement parasitics with clock wires priced on M5, and the routed clock nets differ. Sign-off's own
extraction reads hold -18 ps at SS on six scan-input endpoints, so most of that figure was the flow's estimate.

The ECO stage (``make eco-egress_port``, flow/lib/eco.tcl) was started on the routed database: at SS it found 396
hold endpoints, inserted 168 buffers, and after legalisation 1,305 nets had to be routed again. Its first attempt
stopped when the incremental global route reported congestion (GRT-0116), and the second, with congestion allowed,
was stopped in its incremental detailed route to free the machine. No result of it is in the finished partition.

Second pass
-----------

Run from the same placed partition at commit 568a883, on seven threads in a scratch build. The clock tree stage
now feeds the divider's registers and the clock muxes' test inputs from one clock buffer, enlarges the inverters
ahead of the muxes and gives the tx_clk port its own buffer. A fifth repair session fixes hold at SS in shift mode,
and global route repairs on its own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result at SS
   * - Clock tree
     - clk_250 source latency 329 to 383 ps, from 438 to 500 ps
   * - Repair, five sessions
     - 3,727 hold buffers (2,202 at SS, 1,512 at FF, 13 in shift mode at FF, none at SS); clk_1g +20.3 ps,
       clk_250 +75.7 ps, clk_500 +125 ps, hold +11.5 ps
   * - Global route
     - no overflow, 579,231 um; -23.8 ps (107 endpoints) before its repair, +10.1 ps after, with 31 buffers,
       145 cells resized and one cloned
   * - Detailed route
     - 2,030 s, 38 violations after ten iterations: 34 shorts and 3 metal-spacing errors at the banks' pin
       edges, 1 end-of-line keep-out
   * - Fill and stream-out
     - clk_1g +71.7 ps, clk_250 +175 ps, clk_500 +277 ps on the kit's extraction rules; the flow's own hold
       figure -66 ps; no slew, capacitance or fanout violator; 12,605 um2 of cells, 62%

Third pass: banks on the M4 grid
--------------------------------

The router's warnings showed that none of the banks' pins lay on an M4 track (DRT-0419 on 278 pins): the banks
stood flush with the core's top at y 164.010 um, and their pins sit 60 nm above a multiple of 48 nm from the
origin. From commit 2e673b6 the origins go down onto the grid, to 163.968 um. A scratch run from synthesis on six
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result at SS
   * - Global route
     - clk_1g +8.0 ps, clk_250 +12.9 ps, hold +16.4 ps after its repair
   * - Detailed route
     - no violation, 1,817 s, no DRT-0419
   * - Fill and stream-out
     - clk_1g +64.7 ps, clk_250 +170 ps, clk_500 +288 ps on the kit's extraction rules; the flow's own hold
       figure -59 ps; no slew, capacitance or fanout violator; 12,627 um2 of instances, 62%
