Hand-off views read back
========================

The hand-off views of the closure pass were written from its finished databases and read back the way chip
integration will read them. ``make handoff-final`` writes the views with the rules of ``make handoff`` but takes
each level's ``final.gds`` and the partition's Liberty views as they stand, so no stage is rebuilt.
``make handoff-check`` then reads them back at SS, TT and FF, and ``make handoff-check-fails`` shows that the
check rejects a broken model and a broken abstract. All three ran at 4 threads on a build folder that held only
the closure pass's ``final.odb`` and ``final.gds`` of both levels and the partition's ``egress_port.lef`` and
Liberty views. The flat design came from the closure pass's sign-off runs, whose folders were passed in
``FLAT_TOP_NETLIST``, ``FLAT_TOP_PARASITICS``, ``FLAT_PARTITION_NETLIST`` and ``FLAT_PARTITION_PARASITICS``.

What is checked
---------------

OpenROAD reads the kit's technology, cell and memory LEFs and both abstracts, and every warning or error of the
reader fails the check. Each abstract's signal pins must match its netlist's ports by name and direction, bit for
bit, and the top's netlist must link against the kit and four ``egress_port`` abstracts.

OpenSTA reads the top's two models of each corner as the only cell of a wrapper netlist with the top's ports:
``banteng.SS.lib`` for the maximum analysis and ``banteng.SS.min.lib``, which holds the earliest arrivals at the
outputs, for the minimum analysis. Every warning of the Liberty reader fails the check, and the pins of both models
must match the netlist's ports. The functional constraints are restated with every external delay at zero, since
the SDC counts its budgets from the mean clock arrival at the registers, which a model does not have. Clocks,
transmit multicycles, case analysis, loads and derates are those of ``constraints/banteng.func.sdc``, and the
inputs are driven ideally, as the model is written.
The same constraints are applied to the flat design, both netlists linked with each level's parasitics and each
partition's divided clocks, and each port is timed in both:

.. list-table::
   :header-rows: 1

   * - Port
     - Figures
     - Counted from
   * - Input
     - setup and hold time
     - the clock at its own port (transmit ports: the forwarded clock)
   * - Output
     - latest and earliest clock-to-output
     - the same

A figure passes when the model lies within 10 ps or 3% of the flat figure, whichever is larger. These are the
specification's hold uncertainty and its setup uncertainty as a share of the period, the margin that the top's
constraints already hold for clock effects that its own timing does not see. A port that is timed on one side only,
an unread line, a missing view or no port compared fails the check.

On the transmit ports the data and the forwarded clock share each partition's clock path up to
``u_divider.u_mux_250.u_mux/Y``, and flat timing removes the reconvergence pessimism of that path, 41.2 to 42.9 ps
at SS. A Liberty model has no such common path. Each figure is therefore compared without the credit that the
timer reports for its own path, and the flat figures list that credit beside each figure. A model figure kinder
than the flat figure with its credit fails outright, since a chip-level check with that model would then pass a
path that the layout fails. On release 1.1 attempt 2's transmit figures at SS, timing the flat design again with
the removal switched off gave each figure plus its listed credit within 0.01 ps.

Faults found in the hand-off script
-----------------------------------

The first read-back of the views that flow/lib/handoff.tcl wrote at SS gave::

    MISS 8 warnings reading banteng.SS.lib, first Warning 1212: banteng.SS.lib line 480, timing group from output port.
    MISS 1438 of 1494 port figures differ from flat by more than the tolerance

Three faults in the script caused most of it, and all three were fixed there.

The timing model had no wires. ``extract_parasitics`` leaves the timer without parasitics until a SPEF is read,
as ``finish.tcl`` already notes, and the script wrote the SPEF without reading it back. The script now reads it
before ``write_timing_model``.

The forwarded clocks ``tx0_clk`` to ``tx3_clk`` are generated clocks on the top's own ports, and
``write_timing_model`` related their arcs to the port itself. OpenSTA drops such arcs (the 8 warnings above), so
the model's forwarded clocks had no latency at all. Each pin's arcs are now related to ``clk_1g`` and combined into
one combinational clock arc by the same procedure as the partition's ``tx_clk``.

``set_drive 0`` does not remove the SDC's driving cell, so the BUFx4 on ``clk_1g`` was counted into every arc. It
put 27 ps on the clock port and 11 ps more on the first buffer of each tree. The script now reads the functional
SDC without its ``set_driving_cell`` line.

.. list-table:: Port figures at SS, model minus flat (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Script as it was
     - Script fixed
   * - Fabric, time, register (336 inputs)
     - setup, worst
     - -305.2
     - -72.9
   * - 
     - hold, worst
     - -254.0
     - -51.3
   * - Fabric, register (40 outputs)
     - clock-to-output, worst
     - -698.6
     - -49.5 (2 over)
   * - Transmit (296 outputs)
     - clock-to-output, worst
     - 240.9
     - -171.3
   * - Scan (36 in, 36 out)
     - any, worst
     - -772.6
     - -303.4
   * - All
     - figures over tolerance
     - 1438 of 1494
     - 1356 of 1494

Results
-------

The check fails at every corner. The abstracts pass::

    egress_port  abstract  311 signal pins, 2 supply pins; netlist  311 ports;  311 match
    banteng      abstract  758 signal pins, 2 supply pins; netlist  758 ports;  758 match
    banteng netlist linked with 4 egress_port abstracts
    ABSTRACT PASS

.. list-table:: Worst difference of model from flat by corner (ps)
   :header-rows: 1

   * - Ports and figure
     - SS
     - TT
     - FF
   * - Fabric, time, register inputs: setup
     - -72.9
     - -56.3
     - -47.0
   * - Fabric, time, register inputs: hold
     - -51.3
     - -41.0
     - -34.2
   * - Fabric, register outputs: clock-to-output
     - -49.5
     - -52.4
     - -53.8
   * - Transmit outputs: clock-to-output
     - -171.3
     - -104.6
     - -68.2
   * - Transmit ``tready``: setup
     - -184.7
     - -133.2
     - -106.5
   * - Transmit ``tready``: hold
     - 156.8
     - 111.1
     - 81.7
   * - Scan ports
     - -303.4
     - -275.8
     - -261.1
   * - Figures over tolerance
     - 1356 of 1494
     - 1293 of 1494
     - 1227 of 1494

The remaining differences have three causes, none of them in the hand-off script.

``write_timing_model`` leaves out ``set_timing_derate``. Two models written in one session with the SDC's derates
and with derates of 1.0 came out identical. The delay arcs take the derates again when the model is read, but a
setup or hold value cannot, since it mixes a data delay and a clock delay. Every setup and hold value of the model
therefore lacks the 5% on-chip variation, and is optimistic by 5% of the data and clock delays together. At SS that
is 31 to 43 ps on the fabric and time inputs, and 73 ps on ``reg_req`` and ``core_rst_n``. The clock-to-output of
``reg_ack`` and ``reg_err`` is also short of flat by 50 and 32 ps at SS, which was not traced further.

The partition's views, which the top was built and signed off with and which the top's model contains, were
written the same way without parasitics (flow/lib/timing_view.tcl). Their ``tx_clk`` arc gives 138 ps at SS, and
233 ps with the partition's SPEF read before ``write_timing_model``. A partition view written that way by hand,
with the top's model written from it, brought the transmit outputs' earliest clock-to-output within 10.5 ps of flat
(9 of 296 over) and ``tready`` within 9 ps for hold and 44 ps for setup. The latest clock-to-output then lay up to
44 ps above flat. That matches the reconvergence pessimism that flat timing removes on the common clock path of
the data and the forwarded clock, which the model's separate arcs cannot share.

The scan ports reach the partitions over long top-level wires, and the partition's view holds its setup and hold
values as scalars for an ideal input slope. In the flat design ``scan_in[19]`` spends 712 ps in
``u_port2/port_buffer_scan_in_3`` alone, which no scalar check can follow.

What is not checked
-------------------

The shift mode is not checked, since the models are written from the functional mode only. The partition's own
Liberty views are not compared with its flat netlist here, only read as part of the top's model. The GDS files
are not read back, and the SPEF files are used only through the flat design, which reads the sign-off runs'
copies. Resets are compared for their release only, as the SDC false-paths their hold. ``test_mode`` and
``scan_en`` are held and not timed.

``make handoff-check-fails`` scaled the slow model's ``fab_tready`` delay tables by 1.1 and renamed ``reg_irq`` in
the top's abstract. The first gave ``fab_tready output_max 824.1 754.8 69.4 22.6 MISS`` and the second
``MISS banteng: netlist port reg_irq has no abstract pin``, and both ended in ``HANDOFF-CHECK FAIL``. Since the
check fails on the closure pass's views as well, the arc case shows its detection only in the ``fab_tready`` line.

Release 1.0
-----------

``make handoff-final THREADS=4`` wrote the views from the release run's databases in 6 minutes, and
``make -j 3 handoff-check HANDOFF_THREADS=1`` read them back against flat timing of the release netlists and
parasitics in 22 minutes. ``make handoff-check-fails`` rejected both broken inputs again.

.. code-block:: text

   ABSTRACT PASS (311 of 311 partition pins, 758 of 758 top pins, 4 partition abstracts linked)
   MISS 1347 of 1494 port figures differ from flat by more than the tolerance   (SS)
   MISS 1297 of 1494 port figures differ from flat by more than the tolerance   (TT)
   MISS 1226 of 1494 port figures differ from flat by more than the tolerance   (FF)
   HANDOFF-CHECK FAIL

.. list-table:: Worst difference of model from flat, release 1.0 (ps)
   :header-rows: 1

   * - Ports and figure
     - SS
     - TT
     - FF
   * - Fabric, time, register inputs: setup
     - -99.0 (``core_rst_n``)
     - -68.4
     - -47.5
   * - Fabric, time, register inputs: hold
     - -46.3
     - -33.9
     - -28.8
   * - Fabric, register outputs: clock-to-output
     - -62.3 (``reg_ack``)
     - -64.9
     - -66.3
   * - Transmit outputs: clock-to-output
     - -174.4
     - -111.4
     - -78.3
   * - Transmit ``tready``: setup and hold
     - -176.3, +174.0
     - -126.5, +119.9
     - -97.1, +85.8
   * - Scan ports
     - -469.8 (``scan_in[19]`` setup)
     - -379.4
     - -292.2

The causes are those found on the closure pass: the partition's views have no wire parasitics, which the top's
model inherits for every path through a partition, and ``write_timing_model`` leaves the derates out of setup and
hold values. The transmit figures, which run through the partitions, miss by as much as before. The fix of the
partition's views was not taken into release 1.0 (runs/clock-port-fixes.rst), so the check stays failed.

Release 1.1
-----------

At 0d05f9d the read-back of release 1.1 attempt 2's databases missed 341 of 1,494 port figures at SS, 343 at TT
and 347 at FF. The views, the flat figures and the check were then written again from the same databases, after
three changes: the comparison without reconvergence credit described above, output arcs timed with their port
wires, and a second library with the earliest arrivals.

``write_timing_model`` times each output with no load on its port and adds the load through the driving cell's
own delay table. The wire from that cell to the port then neither slows with the load nor degrades the slew.
Behind ``wire9638`` on ``scan_out[29]`` the port wire takes 48.2 ps in the writer's session and 84.5 ps in flat
timing with the port's 10 fF, where the slew at the port is 255.8 ps and the model gave 41.3 ps. The SPEF read
and the read-back's load were correct: the top's SPEF is the sign-off run's own, and the model's pin carries the
wire's 23.4 fF as its capacitance. flow/lib/handoff.tcl now times every clock-to-output arc of the top again at
each load of its table, with the wire. The timer keeps a net's reduced parasitics when a port load changes, so
the SPEF is read again at each load. With no load on the port the new arrivals agree with the writer's within
0.01 ps at every corner.

``write_timing_model`` also writes the latest arrival only, which a reader then takes for the earliest as well.
The earliest clock-to-output of ``fab_port_ready[3]`` came out 21.2 ps late at SS, kinder to a hold check than
the layout. The same session now writes ``banteng.<corner>.min.lib`` with the earliest arrivals and slews of
every output, the forwarded clocks among them, and the check reads it for the minimum analysis. At SS
``fab_port_ready[3]`` now gives 625.8 ps in the model and in flat timing.

.. list-table:: Port figures outside the tolerance, at 0d05f9d and now
   :header-rows: 1

   * - Ports and figure
     - SS
     - TT
     - FF
   * - Transmit outputs: latest clock-to-output
     - 296, 0
     - 296, 166
     - 296, 0
   * - Transmit outputs: earliest clock-to-output
     - 0, 296
     - 0, 296
     - 0, 296
   * - Transmit ``tready``: setup and hold
     - 8, 8
     - 6, 8
     - 5, 8
   * - ``scan_out`` and ``reg_err``: latest clock-to-output
     - 11, 2
     - 19, 5
     - 25, 7
   * - Other outputs: earliest clock-to-output
     - 4, 1
     - 4, 1
     - 9, 3
   * - ``scan_in``: setup and hold
     - 22, 22
     - 18, 18
     - 12, 12
   * - All
     - 341, 329
     - 343, 494
     - 347, 326
   * - Model kinder than flat with its credit
     - not checked, 175
     - not checked, 141
     - not checked, 10

The check still fails at every corner. Every remaining miss traces back to the partition's views, which are
written by ``write_timing_model`` in the same way and which the top's model contains:

* The views give each output the latest arrival only, and their output arcs leave out the load on the pin wire,
  as the top's did. A path through a partition therefore
  reaches the top's minimum library late: at SS the model's earliest ``tx1_tdata[28]`` arrives 668.1 ps after
  ``clk_1g`` and flat timing's 652.9 ps.
* The forwarded clock arc of the view leaves out the load on its pin wire. Flat timing spends 21.7 ps between
  ``clkbuf_port_tx_clk`` and ``port_buffer_tx1_clk``, with 77.8 ps of slew at the buffer, and the top's session
  0.1 ps and 29.3 ps. The model's forwarded clock is thus 16.3 ps early on the early side and 27.3 ps on the
  late side at SS. That leaves every transmit earliest clock-to-output too late (46.0 ps worst at SS, kinder than
  flat with its credit by up to 4.8 ps), ``tready`` setup 27.4 ps short and its hold 12.7 ps long. At TT it
  puts 166 latest clock-to-output figures up to 11.9 ps above flat, just over the 10 ps tolerance on the
  pessimistic side.
* The view's ``scan_out`` pin wires have the same fault. ``u_port3/scan_out_buffer_5`` drives 40 fF and reaches
  ``place6399`` after 124.0 ps with 383.7 ps of slew in flat timing, against 25.4 ps and 228.7 ps in the top's
  session (``scan_out[29]``, -49.9 ps at SS).
* The view's setup and hold values are scalars for an ideal input slope, while the top's wires bring 15 to 70
  ps of slew to the partition's first cell at SS. Timed alone with that slew at its input, the partition's
  ``scan_in`` figures move by 4.6 to 24.9 ps, and without that part every one of the 64 partition ``scan_in``
  figures lies within the tolerance of flat timing (3.8 ps rms, 7.3 ps at most).

The partition's view writer would need the two changes that the top's writer took, and setup and hold values
that follow the input slew. Those views are the ones that the top was built and signed off with, so they were
not changed here.

``make handoff-check-fails`` rejected all three broken inputs: ``fab_tready output_max 797.0 724.5 0.0 72.5 21.7
MISS``, ``tx2_tvalid output_max 388.9 467.7 41.4 -78.9 14.0 MISS KINDER`` and the renamed ``reg_irq``. A read-back
with the minimum library missing, or with flat figures in the old format without credits, also fails. The views
were written at 2 threads by ``flow/lib/handoff.tcl`` alone, on copies of attempt 2's ``final.odb`` and partition
views, and neither ``make handoff-final`` nor the shift mode was run.

Release 1.1 attempt 4: partition views
--------------------------------------

Every miss that the read-back left came from the partition's views, which ``write_timing_model`` writes with
latest-only output arcs, without the load on the wire from the driving cell to the pin, and with setup and hold
values for an ideal input slope. flow/lib/timing_view.tcl now gives the partition's views the two changes of the
top's writer and slew-dependent checks:

* Every clock-to-output arc is timed again at each load of its table with the partition's own pin wire, ``tx_clk``
  among them. ``tx_clk`` has no generated clock on the partition's port, so it is timed from both edges of
  ``clk_1g``. The procedures moved from flow/lib/handoff.tcl into flow/lib/output_arcs.tcl, which both writers
  source. With no load on the pin every arc agrees with the writer's within 0.01 ps at SS, TT and FF.
* The same session writes ``egress_port.<corner>.min.lib`` with the earliest arrivals and slews of every output.
  flow/lib/handoff.tcl reads it with ``read_liberty -min`` before the top's database, and a missing minimum view
  stops the top's session.
* Every setup and hold value is a table over the constrained pin's slew at 5, 10, 20, 40, 70 and 100 ps
  (flow/lib/input_slew_checks.tcl). Each point adds to the derated value the slack that the pin loses in the
  partition with that slew at its port, timed with the constraints' derates. At SS the values move by up to
  38.8 ps.

On release 1.1 attempt 4's databases the views at SS gave ``tx_clk`` 223.3 ps at 23 fF against the writer's 215.6
ps, with 106.2 ps of slew against 34.7 ps. In the top's session the forwarded clock now reaches
``port_buffer_tx1_clk/A`` at 354.6 ps on the early side at SS, against 356.9 ps in flat timing, with 87.0 ps of
slew against 77.9 ps.

.. list-table:: Port figures outside the tolerance on attempt 4's databases, with the release views and with the new views
   :header-rows: 1

   * - Ports and figure
     - SS
     - TT
     - FF
   * - Transmit outputs: latest clock-to-output
     - 0, 0
     - 138, 0
     - 0, 0
   * - Transmit outputs: earliest clock-to-output
     - 296, 0
     - 296, 0
     - 296, 0
   * - Transmit ``tready``: setup and hold
     - 8, 0
     - 8, 0
     - 8, 0
   * - ``scan_out``: latest and earliest clock-to-output
     - 1, 0
     - 7, 0
     - 9, 0
   * - ``scan_in``: setup and hold
     - 27, 0
     - 18, 0
     - 10, 0
   * - All, of 1,494
     - 332, 0
     - 467, 0
     - 323, 0
   * - Model kinder than flat with its credit
     - 196, 0
     - 166, 0
     - 56, 0

``make handoff-check`` passes at every corner. The largest differences left are on the transmit port:

.. list-table:: Worst difference of each figure with the new views (ps, tolerance in brackets)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup
     - 2.7 (10.0)
     - 3.2 (10.0)
     - 3.4 (10.0)
   * - Hold
     - -9.6 (10.0)
     - -8.2 (10.0)
     - -7.0 (10.0)
   * - Latest clock-to-output
     - -8.9 (10.0)
     - -7.8 (10.0)
     - -6.7 (10.0)
   * - Earliest clock-to-output
     - 13.1 (26.2)
     - 11.3 (20.0)
     - 10.5 (16.3)

The transmit differences lie on the late side of the partition's ``clk_250`` path. The view is written with
``test_mode`` high, so the divider's mux passes ``clk_1g``, while in flat timing ``clk_250`` comes from
``u_divider.clock_count[1]`` through an inverter into the mux. At SS ``tx1_tdata[28]`` leaves ``u_port1`` 526.0
ps after its ``clk_1g`` pin in flat timing and 517.2 ps in the view, while the forwarded clock's early side agrees
within 0.1 ps at ``tx1_clk``. The ``tready`` hold values take their capture clock from the same path.

``make handoff-check-fails`` still rejects its three broken inputs: ``fab_tready output_max 805.4 732.2 0.0 73.2
22.0 MISS``, ``tx2_tvalid output_max 367.5 462.3 39.9 -94.8 13.9 MISS KINDER`` and the renamed ``reg_irq``. The
release views, with the top's writer as it was, give the 332, 467 and 323 misses above. The top's writer was checked
with the release views and a copy of each as its own minimum view: its libraries match those of the code before
the move, except for the order of the two setup groups of ``core_rst_n``, which hold the same values.

The views were written at 1 thread per corner from copies of attempt 4's partition ``final.odb``, and the top's
models at 1 or 2 threads from its ``final.odb``. The partition's view at SS written with its extraction and with
the extraction's earlier SPEF is the same to the byte. Neither ``make handoff-final``, the views of a placed
partition (estimated parasitics), the top's place-and-route flow with the new views, nor sign-off was run.

Release 1.1 attempt 5 (dd12ea7) was the first release run with these views. ``make handoff-check`` passed there at
every corner: both abstracts read back and match, and 0 of 1,494 port figures lie outside the tolerance at SS, TT
and FF, with none kinder than flat timing. The worst differences at SS were -9.6 ps of hold at ``tx0_tready`` and
-8.9 ps of output delay at ``tx2_tdata[24]`` (tolerance 10 ps), the residuals described above.
