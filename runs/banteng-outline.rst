Top floorplans toward 95,000 um2
================================

Three floorplans of ``banteng`` were built within a die of 94,928 um2 at 2:1 (434.592 x 218.430 um), placed with the
committed flow and judged at global route. None routes. Every one leaves a band of 9.18 um above the partitions and
25.4 um of width for the memory column, and the band then has to carry about 500 nets across each cut while it
holds 70% of the top's cell area. The present floorplan (117,285 um2, 30.78 um band) routes with no overflow.

Ranking
-------

.. list-table::
   :header-rows: 1

   * - Rank
     - Attempt
     - Utilization
     - Placed clk_1g WNS / TNS / failing
     - Overflow, no extra iterations
     - Overflow after 10 iterations
   * - 1
     - A, narrow column, band only
     - 52.0%
     - -504.7 ps / -521.3 ps / 3
     - 93,370
     - 87,287
   * - 2
     - C, A with boundary registers fenced above their partitions
     - 53.3%
     - -76.5 ps / -843.4 ps / 29
     - 109,937
     - 108,437
   * - 3
     - B, register files facing one centre channel
     - 52.8%
     - -276.7 ps / -1,460.9 ps / 34
     - 204,414
     - 215,750
   * - -
     - D, A with the memory stack on the south edge (tried after)
     - 54.4%
     - -173.2 ps / -1,085.8 ps / 17
     - 450,492
     - not run
   * - -
     - present floorplan, 117,285 um2
     - 15.1%
     - +31.1 ps / 0 / 0
     - 52,911
     - 0 (flow route, 39 s)


A ranks first because its overflow is lowest at equal effort and it has the fewest failing paths. C has the best
worst path but no fewer crossings. B and D are far behind. Utilization is the floorplan check's figure on the
placed database (own cells with flops at 0.36 um2, and memories, over the core less the partitions). Overflow is
the router's total over M2 to M7 with the flow's layer adjustment of 0.25 (``quick_route.tcl``).

The flow's own global route (100 congestion iterations, ``flow/lib/global_route.tcl``) was started for all three.
A reached iteration 57 in 90 minutes, when the session's limit stopped it, and would have hit the flow's own
limit of 3,600 s at about iteration 44, where the present floorplan clears its overflow in 39 s. B and C were stopped at iteration 23, after 28 and 22 minutes, to free threads for the equal-effort routes.

Cause
-----

At 2:1 and 95,000 um2 the core is at most 216.27 um high, so the 207.09 um partitions leave 9.18 um for the band
and the transmit strip together. The partitions block M1 to M6 and the top's M7 runs north-south, so every
east-west net of the top must pass through the band: about 570 horizontal tracks on M2, M4 and M6, about 430
after the 0.25 adjustment and fewer still after the rails and the M6 straps. Placed, 494 to 617 nets cross each cut above the partitions in
A, of which about 70% join cells only. The rows outside the partitions and memories offer about 5,860 um2 for 3,340 um2
of cells (57% before the placer's padding), so the placer has to fill the band end to end and spreads the fabric, header, time and
register logic over the whole width. Moving the boundary registers (C), the memories' pins (B) or the whole stack
(D) does not change that, because the crossings come from the shared logic's spread, not from where the memories
are.

Die size that routes
--------------------

Attempt A's scripts with only the area limit raised to 100,000 um2 (die 99,958 um2, band 14.85 um, column
36.84 um, 33.2% utilization) route the placed design with no overflow in 28 s at clk_1g +78.7 ps. After the clock
tree and the five repair sessions (4,983 hold buffers, clk_1g +52.3 ps, hold +10.9 ps) the overflow at equal
effort doubles to 99,011, against 52,537 for the present floorplan after the same repair, and the flow's ``groute-banteng`` ran
into its 3,600 s limit without finishing. A probe at 97,500 um2 diverged in global placement (GPL-0305) and gave no figure. With this netlist
and flow the smallest die that routes therefore lies between 100,000 and 117,285 um2, at 33% down to 15%
utilization. The hold buffers are the largest lever left: with the clock tree they raise the top's routing demand by a
quarter, so fewer of them (the memories' clock pins hung on the register tree after the tree is built, for example) would let
a smaller die route.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` was run on every placed database. A new floorplan at this size needs one rule
changed: the plan's utilization for ``banteng`` from 0.15 to 0.52 (the check demands that the setting equal the plan
and that the measured figure lie within 3 points of it). A, B and C measure 52.0%, 52.8% and 53.3% and pass that
part once the plan says 0.52. The keep-out rule reads ``macro_halo`` from the level's setup, so the narrower 1.08 um
halo passes unchanged, but the specification's 2 um halo would have to be restated for the top. The pin-side,
supply, layer and chain-length rules pass unchanged. A alone also fails the chain rule, since its placement put
``u_register_unit.u_reg_block.u_event_sync.meta[0]`` last in chain 3. That comes from stitching by location and must
be fixed in the stitcher, whichever floorplan is chosen.

What was run and what was not
-----------------------------

Each attempt has its own checkout and build folder, seeded with copies of the finished partition's abstract and
views. A was synthesized once and its netlist copied to the others. Floorplan, placement with its repair and the
shift-mode check ran through ``make`` (THREADS=2 for A, B and C, 1 for D and the probes). The global routes ran in
GUI sessions with the flow's router settings: ``congestion_picture.tcl`` for the full 100 iterations of A, B and C,
``quick_route.tcl`` for the equal-effort routes and maps. The full routes did not finish (A stopped by its 90-minute
limit at iteration 57, B and C stopped by hand at 23), and their picture step had the wrong heat map name, so the
maps come from the equal-effort routes. Only the 100,000 um2 probe and the present floorplan went on to the clock
tree and repair, and nothing went to detailed routing. Timing is at SS with ideal clocks and placement parasitics,
and rests on the partition's abstract and timing views.

Files
-----

Each attempt's floorplan and setup scripts, its placed layout and its congestion map (global route at ten
congestion iterations for A to C, at none for D and for the 100,000 um2 probe after repair) are in runs/outline/.
They replace flow/banteng/floorplan.tcl and flow/banteng/setup.tcl for a run and are not part of the flow, which
keeps the 117,285 um2 floorplan. Attempt A's global route at equal effort read::

    M2              272689        155851           57.15%            14 /  1 / 35291
    M3              335947        121016           36.02%             1 / 11 / 3475
    M4              265303        152873           57.62%            10 /  1 / 37009
    M5              263231         61400           23.33%             1 /  5 / 2076
    M6              196220         94631           48.23%             8 /  0 / 14633
    M7              188192         37543           19.95%             0 / 18 / 886
    Total          1521582        623314           40.96%            34 / 36 / 93370

Its worst setup path at placement, the header builder's word select over about 200 um of band::

    Startpoint: u_header_builder.word_onehot[3]$_SDFF_PP0_
    Endpoint: u_header_builder.word_data[62]$_DFF_P_
        10    9.58   41.19  185.17  343.39 v _16331_/Y (OR2x6_ASAP7_75t_SL)
         1   56.86   67.64  437.30  883.89 v place3396/Y (BUFx12f_ASAP7_75t_SL)
         1   13.40   55.14  326.21 1210.10 v wire5141/Y (BUFx16f_ASAP7_75t_SL)
                                   -504.71   slack (VIOLATED)

The attempts ran on the netlist before the register names were kept (74,318-cell partition abstract of the
clean-checkout run, 101.736 x 207.09 um) and with the top's tree and repair not run, except for the probe.

Fourth attempt: early input groups and smaller outlines
=======================================================

The fourth attempt came with two levers that the first three did not have. The top's input groups now sit on
early subtrees (runs/early-inputs.rst), which takes the repair sessions' hold buffers from 1,780 to 976 on the
released floorplan. The floorplan takes an area limit (``die_area_limit`` in flow/banteng/setup.tcl), builds the
largest 2:1 outline within it, stands ports 2 and 3 from the east edge and gives the memory column what width is
left, checked against the widest memory and its halos before anything is placed (FLW-32 and FLW-33). Each size ran
in its own checkout and build folder, seeded with the release 1.1 partition and the top's netlist, at three threads.

Sizes
-----

Nets per cut are the maximum and mean over cuts every 20 um through the band (``scripts/band_crossings.tcl``).
Overflow is the router's total over M2 to M7 with the flow's adjustment of 0.25, after 0 and 10 congestion
iterations. Hold buffers are those of the five repair sessions (SS, FF, shift FF, shift SS, SS). Timing is clk_1g
setup at SS. The 110,000 and 105,000 um2 trials ran an earlier form of the tree stage, which padded the rest of the
tree to the partitions' mean: their groups led the reference by 22 to 27 ps.

.. list-table::
   :header-rows: 1

   * - Die (um2)
     - Band, column (um)
     - Utilization
     - Stage
     - Nets per cut
     - Overflow 0 / 10
     - Hold buffers
     - Timing
     - Run
   * - 117,756
     - 31.05, 56.02
     - 14.7%
     - placed
     - 701 / 352
     - 6,331 / 12
     - -
     - +37.3 ps
     - h1b
   * - 117,756
     - 31.05, 56.02
     - 14.7%
     - tree and repair
     - -
     - -
     - 248 / 645 / 83 / 0 / 0
     - see below
     - t117
   * - 110,000
     - 22.68, 39.60
     - 19.6% (20.7% placed)
     - placed
     - 850 / 351
     - 9,729 / 491
     - -
     - +5.9 ps
     - h1x110n
   * - 110,000
     - 22.68, 39.60
     - 19.6%
     - tree and repair
     - 918 / 370
     - 10,050 / 402
     - 444 / 942 / 98 / 0 / 0
     - -
     - t110
   * - 105,000
     - 17.28, 28.80
     - 24.7%
     - tree and repair
     - 915 / 433
     - 15,804 / 9,515
     - 353 / 924 / 70 / 0 / 0
     - -
     - t105
   * - 102,500
     - 14.58, 31.10
     - 28.4% (30.4% placed)
     - tree and repair
     - 743 / 374
     - 37,439 / 25,308
     - 315 / 647 / 12 / 0 / 0
     - +24.6 ps
     - p102
   * - 100,000
     - 11.88, 25.73
     - 33.3% (35.1% placed)
     - placed
     - 663 / 358
     - 23,617 / 15,544
     - -
     - +61.9 ps
     - p100b
   * - 100,000
     - 11.88, 25.73
     - 33.3%
     - tree and repair
     - 693 / 372
     - 30,546 / 21,640
     - 414 / 914 / 326 / 0 / 0
     - +20.7 ps
     - p100b
   * - 95,000
     - 6.21, 19.25
     - 51.9%
     - floorplan
     - -
     - -
     - -
     - not placed
     - h1x95

The flow's own global route (``groute-banteng``, 100 congestion iterations) cleared its overflow at 110,000 um2
in 16 minutes, against 2 minutes at 117,756 um2. At 105,000 um2 and 100,000 um2 it ran into its limit of
3,600 s. 102,500 um2 was stopped after an hour. The record of the 100,000 um2 probe of the first attempts (99,011
at 0 iterations after repair) fell to 30,546 with the early groups and the settings below, which is still three
times the 110,000 um2 figure.

110,000 um2 after global route
------------------------------

The route's repair at 110,000 um2 found 407 slew and 433 long-wire violations on the routed nets, against 236 and
266 on the present outline, and buffered 561 nets with 1,622 buffers. Legalisation then found no site for 31 of
them, four transmit port buffers of port 1 among them (DPL-0036). Run again from the same repaired database with
legalisation given a reach of 120 um across and 60 um up, the stage routed globally again in 15 minutes and then ran
into its limit of 3,600 s before the incremental route after legalisation ended. That setting is not in the flow.
110,000 um2 is therefore the smallest size that routes globally after the tree and repair, but it has not been
through detailed routing or the ECO, and by the acceptance rule it is not accepted.

What limits the smaller sizes
-----------------------------

At 100,000 um2 the committed settings failed legalisation on 187 cells: 139 of them lay on the memory stack and 36
over ports 1 and 2, nearly all buffers that global placement's repair put on the memories' pin nets. With a 21.74
um column, the rows beside the 16.72 um stack are 0.35 um wide on each side. A west channel of 6 um in place of 10
um gives the column 25.73 um, about 2.3 um of rows on each side of the stack, and the channel still holds about 219
vertical tracks for about 160 register and scan nets. Global placement then still diverged at a density of 0.45,
whose padded cells need about 97% of the band's rows; at 0.60 it converged, and the placed wire length fell from
312 to 257 (arbitrary units of the placer) with clk_1g at +61.9 ps.

What stops 100,000 um2 is the band's horizontal capacity at the memory column. The band's M2, M4 and M6 tracks
number 743 there, 672 clear of the supply straps and 504 after the flow's adjustment, with 114 more in the
transmit strip. After repair, 691 nets cross the column's centre line. Traced back through buffers, the largest
sources are 138 nets of the fabric pins, which stand at x = 195 to 251 um right over the column, 103 of the lookup
(read data leaves both sides of the stack), 99 of the time bus and 82 of the header builder. 86 to 92% of the
crossing nets join only the top's own cells. At 102,500 um2 the band gains about 120 tracks, but the worst cut moved
to x = 201 um with 743 nets, and the overflow after repair rose. The congestion maps of both after repair are
``runs/outline/attempt_4/congestion_100k_after_repair.png`` and ``congestion_102k_after_repair.png``.

At 95,000 um2 the band's rows hold about 2,218 um2, and the units that have to stand in the band need about 3,173
um2 at 80% density, so this row of partitions cannot reach the goal. The earlier attempts' placements reached
52% only by filling the band end to end.

Regions
-------

The plan held the band's units in regions derived from the pins and macros: fabric ingress and the time-of-day
counter under their pins, the lookup beside the memory column, the header builder and dispatch over the partitions
they feed and the register unit at the west end (``runs/outline/attempt_4/regions.tcl``, used only to steer
global placement). Every measure got worse.

.. list-table::
   :header-rows: 1

   * - Die (um2)
     - Regions
     - Nets per cut
     - Overflow 0 / 10
     - Placed timing
   * - 117,756
     - none
     - 701 / 352
     - 6,331 / 12
     - +37.3 ps
   * - 117,756
     - lookup reaching down the column
     - 1,757 / 998
     - 90,606 / 85,713
     - -294.9 ps, 1,308 endpoints
   * - 110,000
     - none
     - 850 / 351
     - 9,729 / 491
     - +5.9 ps
   * - 110,000
     - lookup kept in the band
     - 1,809 / 760
     - 97,648 / 89,612
     - -245.9 ps, 25 endpoints
   * - 105,000
     - lookup kept in the band
     - 1,296 / 685
     - 124,396 / 123,993
     - -258.8 ps, 104 endpoints

Without regions the placer already keeps each unit together by its connections at these sizes
(``placed_117k.png`` and ``placed_110k.png``): fabric ingress under its pins, the lookup down the column and the
register unit centre-west. The spread along the whole band that the first attempts saw came from filling a 9 um
band. The register unit fenced at the west end stretched its nets to the lookup, the memories, the time-of-day
counter and the configuration bus across ports 0 and 1, about 141 memory-write nets to the column alone, and
repair after placement then found 1,924 slew violations and added 4,182 buffers, against 69 and 107 without
regions. The flow therefore uses no regions.
