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
route's parasitics after the placement is repaired. The ``clk_reg`` feed needs a route that stays in one channel,
which none of these trials changed. Trials F to H below take up both.

Second round: the tree on one side of the column
------------------------------------------------

The release 1.1 run (attempt 2 of runs/release-1.1.rst) met flat clk_1g insertion and skew across levels with the
flow unchanged (top registers 476.3 to 566.3 ps at SS), so the spread above belongs to the rebuilt top on attempt
1's partition views and scan chains. Its other misses remain: clock-pin slew on the leaf net of one register far
from its leaf buffer, and slew on nets from the band into the west channel. The trials below ran beside the release
run, from the rebuilt top's placement or floorplan, at 2 to 5 threads.

The routes of the late lookup nets show the cause. ``clknet_4_2__leaf_clk_lookup``, driven from the east side of
the register-file stack at y = 150 um to loads west of it at y = 129 to 161 um, has a guide of 57 um on M4 and
143 um on M5: it runs down to y = 93 um, crosses below the register files and comes back up, since over the stack
only M6 runs east to west and 25 to 40 nets cross each 5 um of it. Between port 1 (east edge x = 219.0 um) and the
packet-number memory (west edge x = 230.3 um, pins facing west) the channel is 11.3 um wide, and nets from the band
into the west channel pass there: a delay-buffer net of 82 um between pins had a 322 um guide round the column.

Each trial was judged first by a global route of its tree stage database, with global-route parasitics, over the
top's 3,616 clk_1g registers (SS; the figures are the minimum, the 1st percentile, the median, the 99th percentile
and the maximum, in ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route estimate
     - Outcome
   * - Rebuilt top
     - none (baseline, attempt 1's placement)
     - 220.5, 541.4, 563.9, 652.9, 655.9; the latest 100 on lookup leaves; setup before repair -146.7 ps
     - 
   * - F
     - Before the tree, a clock gate whose registers lie on both sides of the memory column gets a copy at the
       middle of its west registers, which take their clock from it (147 lookup registers)
     - 197.9, 530.5, 580.4, 732.0, 734.1; lookup leaves no longer latest, but the staging branch's delay-buffer
       net took the 322 um route above and reached 734 ps
     - Not kept alone
   * - G
     - After the tree, a register more than 40 um from its leaf buffer moves to the nearest leaf net of its own
       branch (21 registers, ``u_tod_counter.tod_bus[46]`` from 126 um to 9 um); a long clock net's split buffer
       gets repeaters at most 100 um apart on its feed (one on each clk_reg feed)
     - 226.6, 527.9, 555.0, 648.4, 651.1; lookup leaves latest, as in the baseline
     - Routed to the end and kept (below)
   * - H
     - The packet-number memory centred over the register files, which widens both channels beside it to
       19.7 um; with F (289 registers west) and G
     - 197.2, 537.9, 554.0, 602.1, 605.2; header leaves latest; setup -39.8 ps after the global route stage's
       repair (baseline +12.1 ps)
     - Routed to the end; rejected
   * - H without F
     - The packet-number memory centred, with G
     - 196.5, 523.9, 544.2, 680.3, 681.8; lookup leaves latest
     - Not routed

Trial G was routed and repaired to the end at 5 threads: the ECO added 603 cells (the rebuilt top's 794) and routed
clean, and its last report read setup +26.3 ps and hold +12.5 ps. Sign-off's parasitics, slack, clocks and electrical
checks then passed every slack item (setup +21.0 ps at SS, hold +3.5 ps; the rebuilt top had hold -1.7 ps at FF, at
``port_cfg_wdata[21]``, a register that G moved, and -3.4 ps in shift FF) and every clock item, clock-pin slew included (79.7 ps on 8
pins before). Slew still fails on 3 pins at SS: port 1's ``tod[52]`` input at 0.1219 ns against the view's 0.1 ns
and ``_16407_/B`` at 0.3374 ns (12 pins before, 0.4543 ns worst). Flat timing at SS passes, but the flat clock-skew
check at SS still misses on this placement: top registers 483.9 to 616.3 ps, partitions from 507.0 ps, insertion
616.3 ps and skew across levels 132.4 ps (the rebuilt top: 491.6 to 610.1 ps), since G leaves the lookup branch as
it was. G's changes are kept (580b3ca); they come after
the release 1.1 run and have not been through a release run.

Trial H was routed and repaired to the end at 4 threads: the ECO added 860 cells and routed clean, and its last
report read setup +25.9 ps. Sign-off's parasitics, slack, clocks and electrical checks then read setup -695 ps at SS
on 126 endpoints of the register bridge, hold -21.9 ps at FF on 24 scan links, and slew up to 1.667 ns on 135 pins.
The worst, ``net10096`` (21 loads in the west channel at y = 178 to 193 um, driven from ``wire10100`` in the band
above port 1), shows that the west channel still took the band's nets badly after the reroute; where its route ran
was not traced. Trial H is not kept.


Scripts: the trials ran the flow's stage scripts from copies of the repository with the changes above; the
latency dumps were made in OpenSTA with scripts/flat_design.tcl's reader. The copies are not part of the
repository.
