Release 1.1
===========

Release 1.1 is one clean-checkout ``make signoff THREADS=14 TOP_THREADS=10 SIGNOFF_ARGS=--record``, unattended,
at one commit. Attempt 5, at dd12ea7, is the release: ``egress_port`` ends SIGNOFF PASS, ``banteng`` SIGNOFF OPEN
on its outline goal alone, and every own check passes except the top's utilization, which follows the outline.
This record keeps each attempt, what stopped or failed in it and what was changed after it.

Attempt 1, at a15b696
---------------------

A fresh clone of a15b696, with the locked limits beside it, ran from 11:40 to 14:12. make stopped with exit 2:
the partition was built and signed off, the top stopped in its shift check after placement, and the report
sessions then failed for want of the top's files. No file of the clone was changed during the run.

.. list-table:: Partition stages (14 threads)
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - Synthesis (74,508 cells)
     - 11:42
     - 2 minutes
   * - Floorplan and placement, shift check
     - 12:08
     - 26 minutes
   * - Clock tree and five repair sessions
     - 12:22
     - 14 minutes
   * - Global route
     - 12:25
     - 2 minutes
   * - Detailed route
     - 12:47
     - 22 minutes
   * - ECO sessions (21 cells) and reroute (1,207 s, 0 violations)
     - 13:28
     - 41 minutes
   * - Finish, GDS, abstract and three timing views
     - 13:39
     - 11 minutes
   * - Sign-off run
     - 14:06
     - 27 minutes

The partition's sign-off run ended **SIGNOFF FAIL**, 27 checks passing, failed: electrical. Slew at FF exceeded
0.32 ns on 12 loads of one net (``net6669``, 71 loads, driven by the BUFx24 ``place6669``), worst ``_133986_/A2``
at 0.3256 ns; at SS the same pin read 0.3027 ns. Every other item passed: setup +7.2 ps at SS, hold +4.4 ps at FF,
shift setup +3,880.8 ps, clock-pin slew 35.4 ps, IR drop 0.241%, power 25.19 mW, cell area 11,086.7 um2, wire
442,268 um. The ECO's slew repair keeps 15% of the limit on the routes it extracts, and its last step routes every
net again; this net grew past that margin in the reroute.

The top's shift check stopped on ``[ERROR RSZ-3006] Failed to insert buffer before loads for net scan_in[23]``:
the placement's repair had put a buffer (``wire4336``) as the only load of that port, ``buffer_bare_inputs`` then
held it, and the shift check's ``repair_design`` could not buffer a net whose only load is held.

Own checks that ran on the partition: scan shift PASS (8 chains), four-state PASS (7 control outputs), hold census
1,407 buffers (1,219 at FF repair), utilization 61.0% routed (FAIL: 58% within 3 points, 0.00 points over after
rounding), SLVT 5.5%. The top's checks, flat timing, clock skew, IR sum and the hand-off read-back did not run.

Changes after attempt 1
-----------------------

Each change was run on attempt 1's databases, from the stage it changes, in copies of the repository at fixed
thread counts; none of these runs is a release run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Run on attempt 1's databases
   * - c365c55, 748fd83
     - The shift check and the global route stage free the held port buffers around ``repair_design`` and hold
       them again after (``free_held`` and ``hold_again`` in flow/lib/checks.tcl)
     - The top's shift check passes on attempt 1's placement (175 scan_en tree buffers, as in trial B). The
       global route stage had stopped next, on ``RSZ-3006`` at ``net6806`` (only load the held ``wire4341``),
       and passes with the change: setup +12.1 ps, hold -16.2 ps before the repair sessions' FF hold is counted
       (global-route parasitics, SS)
   * - f38a4ff
     - The top's tree stage removes only unloaded clock buffers after drawing the trunk
     - The stage had stopped on ``ODB-0362`` at the held, unloaded ``port_buffer_reg_addr_1``; it now removes the
       same 4 tree buffers as trial B
   * - cca7757
     - The ECO's slew repair keeps 25% of the limit (15% before)
     - The partition's ECO sessions and reroute again from attempt 1's routed database: 37 buffers in all (21
       before), 0 route violations; sign-off's parasitics and electrical checks pass (worst slew 0.3091 ns at FF
       on the same pin, 0.3256 before); utilization 61.0%, unchanged
   * - f8afc58
     - Scan chains are grouped by clock gate within each clock domain before the serpentine
     - The partition from placement on attempt 1's floorplan: FF hold repair inserted 426 buffers (1,219 in
       attempt 1); at global route, utilization 60.7% (61.0% in attempt 1), wire length 584,940 um (584,750) and
       setup +10.1 ps (+10.1 ps)

Both stops need a net whose only load is a held buffer and which repair then wants to buffer. They did not occur in
trials A and B, which were placed against the release 1.0 partition's abstract; why repair picked these nets only
on the new partition's pins was not traced.

Both levels with the changes, on attempt 1's databases
------------------------------------------------------

Two runs show what the changed flow gives before the next attempt. Neither is a release run.

The top was built again from attempt 1's placement to GDS at 748fd83's flow with cca7757's ECO margin (5 threads,
the shift check from attempt 1's placement, then the tree stage onwards), against attempt 1's partition views. Its
scan chains are attempt 1's (stitched before f8afc58).

- Global route: setup +12.1 ps. Detailed route 1,896 s; ECO 794 cells, 0 route violations; the flow's final
  report at SS: setup +17.0 ps, hold +11.8 ps.
- Hold buffers (repair logs): 664 at SS, 1,729 at FF, 109 in shift, 359 in the ECO; 2,861 in all (trial B 3,636,
  release 1.0 5,073).
- ``signoff run --only parasitics,slack,clocks,electrical``: setup +22.2 ps; hold -1.7 ps at FF on 1 endpoint (a
  scan link, ``port_cfg_wdata[28]/QN`` to ``port_cfg_wdata[21]/SI``) and -3.4 ps in shift FF on 2 register-bridge
  endpoints; port skew passes; clock-pin slew 79.7 ps at TT on 8 pins (``u_tod_counter.tod_bus[46]`` worst); slew
  over 0.32 ns on 12 pins at SS, worst ``wire10408/A`` 0.4543 ns and ``u_register_unit.u_reg_block.bridge_addr[12]/SI``
  0.4384 ns on two data nets, ``clksplit_2/A`` 0.3485 ns on the register files' ``clk_reg`` feed, and the ``tod``
  inputs of port 1 against the views' 100 ps (115.7 ps worst).
- Flat timing func SS passes. Flat clk_1g at SS: top registers 491.6 to 610.1 ps, partitions 489.9 to 534.2 ps;
  insertion 610.1 ps and skew across levels 120.2 ps both miss. The registers over 600 ps are again the assoc
  lookup branch's, 90 registers on its leaf buffers 2 to 12 as in trial B (runs/clock-rebalance-trials.rst); the rest
  of the top lies at 491.6 to 584.8 ps.

The partition was built again from attempt 1's floorplan at f8afc58's flow (8 threads): utilization 60.7% routed
(PASS), 569 hold buffers in the repair and ECO logs (1,407 in attempt 1), ECO 37 buffers and 0 route violations,
the flow's final report setup +12.5 ps; the scan-shift check passes on its netlist with the chains grouped by clock
gate. Its sign-off ran in two parts: make had removed the copy's synthesis netlist as an intermediate file, so the
whole run stopped with errors in size, equiv and gatesim and its record check lacked ``synth_cells``; a second run,
``--only size,equiv,gatesim``, passed those three. Every other check passed in the first run: setup +6.0 ps at SS,
hold +5.3 ps, shift setup +3,910.0 ps, clock-pin slew 35.6 ps, IR drop 0.243%, power 25.18 mW, drc and lvs, and the
record's other 17 figures within 2% of release 1.0's.

Attempt 2, at 713a7cc
---------------------

A fresh clone of 713a7cc, with the locked limits beside it, ran from 17:35 to 20:46 without any file of the clone
being changed. make ended with exit 2 after every stage, both sign-off runs and every report had run, because the
hand-off read-back failed (it runs last).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Finished
   * - Partition synthesis (74,508 cells), floorplan, placement and shift check
     - 17:52
   * - Partition tree, repair sessions and global route
     - 18:02
   * - Partition detailed route, ECO sessions and reroute (0 violations), finish, views
     - 18:48
   * - Top floorplan to global route
     - 19:03
   * - Top detailed route, ECO (458 cells) and reroute (917 s, 0 violations), finish
     - 19:41
   * - Partition sign-off (beside the top's layout); top sign-off
     - 19:06; 20:11
   * - Own checks, hold census, hand-off views and read-back
     - 20:46

``egress_port`` ended **SIGNOFF PASS**, 28 checks passing: setup +6.0 ps at SS, hold +6.0 ps at FF (record
+5.3 ps), shift setup +3,910 ps, clock-pin slew 35.6 ps at TT, slew 0.2691 ns at worst (FF), IR drop 0.243%,
power 25.18 mW, drc, lvs and mutants pass.

``banteng`` ended **SIGNOFF FAIL**, 25 checks passing; failed: slack; open: clocks, electrical, goals. Every slack
item passed (setup +19.2 ps at SS, hold +0.5 ps at FF in both modes, shift setup +3,888 ps), so the pending row
``banteng:slack`` matched nothing and signoff failed the check for it. The row was removed (4839cf3) and the top's
sign-off run again on the same databases, with nothing else changed: **SIGNOFF OPEN**, 26 checks passing (slack 42
of 42 items), open: clocks, electrical, goals, and a record equal to the release run's. The open items:

- Clock-pin slew 152.3 ps at TT on 9 of 4,019 pins, all on ``clknet_leaf_62_clk_1g_regs``, whose leaf buffer the
  tree builder gave ``cfg_rdata[110]`` 127 um away. Port skew passes (24.5 ps at SS).
- Slew over 0.32 ns on 13 pins at SS, worst ``place6360/A`` 0.5386 ns: net9751 runs from ``wire9755`` in the band
  above port 1 down the west channel, through the 11.3 um gap between port 1 and the packet-number memory.
- Die area 117,756 um2 against 95,000 (runs/banteng-outline.rst).

From the clock-skew report at SS (ps)::

    level    domain   registers      min      max     skew insertion   skew
    top      clk_1g        3612    476.3    566.3     90.0       600      -
    top      clk_reg        413    408.1    526.3    118.2         -      -
    u_port0  clk_1g       10113    506.9    537.6     30.7       600     80
    u_port3  clk_1g       10113    492.9    523.6     30.7       600     80
    clk_1g across levels: skew 90.0, budget 100
    CLOCK SKEW PASS func SS

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS in func and shift at SS and FF: clk_1g setup +12.5 ps at SS, hold +0.5 ps at FF
   * - Clock skew
     - PASS: clk_1g top registers 476.3 to 566.3 ps at SS and partitions 492.9 to 537.6 ps, insertion 566.3 ps,
       skew across levels 90.0 ps (72.3 ps at FF); divided clocks 481.3 to 532.3 ps; crossings 20.8 ps at most
   * - Utilization
     - ``egress_port`` 60.7% routed PASS; ``banteng`` 17.3% FAIL (outline); SLVT 5.5% and 3.9%
   * - IR sum
     - PASS, 0.614% (partition 0.243%, top 0.371%)
   * - Idle power ratio
     - PASS, 10.3% at SS (12.27 over 118.58 mW), 8.2% at TT, 8.1% at FF
   * - Scan shift, four-state
     - PASS at both levels (8 and 4 chains; 7 and 21 control outputs)
   * - Stamp latency
     - FAIL: every run of the top-level bench on the two final netlists ends BENCH FAIL, so no stamp is measured
   * - Stamp offset
     - 15,951.1 to 15,965.1 ps at SS (spread 14.0 ps), 15,962.9 to 15,975.6 at TT, 15,967.7 to 15,979.6 at FF
   * - Hand-off read-back
     - FAIL: abstracts read back and match; the top's Liberty model lies outside the tolerance on 1,049 of 1,494
       port figures at SS (1,057 at TT, 1,066 at FF)
   * - Hold census
     - ``egress_port`` 569 buffers (141 SS, 428 FF); ``banteng`` 2,202 (815 SS, 1,204 FF, 90 shift FF in repair;
       60 FF and 33 shift FF in the ECO)

Each gate-level run of the stamp-latency check fails the same way: bit 0 of byte 4 of every frame leaves every port
low (``got d4dd21f6952b19b4 expected d5dd21f6952b19b4``). signoff's gatesim passes all 24 runs on the same two
netlists, and the idle-power check's bench, also on both, passes its workload and idle runs. Built again with the
idle-power check's cell models in place of the Liberty models that Yosys writes for the stamp check, the ``mixed``
run from seed 1 passes on the same netlists, so the fault is in the check's own cell models and not in the
netlists. A Yosys equivalence check of the two model sets, cell type by cell type over the 175 types in the
netlists, found no difference in function. With the check's models for one quarter of the types and the other
models for the rest, only the quarter holding the scan flops failed, and within it only the group of the five scan
flop types (SDFHx1 to SDFHx4). A race of the zero-delay simulation is the likely cause: the partitions' divided
clocks come from registers, so their flops fire after the clk_1g flops have updated in the same time step, and which
value they take depends on the order in which the simulator evaluates the two models' processes. This was not
confirmed, and the check stays as it is, failing, with its row in signoff/pending.

.. list-table:: Hold buffers and clock insertion against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 attempt 2
   * - Hold buffers, partition
     - 1,873
     - 569
   * - Hold buffers, top
     - 5,073
     - 2,202
   * - clk_1g at SS, top registers (flat)
     - 545.1 to 661.9 ps
     - 476.3 to 566.3 ps
   * - clk_1g at SS, partition registers (flat)
     - 584.6 to 619.8 ps
     - 492.9 to 537.6 ps
   * - clk_1g skew across levels, SS and FF
     - 116.9 and 109.6 ps
     - 90.0 and 72.3 ps

Changes after attempt 2
-----------------------

Four changes went into attempt 3. The tree stage's stray-register and clock-feed changes (580b3ca) are trial G of
runs/clock-rebalance-trials.rst, and the ECO's slew session (359cdec) is trial 2 of runs/eco-slew-trials.rst. On
trial G's routed top the two together passed every slack, clock and slew item of sign-off (setup +18.0 ps at SS,
hold +1.3 ps at FF, slew 0 pins over, clock-pin slew 40.8 ps), so the pending rows for the top's clocks and
electrical items were removed (c3b1ad5).

The hand-off read-back's misses had two causes besides the transmit interface (0d05f9d). ``write_timing_model``
leaves ``set_timing_derate`` out of the setup and hold values, and the top's model, unlike the partition's view, was
written without the derate step, so every check at a top register was short by 5% of its data and capture-clock
delay (``reg_req`` setup: 0.05 x (794.8 + 442.0) = 61.8 ps, the miss reported). The derate step now works per
related clock, since ``core_rst_n`` is checked against clk_1g and clk_reg. The read-back also took the first path
group that OpenSTA returned for a port rather than its worst path, so ``core_rst_n`` compared the model's clk_1g
setup (-202.6 ps) with flat timing's clk_reg recovery check (-136.8 ps). On attempt 2's databases the misses fell
from 1,049 to 341 of 1,494 at SS (343 at TT, 347 at FF), and the partition's views came out byte-identical. What is
left:

.. list-table::
   :header-rows: 1

   * - Figures at SS
     - Misses
     - Cause
   * - Transmit output_max and tx_tready hold
     - 296 and 8
     - flat timing credits the forwarded clock's reconvergence (42.8 ps, the clock path shared up to
       ``u_mux_250/Y``), which a Liberty model cannot express; the model is pessimistic by that much
   * - scan_in setup and hold
     - 22, 22.3 ps at most
     - likely the partition view's fixed check values against 95 to 133 ps of slew on the top's long wires (not
       proved)
   * - scan_out and reg_err output_max
     - 11
     - the model lacks the port wire's delay (84.5 ps after ``wire9638`` on ``scan_out[29]``)
   * - output_min
     - 4
     - the model's arcs come from the max analysis (``fab_port_ready[3]`` +21.2 ps)

The stamp-latency failure was traced to the simulator, not to a race (1c5b39f, after attempt 3 had started).
Dumping every register of the top and of port 1 at each clk_1g edge, in builds with the two model sets, put the
first difference at the top's fabric input register ``u_fabric_ingress.beat_data[32]`` at 10,205.5 ns. It is the
only scan flop in either netlist whose D comes from a testbench input and whose SE and SI are both tied (SI is the
chain head ``scan_in[33]``). Verilator 5.046 folded the tied pins and placed the Yosys model's next-state net, which
then read only ``fab_tdata[32]``, in its time-zero settle code, and never computed it again, so that register held 0
and bit 32 of every 128-bit fabric beat (byte 4 of each 16-byte beat) left the ports low. The idle-power check's
models compute the next state inside the clocked process and have no such net. Two other changes tried first did
not help: the divider's clock-source flops as blocking-assignment twins, and every flop sampling its inputs with
``$sampled``. The simulation models now substitute each flop's next-state net into its clocked process. On attempt
2's netlists the mixed and sync runs from all four starts passed with stamps of 16 cycles (8 of the 40 runs; the
rest were stopped to free the machine for attempt 3), and a netlist with ``beat_data[33]`` fed from bit 32's input
still failed (20 errors).

Attempt 3, at c3b1ad5
---------------------

A fresh clone of c3b1ad5, with the locked limits beside it, ran ``make signoff THREADS=14 TOP_THREADS=10
SIGNOFF_ARGS=--record`` from 00:06 without any file of the clone being changed. The stamp-latency fix (1c5b39f) came
after it had started. Simulation builds and a CI dry run, at low priority, shared the machine during parts of it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Finished
   * - Partition synthesis (74,508 cells), floorplan, placement and shift check
     - 00:29
   * - Partition tree, repair sessions and global route
     - 00:42
   * - Partition detailed route, ECO sessions and first reroute (1,045 s, 0 violations)
     - 01:36
   * - Partition slew session (1 buffer) and second reroute (1,116 s, 0 violations), finish, views
     - 02:09
   * - Top floorplan to global route
     - 02:31
   * - Top detailed route, ECO sessions and first reroute (1,147 s, 0 violations)
     - 03:22
   * - Top slew session (15 buffers) and second reroute (1,207 s, 0 violations), finish
     - 03:47
   * - Partition sign-off (beside the top's layout)
     - 02:34
   * - Top sign-off
     - 04:26

``egress_port`` ended **SIGNOFF PASS**, 28 checks passing: setup +2.6 ps at SS, hold +5.6 ps at FF in func and
+5.1 ps in shift, shift setup +3,910 ps, clock-pin slew 34.0 ps at TT, slew 0.2543 ns at worst (FF), IR drop
0.242%, power 25.17 mW, utilization 61.1%, drc, lvs and mutants (28 of 30, 17 of 20) pass. Its slew session
found one pin within 5% of the limit and added one buffer, so the partition was routed twice.

``banteng`` ended **SIGNOFF FAIL**, 26 checks passing; failed: slack, electrical; open: goals. Every clock item
passes (clock-pin slew 38.5 ps at TT on 4,019 pins, port skew 27.3 ps at SS), setup passes (+1.5 ps at SS, shift
+3,857 ps), and slew passes on every data pin and partition input (the slew session put buffers beside 11 inputs
and on 4 nets). The misses, from sign-off's reports::

    hold/func/FF: -0.018646 ns, u_register_unit.u_reg_block.key_wdata[19]/QN to
                  u_register_unit.u_reg_bridge.held_addr[7]/SI; 9 of 9713 endpoints miss
    output_hold/func/FF: -0.017868 ns, u_register_unit.u_reg_block.reg_irq/QN to reg_irq; 3 of 371 endpoints miss
    slew/func/SS: 1 pins over; worst clksplit_2_feed_1/A 0.3208 ns (at most 0.32)

The capture clock of the hold path runs from ``clkbuf_2_2_0_clk_reg`` over a 50.4 fF net into the feed repeater
``clksplit_2_feed_1``, which takes 138 ps at that slew, so ``held_addr[7]`` is clocked at 420.7 ps against
``key_wdata[19]``'s 284.8 ps. The ECO's hold sessions ran on the first reroute; the slew session skips clock nets,
and reported the same pin at 0.3215 ns before the second reroute. Repeaters nearer than 100 um on that feed and a
hold session after the second reroute are the next fixes.

The project's own checks started after the top's sign-off, and their phase was stopped at 05:08, unfinished, when
the machine's working session ended. These had ended by then:

.. list-table:: Own checks of attempt 3
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, 8 and 4 chains
   * - Four-state
     - PASS, 7 and 21 control outputs known after reset
   * - IR sum
     - PASS, 0.614%
   * - Utilization
     - ``egress_port`` PASS; ``banteng`` FAIL, 17.4%
   * - Flat timing
     - func and shift PASS at SS; FAIL at FF, 12 clk_reg hold endpoints at -18.6 ps (the same paths as sign-off's)
   * - Clock skew
     - FAIL at SS, clk_1g across levels 123.0 ps against 100 (top 468.4 to 591.4 ps, partitions 474.2 to 529.5);
       PASS at FF (96.9 ps)

Idle power, stamp offset, the hold census and the hand-off read-back did not run. The skew across levels was
90.0 ps in attempt 2. Its cause is in runs/clock-skew-levels.rst: the top's clock tree is balanced on placement
estimates, which were 32 ps apart at SS for the top's clk_1g registers, and routing spread them to 123 ps.

The ``reg_irq`` output hold miss has the same cause as the register hold miss. The register port's budgets are
set against the mean arrival of clk_reg, and the register that the constraints take as that reference
(``u_register_unit.u_reg_block.bridge_addr[7]``) is clocked through ``clksplit_2_feed_1`` at 371.0 ps at FF, while
``reg_irq`` is launched at 291.3 ps.

The stamp-latency check in this run fails as in attempt 2,
since its fix came later. Run at 1c5b39f on this attempt's two netlists (``make stamp-latency`` in a separate
clone) it passes: all 40 runs end BENCH PASS, with 636 stamps of 16 cycles (``STAMP LATENCY PASS: 16 cycles in 636
stamps``).

Changes after attempt 3
-----------------------

Two changes to the flow went into attempt 4 (37cc042). The tree stage placed a clock feed's repeaters halfway along
the straight line from the driver to its loads, before legalisation. For ``clksplit_2`` that point lay inside port
1, and the legaliser moved the repeater 168 um from its driver. The repeaters are now placed once the driver and
the split buffer stand on legal sites, on the straight line or on an L-shaped path clear of every macro. On attempt
3's placed top, ``clksplit_1_feed_1`` and ``clksplit_2_feed_1`` land 0.5 and 0.2 um from their points, 98 and 84 um
from their drivers, and at global route the input slew of ``clksplit_2_feed_1`` falls from 348.5 to 83.6 ps (SS,
global-route estimate). The ECO also repairs hold at FF in func and shift once more after the slew session, on the
first reroute's extracted wires, ahead of the last route (sessions ``eco_hold`` and ``eco_hold_shift``). On attempt
3's slew-session database the func session found the clk_reg miss at -19.3 ps and mended it with 28 buffers. The
pending rows of the top's slack and electrical items were removed (1c5799c). Attempt 4 is the first release run
with the stamp-latency fix (1c5b39f).

Attempt 4, at 1c5799c
---------------------

A fresh clone of 1c5799c ran ``make signoff THREADS=14 TOP_THREADS=10 SIGNOFF_ARGS=--record`` unattended from
05:17 to the end of its own checks, with no file of the clone changed. Trials at low priority shared the machine.
The partition finished at 07:46 and the top's GDS at 09:44.

``egress_port`` ended **SIGNOFF PASS**, 28 checks, with the figures of attempt 3 (setup +2.6 ps at SS, hold +5.6 ps
at FF). Its new hold sessions added no cell. ``banteng`` ended **SIGNOFF OPEN**, 28 checks passing, open: goals
(die area 117,756 um2 against 95,000). Setup +32.8 ps at SS, hold +3.6 ps at FF (+0.6 ps in shift), shift setup
+3,815 ps, clock-pin slew 39.6 ps at TT, port skew 25.5 ps at SS, slew on every pin within the limit, IR drop
0.371%. The top's slew session added 24 cells, and the FF hold session after it 24 more (clk_reg hold 1.8 to 6.0
ps in the ECO's view). The ECO added 675 cells in all, and every route ended with 0 violations.

.. list-table:: Own checks of attempt 4
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS in func and shift at SS and FF
   * - Clock skew
     - FAIL at SS, clk_1g across levels 113.8 ps against 100 (top 477.3 to 591.1 ps, partitions 483.2 to
       535.3); PASS at FF (94.7 ps)
   * - Scan shift, four-state
     - PASS (8 and 4 chains; 7 and 21 control outputs)
   * - Stamp latency
     - PASS, 16 cycles in 636 stamps
   * - Stamp offset
     - 15,940.5 to 15,963.9 ps at SS, 23.3 ps spread
   * - Idle power ratio
     - PASS, 10.4% at SS
   * - IR sum
     - PASS, 0.614%
   * - Utilization
     - ``egress_port`` PASS; ``banteng`` FAIL, 17.5%
   * - Hold census
     - partition 569, top 2,707 buffers
   * - Hand-off read-back
     - abstracts PASS; the model FAIL on 344 to 345 of 1,494 figures per corner (the comparison before 4ed3130)

The skew across levels and the hand-off read-back are open, with their causes in signoff/pending. The pictures in
doc/images are still those of attempt 3.

Changes after attempt 4
-----------------------

Three changes follow attempt 4, each tried on its databases before a release run.

The top's ECO opens with a clock trim on the routed wires (461c608, c155958, 40ff8d7; runs/clock-skew-levels.rst).
On attempt 4's routed top (trial t23) flat clock skew across levels fell from 113.8 to 95.2 ps at SS and from 94.7
to 60.5 ps at FF, and flat timing passed in both modes at SS and FF.

The partition's views carry their pin wires, a minimum view and checks by input slew (91249ee; runs/handoff.rst).
On attempt 4's databases the hand-off read-back went from 332, 467 and 323 misses at SS, TT and FF to none.

Rehearsal t24 built the top again from its floorplan with the new views and the trim of c155958, on attempt 4's
partition, and ran its sign-off. Flat clock skew across levels was 95.7 ps at SS and flat timing passed in func at
SS. Sign-off found two faults that attempt 4 did not have, both on the memories' clock feed ``clksplit_2_net``,
which the first route had taken 377 um, 101 um of it on M3. Slew was 0.7698 ns at ``wire6860/A`` and 0.6788 ns at
``clkbuf_memory_3/A`` against 0.32, and hold at FF missed by 5.7 ps on 7 clk_reg endpoints behind it
(``command_wdata[22]`` to ``key_wdata[54]``, 271 ps through ``wire6860`` at FF). The ECO's slew session had left the
net alone because it carries a clock. It now puts a clock buffer halfway to each slow load of a clock net
(c0cf3cb). The trim in t24 also left 18 lookup registers 8.7 ps outside its window, since their leaves hung on a
net driven by an inverter of the tree. It now passes inverter pairs and keeps a moved leaf's polarity (40ff8d7).


Trial t24dbg took t24's routed top through the ECO again with both fixes (40ff8d7, c0cf3cb). The trim removed
``delaybuf_14_clk_1g`` (35.2 ps) and moved the two lookup leaves to ``clknet_4_0__leaf_clk_lookup``. The slew
session put three clock buffers on ``clksplit_2_net``, and the FF hold session after it added 13 cells. Sign-off
run with ``--only slack,electrical,clocks`` passed all three: setup +27.0 ps at SS, hold +4.2 ps at FF, every pin
within the slew limit. Flat clock skew across levels was 77.9 ps at SS (top registers 479.1 to 557.0 ps) and
57.0 ps at FF, and flat timing passed in func and shift at SS and FF. The other sign-off checks and the own checks
apart from flat timing were not run on this trial.

Attempt 5, at dd12ea7
---------------------

A fresh clone of dd12ea7, with the locked limits beside it, ran ``make signoff THREADS=14 TOP_THREADS=10
SIGNOFF_ARGS=--record`` unattended from 20:28 to 01:16 (4 hours 48 minutes), with no file of the clone changed.
Apart from two layout pictures drawn from its finished databases, nothing else ran on the machine.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Finished
   * - Partition synthesis (74,508 cells), floorplan, placement and shift check
     - 20:51
   * - Partition tree, repair sessions and global route
     - 21:05
   * - Partition detailed route (994 s, 0 violations), ECO sessions and first reroute (0 violations)
     - 22:00
   * - Partition slew session (1 buffer) and second reroute (778 s, 0 violations), finish, views
     - 22:36
   * - Top floorplan to global route
     - 22:51
   * - Top detailed route (1,187 s, 0 violations), clock trim, ECO sessions and first reroute (0 violations)
     - 23:40
   * - Top slew session (10 buffers, 3 on clock nets, 15 beside partition inputs), hold sessions (15 cells) and
       second reroute (959 s, 0 violations), finish
     - 00:02
   * - Partition sign-off (beside the top's layout)
     - 22:48
   * - Top sign-off
     - 00:31
   * - Own checks, hold census, hand-off views and read-back
     - 01:16

The partition's sign-off gave the same figures as in attempts 3 and 4.
``egress_port`` ended **SIGNOFF PASS**, 28 checks passing: setup +2.6 ps at SS, hold +5.6 ps at FF in func and
+5.1 ps in shift, shift setup +3,910 ps, clock-pin slew 34.0 ps at TT, port skew 11.5 ps at SS, slew 0.2543 ns at
worst (FF), IR drop 0.242%, power 25.17 mW, utilization 61.1%, drc, lvs and mutants pass.

``banteng`` ended **SIGNOFF OPEN**, 28 checks passing, open: goals (die area 117,756 um2 against 95,000). Setup
+27.0 ps at SS, hold +4.2 ps at FF in func and shift, shift setup +3,504 ps, clock-pin slew 50.4 ps at TT on 4,019
pins, port skew 27.4 ps at SS for clk_1g and 122.3 ps for clk_reg (limits 50 and 500), slew 0.3042 ns at worst
(SS), IR drop 0.371%, power 123.1 mW in the top's power check, drc, lvs and mutants pass. The ECO added 809
cells, and every route ended with 0 violations.

The top's ECO opened with the clock trim on the routed wires. It found the partitions' registers at 486.2 to
538.0 ps and the top's at 478.0 to 590.1 ps, removed ``delaybuf_14_clk_1g`` (35.2 ps ahead of 784 registers) and
moved two lookup leaves 42 to 46 ps earlier, for an estimate of 478.0 to 554.9 ps against a window of 458.0 to
566.2 ps. Flat timing then put the top's clk_1g registers at 479.1 to 557.0 ps at SS. The slew session put three
clock buffers on ``clksplit_2_net``, which held the slew and hold faults of rehearsal t24. The trim's moves and the
flat skew equal those of trial t24dbg, which was built from the same floorplan with the same flow.

.. list-table:: Own checks of attempt 5
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - PASS in func and shift at SS and FF: clk_1g setup +13.1 ps at SS, hold +4.5 ps at FF; clk_reg hold +5.7 ps
       at FF
   * - Clock skew
     - PASS: clk_1g across levels 77.9 ps at SS and 57.0 ps at FF; crossings 23.0 ps at most (SS)
   * - Scan shift, four-state
     - PASS (8 and 4 chains; 7 and 21 control outputs known after reset)
   * - Stamp latency
     - PASS, 16 cycles in 636 stamps
   * - Stamp offset
     - 15,952.9 to 15,963.8 ps at SS (spread 11.0 ps), 15,964.7 to 15,974.7 at TT, 15,969.9 to 15,979.2 at FF
   * - Idle power ratio
     - PASS, 10.4% at SS (12.31 over 118.53 mW), 8.2% at TT and FF
   * - IR sum
     - PASS, 0.614%
   * - Utilization
     - ``egress_port`` PASS; ``banteng`` FAIL, 17.3% (outline)
   * - Hold census
     - ``egress_port`` 569 buffers (141 SS, 428 FF); ``banteng`` 2,156 (760 SS, 926 FF and 94 shift FF in
       repair; 18 SS, 331 FF, 12 shift FF in the ECO's first sessions; 13 FF and 2 shift FF after the slew session)
   * - Hand-off read-back
     - PASS at SS, TT and FF: abstracts read back and match; 0 of 1,494 port figures outside the tolerance
       at each corner, none kinder than flat timing

.. list-table:: Clock insertion by level, flat (ps)
   :header-rows: 1

   * - Clock and level
     - SS
     - FF
   * - clk_1g, top registers
     - 479.1 to 557.0
     - 296.3 to 353.3
   * - clk_1g, partition registers (ports 0 to 3)
     - 496.1 to 538.7
     - 313.7 to 342.7
   * - clk_1g, across levels (limit 600 insertion, 100 skew)
     - 557.0, skew 77.9
     - 353.3, skew 57.0
   * - clk_500 and clk_250, partition registers (limit 700)
     - 485.7 to 534.8
     - 301.4 to 333.3
   * - clk_reg, top registers
     - 447.8 to 671.9
     - 282.4 to 466.4

.. list-table:: Against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 attempt 5
   * - ``banteng`` sign-off
     - FAIL (hold -15.6 ps at FF, clock-pin slew 146.7 ps, port skew 64.3 ps, slew on 6 pins, die area)
     - OPEN, goals only (die area)
   * - ``banteng`` setup and hold
     - +21.5 ps SS, -15.6 ps FF
     - +27.0 ps SS, +4.2 ps FF
   * - Flat timing, failing endpoints
     - 5, 79 and 1,356
     - 0 in func and shift at SS and FF
   * - clk_1g insertion and skew across levels, SS
     - 661.9 and 116.9 ps
     - 557.0 and 77.9 ps
   * - clk_1g skew across levels, FF
     - 109.6 ps
     - 57.0 ps
   * - Hold buffers, partition
     - 1,873
     - 569
   * - Hold buffers, top
     - 5,073
     - 2,156
   * - Hand-off read-back
     - FAIL
     - PASS

make ended with exit 2, after every stage, both sign-off runs and every report had run, because the top's
utilization check fails with its outline (17.3% against 52%), as its row in signoff/pending says. No other target
failed.

The hand-off read-back was the first on views that carry the partition's pin wires, a minimum view and checks by
input slew. Its worst differences at SS were 2.7 ps of setup at ``scan_in[15]``, -9.6 ps of hold at ``tx0_tready``
and -8.9 ps of output delay at ``tx2_tdata[24]``, each within its 10 ps tolerance, and 16.4 ps at ``scan_out[20]``
against 31.7 ps. The ``tready`` and transmit residuals come from the view being written with ``test_mode`` high
(runs/handoff.rst).

Every item of the issue's list now passes at both levels except the top's outline goal and the utilization that
follows it, which stay open with their rows in signoff/pending. Not run in this attempt: the top's place-and-route
and sign-off against the partitions' minimum views, which they still do not read. Flat timing at FF covers the
partition-output hold paths and passes.
