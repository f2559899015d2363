Input groups on early subtrees
==============================

About 1,500 of the top's 2,156 hold buffers in release 1.1 (attempt 5) delay the fabric, time-of-day and register
inputs. Those inputs have a minimum input delay of 0 after the reference register that the constraints name (the
register nearest the mean clock arrival of the level), and their capture registers were clocked later than that
register. With ``early_input_groups`` set, the tree stage puts each input group's capture registers, with the registers that they feed directly,
on a subtree of its own that is clocked earlier than the rest (``flow/banteng/early_tree.tcl``), and the scan
stitcher keeps each group in one run of a chain.

Lead
----

A path from an input with a minimum delay of 0 passes hold when

    capture late arrival - reference early arrival <= data delay - hold time - uncertainty

The input delay is referenced to a register pin, so no clock reconvergence pessimism is removed: the derates of
0.95 and 1.05 act on the whole of both clock paths. With mid arrivals (the mean of early and late), the late arrival
is the mid plus 5% of it and the early the mid less 5%, so the capture register must lead the reference by

    lead = 0.05 x (reference latency + capture latency) + hold time + uncertainty - data delay

The figures below are the worst hold path of each class in the release 1.1 hold census (attempt 5, sign-off
parasitics), with the data delay less the hold buffers on the path.

.. list-table::
   :header-rows: 1

   * - Inputs, corner
     - Reference, capture (late - early, ps)
     - Data delay less buffers
     - Hold time
     - Uncertainty
     - Allowed late - early
     - OCV (5% of both paths)
     - Lead needed
   * - fab_*, FF
     - 296.2, 350.1 (53.9)
     - 21.2
     - 5.5
     - 10.0
     - 5.7
     - 32.3
     - 26.6
   * - fab_*, SS
     - 478.6, 539.0 (60.4)
     - 45.0
     - 4.0
     - 10.0
     - 31.0
     - 50.9
     - 19.9
   * - tod_*, FF
     - 296.2, 356.7 (60.5)
     - 29.7
     - 0.1
     - 10.0
     - 19.6
     - 32.6
     - 13.0
   * - tod_*, SS
     - 478.6, 571.6 (93.0)
     - 56.9
     - 1.1
     - 10.0
     - 45.8
     - 52.4
     - 6.6
   * - reg_*, FF
     - 336.4, 376.0 (39.6)
     - 33.1
     - 4.4
     - 10.0
     - 18.7
     - 35.6
     - 16.9

The fabric inputs at FF bind: a lead of about 27 ps at FF. The tree is built and balanced at SS, where the same
clock path is about 1.55 times as long (the partitions' registers sit near 517 ps at SS and 328 ps at FF), so the
tree stage asks for 42 ps at SS. These are smaller than the plan's estimate of 40 ps at FF and 65 ps at SS, which
counted the derates on the unshared part of the clock paths only.

Window
------

Flat timing takes clk_1g's skew across levels as the spread of every clk_1g register of both levels, the top's
own included, against 100 ps. An early group therefore may lead only as far as the latest register of either
level allows, not the partitions' alone: with the top's registers reaching 557.0 ps at SS in release 1.1, a
group at the plan's lower bound of 438.7 ps would have spread the level over 118 ps. The tree stage takes the
latest clk_1g register outside the groups (the partitions' by their pin and view, and the top's own) and lets the
groups start no earlier than that less 100 ps and a 15 ps margin for routing.

Tree stage
----------

The groups are found by query on the placed netlist: the registers whose D input an input port of the group
reaches through logic, on the group's clock, and the registers those feed directly (for the time-of-day counter,
two stages inside its own unit). Registers behind a clock gate keep their gate: the subtree takes a copy of the
gate, with the same enable and test enable, hung above the original gate, and a gate left with no load is
removed. Each subtree has leaf buffers over clusters of at most 20 registers, buffers over at most eight of those
a level up and one root, hung with pad buffers on the net of its branch that reaches the target with the fewest
pads from nearby. The rest of the tree is padded to the partitions' mean as before, with the subtrees held
still. Each subtree is then trimmed by pads until its earliest register lies within one pad after the earliest
arrival allowed, and the reference register is taken again with the constraints' own procedure.

The repair sessions read the constraints before any parasitics, so their reference register was chosen on clock
arrivals without wires. With the groups on their own subtrees that chose an early group's register
(``u_fabric_ingress.frame_protect``), and the first trial's slow session padded 205 fabric inputs that sign-off's
reference passes. The top's setup now asks the repair sessions to estimate the wires first (``reference_with_wires``),
as sign-off reads the constraints after extraction. The partition's sessions are unchanged.

Results at the present outline
------------------------------

Trial t117 (117,756 um2, the released floorplan and netlist, the release 1.1 partition) at the tree stage, SS with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Arrival (ps)
     - Lead against the reference
   * - fab_* (clk_1g)
     - 225 capture, 447 behind them
     - 451.1 to 474.7, mean 462.7
     - 42.6 ps (needed 42)
   * - tod_* (clk_1g)
     - 65 capture, 129 behind them
     - 456.8 to 483.9, mean 465.9
     - 39.3 ps (needed 42)
   * - reg_* (clk_reg)
     - 94 capture, 218 behind them
     - 433.7 to 483.7, mean 446.6
     - 12.7 ps

The clk_1g reference (``port_cfg_wdata[11]``) lies at 505.2 ps, the latest clk_1g register outside the groups at
534.1 ps and the groups start at 449.1 ps. The register group holds 312 of clk_reg's 413 registers, so it carries the
mean with it: the rest of clk_reg would have to lie about 175 ps later to give it a lead of 42 ps, beyond the 100 ps
that clk_reg is held to. Its inputs keep part of their hold delay.

Hold buffers inserted by the repair sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.1 (attempt 5)
     - t117
   * - func SS (``repair_slow``)
     - 760
     - 248
   * - func FF (``repair_fast``)
     - 926
     - 645
   * - shift FF (``repair_shift``)
     - 94
     - 83
   * - Total
     - 1,780
     - 976

The failing hold endpoints at the tree stage (placement parasitics, SS, the reference taken with the wires) fall from
221 fabric, 64 time-of-day and 47 register inputs on release 1.1's tree, missing by up to 54.4, 51.8 and 34.4 ps, to
67, 15 and 44, missing by up to 10.4, 18.7 and 17.5 ps.
Behind the groups, 16 endpoints of the header builder fed by the fabric group's second-stage registers miss by up to
12.7 ps at FF. The ECO sessions, the routed figures and the hold census of the full run are in the outline record.

Full trial on the present outline
---------------------------------

Trial t117 took the released floorplan through the committed flow to GDS at ten threads from its routed database on.
On the routed wires the clock trim found the partitions' registers at 475.6 to 530.6 ps and the top's at 446.9 to
597.2 ps at SS: the rest of the top, padded at the tree stage to 520 ps, came out of routing up to 63 ps later than
its estimate. The trim moved 27 late leaf buffers and removed 2 delay buffers, leaving the latest top register at
572.0 ps, and then delayed eight early subtrees by ten pads so that none starts before 482.0 ps (FLW-198). The lead
that routing leaves is therefore about 20 ps smaller than the tree stage's, and the ECO's fast session inserted 483
hold buffers, against 214 in release 1.1.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.1 (attempt 5)
     - t117
   * - Repair sessions (SS, FF, shift FF)
     - 760 / 926 / 94
     - 248 / 645 / 83
   * - ECO sessions (SS, FF, shift FF, last FF, last shift FF)
     - 18 / 214 / 12 / 13 / 2 (plus 117 FF cells in the same sessions)
     - 55 / 483 / 22 / 74 / 5
   * - In the final database
     - 2,156
     - 1,745

The flow's final report read clk_1g setup +3.1 ps and hold +12.0 ps at SS. The top's sign-off run then passed
design, size, placement, structure, grid, parasitics, electrical, crossings, slack (hold +4.1 ps at FF in func and
+3.7 ps in shift), corners, bench, equiv, routing, constrained, exceptions, power, sdc, coverage, macros, rtl,
gatesim, ir and lvs, and failed clocks: clock-pin slew of 92.4 ps at TT against 60 on 11 of 4,019 pins, all on the
register group's leaf net ``early_reg_leaf_5_net``, whose 19 registers spread over 67 by 67 um. The clustering
had cut leaves by count alone. drc, antenna and mutants were stopped to free the machine, and flat timing, clock
skew and the census were not run on this trial.

Leaves are now cut to a span of at most 30 um as well. Trial t117d repeats t117 from its placement with that change.

State of the flow
-----------------

Neither full trial has passed the top's sign-off and own checks, so the groups are off in the flow
(``early_input_groups`` is empty in flow/banteng/setup.tcl, and the repair sessions keep their reference as before).
With them off, the tree stage on release 1.1's placement gives the same log as release 1.1's, line for line (every
delay buffer taken, pad and move). The trials set ``early_input_groups {fab clk_1g 1 tod clk_1g 2 reg clk_reg 1}``
and ``reference_with_wires 1``.

Trial t117d, begun from t117's placement with the span rule, repaired hold with 156, 612 and 96 buffers at SS, FF
and shift FF. On its routed wires the clock trim found the partitions at 475.7 to 523.0 ps and the top at 438.6 to
578.0 ps, moved 34 late leaves and delayed nine early subtrees by 17 pads to start at 488.0 ps, which leaves the
top's latest register 90 ps after the groups and at most 102 ps after the partitions' earliest by its estimate. The
routed rest of the top, not the groups, sets the limit: its latest registers lie 50 to 60 ps after the tree stage's
estimate. Tightening that tail is the next step before the groups can keep their lead after routing.
