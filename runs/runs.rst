Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bench, first integration
     - 4813941
     - banteng
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-throughput.rst
   * - mutant check, Yosys-read design
     - 4813941
     - banteng
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - yosys-read-mismatch.rst
   * - mutant check
     - 49fcd5d
     - banteng
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - mutant-survivors.rst
   * - place, ABC target 700 ps
     - a69b360 (flow before commit)
     - egress_port
     - global placement
     - -154 (clk_1g)
     - -12,248
     - -8.7
     - not routed
     - not run
     - 10,920 (synthesis)
     - egress_port-place.rst
   * - place
     - a69b360
     - egress_port
     - global placement
     - -26 (clk_1g)
     - -396
     - -8.7
     - not routed
     - not run
     - 11,837 (placed)
     - egress_port-place.rst
   * - CI, clean checkout, empty HOME
     - 2f80962
     - both
     - global placement (egress_port), synthesis (banteng)
     - -26 (clk_1g)
     - -396
     - -8.7
     - not routed
     - not run
     - 11,837 (placed)
     - 26 minutes, exit 0; mutants PASS with four survivors
   * - place and global route, by hand
     - 4b51d12
     - banteng
     - global route
     - -1,219 (clk_1g, placed)
     - -698,800
     - -8.6
     - 84,086
     - not run
     - 3,553 (own cells, placed)
     - banteng-place.rst
   * - CI, clean checkout, empty HOME
     - 4b51d12
     - both
     - global placement (egress_port), synthesis (banteng)
     - +23 (clk_1g)
     - 0
     - -8.7
     - not routed
     - not run
     - 11,813 (placed)
     - 24 minutes, exit 0; egress_port-place.rst
   * - CI, clean checkout, empty HOME
     - 191fa8a
     - both
     - global placement (egress_port), synthesis (banteng)
     - +0.4 (clk_1g)
     - 0
     - -8.7
     - not routed
     - not run
     - placed at 58%
     - exit 0; mutants PASS with four survivors; the tkeep change moved placement, so clk_1g margin is placement noise
   * - clock tree, repair, global route, by stage
     - a1f58c1
     - egress_port
     - global route
     - -21.9 (clk_1g, global-route parasitics)
     - -674
     - -3.8
     - 0
     - not run
     - 12,610 (62%, after repair)
     - egress_port-route.rst
   * - detailed route, 64 iterations
     - a1f58c1
     - egress_port
     - detailed route, stopped by its three-hour limit
     - 
     - 
     - 
     - 
     - 34 (last iteration)
     - 
     - egress_port-route.rst
   * - lookup pipeline and second floorplan, scratch build
     - 3af670e
     - banteng
     - global route
     - +105.5 (clk_1g, placed)
     - 0
     - -8.6
     - 0
     - not run
     - 
     - banteng-place.rst
   * - mutant check
     - 3af670e
     - banteng
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - mutant-survivors.rst
   * - place and clock tree
     - f5cdd98
     - banteng
     - clock tree, repair stopped
     - -57 (clk_1g, after repair)
     - -120
     - -405
     - not routed
     - not run
     - 
     - banteng-cts.rst
   * - detailed route (ten iterations), fill, stream-out
     - f641465
     - egress_port
     - GDS
     - +71.7 (clk_1g, extracted)
     - 0
     - -77.9 (flow's extraction)
     - 0
     - 37 (route)
     - 11,130 (cells), die 21,069
     - egress_port-route.rst
   * - whole sign-off run
     - f641465
     - egress_port
     - sign-off
     - -25 (setup, SS)
     - -105
     - -18.5
     - 0
     - 37 route violations; deck clean on 47 windows
     - 11,130
     - egress_port-signoff.rst
   * - whole sign-off run, recorded
     - 4423c36
     - egress_port
     - sign-off
     - -25 (setup, SS)
     - -105
     - -18.5
     - 0
     - 37 route violations; deck clean on 47 windows
     - 11,130
     - egress_port-signoff.rst, signoff.csv
   * - second pass to GDS (divider clock buffer, repair at global route)
     - 568a883
     - egress_port
     - GDS
     - +71.7 (clk_1g, extracted)
     - 0
     - -66 (flow's extraction)
     - 0
     - 38 (route)
     - 12,605 (cells), die 21,069
     - egress_port-route.rst
   * - whole sign-off run, clean checkout (make signoff)
     - 31b94d9
     - egress_port
     - sign-off
     - +3.3 (setup, SS)
     - 0
     - -11.0
     - 0
     - 38 route violations; deck clean on 47 windows
     - 11,125
     - egress_port-signoff.rst
   * - balanced tree, 56 um column, routed
     - 1380854
     - banteng
     - GDS
     - +137.5 (clk_1g, extracted)
     - 0
     - -72 (flow's extraction)
     - 0
     - 0 (route)
     - 5,509 own cells and memories; die 117,287
     - banteng-cts.rst, banteng-route.rst
   * - port buffers on every port
     - b8741ff
     - banteng
     - global route
     - 
     - 
     - 
     - 1,051 (M2, M4)
     - not run
     - 
     - banteng-route.rst
   * - whole sign-off run, clean checkout (make signoff)
     - 46de99e
     - banteng
     - sign-off
     - +6.7 (setup, SS)
     - 0
     - -16.5 (SS), -26.5 (FF), -38.6 (shift)
     - 0
     - route clean; deck clean
     - 3,300 (standard cells), die 117,285
     - banteng-signoff.rst
   * - third pass, banks on the M4 grid (scratch)
     - 2e673b6
     - egress_port
     - GDS
     - +64.7 (clk_1g, extracted)
     - 0
     - -59 (flow's extraction)
     - 0
     - 0 (route)
     - 12,627 (instances), die 21,069
     - egress_port-route.rst
   * - whole sign-off run, banks on the M4 grid
     - 2e673b6
     - egress_port
     - sign-off
     - -1.7 (setup, SS)
     - -1.7
     - -6.1 (FF)
     - 0
     - route clean; deck clean on 47 windows
     - 12,627 (instances)
     - egress_port-signoff.rst
   * - partition clock tree study (tree stage only, banks-on-grid placement)
     - 5a6cbd0
     - egress_port
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - egress_port-clock.rst
   * - rtl check on the renamed synthesis (scratch)
     - 91fa2af
     - egress_port
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 11,021 (synthesis)
     - egress_port-rtl.rst
   * - three top floorplans within 95,000 um2 (scratch)
     - f4238d6
     - banteng
     - global route
     - -504.7 (A, placed)
     - -521.3
     - -8.6
     - 93,370 (A, best)
     - not run
     - die 94,928
     - banteng-outline.rst
   * - hold ECO on the clean-checkout databases (scratch)
     - 5bd25bc
     - banteng
     - sign-off timing
     - +4.8 (SS)
     - 0
     - +1.3 (shift FF)
     - 
     - 0 (route)
     - 
     - hold-eco.rst
   * - closure pass
     - 6ed636f
     - egress_port
     - sign-off
     - +9.4 (SS, before ECO)
     - 0
     - PASS
     - 0
     - 0 (route); drc pass
     - die 21,141
     - closure-pass.rst
   * - closure pass
     - 6ed636f
     - banteng
     - sign-off
     - -267 (shift SS, scan_en)
     - -267
     - PASS
     - 0
     - 0 (route)
     - die 117,756
     - closure-pass.rst
   * - release 1.0
     - 03f153a, b2bfa97
     - egress_port
     - sign-off, SIGNOFF PASS
     - +4.9 (SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (route); drc pass
     - die 21,141
     - release-1.0.rst
   * - release 1.0
     - 03f153a, b2bfa97
     - banteng
     - sign-off, SIGNOFF FAIL
     - +21.5 (SS)
     - 0
     - -15.6 (FF, 80 endpoints)
     - 0
     - 0 (route); drc pass
     - die 117,756
     - release-1.0.rst
   * - hand-off read-back, closure pass views
     - f7336d1
     - banteng
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - partition trial, views, scan_en tree, memory clocks, port buffers
     - 4a2f9ae
     - egress_port
     - sign-off, SIGNOFF PASS
     - +0.4 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 (route); drc pass
     - die 21,141
     - boundary-and-clock-trials.rst
   * - top trial B, on the release partition
     - af77fb1
     - banteng
     - sign-off, SIGNOFF FAIL (record); open slack, clocks, electrical, goals
     - -1.2 (SS, 1 endpoint)
     - -1.2
     - +0.7 (flat FF)
     - 0
     - 0 (route); drc pass
     - die 117,756
     - boundary-and-clock-trials.rst
   * - hold census, release 1.0 databases
     - e13eec9
     - both
     - census
     - 
     - 
     - 
     - 
     - 
     - 
     - hold-census.rst
   * - release 1.1 attempt 1, clean checkout
     - a15b696
     - egress_port
     - sign-off, SIGNOFF FAIL (electrical: slew 0.3256 ns at FF on 12 pins)
     - +7.2 (SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0 (route); drc pass
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 1, clean checkout
     - a15b696
     - banteng
     - stopped in the shift check after placement (RSZ-3006)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.1.rst
   * - top trials C and D, clock balance at the tree stage
     - a15b696 with the trial's change
     - banteng
     - global route
     - -36.1 and -40.9 (SS, global route)
     - 
     - -73.7 (trial D)
     - 0
     - 
     - 
     - clock-rebalance-trials.rst
   * - top trial E, clock balance in the ECO
     - a15b696 with the trial's change
     - banteng
     - final (flow's own report)
     - -24.5 (SS, 3 endpoints)
     - -51.6
     - +7.0 (SS)
     - 0
     - 0 (route)
     - 
     - clock-rebalance-trials.rst
   * - partition ECO again, slew margin 25%
     - cca7757
     - egress_port
     - final; sign-off parasitics and electrical PASS
     - 
     - 
     - 
     - 0
     - 0 (route)
     - die 21,141
     - release-1.1.rst
   * - partition from placement, scan chains by clock gate
     - f8afc58
     - egress_port
     - global route (utilization 60.7%)
     - +10.1 (SS, global route)
     - 0
     - 
     - 0
     - 
     - die 21,141
     - release-1.1.rst
   * - top on attempt 1's placement and partition, with the fixes
     - 748fd83 and cca7757
     - banteng
     - final; sign-off slack, clocks, electrical open (run with --only)
     - +22.2 (SS)
     - 0
     - -3.4 (shift FF, 2 endpoints)
     - 0
     - 0 (route)
     - die 117,756
     - release-1.1.rst
   * - partition from attempt 1's floorplan, with the fixes
     - f8afc58
     - egress_port
     - sign-off: every check passes over two runs (size, equiv and gatesim in the second)
     - +12.5 (SS, flow's report)
     - 0
     - 
     - 0
     - 0 (route)
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 2, clean checkout
     - 713a7cc
     - egress_port
     - sign-off: SIGNOFF PASS, 28 checks
     - +6.0 (SS)
     - 0
     - +5.3
     - 0
     - 0 (route), drc PASS
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 2, clean checkout
     - 713a7cc
     - banteng
     - sign-off: SIGNOFF FAIL on the stale slack row; OPEN on the same databases at 4839cf3 (clocks, electrical, goals)
     - +19.2 (SS)
     - 0
     - +0.5 (FF)
     - 0
     - 0 (route), drc PASS
     - die 117,756
     - release-1.1.rst
   * - top trial F, a west copy of the lookup clock gate
     - 713a7cc and trial code
     - banteng
     - global route, from attempt 1's placement
     - 
     - 
     - 
     - 0
     - 
     - die 117,756
     - clock-rebalance-trials.rst
   * - top trial G, stray registers moved and clock feeds repeated
     - 713a7cc and trial code
     - banteng
     - final, from attempt 1's placement; sign-off slack and clocks pass, electrical open (run with --only)
     - +21.0 (SS)
     - 0
     - +3.5
     - 0
     - 0 (route)
     - die 117,756
     - clock-rebalance-trials.rst
   * - top trial H, memory centred, gate copy, G's changes
     - 713a7cc and trial code
     - banteng
     - final, from the floorplan; sign-off slack, clocks, electrical (run with --only)
     - -695 (SS)
     - -33,960
     - -21.9 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - clock-rebalance-trials.rst
   * - top ECO slew trial 1, halfway buffers only
     - draft of 359cdec
     - banteng
     - final, from trial G's ECO; flow's final report
     - 
     - 
     - 
     - 0
     - 0 (route)
     - die 117,756
     - eco-slew-trials.rst
   * - top ECO slew trial 2, partition-input and halfway buffers
     - 359cdec
     - banteng
     - final, from trial G's ECO; sign-off parasitics, electrical, timing, clocks (run with --only)
     - +18.0 (SS)
     - 0
     - +1.3 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - eco-slew-trials.rst
   * - release 1.1 attempt 3, partition
     - c3b1ad5
     - egress_port
     - sign-off (SIGNOFF PASS, 28 checks)
     - +2.6 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0 (route)
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 3, top
     - c3b1ad5
     - banteng
     - sign-off (SIGNOFF FAIL: slack, electrical; open goals)
     - +1.5 (SS)
     - 0
     - -18.6 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - release-1.1.rst
   * - release 1.1 attempt 4, partition
     - 1c5799c
     - egress_port
     - sign-off (SIGNOFF PASS, 28 checks)
     - +2.6 (SS)
     - 0
     - +5.6 (FF)
     - 0
     - 0 (route)
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 4, top
     - 1c5799c
     - banteng
     - sign-off (SIGNOFF OPEN: goals)
     - +32.8 (SS)
     - 0
     - +3.6 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - release-1.1.rst
   * - top clock trim trial t23, attempt 4's routed top
     - 461c608
     - banteng
     - final, ECO chain and finish; flat timing and clock skew with own extraction
     - +13.1 (SS, flat)
     - 0
     - +21.3 (FF, flat)
     - 0
     - 
     - die 117,756
     - clock-skew-levels.rst
   * - hand-off read-back, new partition views on attempt 4's databases
     - 91249ee
     - both
     - views, top model and read-back (make handoff-check)
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - top rehearsal t24, new partition views and clock trim
     - 91249ee with the trim of c155958
     - banteng
     - sign-off (SIGNOFF FAIL: slack, electrical; levels and record, since the partition had no run of its own here; open goals)
     - 
     - 
     - -5.7 (FF)
     - 
     - 0 (route)
     - die 117,756
     - release-1.1.rst
   * - top trial t24dbg, t24's routed top with 40ff8d7 and c0cf3cb
     - 18ef371
     - banteng
     - final, ECO chain and finish; sign-off slack, electrical, clocks (run with --only); flat timing and clock skew
     - +27.0 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 
     - die 117,756
     - release-1.1.rst
   * - release 1.1 attempt 5, partition
     - dd12ea7
     - egress_port
     - sign-off (SIGNOFF PASS, 28 checks)
     - +2.6 (SS)
     - 0
     - +5.6 (FF)
     - 0
     - 0 (route)
     - die 21,141
     - release-1.1.rst
   * - release 1.1 attempt 5, top
     - dd12ea7
     - banteng
     - sign-off (SIGNOFF OPEN: goals); own checks
     - +27.0 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - release-1.1.rst
   * - t117, early input groups on the released floorplan
     - d09db63
     - banteng
     - final; sign-off without drc, antenna and mutants (clocks fail: clock-pin slew 92.4 ps on 11 pins)
     - +3.1 (SS, flow)
     - 0
     - +4.1 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - early-inputs.rst
   * - t110, 110,000 um2 outline
     - 6770521 and the tree stage before d09db63
     - banteng
     - tree and repair; global route without overflow, then the route stage's legalisation failed (31 cells)
     - 
     - 
     - 
     - 402 (10 iterations, equal effort)
     - 
     - die 110,000
     - banteng-outline.rst
   * - t105, 105,000 um2 outline
     - 6770521 and the tree stage before d09db63
     - banteng
     - tree and repair; global route stopped at its 3,600 s limit
     - 
     - 
     - 
     - 9,515 (10 iterations, equal effort)
     - 
     - die 105,000
     - banteng-outline.rst
   * - p100b, 100,000 um2 outline (west channel 6 um, halo 1.08 um, density 0.60)
     - 6770521 and the tree stage before d09db63
     - banteng
     - tree and repair; global route stopped at its 3,600 s limit
     - +20.7 (SS, repair)
     - 0
     - 
     - 21,640 (10 iterations, equal effort)
     - 
     - die 100,000
     - banteng-outline.rst
   * - mended top, partition build and sign-off
     - 24aa5b9
     - egress_port
     - sign-off (SIGNOFF PASS, 28 checks)
     - +2.6 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0 (route)
     - die 21,141
     - top-mends.rst
   * - mended top, first pass
     - c37613f
     - banteng
     - sign-off (FAIL: electrical, slew 0.5149 ns on a hold cell's net); stopped before drc
     - 
     - 
     - 
     - 0
     - 0 (route)
     - die 117,756
     - top-mends.rst
   * - mended top, second pass (slow-net session after the last hold sessions)
     - 227cd76
     - banteng
     - sign-off (FAIL: slack, -6.1 ps setup at SS on 1 endpoint); stopped
     - -6.1 (SS)
     - -6.1
     - 
     - 0
     - 0 (route)
     - die 117,756
     - top-mends.rst
   * - mended top, third pass (threshold swap of 7 cells, written after extraction)
     - bb2446c
     - banteng
     - sign-off (FAIL: routing, 2,715 spacing faults; lvs, 6 wires missing from the GDS); stopped
     - (slack passed)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - top-mends.rst
   * - mended top, fourth pass (the same swap applied without extraction)
     - d73408c
     - banteng
     - sign-off, 23 checks passed, stopped before lvs, drc and mutants ended; own checks not run
     - +9.3 (SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - top-mends.rst
   * - mended top, fourth pass's layout, whole sign-off with the own checks
     - d73408c (layout), run at 2e174d4
     - banteng
     - SIGNOFF OPEN, 28 checks pass, open: goals (die area); own checks, census and hand-off read-back pass but
       the top's utilization (17.3%)
     - +9.3 (SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (route)
     - die 117,756
     - top-mends.rst
   * - clean clone of 2e174d4 built to GDS (both levels)
     - 2e174d4
     - egress_port, banteng
     - every database byte-identical to the signed-off build's; GDS equal but for date fields; not timed itself
     - 
     - 
     - 
     - 
     - 0 (route)
     - die 117,756
     - top-mends.rst
