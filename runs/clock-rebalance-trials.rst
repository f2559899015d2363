Top clk_1g spread after routing: cause and three rebalancing trials
===================================================================

Trial B of runs/boundary-and-clock-trials.rst ended with the top's clk_1g registers at 533.6 to 636.1 ps at SS in
flat timing, against 600 ps of insertion and 100 ps of skew across levels (107.0 ps, with the partitions' registers
at 529.0 to 570.0 ps). This record traces the late registers and gives three trials made on copies of trial B's
databases (the release 1.0 partition with the views rewritten since 96838ba). None of them is committed to the flow;
the figures below decide what the next attempt tries.

All latencies are the mean of the early and late arrival at a register's clock pin, as the clock-skew check takes
them, at SS, with the release 1.0 partition's netlist and parasitics beside the top's. Trial B's figures with the
flow's own extraction (final.spef) equal those with sign-off's parasitics register for register.

Cause
-----

The 101 top registers later than 600 ps all belong to the assoc lookup's gated branch (``u_lookup_gate``), on leaf
buffers 2 to 12 of ``clk_lookup``. Their path from the port is the same as the rest of that branch down to
``clkbuf_1_0_0_clk_lookup`` (406.1 ps at its input); below it, two nets cross the memory column:

- ``clknet_4_2__leaf_clk_lookup``: its driver stands at x = 257.5 um, east of the register files (x = 238.7 to
  255.4 um), and its 8 loads at x = 225.0 to 229.4 um, west of them. 73 um lie between its pins, 150 um were routed
  (115 um on M5), 3.9 kohm in all; 63 ps of wire delay at SS, and the leaf buffers then take 56 ps on the slow edge.
- 10 of the branch's 27 tree buffers stand at x = 257.5 um, the first legal site east of the column: the tree
  builder puts its buffers at its own branch points, which fall in the column, and legalising moves them out.

The tree stage balances on placement estimates, which price each clock net at M5's resistance along its Steiner
tree. With those estimates, read again on trial B's global-route database, the late registers stood at 569 ps;
routed, at 618 to 636 ps. The global route's own parasitics read 615 to 655 ps for them, so the global route shows
the lateness, though it reads the other registers 20 to 56 ps later than routing does.

The register files' ``clk_reg`` feed has the same cause: ``clksplit_2_net`` (5 loads, 151 um between its pins on
both sides of the column and in the band) was routed over 404 um, up to the band's top edge on M6 and down to
y = 83 um on M7, below all of its loads; 7.26 kohm and 59 fF gave 0.486 ns of slew at ``wire6840/A``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (on trial B's databases)
     - Result
     - Decision
   * - C
     - The tree stage balances on global-route parasitics: after the trunk is drawn, a global route
       (``-allow_congestion``, since the tree stage's placement is not repaired yet), then the branch and padding
       steps on its parasitics
     - The tree-stage route read every branch 40 to 80 ps later than placement estimates; 24 delay buffers were
       taken out and 1 clock buffer padded. At the global route stage, the top's registers read 500 to 620 ps
       (trial B: 560 to 655) in two groups, and setup -36.1 ps
     - Rejected: the tree stage's route does not predict the routed clock
   * - D
     - Each tree buffer moves to the legal point nearest the middle of its loads, leaves first, before balancing
       (58 buffers moved, 2,288 um in all)
     - Global route: top registers 560 to 700 ps, the header branch 35 ps late after balancing, setup -40.9 ps,
       hold -73.7 ps
     - Rejected: moving the buffers lengthened their input nets and unbalanced the header branch
   * - E
     - A first ECO session balances again on the extracted routes: delay buffers out of late branches, clock
       buffers ahead of early subtrees, against the partitions' mean register latency (545.0 ps); then the usual
       ECO sessions and reroute
     - 6 delay buffers out, 110 clock buffers in; the ECO then added 897 cells (640 at FF) and routed clean. Top
       registers 540.0 to 606.4 ps flat at SS (skew across levels 77.4 ps with the partition at 529.0 to 570.0 ps,
       insertion 606.4 ps). The flow's final report: setup -24.5 ps on 3 endpoints (trial B: -3.8), slew over the
       limit on 8 pins (the clk_reg feed still 0.493 ns)
     - Not kept: skew across levels passes but insertion still misses by 6.4 ps, and setup and the ECO's cell
       count are worse

The next attempt at the spread keeps the assoc lookup's tree on one side of the column, or balances on the global
route's parasitics after the placement is repaired; neither has been tried. The ``clk_reg`` feed needs a route
that stays in one channel, which none of these trials changed.

Scripts: the trials ran the flow's stage scripts from copies of the repository with the changes above; the
latency dumps were made in OpenSTA with scripts/flat_design.tcl's reader. The copies are not part of the
repository.
