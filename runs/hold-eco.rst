Hold ECO on the routed database
===============================

The ECO stage (``make eco-LEVEL``, flow/lib/eco.tcl) takes ``routed.odb`` and writes ``eco.odb``, which
``finish.tcl`` now reads in place of ``routed.odb``, so the chain is groute, routed, eco, final. It runs one
OpenROAD session for each corner and mode that sign-off times: SS, FF, FF shift, SS shift, TT and TT shift,
each with hold repair, and then SS once more with setup repair (only where setup fails) and hold. A last session
routes. Runs were made in a scratch copy on four threads, from the routed databases of the clean build, and
judged by ``signoff run signoff/LEVEL.toml --only timing -j 4``.

Cause
-----

The earlier stage found 317 hold endpoints at SS on the top where sign-off finds 13, because it never
annotated the timer. ``extract_parasitics`` fills the database's RC network only, and the timer reads it
after ``write_spef`` and ``read_spef``. The stage therefore repaired with no wire parasitics at all. The same
holds for the closing report in ``finish.tcl``: on the ECO's own final.odb it still reads -72 ps of hold on
``clk_1g``, where sign-off reads +1.3 ps. With the SPEF read, the first ECO session reads sign-off's figures to the digit:

::

    clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing
    clk_1g        6.67455          0.0 -16.516289          0     (eco_slow.before.rpt, top, SS)
    clk_1g       3.331224          0.0 -11.022017          0     (eco_slow.before.rpt, egress_port, SS)


The earlier stage also legalised with every cell free, so detailed placement moved neighbours of the new
buffers and 1,799 nets lost their routes. The incremental global route could not restore their guides
(GRT-0304), and the detailed router crashed.

Fix
---

Each session extracts the routed nets, reads the SPEF before and after the SDC, and takes a placement
estimate for nets that have no wires yet (those of cells added in earlier sessions). Hold repair keeps a
margin of 5 ps and guards setup. Cells that were already placed are LOCKED around ``detailed_placement`` and
PLACED again after it, so only new and resized cells move. Nets whose pins changed, and every net of a new,
resized or moved cell, lose their wires and get new guides from ``global_route -start_incremental`` and
``-end_incremental``. The detailed router runs once, after all sessions, and the last session logs the totals.

Two things did not work as planned and changed the stage:

- Resumed on the routed top, with only the 46 nets of the first session released, the detailed router
  reported ``checkConnectivity break`` on 1,370 untouched nets after its first iteration and then crashed
  (segmentation fault). The routed databases were written without the router's guide updates (DRT-0245,
  "skipped writing guide updates to database"), so on those nets the wires leave the stored guides. The route
  session therefore removes every net's wires and routes again from the stored guides. A retry that releases
  the nets of a DRT-1231 stop has nothing left to do after that, and is not part of the stage.
- With buffers alone, shift-mode hold at the top's transmit outputs took 193 cells in the transmit strip.
  The incremental global route then overflowed (GRT-0115) and led the guides of several transmit nets across
  ``u_port3``, which left 136 route violations after ten iterations (111 shorts against the partition and the
  supply straps on M6, 20 cut-spacing, 5 metal-spacing). The sessions now free the kit's hold cells
  (HB*xp67), and the same session needed 112 of them, with no overflow. These cells are slow at SS. On the
  top the FF session cost SS setup on two endpoints (-37.7 ps at ``u_fabric_ingress.fab_tready``), and on the
  partition on four (-46.6 ps). The closing SS session took both back with threshold swaps (three and four
  cells), to +7.7 ps and +3.3 ps.

Results
-------

Top (``banteng``), sign-off run /var/cache/eco-signoff/banteng-1 on final.odb built from eco.odb:

::

    [INFO FLW-0072] eco route took 1066 s
    [INFO FLW-0073] eco: 633 buffers added, 1270 nets changed, 24444 nets routed, 0 route violations


.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - After
   * - Setup, func SS
     - +6.7
     - +4.8
   * - Hold, func SS
     - -16.5
     - +27.8
   * - Hold, func TT
     - -24.2
     - +15.9
   * - Hold, func FF
     - -26.5
     - +3.8
   * - Hold, shift SS
     - -37.5
     - +27.8
   * - Hold, shift TT
     - -39.6
     - +14.4
   * - Hold, shift FF
     - -38.6
     - +1.3
   * - Route violations
     - 0
     - 0


All 42 items of the slack check pass. The check still fails only because the pending row ``banteng:slack`` now
covers nothing and has to be removed. The seven repair sessions took 5.5 minutes in all and the route 18
minutes. Every added cell is an HB4xp67, except one BUFx4.

For the partition (``egress_port``) the sessions ran in full (2.3 minutes each), but the route did not. The
figures below come from the sessions' own reports. Routed nets use the extracted parasitics, and the 22 new
nets use a placement estimate. The "before" figures equal sign-off's, and the SS "after" figure comes from the
closing SS session.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before
     - After the sessions
   * - Setup, func SS
     - +3.3
     - +3.3
   * - Hold, func SS
     - -11.0
     - +18.3
   * - Hold, func FF
     - -4.3 (-1.6 after the SS session)
     - +5.2
   * - Hold, func TT
     - -6.6
     - +10.5, before its own session
   * - Hold, shift FF, SS, TT
     - -1.4, -2.6, -2.0
     - +5.5, +24.7, +14.8, before their sessions
   * - Cells added
     - 
     - 11 (3 at SS, 8 at FF), 22 nets, then 4 swaps for setup


The route session was stopped 5.5 minutes in, to free the machine. No eco.odb, final.odb or sign-off run exists for the partition.

Open points and what was not checked
------------------------------------

- The partition still needs its route session, then final.odb and a sign-off run. The routed sessions'
  database is /var/cache/eco-build/egress_port/eco_last.odb. Because every net is routed again, this costs
  about as much as the partition's first detailed route (36 minutes on ten threads), for 22 changed nets.
  Writing the routed databases with ``detailed_route -save_guide_updates`` in droute.tcl should let a later
  ECO keep untouched wires. This was not tried.
- The partition's routed database from the clean build had 38 route violations at the banks' pin edges. A
  route of ten iterations is likely to leave them, so the partition is not expected to reach 0 on that
  database.
- After the full reroute of the top, the FF slew check newly fails on 10 of the 77 loads of ``net3031`` (BUFx8
  ``place3031``), by at most 3 ps over 0.32 ns. The SS slew misses went from 41 to 39 pins. Both fall under
  the existing pending row for ``electrical``.
- The closing report of ``finish.tcl`` extracts but never reads the SPEF, so ``final_slack.rpt`` times without
  wire parasitics and should not be trusted.
- Only the timing group of sign-off was run on the top. Routing, DRC, LVS, antennas, power and the rest were
  not run on the new layout, and flat timing across both levels was not run.
- After the runs above, a small procedure in eco.tcl was folded into the session code and the totals line
  was reworded. The revised script was run once more for one hold session on the top (FF, from routed.odb),
  which worked. Its route session was not run again.
