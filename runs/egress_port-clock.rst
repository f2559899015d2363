egress_port clock structure
===========================

The flat clock report of the clean-checkout run (commit 46de99e) put the partition's divided clocks 227 to 282 ps
behind ``clk_1g`` at the crossing registers, against 80 ps::

    u_port0  clk_1g        9976    522.7    558.2     35.5       600     80
    u_port0  clk_250         82    727.7    758.5     30.7       700     80 MISS
    u_port0  clk_500       1348    726.4    802.5     76.1       700     80 MISS
    crossing clk_1g to clk_500_port0: skew 269.7, budget 80 MISS (u_port0/u_divider.clocks_ready$_DFF_P_ to u_port0/u_reset_500.u_release_sync.meta$_DFF_PN0_)
    crossing clk_1g to clk_250_port0: skew 226.7, budget 80 MISS (u_port0/u_store.u_frame_queue.frame_avail$_SDFF_PN0_ to u_port0/u_transmit.u_port.parser_active$_SDFF_PN1_)

Cause
-----

The partition's own path report at SS (banks-on-grid layout, commit 2e673b6) shows where the divided clock loses
its time. ``clk_250`` reached its clock mux output at 365 ps: 39 ps at the pin, 47 ps in the divider's clock
buffer, 115 ps from the divider's SDFHx1 clock to its QN, 43 ps in the inverter and 27 ps of wire to the mux, whose
AO22x2 then took 90 ps into three loads. The tree builder's latency balancing then put five delay buffers (120 ps)
ahead of the ungated ``clk_250`` registers, and six (130 ps) ahead of the ungated ``clk_1g`` registers. The divided
registers landed at 452 to 597 ps and the ``clk_1g`` registers at 290 to 367 ps, and every path from ``clk_1g``
into a divided clock needed hold buffers: 2,378 at SS and 1,437 at FF.

Fix
---

``flow/egress_port/cts_prepare.tcl`` moves the divider's two clock registers, their inverters and the two clock
muxes to the ``clk_1g`` pin before the tree, as SDFHx4, INVx4 and AO22x2 in SLVT. After the tree, ``cts.tcl`` takes
the divider registers' clocks and the muxes' test inputs off the tree onto the pin's own net.
``flow/egress_port/cts_balance.tcl`` then measures the mean register arrival of each clock at SS and puts a chain of
clock buffers between the pin and the ``clk_1g`` tree that brings the mean ``clk_1g`` register to the mean
``clk_500`` register. Each mux's test input gets a chain for the divider's own delay, so that the divided trees keep
their place in shift mode, where the muxes pass ``clk_1g``.

The study ran the tree stage alone on the banks-on-grid placement, with placement parasitics at SS (register
arrivals in ps, mean and range). On the routed and extracted layout before the change, the ranges were 290 to 367 ps
for ``clk_1g`` registers, 452 to 585 ps for ``clk_500`` and 485 to 597 ps for ``clk_250``.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_1g``
     - ``clk_500``
     - ``clk_250``
   * - Divider cells at the pin in RVT, the divider's clock buffer kept
     - 355 (346 to 371)
     - 548 (531 to 581)
     - 517 (508 to 550)
   * - Divider cells at the pin in LVT, the divider's clock buffer kept
     - 355 (346 to 371)
     - 471 (454 to 504)
     - 431 (422 to 464)
   * - The same in SLVT, five pads on ``clk_1g``
     - 458 (448 to 475)
     - 457 (440 to 489)
     - 456 (448 to 480)
   * - SLVT, the divider on the pin's own net, two pads on ``clk_1g`` (kept)
     - 426 (417 to 443)
     - 433 (415 to 465)
     - 431 (424 to 456)
   * - As kept, with sink clusters of 30 and 60 um
     - 410 (396 to 438)
     - 425 (408 to 465)
     - 438 (423 to 479)

Taking the tree builder's delay buffers out of the divided trees instead made their registers later at placement
parasitics, since the merged nets lost their clock wire rate, and was not kept. Larger sink clusters spread the
registers wider for 7 ps of mean and were not kept either.

Results
-------

A validation run from the banks-on-grid placement through global route (scratch build, commit 5a6cbd0 with the
port buffer fix of the next commit) gave these hold buffers, one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - Repair session
     - Before (2e673b6)
     - After
   * - func, SS, hold
     - 2,378 (439 endpoints)
     - 512 (194 endpoints)
   * - func, FF, hold
     - 1,437 (1,114 endpoints)
     - 1,261 (970 endpoints)
   * - shift, FF, hold
     - 14 (78 endpoints)
     - 63 (87 endpoints)

At FF the remaining hold repair serves the bank macros' write data (109 endpoints), whose fakeram pins need their
own hold time, and scan chain links between registers without logic between them. Global route with repair then
read +10.2 ps setup and +15.7 ps hold at SS, without overflow.

The partition's ``clk_1g`` share rises from the specification's 350 ps to about 430 ps at placement, since ``clk_1g``
now follows the divided trees, and the divided share falls to about 435 ps against 450. The flat ``clk_1g`` target of
600 ps then leaves the top trunk about 160 ps. The flat figures come from the clock-skew report of the next whole run.
