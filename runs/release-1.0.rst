Release 1.0 run
===============

Release 1.0 is the build of both levels from a clean checkout with ``make signoff THREADS=14 TOP_THREADS=10
SIGNOFF_ARGS=--record`` in a fresh clone, with the locked limits beside it. Every stage ran from committed files.
Two interruptions of the layout and sign-off are recorded below; neither changed an input of a stage that had
already run. The own checks' report step and a fix to the scan-shift check are described under "Own checks".

- The run started at 823c22b at 19:32. The partition's ECO stopped at its fast-corner session on
  ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'tx_tready'``: hold repair tried to buffer an input port
  whose only load was a port buffer held dont_touch. 03f153a frees the port buffers for each ECO session and
  holds them again after it, and changes only flow/lib/eco.tcl among the flow's inputs. The clone was moved to
  03f153a and make resumed at 20:41 from the ECO. The stages before it have the same inputs at both commits and
  were not run again.
- The partition's first sign-off run, started by make, failed only on its pending rows ``egress_port:clocks``
  and ``egress_port:electrical``, which named the two failures of the closure pass that this flow mends
  (``nothing fails under the pending row egress_port:clocks: remove the row``). b2bfa97 removes them, with the
  top's rows whose causes the flow had mended, and changes no flow input. The partition's sign-off run was
  repeated on the same databases at b2bfa97, and make was held before the top's sign-off run until it had
  finished, so that the top's run reads the partition's verdict of that commit.

Release 1.0 therefore stands at b2bfa97 for the sign-off configuration and at 03f153a for the flow, with the same
files under flow/, constraints/, rtl/ and scripts/ at both.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition (14 threads)
     - Top (10 threads)
   * - Synthesis
     - 74,510 cells, 1 minute
     - 15,752 cells, 1 minute (beside the partition)
   * - Floorplan and placement
     - 26 minutes
     - 6 minutes
   * - Clock tree and five repair sessions
     - 12 minutes
     - 10 minutes
   * - Global route
     - 2 minutes, no overflow, setup +9.6 ps
     - 2 minutes, no overflow, setup +14.4 ps; 12 inputs and 14 outputs buffered
   * - Detailed route
     - 18.4 minutes, 0 violations
     - 10.8 minutes, 0 violations
   * - ECO sessions and reroute
     - 16 and 19.4 minutes: 11 cells, 0 violations
     - 6.5 and 10.6 minutes: 405 cells, 0 violations
   * - Finish, GDS, views
     - 5 minutes
     - 2 minutes
   * - Sign-off run
     - 29 minutes (repeated run), SIGNOFF PASS
     - 46 minutes, SIGNOFF FAIL

.. list-table:: Hold buffers by session
   :header-rows: 1

   * - Session
     - Partition
     - Top
   * - func SS (with setup)
     - 449
     - 1,748
   * - func FF
     - 1,408
     - 2,242
   * - shift FF
     - 3
     - 678
   * - shift SS
     - 2
     - 0
   * - ECO on the routed database (all sessions, hold and slew)
     - 11
     - 405
   * - Total
     - 1,873
     - 5,073

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - ``signoff run`` (runs/LEVEL-signoff.rst)
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF FAIL, 25 pass; failed: slack; open: clocks, electrical, goals
   * - ``signoff run --release``, once, on the same databases
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF FAIL, 26 pass; failed: slack, clocks, electrical, goals

The top's ``--release`` run passed the record check that its plain run leaves unjudged, and failed the three checks
that its plain run had left open under pending rows, since the release bars count an open item as a failure.

Top misses::

    hold/func/FF      -0.015615 ns, u_register_unit.u_reg_block.key_waddr[5]/QN to
                      u_assoc_lookup.g_row[2].u_assoc_rf.u_macro/waddr_in[5]; 80 of 9713 endpoints miss
    hold/shift/SS     -0.000581 ns, u_register_unit.u_reg_bridge.held_wdata[27]/QN to
                      u_register_unit.u_reg_bridge.request_wdata[27]/D; 2 of 13739 endpoints miss
    slew/func/TT      146.67 ps (at most 60), u_fabric_ingress.beat_user[25]/CLK; 8 of 4019 pins over
    port_skew/func/SS/clk_1g  0.064294 ns (at most 0.05); 8 of 301 port registers over
    slew/func/SS      6 pins over; worst place3958/Y 0.3335 ns (at most 0.32)
    die_area_um2      1.1776e+05 (at most 95000)

The worst hold path's write clock runs from ``clkbuf_1_1__f_clk_reg`` over a 97 fF net to three register files,
arriving at 0.221 ns of slew with 98 ps of wire delay at FF. The ECO's fast-corner session passed these paths, so
the ECO's timing of that net differs from the sign-off's; the difference was not traced further. The slow clock
pins and the port skew belong to fabric-ingress registers that the placer put between the memories of the column,
whose leaf net detours round them (doc/images/banteng_final.png shows the blue cells in the column).


Own checks
----------

make ran the scan-shift and four-state checks after both sign-off runs. The partition's scan-shift trace then
failed on 2 of 8 chains, because the chain file named 32 registers that the finish stage had renamed to
``NAME_q`` (``MISS chain 5 position 1034: cfg_rdata[14] is not in the netlist``); c157305 traces such a register
under its new name, and the check was run again at that commit. make's report step, which runs its sessions one
after another, was stopped in its second flat session, and ``make -k -j 5 signoff-reports REPORT_THREADS=2`` ran
them all at c157305 on the same netlists and parasitics. The hand-off views and their read-back followed
(runs/handoff.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``scan-shift-egress_port``, ``scan-shift-banteng``
     - PASS
     - 8 of 8 and 4 of 4 chains, no mismatch in 512 compared cycles
   * - ``four-state-egress_port``, ``four-state-banteng``
     - PASS
     - 7 and 21 control outputs known after release
   * - ``stamp-latency``
     - PASS
     - 16 cycles in all 636 stamps of 40 gate-level runs
   * - ``stamp-offset``
     - figure
     - 15.934 to 15.938 ns at SS, 15.964 to 15.968 at TT, 15.978 to 15.982 at FF; 3.8 ps across ports at most
   * - ``idle-power-ratio``
     - PASS
     - 10.5% at SS (12.54 over 118.94 mW), 8.4% at TT, 8.3% at FF
   * - ``ir-sum``
     - PASS
     - 0.767%
   * - ``utilization``
     - FAIL
     - partition 61.2% routed against 58% within 3 points, top 17.1%; SLVT 5.4% and 3.9%
   * - ``clock-skew``
     - FAIL
     - SS: clk_1g insertion 661.9 ps, across levels 116.9 ps; FF: across levels 109.6 ps; crossings 51.2 ps at most
   * - ``flat-timing``
     - FAIL
     - func SS -283.2 ps on 5 endpoints; shift SS -293.6 ps on 1,354; func and shift FF hold -15.6 ps on 79
   * - ``handoff-check``
     - FAIL
     - abstracts pass; model outside tolerance on 1,347 of 1,494 figures at SS
   * - ``handoff-check-fails``, own failing cases
     - PASS
     - the broken arc and the renamed pin are rejected

Flat timing's shift miss is the same path that the top's sign-off run passes at +248.5 ps: ``scan_en`` from the top
into port 3's enable tree. Sign-off times the partition by its view, which has no wire parasitics (runs/handoff.rst),
and the top's repair met the path against that view. The func SS miss is the scan input ``scan_in[19]``, which
reaches port 2 over a 77.7 fF wire of the top; its first cell in the partition reads 879 ps with that wire.
