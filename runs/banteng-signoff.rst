banteng sign-off
================

First whole run
---------------

``signoff run signoff/banteng.toml`` on the routed top of commit 1380854 (runs/banteng-route.rst), with the
partition's layout of its second pass, in both modes at SS, TT and FF, four jobs. It took 3,445 s, most of it in
drc (245 windows) and mutants. The configuration and pending list were those of commit 1380854, whose top rows
still described a top that stopped after its clock tree, so 16 checks show as failed on pending rows with nothing
under them. Their own items all passed.

.. code-block:: text

   PASS  design  bench  constrained  exceptions  sdc  coverage  mutants  goals  (and lock)
   passed but for a stale pending row: gatesim  size  equiv  rtl  placement  macros  grid  routing  antenna
         power  ir  drc  lvs  corners  parasitics  clocks
   OPEN  structure  crossings  slack  electrical  levels  record
   SIGNOFF FAIL banteng (not signed off)

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - Setup passes in both modes at every corner, +6.7 ps at SS. Hold misses after routing: -16.5 ps at SS (13
       endpoints), -24.2 ps at TT (37) and -26.5 ps at FF (232) in functional mode, the worst from partition
       outputs into top registers (``u_port3/cfg_rdata[0]``); in shift mode -37.5 ps at SS to -38.6 ps at FF on 14
       to 240 endpoints at the inputs of the register bridge's synchronizers, and output hold on up to 74 transmit
       outputs by at most 17 ps.
   * - electrical
     - Slew over 0.32 ns on 41 pins at SS, the worst 0.426 ns. 23 ports meet logic or a partition pin with no
       buffer (``reg_req``, ``reg_rst_n``, ``scan_en``, ``scan_in[0]`` and more).
   * - structure
     - ``reg_addr[1:0]`` unread; the interface ignores them, and the configuration now says so.
   * - crossings
     - 92 crossings unlisted: the register bridge's handshake, its held request and answer, the raw core reset into
       the partitions and a scan output. The configuration now lists them.
   * - levels
     - No run of the partition's own has judged this partition GDS.
   * - record
     - runs/signoff.csv has no banteng row.
   * - mutants, goals
     - 28 of 30 (93.3%) and 18 of 20 control mutants; 12.8 Gb/s, stamp 16 cycles with no spread.

Figures: 15,436 cells synthesized, 3,300 um\ :sup:`2` of standard cells placed at the top (22,843 cells with the
repair, tree and hold buffers), die 117,285 um\ :sup:`2`, core 115,722 um\ :sup:`2`, 321,825 um of wire, 22.5 mW in
the workload window at TT (17.0 mW of it in macros, as their views and the configuration give it; the partitions' own power is in their runs), IR drop 0.350% on VDD and 0.378% on VSS against 1%.

Second whole run, from a clean checkout
---------------------------------------

The top of ``make signoff`` on the clean checkout (runs/egress_port-signoff.rst), fast-forwarded to 46de99e
before the top's floorplan. Its netlist is identical to the first run's, and its configuration lists the bridge's
crossings and the ignored address bits. The run took 3,446 s, with four jobs.

.. code-block:: text

   PASS  size  placement  structure  crossings  grid  equiv  routing  bench  parasitics  corners  coverage  power
         macros  constrained  clocks  exceptions  sdc  gatesim  lvs  ir  rtl  mutants  drc  goals  (and lock, design)
   OPEN  electrical  slack  levels  record
   SIGNOFF OPEN banteng (not signed off): 26 passed

What stays open is as in the first run: hold after routing (13, 37 and 232 endpoints at SS, TT and FF in
functional mode, 14 to 240 in shift mode, output hold on 65 and 74 transmit outputs in shift mode at TT and FF),
slew on 41 pins and 23 ports without a buffer, the partition's own run (FAIL), and no recorded row.

Own checks and reports on the final netlists
--------------------------------------------

The same ``make signoff`` ran the project's own checks on both levels' final netlists and the sign-off runs'
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - PASS: 8 of 8 partition chains and 4 of 4 top chains shift
   * - four-state
     - PASS: 7 partition and 21 top control outputs known from 40 to 50 edges after reset release
   * - flat-timing
     - FAIL. func SS: -51.2 ps on 2 endpoints, port 3's last scan register to ``scan_out[31]`` at the west edge.
       func FF: hold -24.7 ps on 290 clk_1g endpoints and up to -9.5 ps in the divided domains, 471 in all. shift
       SS: setup -177 ps on 310 endpoints, ``scan_en`` through the partitions' enable trees. shift FF: 272 endpoints.
   * - clock-skew
     - FAIL. At SS the top's clk_1g registers see 537 to 608 ps (600 allowed), the partitions' 500 to 558 ps,
       107.9 ps across levels (100 allowed); the divided clocks reach their registers at 704 to 802 ps (700
       allowed) and crossings between them and clk_1g show 227 to 282 ps (80 allowed). At FF: 82.6 ps across
       levels, crossings up to 142.5 ps.
   * - utilization
     - FAIL: banteng 17.0% against 52%, egress_port 61.4% routed against 58% within 3 points; SLVT 3.5% and
       5.3%, within 32%
   * - idle-power-ratio
     - PASS: 8.2%, 11.9 mW idle over 144.8 mW in the workload at TT, standard cells of both levels
   * - ir-sum
     - The step failed: ``signoff`` now gives the check's figures as records, and the script read only numbers.
       Fixed, and repeated on the same reports: 0.378% + 0.238% = 0.616%, PASS against 3%.
