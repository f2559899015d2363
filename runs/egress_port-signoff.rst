egress_port sign-off runs
=========================

First whole run
---------------

``signoff run signoff/egress_port.toml -j 12`` on the partition finished at commit f641465 (routed with ten
detailed-route iterations, filled, streamed out; hold not yet repaired on the routed database). It took 925 s.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   FAIL  antenna      0 of 1 items passed, 28 s
   PASS  bench        6 of 6 items passed, 36 s
   FAIL  placement    4 of 5 items passed, 46 s
   PASS  size         2 of 2 items passed, 59 s
   OPEN  structure    4 of 6 items passed, 61 s
   FAIL  grid         7 of 8 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 75 s
   FAIL  macros       7 of 8 items passed, 105 s
   OPEN  crossings    2 of 4 items passed, 150 s
   OPEN  electrical   6 of 13 items passed, 196 s
   FAIL  parasitics   3 of 4 items passed, 200 s
   FAIL  corners      11 of 12 items passed, 204 s
   OPEN  slack        41 of 48 items passed, 209 s
   OPEN  equiv        4 of 6 items passed, 326 s
   OPEN  rtl          3 of 6 items passed, 342 s
   OPEN  lvs          6 of 7 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 541 s
   OPEN  clocks       9 of 13 items passed, 541 s
   PASS  sdc          20 of 20 items passed, 541 s
   FAIL  gatesim      6 of 7 items passed, 614 s
   FAIL  drc          3 of 4 items passed, 683 s
   FAIL  mutants      1 of 2 items passed, 717 s
   FAIL  power        3 of 4 items passed, 729 s
   FAIL  ir           2 of 3 items passed, 847 s
   OPEN  routing      4 of 8 items passed, 925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_power_window_start_ns=8182 bench_power_window_end_ns=15246 bench_block_gbps=12.8 bench_stamp_cycles=
   SIGNOFF FAIL egress_port (not signed off): 8 passed; failed: mutants, gatesim, placement, macros, grid, antenna, po

The failures under "failed" other than mutants are all pending rows that the run found nothing under: those checks
passed (gatesim, placement, macros, grid, antenna, power, ir, drc, corners, parasitics). What failed or stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - mutants
     - 25 of 30 caught, 83.3% against 85%. Survivors: ``difference_previous[19]`` of the stamp unit stuck at 0,
       bit 7 of the cleared keep constant in the transmit port, the clk_500 reset synchronizer's first stage stuck at
       1, ``word_pending`` stuck at 0 in the frame store's ingress activity, and ``frame_cut`` stuck at 0 in the
       discard count. None has a better test yet.
   * - routing, lvs
     - 37 route violations at the banks' pin edges: 23 shorts of wires with the bank's outline and 12 net-to-net
       shorts on M5, 2 spacing errors against VSS on M4. lvs traces 11 of the shorts between neighbouring
       ``bank_read_data`` nets.
   * - slack
     - Setup -25 ps at SS, 22 of 22,956 endpoints (the transmit FIFO's read address into ``tx_tdata``). Hold -18 ps
       at SS, -15 ps at TT, -12 ps at FF, 6 endpoints at most, all from ``scan_in[3]`` into a scan input.
   * - clocks
     - The divider's two clock registers hang on the root net with no tree between, and see 84.6 ps of clock slew
       against 60 ps.
   * - electrical
     - Slew over 0.32 ns on 14 pins at SS and 34 at FF, the worst 0.333 ns.
   * - equiv, rtl, structure, crossings
     - The stitched scan chains, the lockup latches, the unread first keep bit and the raw reset's synchronizer were
       not yet listed in the configuration (scan outputs and 11,398 next states differed; two latches and
       ``ing_keep[0]`` unlisted; the reset crossing unlisted). rtl also found the banks' clock pins different from
       the RTL, which has not been analysed yet.

Figures: 74,316 cells synthesized, die 21,069 um\ :sup:`2`, core 20,406 um\ :sup:`2`, cells 11,130 um\ :sup:`2`,
434,890 um of wire, 24.95 mW in the workload window. drc ran the kit's deck on 47 of 231 windows; 18,047 markers lie
in 15 rules that stock blocks break too and are not judged.

Second whole run
----------------

The same layout, with the scan insertion, the lockup latches, the unread keep bit and the raw reset's crossing listed
in the configuration (commit 4423c36), run with ``--record``. It took 1,001 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        6 of 6 items passed, 40 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 60 s
   FAIL  structure    7 of 8 items passed, 70 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  macros       7 of 7 items passed, 126 s
   FAIL  crossings    5 of 6 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 266 s
   OPEN  electrical   6 of 13 items passed, 268 s
   OPEN  slack        41 of 48 items passed, 273 s
   PASS  corners      11 of 11 items passed, 273 s
   FAIL  equiv        6 of 7 items passed, 281 s
   OPEN  lvs          6 of 7 items passed, 378 s
   OPEN  mutants      1 of 2 items passed, 398 s
   PASS  exceptions   3 of 3 items passed, 649 s
   OPEN  clocks       9 of 13 items passed, 650 s
   PASS  constrained  19 of 19 items passed, 650 s
   PASS  sdc          20 of 20 items passed, 650 s
   PASS  gatesim      6 of 6 items passed, 652 s
   PASS  drc          3 of 3 items passed, 745 s
   PASS  power        3 of 3 items passed, 798 s
   OPEN  rtl          5 of 6 items passed, 814 s
   PASS  ir           2 of 2 items passed, 918 s
   OPEN  routing      4 of 8 items passed, 1001 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL egress_port (not signed off): 17 passed; failed: equiv, structure, crossings, record; open: mutants, r

structure, crossings and equiv now pass; they show as failed only because their pending rows were still in place,
and record because the run wrote runs/signoff.csv, whose row is committed. equiv holds the final netlist to the
synthesized one with ``scan_en`` at 0. The rtl check now compares the registers and finds 3,139 of 11,548 next
states different from the RTL (``tx_tdata`` first), which has not been analysed. IR drop is 0.224% on VDD and 0.219%
on VSS against 2%, static, fed over the 48 pin shapes of each rail on M6. The rest is as in the first run.

Third whole run, from a clean checkout
--------------------------------------

``make signoff`` on a clean checkout of commit 568a883 (six threads), brought to 31b94d9 before its finish stage,
so that the partition's layout is that of 31b94d9. It rebuilt the partition from synthesis to GDS and ran the
whole configuration in 1,520 s, with the pending list of that commit.

.. code-block:: text

   PASS  size  structure  placement  crossings  equiv  grid  bench  coverage  parasitics  corners  macros  power
         ir  exceptions  constrained  sdc  gatesim  drc  mutants  (and lock, design)
   OPEN  lvs  electrical  slack  routing  rtl
   FAIL  clocks (a pending row with nothing under it)  record (setup slack +3.3 ps against the recorded -25 ps)
   SIGNOFF FAIL egress_port (not signed off): 21 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - Setup passes at every corner and mode, +3.3 ps at SS (the transmit FIFO's write address into its storage).
       Hold misses by 11 ps at SS on 2 of 22,956 endpoints, ``scan_in[3]`` into a scan input.
   * - clocks
     - Passes but for the stale pending row: the divider's clock buffer brought the clock slew at its registers
       under 60 ps.
   * - mutants
     - 28 of 30 (93.3%) and 17 of 20 control mutants (85%). Survivors 17 and 19 as in runs/mutant-survivors.rst;
       control survivors 101, 108 and 109 not analysed.
   * - electrical
     - Slew over 0.32 ns on 22 pins at SS and 63 at FF, the worst 0.333 ns (0.362 ns at FF). ``rst_n`` and
       ``scan_in[1]`` to ``scan_in[3]`` meet their flops with no buffer, as they did at placement.
   * - routing, lvs
     - 38 violations at the banks' pin edges (27 M4 shorts with the bank outline, 6 M5 and 1 M6 net shorts, 3
       spacing, 1 end-of-line); lvs traces 7 of them. The banks stand at y 164.010 um, off the 48 nm M4 grid, so
       their pins lie off the tracks (DRT-0419 on 278 pins), which the top's memories showed too.
   * - rtl
     - Unchanged: 3,073 transmit FIFO storage bits unmatched, 53 GHASH accumulator bits undecided, 66 registers
       that read or merge with them. All 110 outputs are proved equal to the RTL.

Figures: 74,316 cells synthesized, 11,125 um\ :sup:`2` of cells, 436,107 um of wire, 24.97 mW in the workload window
(6.58 mW of it clock), IR drop 0.216% on VDD and 0.238% on VSS. drc ran the kit's deck on 47 of 231 windows.

Fourth whole run, banks on the M4 grid
--------------------------------------

The scratch partition of commit 2e673b6 (runs/egress_port-route.rst), run whole on a checkout of that commit with
the pending list of its time, in 1,641 s with four jobs.

.. code-block:: text

   PASS  size  structure  equiv  placement  grid  crossings  macros  parasitics  corners  bench  coverage  power
         exceptions  constrained  clocks  sdc  gatesim  ir  drc  mutants  (and lock, design)
   passed but for a stale pending row: lvs  routing
   OPEN  electrical  slack  rtl  record
   SIGNOFF FAIL egress_port (not signed off): 22 passed

Routing and lvs now pass. Slew passes. What stays open: setup -1.7 ps at SS on one endpoint (the transmit FIFO's
read address into ``tx_tdata[16]``), hold -1.6 ps at SS, -1.1 ps at TT and -6.1 ps at FF on one scan input each,
``rst_n`` and ``scan_in[2]`` without a buffer, rtl as before, and the record. With the pending list of commit
8b1c8d2 the same findings give SIGNOFF OPEN.

Closure pass
------------

The closure pass (runs/closure-pass.rst) ran ``signoff run signoff/egress_port.toml -j 6 --record`` on the finished
partition. It took 22 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  crossings    5 of 5 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  macros       7 of 7 items passed, 443 s
   FAIL  electrical   7 of 13 items passed, 569 s
           fail slew/func/SS: 21 pins over; worst _084318_/A2 0.3267 ns (at most 0.32), _084317_/B 0.3266 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst _084318_/A2 0.3248 ns (at most 0.32), _084317_/B 0.3248 ns (at most 0.32)
           fail slew/func/FF: 33 pins over; worst _084318_/A2 0.3375 ns (at most 0.32), _084317_/B 0.3374 ns (at most 0.32)
           fail slew/shift/SS: 21 pins over; worst _084318_/A2 0.3267 ns (at most 0.32), _084317_/B 0.3266 ns (at most 0.32)
           fail slew/shift/TT: 12 pins over; worst _084318_/A2 0.3248 ns (at most 0.32), _084317_/B 0.3248 ns (at most 0.32)
           fail slew/shift/FF: 33 pins over; worst _084318_/A2 0.3375 ns (at most 0.32), _084317_/B 0.3374 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 574 s
           fail SS: 32 of 76982 loaded nets have no or partial parasitics (unrouted or open?): cfg_rdata[7], cfg_rdata[10], cfg_rdata[17], cfg_rdata[30], cfg_rdata[29] and 27 more
           fail TT: 32 of 76982 loaded nets have no or partial parasitics (unrouted or open?): cfg_rdata[7], cfg_rdata[10], cfg_rdata[17], cfg_rdata[30], cfg_rdata[29] and 27 more
           fail FF: 32 of 76982 loaded nets have no or partial parasitics (unrouted or open?): cfg_rdata[7], cfg_rdata[10], cfg_rdata[17], cfg_rdata[30], cfg_rdata[29] and 27 more
   PASS  slack        48 of 48 items passed, 576 s
   PASS  corners      11 of 11 items passed, 576 s
   PASS  exceptions   3 of 3 items passed, 1000 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  constrained  19 of 19 items passed, 1002 s
   FAIL  clocks       9 of 13 items passed, 1002 s
           fail tree/func: clk_1g: drives 2 registers with no tree between
           fail slew/func/TT: 61.673 ps (at most 60), u_divider.clock_count[0]/CLK; 2 of 11543 pins over
           fail tree/shift: clk_1g: drives 2 registers with no tree between
           fail slew/shift/TT: 61.673 ps (at most 60), u_divider.clock_count[0]/CLK; 2 of 11543 pins over
   PASS  sdc          20 of 20 items passed, 1002 s
   ERROR power        0 of 1 items passed, 1100 s
           error run: the parasitics do not fit the layout (pin cfg_rdata[29]:8 not found); see /var/cache/banteng-build/signoff/egress_port/power/power.log
   ERROR ir           0 of 1 items passed, 1100 s
           error run: the parasitics do not fit the layout (pin cfg_rdata[29]:8 not found); see /var/cache/banteng-build/signoff/egress_port/power/power.log
   PASS  gatesim      8 of 8 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 1313 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL egress_port (not signed off): 23 passed; failed: power, ir, parasitics, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's power, ir and parasitics checks stopped on 32 output nets: the register that drives
``cfg_rdata[7]`` was named ``cfg_rdata[7]`` by the synthesis that keeps register names, so the net's parasitic
nodes (``cfg_rdata[7]:12``) read as the register's pins. Finish now renames such a register (``cfg_rdata[7]_q``).
A second run on the same ECO database, finished with that step in a scratch checkout, gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  bench        7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 127 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  crossings    5 of 5 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 523 s
   PASS  macros       7 of 7 items passed, 576 s
   FAIL  electrical   7 of 13 items passed, 726 s
           fail slew/func/SS: 21 pins over; worst _084318_/A2 0.3267 ns (at most 0.32), _084317_/B 0.3266 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst _084318_/A2 0.3248 ns (at most 0.32), _084317_/B 0.3248 ns (at most 0.32)
           fail slew/func/FF: 33 pins over; worst _084318_/A2 0.3375 ns (at most 0.32), _084317_/B 0.3374 ns (at most 0.32)
           fail slew/shift/SS: 21 pins over; worst _084318_/A2 0.3267 ns (at most 0.32), _084317_/B 0.3266 ns (at most 0.32)
           fail slew/shift/TT: 12 pins over; worst _084318_/A2 0.3248 ns (at most 0.32), _084317_/B 0.3248 ns (at most 0.32)
           fail slew/shift/FF: 33 pins over; worst _084318_/A2 0.3375 ns (at most 0.32), _084317_/B 0.3374 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  corners      11 of 11 items passed, 737 s
   PASS  slack        48 of 48 items passed, 738 s
   PASS  rtl          6 of 6 items passed, 743 s
   PASS  power        3 of 3 items passed, 782 s
   PASS  gatesim      8 of 8 items passed, 812 s
   PASS  exceptions   3 of 3 items passed, 1170 s
   PASS  constrained  19 of 19 items passed, 1171 s
   FAIL  clocks       9 of 13 items passed, 1172 s
           fail tree/func: clk_1g: drives 2 registers with no tree between
           fail slew/func/TT: 61.673 ps (at most 60), u_divider.clock_count[0]/CLK; 2 of 11543 pins over
           fail tree/shift: clk_1g: drives 2 registers with no tree between
           fail slew/shift/TT: 61.673 ps (at most 60), u_divider.clock_count[0]/CLK; 2 of 11543 pins over
   PASS  sdc          20 of 20 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  routing      6 of 6 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1431 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL egress_port (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0
-----------

The release run (runs/release-1.0.rst) built the partition from a clean checkout with ``make signoff THREADS=14``.
Its first sign-off run, started by make, passed every check and failed only on the pending rows
``egress_port:clocks`` and ``egress_port:electrical``, which had named the closure pass's two failures (``nothing
fails under the pending row ...: remove the row``). With both rows removed (b2bfa97), the same command on the same
databases, ``signoff run signoff/egress_port.toml -j 4 --record``, gave SIGNOFF PASS in 29 minutes:

.. code-block:: text

   signoff 1.6d: egress_port (block, asap7); logs in build/signoff/egress_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  bench        7 of 7 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  crossings    5 of 5 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  macros       7 of 7 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 701 s
   PASS  parasitics   3 of 3 items passed, 944 s
   PASS  electrical   13 of 13 items passed, 944 s
   PASS  slack        48 of 48 items passed, 946 s
   PASS  corners      11 of 11 items passed, 946 s
   PASS  power        3 of 3 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  exceptions   3 of 3 items passed, 1278 s
   PASS  constrained  19 of 19 items passed, 1278 s
   PASS  clocks       13 of 13 items passed, 1278 s
   PASS  sdc          20 of 20 items passed, 1278 s
   PASS  routing      6 of 6 items passed, 1305 s
   PASS  gatesim      8 of 8 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 1733 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egress_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Closure pass
     - Release 1.0
   * - Worst slew, SS
     - 0.3267 ns, 21 pins over
     - 0.2979 ns, none over
   * - Worst clock-pin slew, TT
     - 61.7 ps (divider registers)
     - 34.4 ps
   * - Setup, worst (func SS)
     - +10.0 ps
     - +4.9 ps
   * - Hold, worst (func FF)
     - +4.8 ps
     - +4.9 ps
   * - IR drop, VDD
     - 0.26%
     - 0.315%
   * - Power, workload at TT
     - 25.2 mW
     - 25.25 mW
   * - Die
     - 21,141 um2
     - 21,141 um2
