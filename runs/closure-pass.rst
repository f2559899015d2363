Closure pass
============

Both levels were rebuilt from synthesis to GDS in the repository's build folder with the changes of this pass: the
synthesis that keeps every register's name, the partition's clock structure, the top's partition trunk and
``clk_reg`` balance, the scan budgets split between the levels, the bare input buffers, repair of the test ports'
nets, and the hold ECO on the routed database. Six threads a stage. It is not a clean-checkout ``make signoff``.
Where the run left the flow, it is said below.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Synthesis
     - 74,510 cells, 11,541 flops, 11,021 um2
     - 15,752 cells, 4,323 um2
   * - Floorplan
     - core 99.792 x 205.2 um, placed at 58%
     - core 481.896 x 241.11 um, 14.7%
   * - Clock tree (SS, placement parasitics)
     - every clock's registers at 409 to 426 ps mean
     - partition pins at 210 to 212 ps, the top's branches within 10 ps of the partitions' 586 ps mean
   * - Hold buffers, SS / FF / shift FF
     - 453 / 1,394 / 25
     - 1,536 / 2,600 / 165
   * - Global route
     - no overflow, +10.1 ps setup
     - no overflow, +10.5 ps setup; 11 inputs buffered
   * - Detailed route
     - 0 violations, 31 minutes
     - 0 violations
   * - Hold ECO
     - 12 cells, 29 nets, full reroute 0 violations
     - 359 cells, 734 nets, full reroute 0 violations

Departures from the flow, each done once by hand:

- The top's clock tree and routing took the partition's views and abstract from its routed database, since its
  ECO and finish were still running; the sign-off runs read the views written from the finished partition.
- The first views of this pass held ``scan_en`` low, the top's shift SDC then named ``u_port*/scan_en`` in a
  maximum delay that the timer does not take as an endpoint, and the top's shift check stopped. The views were
  written again with ``scan_en`` free, and the top continued from its placement.
- The bare input buffers had been marked dont_touch before ``global_connect``, which left their supply pins open
  (FLW-0004 in the ECO). Both routed databases were patched by connecting them, and the step was mended.
- The top's ECO closed setup at a margin of 0 ps, and its full reroute left -5.8 ps on one fabric input path. One
  more ECO session at SS with a margin of 5 ps (now the stage's margin) and its route gave +14.0 ps.

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 6 --record`` on each level, side by side. The verdicts and items are in
runs/egress_port-signoff.rst and runs/banteng-signoff.rst; the misses and their causes are in signoff/pending.
