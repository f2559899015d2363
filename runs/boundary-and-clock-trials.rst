Partition views, clock tree and boundary fixes after release 1.0
================================================================

Release 1.0 left the top unsigned (runs/release-1.0.rst). The causes below were fixed in the flow at 96838ba to
af77fb1 and tried on copies of the release databases: the partition's views rewritten from the release partition,
two top-level trials on the release partition (trial A from placement with the first trunk rule, trial B from the
clock tree with the rule and target as committed), and one partition trial from synthesis. All ran at fixed thread
counts (8 for the top, 6 for the partition) beside each other. None of them is a release run: release 1.1 is the
clean-checkout ``make signoff`` that follows.

Partition views
---------------

flow/lib/timing_view.tcl extracted the partition's parasitics but never read them, so every view that the top was
built and signed off with timed the partition without wires. The view now writes and reads back its SPEF before
``write_timing_model``. ``write_timing_model`` also leaves ``set_timing_derate`` out of setup and hold values, so
each input pin's worst setup and hold slack is found with the constraints' derates and without any, and the
difference is added to the pin's values (flow/lib/view_derate.tcl). Every input pin takes a ``max_transition`` of
100 ps, since the values hold for a steep input slope, and the view carries the mean ``clk_1g`` register latency
as a comment for the top's balancing.

.. list-table:: Release partition, view as released and as rewritten (ps)
   :header-rows: 1

   * - Figure
     - SS, released
     - SS, rewritten
     - FF, released
     - FF, rewritten
   * - ``clk_1g`` latest register (max_clock_tree_path)
     - 399.2
     - 413.9
     - 239.5
     - 249.3
   * - ``clk_1g`` mean register latency
     - 
     - 370.5
     - 
     - 222.7
   * - ``tx_clk`` arc at the lightest load
     - 140.4
     - 211.9
     - 83.6
     - 134.0
   * - ``scan_en`` setup (rise)
     - 1479.2
     - 1949.7
     - 
     - 
   * - largest derate added to a setup or hold value
     - 
     - 127.2
     - 
     - 77.5

Over all inputs at FF the rewritten view's hold values rose by 8.6 to 42.6 ps and its clock-to-output arcs by 29.1
to 146.4 ps. The cut-layer resistances that sign-off sets before it extracts are now set in every extraction of the
flow as well; on the release partition and top they changed no figure.

The register files' hold at FF
------------------------------

Sign-off failed the top's hold at FF by 15.6 ps on 80 endpoints into the association register files, while the
ECO's FF session had left ``clk_reg`` hold at +5.9 ps. The same path timed in OpenROAD with the flow's extraction
reads::

    eco_fast.odb, eco_last.odb   wclk at 389.4 ps   slack +4.4 ps
    final.odb                    wclk at 410.0 ps   slack -15.6 ps   (sign-off: -15.6 ps)

The difference lies upstream of the register files' own leaf net, in the long wires of the tree builder's macro
tree (``delaybuf_1`` and ``delaybuf_3`` took 92 and 93 ps over 39 fF at SS). The ECO's last step routes every net
again from its guides, clock nets too, and those wires came out 20.6 ps slower after the last timing session. The
flow's timing of final.odb equals sign-off's, with or without the cut-layer resistances. The memory clock pins are
now taken off the tree builder and each group of pins within 40 um gets a clock buffer beside it, fed one level
above the nearest leaf buffer of the register tree, so that no memory clock runs over a long wire (9 buffers for
13 pins at the top, 2 for the 2 banks of the partition).

Scan enable
-----------

repair_design buffered ``scan_en`` as a chain: in release 1.0 it passed 65 buffers in series at the top and 40 more
inside port 3, 5.3 ns at shift SS, and flat timing failed by 293.6 ps on 1,354 endpoints. The shift-mode placement
step now builds a fanout tree (flow/lib/fanout_tree.tcl): the loads are split in halves by position into groups of
at most 24, each driven by a BUFx12f at its middle, and the buffers are grouped the same way. The top's tree has
175 buffers in 2 levels for 4,019 loads, the partition's 502 for 11,539. After the top's global route in trial A,
port 3's ``scan_en`` pin had +2,196 ps at shift SS against the rewritten view.

Memory column
-------------

After global placement the top moves every register of a unit other than the memories' own out of the column
between ports 1 and 2 to the band above it. The column is found from the macros. In trial A, 322 registers moved,
among them the fabric-ingress registers whose leaf clock net ran round the memories in release 1.0.

Clock trunk
-----------

The clk_1g port now drives the trunk's root alone, with the top's own tree below the root, and the trunk's nets
take a non-default rule. Trial A gave them double width and spacing. The kit's width tables allow only 0.024,
0.12 um and wider steps on M4 and M5 (0.032, 0.16 um on M6 and M7), so the detailed route ended with 30 RECTONLY
violations on M4 and M5 and took 38 minutes against 11 in release 1.0. The rule keeps double spacing only since
af77fb1. At global route, with placement estimates for the clock wires, the trunk reached the partition pins at
160 to 162 ps at SS (midway between early and late) and the top's ``clk_1g`` registers lay at 536 to 565 ps.

Hold buffers before the ECO
---------------------------

.. list-table:: Hold buffers inserted by the repair sessions before routing
   :header-rows: 1

   * - Session
     - Partition, release 1.0
     - Partition trial
     - Top, release 1.0
     - Top, trial A
     - Top, trial B
   * - repair_slow (func SS)
     - 449
     - 176
     - 1,748
     - 1,487
     - 1,427
   * - repair_fast (func FF)
     - 1,408
     - 1,219
     - 2,242
     - 1,904
     - 1,948
   * - repair_shift (shift FF)
     - 3
     - 2
     - 678
     - 0
     - 106
   * - repair_shift_slow (shift SS)
     - 2
     - 0
     - 0
     - 0
     - 0

The partition's input hold cells fell with the port buffers placed before repair, and its banks' hold cells with
the earlier memory clock. The classes that remain are named in runs/hold-census.rst: scan links between registers
on differently gated branches, inputs whose capture registers clock after the mean arrival that the ``-min 0``
input delays count from, and the memories' 50 ps hold time.

Partition trial
---------------

The partition was built from synthesis with the flow at 4a2f9ae and the view changes of 96838ba (in a copy of the
repository, 6 threads; the clock stage was restarted once, after the memory clock change, and the repair stages
after it were run again). Its sign-off run ended SIGNOFF PASS with 29 checks.

.. list-table:: Partition, release 1.0 and trial
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Setup at SS, hold at FF (sign-off)
     - +4.9 ps, +4.9 ps
     - +0.4 ps, +4.2 ps
   * - Shift setup at SS (sign-off)
     - 
     - +3,885 ps
   * - Clock-pin slew, IR drop, power
     - 34.4 ps, 0.315%, 25.25 mW
     - 34.3 ps, 0.241%, 25.19 mW
   * - Routed utilization (``scripts/utilization.tcl``)
     - 61.2% (FAIL)
     - 61.0% (PASS, 58% within 3 points)
   * - Hold buffers (census)
     - 1,869
     - 1,407
   * - Mean ``clk_1g`` register latency in the SS view
     - 370.5 ps
     - 323.2 ps
   * - Largest derate carried into the SS view
     - 127.2 ps
     - 27.9 ps

The census of the trial (``make hold-census`` on its build folder) leaves four classes over 100 buffers: scan links
inside u_transmit (578, 38 ps of skew at FF against a 39 ps link), the ``ing_*`` inputs (207) and ``tod`` inputs
(137), whose capture registers clock 26 ps (FF) and 43 ps (SS) after the mean arrival from which the ``-min 0``
input delays count, and the banks (104, down from 359). The setup margin at SS is thin: the ECO's last session left
+5 ps and the final reroute took it to +0.4 ps (see the ECO margin below).

Top trial B
-----------

Trial B ran the top from the clock tree stage on the release partition with the rewritten views, to detailed route,
ECO, finish and GDS, then a whole sign-off run and flat timing against the release partition's netlist and
parasitics. The detailed route ended with 0 violations in 28 minutes, the ECO added 333 cells and its reroute ended
with 0 violations. The sign-off run ended SIGNOFF FAIL with 25 checks passing, drc, lvs, routing, crossings and
levels among them. Slack, clocks, electrical and goals are open, and record fails because it compares the trial
with release 1.0's figures (cell area 3,466.7 against 3,361.2 um2 and wire length 392,790 against 350,260 um, from
the scan_en tree and the buffers of long nets, and the setup slack).

.. list-table:: Top, release 1.0 and trial B
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial B
   * - Sign-off slack
     - hold -15.6 ps FF (80 endpoints), shift SS -0.6 ps
     - setup -1.2 ps SS on 1 endpoint (fabric to header builder); hold passes
   * - Clock-pin slew at TT, port skew
     - 146.7 ps on 8 pins, 64.3 ps
     - 72.1 ps on 3 pins (``u_header_builder.ing_data[72]``), port skew passes
   * - Slew over 0.32 ns at SS
     - 6 pins, 0.3335 ns
     - 5 pins, 0.4861 ns at ``wire6840/A`` and 0.4404 ns at ``clkbuf_memory_3/A``
   * - Flat timing, func SS / FF
     - -283.2 ps (5) / hold -15.6 ps (79)
     - -1.2 ps (1) / PASS (hold +0.7 ps)
   * - Flat timing, shift SS / FF
     - -293.6 ps (1,354) / hold -15.6 ps
     - PASS (+1,912.7 ps) / PASS
   * - Flat ``clk_1g`` insertion at SS: top, partitions
     - 545.1 to 661.9 ps, 584.6 to 619.8 ps
     - 533.6 to 636.1 ps, 529.0 to 570.0 ps
   * - Skew across levels, SS / FF
     - 116.9 / 109.6 ps
     - 107.0 / 86.2 ps
   * - Crossings between ``clk_1g`` and divided clocks
     - 51.2 ps at most
     - 51.2 ps at most
   * - Hold buffers (repair logs)
     - 5,073
     - 3,636

The trunk now reaches the partitions 50 ps earlier, which brings every partition register within 600 ps, and the
top's registers lie 26 ps earlier at their latest. Their spread is the miss: 102.4 ps at SS after routing, against
29 ps at global route with placement estimates for the clock wires, and the latest of them sets both the insertion
(636.1 ps) and the skew across levels. Which leaf nets grew after routing was not traced here.

The five slew misses are on the ``clk_reg`` net that feeds the register files' clock buffers. The nearest
``clk_reg`` leaf lies in the band, 29 to 81 um from the register files, so the net one level above it runs from
the band down the memory column, and the clock stage split it (``clksplit_2``). ``wire6840`` is a buffer that
``repair_clock_nets`` put on that net before the split. Two feeders were tried from trial B's placed database to
global route, where the net read 250.7 ps at ``wire6840/A`` and up to 170.1 ps at a memory buffer. A clock buffer
at the parent net's driver for each group far from it left the two farthest groups at 235.8 and 189.3 ps. One
halfway to each group put the four feeders on the parent net, and their inputs read 286 to 291 ps. Neither went
into the flow. A branch of the memories' own from the clk_reg root is the next step.

ECO margin
----------

After trial B's reroute the flow's own final report read -11.8 ps at SS on ``scan_in[27]`` into port 3, a 500 um
chain of seven buffers, where the ECO's last session had left +9.4 ps. The setup margin of the ECO's last session
is now 25 ps (1fada01). Trial B's last session and reroute were run again with it (4 threads): the session left
+25.9 ps, and after the reroute the same chain read -3.8 ps, so the reroute moved it by about 30 ps. Sign-off holds
the scan inputs at 0 in the functional mode and does not time this chain, and no sign-off run was made on this
database. Flat timing of trial B read the chain as passing.
