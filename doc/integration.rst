Banteng-MSEC integration notes
==============================

Banteng-MSEC is placed twice on the zonal switch chip, each instance serving four 10 Gb/s ports between the fabric and
the port MACs. Ports, formats and registers are specified in *Banteng-MSEC interface*, and the figures below refer to
it.

Each measured figure below names the run that produced it. Release 1.0 is the clean-checkout ``make signoff``
recorded in runs/release-1.0.rst. In it the partition ``egress_port`` is signed off and the top ``banteng`` is not.
What the top's sign-off run and the block's own checks leave open is listed under "Open items".

Outline and pins
----------------

``banteng`` is placed as one hard block. Its four ``egress_port`` partitions stand in a row along the south edge in
port order, port 0 at the west. The memory column lies between ports 1 and 2, and the top's own logic in a band along
the north edge. The block routes on M1 to M7, and its partitions on M1 to M6.

.. list-table:: Outline of the final layout (release 1.0 and closure pass alike)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 484.056 x 243.27 um, 117,756 um\ :sup:`2`
   * - Core
     - 481.896 x 241.11 um, 1.08 um from each die edge
   * - Partition footprint
     - 101.952 x 207.36 um
   * - Partition origins (x, y)
     - ``u_port0`` (11.088, 3.78), ``u_port1`` (117.072, 3.78), ``u_port2`` (275.04, 3.78), ``u_port3``
       (381.024, 3.78) um
   * - Memory column
     - x from 219.024 to 275.04 um
   * - Supply pins
     - ``VDD`` and ``VSS``, 57 straps each on M7, 0.544 um wide at an 8.64 um pitch, running north to south across
       the core

.. list-table:: Signal pins of the final layout (release 1.0 and closure pass alike)
   :header-rows: 1
   :widths: 12 8 52 8 20

   * - Edge
     - Layer
     - Pins, from west to east or from south to north
     - Count
     - Span (um)
   * - North
     - M5
     - ``clk_1g``, ``core_rst_n``, ``fab_port_ready[0:3]``, ``fab_tdata[0:127]``, ``fab_tkeep[0:15]``,
       ``fab_tlast``, ``fab_tready``, ``fab_tuser[0:74]``, ``fab_tvalid``, ``tod_load``, ``tod_value[0:63]``
     - 293
     - x 214.044 to 270.108
   * - West
     - M4
     - ``clk_reg``, ``reg_ack``, ``reg_addr[0:15]``, ``reg_err``, ``reg_irq``, ``reg_rdata[0:31]``, ``reg_req``,
       ``reg_rst_n``, ``reg_wdata[0:31]``, ``reg_we``, ``scan_en``, ``scan_in[0:35]``, ``scan_out[0:35]``,
       ``test_mode``
     - 161
     - y 134.556 to 165.276
   * - South
     - M5
     - ``tx0_clk``, ``tx0_tdata[0:63]``, ``tx0_tkeep[0:7]``, ``tx0_tlast``, ``tx0_tready``, ``tx0_tvalid``
     - 76
     - x 64.092 to 78.492
   * - South
     - M5
     - The same for port 1
     - 76
     - x 170.076 to 184.476
   * - South
     - M5
     - The same for port 2
     - 76
     - x 328.092 to 342.492
   * - South
     - M5
     - The same for port 3
     - 76
     - x 434.076 to 448.476

Every signal pin is a 24 x 84 nm shape, turned on the west edge, and neighbouring pins are 0.192 um apart. The
floorplan script (flow/banteng/floorplan.tcl) places each group in the order of its names. The north pins lie above the
memory column at the middle of the edge. The west pins lie beside the upper half of port 0, where a 10 um channel
takes their nets up to the band. Each port's transmit pins lie under its partition, within 0.72 um west of the
partition's own transmit pins, across a 2.7 um strip of top-level rows. The east edge has no pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Setup uncertainty
     - Insertion target
   * - ``clk_1g``
     - north input
     - 1.0 ns, from the chip PLL
     - 30 ps
     - 600 ps to every ``clk_1g`` register
   * - ``clk_500``
     - none, divided by 2 in each partition
     - 2.0 ns
     - 60 ps
     - 700 ps through gate and divider
   * - ``clk_250``
     - none, divided by 4 in each partition
     - 4.0 ns
     - 120 ps
     - 700 ps through gate and divider
   * - ``txN_clk``
     - south output of port N
     - 4.0 ns, ``clk_250`` forwarded
     - 120 ps
     -
   * - ``clk_reg``
     - west input
     - 10.0 ns, asynchronous to ``clk_1g``
     - 300 ps
     -

Hold uncertainty is 10 ps on every clock. In ``shift`` mode ``clk_1g``, ``clk_reg`` and each ``txN_clk`` are defined
at 10 ns with 300 ps of setup uncertainty, and ``clk_500`` and ``clk_250`` are not defined. The fabric's and the time
unit's registers are balanced to the block's 600 ps, because their budgets count from the block's mean ``clk_1g``
arrival (Port budgets).

``txN_clk`` is an output. It runs whenever ``clk_1g`` runs, also during a core reset. At each release of the core
reset one of its low phases is stretched to at most 5 ns, and its edges keep their phase to ``clk_1g`` otherwise.

.. list-table:: Clock latency, release 1.0, flat timing with extracted parasitics
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - ``clk_1g`` at the top's own registers, from the pin
     - 600 ps
     - 545.1 to 661.9 ps
     - 329.7 to 439.3 ps
   * - ``clk_1g`` at the partitions' registers, from the top's pin
     - 600 ps
     - 584.6 to 619.8 ps
     - 363.7 to 388.9 ps
   * - ``clk_1g`` skew across levels
     - 100 ps
     - 116.9 ps
     - 109.6 ps
   * - ``clk_reg`` at the top's registers, from the pin
     -
     - 560.3 to 628.0 ps
     - 350.1 to 430.6 ps
   * - ``clk_500`` and ``clk_250`` at their registers, from the ``clk_1g`` pin
     - 700 ps
     - 558.6 to 640.2 ps
     - 344.8 to 398.4 ps
   * - Skew between ``clk_1g`` and a divided clock at crossings
     - 80 ps
     - 51.2 ps at most
     - 30.8 ps at most
   * - ``clk_1g`` at the four partition pins (placement parasitics)
     - matched within 20 ps
     - within 2 ps
     -

The insertion and cross-level figures miss their targets (Open items).

The mean ``clk_1g`` latency of the time-bus registers is given at each corner under "One-step latency". The delay from
a ``clk_1g`` rise at its pin to a ``txN_clk`` rise at its pin follows from the same table as t - 16 ns + L\ :sub:`time`.
The figures come from the flat clock report of ``make clock-skew``.

Port budgets
------------

Each budget is the time left outside the block, counted from the reference named. A mean arrival is the clock at the
block register whose clock arrival lies nearest the mean of its domain. Minimum delays are 0 on all ports. Inputs are
driven by a BUFx4_ASAP7_75t_R and outputs carry 10 fF in both modes. The constraints are constraints/banteng.func.sdc
and constraints/banteng.shift.sdc.

.. list-table:: Port budgets in ``func`` mode
   :header-rows: 1

   * - Ports
     - Direction
     - Outside
     - Reference
   * - ``fab_tvalid``, ``fab_tdata``, ``fab_tkeep``, ``fab_tlast``, ``fab_tuser``
     - in
     - 0.5 ns
     - mean ``clk_1g`` arrival
   * - ``fab_tready``, ``fab_port_ready``
     - out
     - 0.5 ns
     - mean ``clk_1g`` arrival
   * - ``tod_load``, ``tod_value``
     - in
     - 0.4 ns
     - mean ``clk_1g`` arrival
   * - ``txN_tvalid``, ``txN_tdata``, ``txN_tkeep``, ``txN_tlast``
     - out
     - 1.6 ns
     - ``txN_clk`` at its pin
   * - ``txN_tready``
     - in
     - 1.6 ns
     - ``txN_clk`` at its pin
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 4.5 ns
     - mean ``clk_reg`` arrival
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``, ``reg_irq``
     - out
     - 4.5 ns
     - mean ``clk_reg`` arrival
   * - ``scan_in``, ``scan_out``
     - in, out
     - 0.1 ns
     - mean ``clk_1g`` arrival

.. list-table:: Port budgets in ``shift`` mode
   :header-rows: 1

   * - Ports
     - Direction
     - Outside
     - Reference
   * - ``fab_*``, ``tod_*``, ``txN_t*``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 4.5 ns
     - mean ``clk_1g`` arrival
   * - ``reg_*``
     - in, out
     - 4.5 ns
     - mean ``clk_reg`` arrival

The scan ports carry no functional data, so in ``func`` mode they get nearly the whole core period and must hold
their values. ``test_mode`` is held low in ``func`` and high in ``shift``, and ``scan_en`` is held low in ``func``.
``core_rst_n`` and ``reg_rst_n`` have no hold check. Inside the block the path from ``core_rst_n`` is bounded to 1 ns
and the path from ``reg_rst_n`` to 10 ns, and both to 10 ns in ``shift``. The fabric outputs come straight from
registers, so no fabric input reaches a fabric output in the same cycle.

Inside the partitions the transmit registers run on ``clk_250`` in step with the forwarded clock, while the
partitions' timing view launches and captures them on ``clk_1g``. The top therefore gives each transfer between
``clk_1g`` and a ``txN_clk`` the whole transmit period, with its hold check on the common edge, and the testbench
asserts that the transmit outputs change only at a ``txN_clk`` rising edge. The register bridge's crossings between
``clk_reg`` and ``clk_1g`` are bounded to one core period without a hold check. Each exception carries its reason in
the SDC.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent. Either can be asserted at any time,
including during traffic and during a register transfer. Each is released through ``reset_sync`` units, a two-flop
synchronizer with an asynchronous clear followed by two plain registers. Every other register is reset
synchronously, so ``clk_1g`` and ``clk_reg`` must run while their resets are low and after them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Units that release it
   * - ``core_rst_n``
     - 2 ns, two ``clk_1g`` cycles
     - ``u_core_reset`` at the top, ``u_reset_base`` and then ``u_reset_500``, ``u_reset_250`` and ``u_reset_1g`` in
       each partition, and ``u_core_view`` on ``clk_reg`` in the register unit
   * - ``reg_rst_n``
     - 20 ns, two ``clk_reg`` cycles
     - ``u_reg_reset`` in the register unit

The block sequences its own release, and the sequence does not depend on the length of the pulse. Each partition
counts from the release of ``u_reset_base``, sets its divider, and then releases its ``clk_500``, ``clk_250`` and
``clk_1g`` domains in that order. The table gives the ``clk_1g`` edges after ``core_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 4
     - Top ``clk_1g`` logic and the partitions' reset sequences released
   * - 5, 6
     - Divider set and loaded, one ``txN_clk`` low phase stretched
   * - 23
     - Partition ``clk_500`` domains released
   * - 28
     - Partition ``clk_250`` domains released
   * - 33
     - Partition ``clk_1g`` domains released, end of the core domain's reset
   * - 37
     - ``fab_port_ready`` can be high

Traffic can start when ``fab_port_ready`` rises. Core registers can be accessed from the fourth ``clk_reg`` edge after
``core_rst_n`` rises, at most 40 ns later, and the register domain is released at the fourth ``clk_reg`` edge after
``reg_rst_n`` rises. After ``core_rst_n`` falls, ``fab_tready`` and ``fab_port_ready`` are low after the third
``clk_1g`` edge, and every ``txN_tvalid`` is low after the fifteenth at the latest, which cuts a frame in progress.
*Banteng-MSEC interface*, section "Resets", defines these times.

A core reset disables every association and returns the time-of-day counter to 0. Keys and packet numbers are kept.
Fabric
------

- Set ``fab_tuser[74]`` on the first beat of every frame, and give the descriptor on that beat.
- Send frames of 14 to 1,522 bytes without FCS, with ``fab_tkeep`` contiguous from byte 0.
- Offer a first beat for port n only at an edge at which ``fab_port_ready[n]`` is sampled high, other than the edge
  that takes a first beat to port n and the two edges after it, or a frame for a full partition can wait at the head
  of the stream and hold up every port.
- Stamp the ingress timestamp from the same time base that drives ``tod_load`` and ``tod_value``.
- Meet the fabric budgets under "Port budgets".

Time of day
-----------

The chip's time unit loads the counter through ``tod_load`` and ``tod_value`` on ``clk_1g``, within the time budget
under "Port budgets". Between loads the counter adds ``TOD_STEP`` every cycle, 0x0001_0000 (1 ns) after reset. A load
moves the time base of every port at once. The ingress timestamps of frames already inside the block are not adjusted.

MAC
---

Each port's MAC must meet these requirements:

- It transmits with a fixed latency from taking a frame's first beat to its departure reference plane. That latency,
  in 2\ :sup:`-16` ns, is written to the port's ``DEPART_OFFSET``.
- It holds a store of at least 600 bytes. A 1,522-byte frame is 1,554 bytes with SecTAG and ICV and arrives gapless at
  16 Gb/s, so a 10 Gb/s line falls behind by 1,554 x (1 - 10/16) = 583 bytes.
- It may lower ``txN_tready`` only while no frame is offered. Once it has raised ``txN_tready``, it keeps it high until
  it has taken a ``txN_tlast`` beat. After ``txN_tlast`` it keeps ``txN_tready`` low until its line can take another
  frame.
- It aborts a frame whose ``txN_tvalid`` falls before ``txN_tlast``, which happens only at a core reset.
- It samples ``txN_tdata``, ``txN_tkeep``, ``txN_tvalid`` and ``txN_tlast`` on ``txN_clk`` and drives ``txN_tready``
  within the transmit budgets under "Port budgets".

One-step latency
----------------

The time of day T that enters a Sync message's correctionField is the value that the block's registers take at
``clk_1g`` edge E. The MAC takes the beat holding the correctionField's last byte at the ``txN_clk`` rising edge that
the divider launches from edge E + 16, and the correction counts that edge as exactly 16 ns after T. The 16 cycles are
fixed by the logic. The testbench measures them on both levels' final netlists in every run that sends Sync frames,
from random start states and after core resets at each divider phase, so that the start-up sequence leaves count 0
and count 3 on every port (``make stamp-latency``).

On the layout, the time-bus registers that take T and the ``txN_clk`` pin see edge E at different times. The MAC
therefore takes the beat at

   t = 16 x 1.0 ns + L\ :sub:`tx` - L\ :sub:`time`

after T, where L\ :sub:`tx` is the delay from a ``clk_1g`` rise at its pin to the ``txN_clk`` rise at its pin, and
L\ :sub:`time` is the mean ``clk_1g`` latency of the 64 time-bus registers. T stands for the clock edge at these
registers, because the chip's time unit is balanced to the block's insertion delay. The figures below come from the
routed layout with extracted parasitics, midway between early and late arrival (``make stamp-offset``).

.. list-table::
   :header-rows: 1

   * - Corner
     - L\ :sub:`time`
     - t, port 0
     - t, port 1
     - t, port 2
     - t, port 3
   * - SS
     - 0.600 ns
     - 15.938 ns
     - 15.934 ns
     - 15.935 ns
     - 15.937 ns
   * - TT
     - 0.443 ns
     - 15.968 ns
     - 15.964 ns
     - 15.965 ns
     - 15.967 ns
   * - FF
     - 0.356 ns
     - 15.982 ns
     - 15.978 ns
     - 15.979 ns
     - 15.981 ns

The correction does not include the difference from 16 ns, which is negative on this layout: the time-bus
registers see edge E later than the ``txN_clk`` pins do. It is added to the MAC's own latency in each port's
``DEPART_OFFSET`` at its TT value (-32 ps for port 0), which the other corners miss by at most 30 ps. The four ports
lie within 3.8 ps of each other at every corner. The figures come from the netlists and parasitics of release 1.0.

Software
--------

Bring-up
~~~~~~~~

1. Write ``TOD_STEP`` if the core clock is not exactly 1.0 GHz, then load the time through ``tod_load``.
2. For each port, write ``SCI_LO``, ``SCI_HI`` and ``DEPART_OFFSET``, and clear ``PORT_CTRL[0]`` on ports that do not
   correct one-step Syncs.
3. Enable the associations in use, as below.

Enabling an association
~~~~~~~~~~~~~~~~~~~~~~~

1. Read ``ASSOC_CTRL[i]``. If bit 0 is set, write 0. The write is answered when the association's last frame has left
   the lookup, and from then on its frames are dropped and counted in ``DROP_DISABLED``.
2. Write the twelve key words ``KEY[i][0]`` to ``KEY[i][11]``: key, hash subkey H = E(K, 0\ :sup:`128`), salt and SSCI.
   Salt and SSCI matter only for XPN.
3. Write the initial next packet number, 1 or more, as ``PN_LO[i]`` and then ``PN_HI[i]``, with no other ``PN_LO``
   write between them.
4. Write ``ASSOC_CTRL[i]`` with XPN, SC, ES, SCB, AN and bit 0 set.

Each write in steps 2 and 3 is refused with ``reg_err`` if the association is enabled, and every core write is refused
while the core domain is in reset. Repeat the sequence from step 1 after such a refusal. The read in step 1 is then the
core-domain access that *Banteng-MSEC interface*, section "Concurrent requests", requires before a packet number is
written after ``reg_rst_n`` or after a refusal caused by a core reset. A key change for running traffic uses a
second association index with the next AN. It is enabled first, the fabric is switched to the new index, and the old
association is disabled afterwards.

Packet numbers
~~~~~~~~~~~~~~

``PN_LO`` and ``PN_HI`` of an enabled association are read at different times. Read ``PN_HI``, ``PN_LO`` and ``PN_HI``
again, and repeat if the two ``PN_HI`` values differ. ``IRQ_STATUS[1]`` and ``DROP_PN_EXHAUSTED`` report frames dropped
because an association has used its last packet number. Change the key before that point.

After a core reset
~~~~~~~~~~~~~~~~~~

Every association is disabled, and its keys and next packet number are kept. Write ``ASSOC_CTRL[i]`` with bit 0 set to
resume, and the packet numbers continue without reuse. ``TOD_STEP``, the port registers and the time must be set again.

Test mode and scan
------------------

In functional operation ``test_mode`` and ``scan_en`` are held low. For scan, ``test_mode`` is held high, which passes
``clk_1g`` through each partition's divider muxes in place of ``clk_500`` and ``clk_250``. Every register of a
partition, the divider's included, then shifts on ``clk_1g``, and each ``txN_clk`` carries the shift clock out. The
tester drives ``clk_1g`` and ``clk_reg`` from one 100 MHz clock, because the ``shift`` constraints time them as two
synchronous clocks of the same period. ``scan_en`` drives the test enable of every root clock gate as well as every scan
flop, so the gated trees run during shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock domains
   * - 8
     - [7:0]
     - ``u_port0``
     - ``clk_1g``, ``clk_500``, ``clk_250``
   * - 8
     - [15:8]
     - ``u_port1``
     - ``clk_1g``, ``clk_500``, ``clk_250``
   * - 8
     - [23:16]
     - ``u_port2``
     - ``clk_1g``, ``clk_500``, ``clk_250``
   * - 8
     - [31:24]
     - ``u_port3``
     - ``clk_1g``, ``clk_500``, ``clk_250``
   * - 4
     - [35:32]
     - top
     - ``clk_1g``, ``clk_reg``

Each chain runs from a ``scan_in`` bit to the ``scan_out`` bit of the same number. Scan flops
(SDFHx1_ASAP7_75t_R) replace every register but the reset synchronizers'. The chains are stitched after placement from
one list sorted by clock domain and then along the rows, and none ends on a synchronizer's first stage. Where a chain
passes from one domain to the next, a lockup latch (DLLx1_ASAP7_75t_R) on the launching flop's clock sits between
them. Each link runs from a flop's QN output to the next flop's scan input, so a chain inverts its data once for each
flop. The chain file of each level (``scan_chains.tsv`` in its build folder) lists every position, latch and output
buffer. Chain lengths and latch counts are not in the run records, and they would come from those files.

The scan shift simulation (``make scan-shift-LEVEL``) shifts every chain at 10 ns with ``test_mode``, ``scan_en`` and
both resets high and every other input low, changing ``scan_in`` after the falling edge. It passed on 8 of 8 partition
chains and 4 of 4 top chains on the final netlists of release 1.0. Flat timing misses shift timing at 100 MHz on
``scan_en`` into port 3 by 293.6 ps at SS (Open items).

Power and IR drop
-----------------

With no frames and the time of day running, the standard cells of both levels must take at most 15% of their power
under the sustained workload. The ratio is judged at SS, where leakage is largest. Activity comes from the testbench's
``idle`` and ``workload`` runs on both levels' final netlists, and power from the routed layout with extracted
parasitics (``make idle-power-ratio``). Memories are not counted in the ratio.

The static IR-drop limit of 3% a rail covers the path from the top's supply pins to a partition's cells, so the drops
of the two levels add. It is shared as 2.0% in a partition and 1.0% at the top. The sign-off power check runs the
workload at TT in ``func`` mode, and the IR drop is taken at that power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Idle over full-load standard-cell power, SS
     - 15%
     - 10.5%, 12.54 mW over 118.94 mW
     - release 1.0
   * - The same at TT and FF
     - 15%, judged at SS
     - 8.4% (12.28 mW over 146.69 mW), 8.3% (16.08 mW over 193.22 mW)
     - release 1.0
   * - Workload power of one partition, banks included
     -
     - 25.25 mW
     - release 1.0, partition's sign-off run
   * - Static IR drop, partition
     - 2.0%
     - 0.315%
     - release 1.0
   * - Static IR drop, top
     - 1.0%
     - 0.452%
     - release 1.0
   * - Static IR drop, partition and top together
     - 3%
     - 0.767%
     - release 1.0 (``make ir-sum``)

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL`` from its finished database, and
``make handoff-final`` writes them from finished databases without remaking any stage. ``make handoff-check`` reads
them back (runs/handoff.rst).

.. list-table::
   :header-rows: 1

   * - View
     - ``egress_port``
     - ``banteng``
   * - GDS
     - ``egress_port.gds``
     - ``banteng.gds``, the partitions' GDS merged in
   * - LEF abstract
     - ``egress_port.lef``
     - ``banteng.lef``
   * - Netlist
     - ``egress_port.v``
     - ``banteng.v``, each partition an instance of ``egress_port``
   * - SPEF
     - ``egress_port.spef``
     - ``banteng.spef``, the top's own nets
   * - Liberty
     - ``egress_port.SS.lib``, ``.TT.lib``, ``.FF.lib``, and ``egress_port.SS.min.lib``, ``.TT.min.lib``,
       ``.FF.min.lib`` for minimum analysis
     - ``banteng.SS.lib``, ``.TT.lib``, ``.FF.lib``, and ``banteng.SS.min.lib``, ``.TT.min.lib``, ``.FF.min.lib``
       for minimum analysis
   * - SDC
     - ``egress_port.func.sdc``, ``egress_port.shift.sdc``
     - ``banteng.func.sdc``, ``banteng.shift.sdc``

The LEF abstracts block every layer that the level uses over its whole area. One SPEF serves every corner, since the
kit has one set of extraction rules. The kit's memories have no layout, so both GDS files hold them as empty cells.

Each Liberty model serves one corner. The partition's models are the views that the top was built and signed off with,
written with ``test_mode`` high so that the divider muxes pass ``clk_1g``, which gives the transmit outputs and
``tx_clk`` one common path from ``clk_1g``. ``tx_clk`` leaves the model through one combinational clock arc. The top's
models are written from its ``func`` constraints, read without their driving cell, with the extracted parasitics, and
with each forwarded clock related to ``clk_1g``. The partition's models of release 1.0 carry no wire parasitics
(Open items), and the top's models contain them, so the read-back check finds the top's models faster than flat
timing. Since 96838ba the flow writes the partition's models from their extracted parasitics, adds the derates to
every input's setup and hold value, and limits every input pin to 100 ps of slew, which the integrating level must
meet (runs/boundary-and-clock-trials.rst). At both levels the clock-to-output tables, ``tx_clk`` among them, are
timed again with the wire from the driving cell to the pin, which ``write_timing_model`` leaves out, and the
``.min.lib`` models hold each output's earliest arrival, since the writer gives only the latest. A reader loads
them for minimum analysis (``read_liberty -min``), as the top's model writer does with the partition's. Every
setup and hold value of the partition's models is a table over the input pin's slew from 5 to 100 ps, timed in
the partition with that slew at the pin, since the writer's values hold for an ideal slope (runs/handoff.rst).
Timing of the association,
packet-number and bank macros rests on a typical-only model derated by 10%, so figures that depend on them are
estimates. The measured stamp latency, the idle power ratio and the sign-off status are reported in the README.

Open items
----------

Every row of signoff/pending stands below with its figure from release 1.1 (runs/release-1.1.rst, attempt 5). The
first part of each key is the level whose sign-off check fails, and a key without a level is one of the block's own
checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What is open
   * - ``banteng:goals``
     - Die area 117,756 um2 against at most 95,000. Three floorplans within 94,928 um2 at 2:1 (52.0 to 53.3%)
       overflowed global route by 93,370 at best, since the 9.18 um band above the partitions carries every east-west
       net (runs/banteng-outline.rst).
   * - ``utilization``
     - The top's 17.3% routed against 52% within 3 points follows its outline (see ``banteng:goals``). The
       partition passes at 60.7% routed, and the SLVT shares (5.5% and 4.1%) pass.

The top's own place-and-route and sign-off read the partitions' maximum views only, so hold at a partition output
is judged there on its latest arrival. Flat timing at FF covers these paths and passes in release 1.1.
