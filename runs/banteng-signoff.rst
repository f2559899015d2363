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

Closure pass
------------

The closure pass (runs/closure-pass.rst) ran ``signoff run signoff/banteng.toml -j 6 --record`` on the finished top,
beside the partition's first run. It took 56 minutes, 51 of them in drc.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  grid         7 of 7 items passed, 122 s
   FAIL  crossings    8 of 11 items passed, 176 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_register_unit.u_reg_block.irq_status[0] (clk_reg) to scan_out[35] (clk_1g). Mend the design, or list them (drafts in /var/cache/banteng-build/signoff/banteng/crossings/unlisted.toml)
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_register_unit.u_reg_block.irq_status[0] (clk_reg) to scan_out[35] (clk_1g). Mend the design, or list them (drafts in /var/cache/banteng-build/signoff/banteng/crossings/unlisted.toml)
           fail other/u_register_unit.u_reg_block.bridge_addr[2]: u_register_unit.u_reg_block.bridge_addr[2], scan_out: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 234 s
   FAIL  electrical   6 of 13 items passed, 235 s
           fail slew/func/SS: 93 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.5961 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.5957 ns (at most 0.32)
           fail slew/func/TT: 44 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.597 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.5966 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.6113 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.6109 ns (at most 0.32)
           fail slew/shift/SS: 93 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.5961 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.5957 ns (at most 0.32)
           fail slew/shift/TT: 44 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.597 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.5966 ns (at most 0.32)
           fail slew/shift/FF: 48 pins over; worst clkbuf_leaf_31_clk_reg_regs/A 0.6113 ns (at most 0.32), clkbuf_leaf_39_clk_reg_regs/A 0.6109 ns (at most 0.32)
           fail port_buffers: 302 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 297 more
   PASS  bench        16 of 16 items passed, 235 s
   FAIL  slack        41 of 42 items passed, 235 s
           fail setup/shift/SS: -0.26716 ns (at least 0), scan_en to u_port3/scan_en; 1 of 13743 endpoints miss, by 0.2672 ns in all
   PASS  corners      11 of 11 items passed, 246 s
   FAIL  clocks       14 of 16 items passed, 510 s
           fail slew/func/TT: 104.34 ps (at most 60), u_fabric_ingress.beat_user[18]/CLK; 4 of 4019 pins over
           fail slew/shift/TT: 104.34 ps (at most 60), u_fabric_ingress.beat_user[18]/CLK; 4 of 4019 pins over
   PASS  constrained  19 of 19 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  sdc          21 of 21 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  macros       15 of 15 items passed, 515 s
   PASS  routing      6 of 6 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  ir           2 of 2 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 3071 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail egress_port: no run of its own has judged this GDS; see 'signoff help levels' [open: egress_port's whole run on the same layout runs beside this one and has not passed when this one starts]
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.1776e+05 (at most 95000) [open: die_area_um2 117,756 against at most 95,000: three floorplans within 94,928 um2 at 2:1 (52.0 to 53.3%) overflowed global route by 93,370 at best, since the 9.18 um band above the partitions carries every east-west net (runs/banteng-outline.rst)]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL banteng (not signed off): 23 passed; failed: crossings, slack, clocks, electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Hold passes at every corner in both modes (+3.3 ps the least), where the clean-checkout run missed by up to
38.6 ps. Static IR drop is 0.558% at the top and 0.26% in the partition, 0.82% together against 3%. The failures and
their causes are in signoff/pending: the scan enable's band route into port 3 in shift mode, the ``clk_reg`` tree's
net into the memory column, clock-pin slew on four registers at TT, and a scan-output crossing whose chain end
moved with the placement.

Release 1.0
-----------

The release run (runs/release-1.0.rst) built the top from a clean checkout with ``make signoff TOP_THREADS=10``,
after the partition's repeated sign-off run had passed, and make ran ``signoff run signoff/banteng.toml -j 8
--record`` at b2bfa97. It took 46 minutes, most of it in drc. Fail texts are cut short here; the pending texts in
brackets are those of b2bfa97.

.. code-block:: text

   signoff 1.6d: banteng (block, asap7); logs in build/signoff/banteng
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 129 s
   OPEN  electrical   11 of 13 items passed, 130 s
           fail slew/func/SS: 6 pins over; worst place3958/Y 0.3335 ns (at most 0.32), _15335_/Y 0.3279 ns (at most 0.32) [open: slew over 0.32 ns on a few long signal nets after the ECO's reroute (trial on the closure pass's placement: 4 pins at SS, wo
           fail slew/shift/SS: 6 pins over; worst place3958/Y 0.3335 ns (at most 0.32), _15335_/Y 0.3279 ns (at most 0.32) [open: slew over 0.32 ns on a few long signal nets after the ECO's reroute (trial on the closure pass's placement: 4 pins at SS, w
   FAIL  slack        39 of 42 items passed, 133 s
           fail hold/func/FF: -0.015615 ns (at least 0), u_register_unit.u_reg_block.key_waddr[5]/QN to u_assoc_lookup.g_row[2].u_assoc_rf.u_macro/waddr_in[5]; 80 of 9713 endpoints miss, by 0.4775 ns in all
           fail hold/shift/SS: -0.000581 ns (at least 0), u_register_unit.u_reg_bridge.held_wdata[27]/QN to u_register_unit.u_reg_bridge.request_wdata[27]/D; 2 of 13739 endpoints miss, by 0.000595 ns in all
           fail hold/shift/FF: -0.015615 ns (at least 0), u_register_unit.u_reg_block.key_waddr[5]/QN to u_assoc_lookup.g_row[2].u_assoc_rf.u_macro/waddr_in[5]; 80 of 13739 endpoints miss, by 0.4775 ns in all
   PASS  corners      11 of 11 items passed, 136 s
   PASS  crossings    11 of 11 items passed, 149 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  macros       15 of 15 items passed, 281 s
   PASS  rtl          6 of 6 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 441 s
   PASS  routing      6 of 6 items passed, 480 s
   OPEN  clocks       12 of 16 items passed, 614 s
           fail port_skew/func/SS/clk_1g: 0.064294 ns (at most 0.05), u_fabric_ingress.beat_user[25]/CLK at 0.6501, mean 0.5858; 8 of 301 port registers over [open: clock-pin slew over 60 ps at TT on fabric-ingress registers placed in the memory column,
           fail slew/func/TT: 146.67 ps (at most 60), u_fabric_ingress.beat_user[25]/CLK; 8 of 4019 pins over [open: clock-pin slew over 60 ps at TT on fabric-ingress registers placed in the memory column, whose leaf net routes round the memories (trial
           fail port_skew/func/TT/clk_1g: 0.052582 ns (at most 0.05), u_fabric_ingress.beat_user[25]/CLK at 0.4901, mean 0.4375; 5 of 301 port registers over [open: clock-pin slew over 60 ps at TT on fabric-ingress registers placed in the memory column,
           fail slew/shift/TT: 146.67 ps (at most 60), u_fabric_ingress.beat_user[25]/CLK; 8 of 4019 pins over [open: clock-pin slew over 60 ps at TT on fabric-ingress registers placed in the memory column, whose leaf net routes round the memories (tria
   PASS  constrained  19 of 19 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 618 s
   PASS  sdc          21 of 21 items passed, 625 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.1776e+05 (at most 95000) [open: die_area_um2 117,756 against at most 95,000: three floorplans within 94,928 um2 at 2:1 (52.0 to 53.3%) overflowed global route by 93,370 at best, since the 9.18 um band above the partitions
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL banteng (not signed off): 25 passed; failed: slack; open: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Closure pass
     - Release 1.0
   * - crossings
     - FAIL, the scan-output entry named a moved chain end
     - PASS, the entry names the register unit
   * - Setup, shift SS
     - -267 ps, scan_en into u_port3
     - +248.5 ps, the same path
   * - Hold, func and shift FF
     - PASS, +3.3 ps at worst
     - -15.6 ps on 80 endpoints, clk_reg into the assoc_rf register files
   * - Hold, shift SS
     - PASS
     - -0.6 ps on 2 bridge endpoints
   * - Slew, SS
     - 93 pins, 0.596 ns on the clk_reg net into the memory column
     - 6 pins, 0.3335 ns at place3958/Y
   * - port_buffers
     - 302 ports with no buffer
     - PASS
   * - Clock-pin slew, TT
     - 104 ps on 4 pins
     - 146.7 ps on 8 pins, fabric-ingress registers in the memory column
   * - Port skew, clk_1g
     - PASS
     - 64.3 ps at SS and 52.6 ps at TT on the same registers, against 50
   * - levels
     - open, the partition failed
     - PASS
   * - IR drop, VDD
     - 0.558%
     - 0.452%
