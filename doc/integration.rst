Banteng-MSEC integration notes
==============================

Banteng-MSEC is placed twice on the zonal switch chip, each instance serving four 10 Gb/s ports between the fabric and
the port MACs. Ports, formats and registers are specified in *Banteng-MSEC interface*, and the figures below refer to
it.

The block is not signed off. Each measured figure below names the run that produced it. The closure pass is the
build of both levels from synthesis to GDS in the block's build folder recorded in runs/closure-pass.rst. It is not a
clean-checkout ``make signoff``. What its sign-off runs leave open is listed under "Open items".

Outline and pins
----------------

``banteng`` is placed as one hard block. Its four ``egress_port`` partitions stand in a row along the south edge in
port order, port 0 at the west. The memory column lies between ports 1 and 2, and the top's own logic in a band along
the north edge. The block routes on M1 to M7, and its partitions on M1 to M6.

.. list-table:: Outline of the closure pass's final layout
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

.. list-table:: Signal pins of the closure pass's final layout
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

.. list-table:: Clock latency at SS, closure pass
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Parasitics
   * - ``clk_1g`` at the top's own registers, from the pin
     - 600 ps
     - 503 to 602 ps
     - extracted
   * - ``clk_1g`` skew across levels
     - 100 ps
     - 98.4 ps
     - extracted
   * - ``clk_1g`` at the four partition pins
     - matched within 20 ps
     - 210 to 212 ps
     - placement
   * - Mean register arrival of each partition clock, from the partition's pin
     - 430 ps for ``clk_1g``, 450 ps for the divided clocks
     - 409 to 426 ps
     - placement
   * - ``clk_500`` and ``clk_250`` at their registers, from the ``clk_1g`` pin
     - 700 ps
     - 543 to 621 ps
     - extracted
   * - Skew between ``clk_1g`` and a divided clock at crossings
     - 80 ps
     - within 80 ps but for two crossings (Open items)
     - extracted

The mean ``clk_1g`` latency of the time-bus registers is given at each corner under "One-step latency". The delay from
a ``clk_1g`` rise at its pin to a ``txN_clk`` rise at its pin follows from the same table as t - 16 ns + L\ :sub:`time`.
The ``clk_reg`` latency and the fast-corner latencies are not in the run records. They would come from the flat clock
report of ``make clock-skew``, whose check passes at FF.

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
- Offer a first beat for port n only while ``fab_port_ready[n]`` is high. A frame for a full partition otherwise waits
  at the head of the stream and holds up every port.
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
     - 0.565 ns
     - 15.882 ns
     - 15.893 ns
     - 15.873 ns
     - 15.876 ns
   * - TT
     - 0.417 ns
     - 15.927 ns
     - 15.937 ns
     - 15.918 ns
     - 15.922 ns
   * - FF
     - 0.337 ns
     - 15.953 ns
     - 15.963 ns
     - 15.945 ns
     - 15.948 ns

The correction does not include the difference from 16 ns, which is negative on this layout: the time-bus
registers see edge E later than the ``txN_clk`` pins do. It is added to the MAC's own latency in each port's
``DEPART_OFFSET`` at its TT value (-73 ps for port 0), which leaves at most 46 ps between corners.
The figures come from the closure pass's netlists and parasitics.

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
chains and 4 of 4 top chains on the closure pass's final netlists. Shift timing at 100 MHz is not met on ``scan_en``
into port 3 (Open items).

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
     - 10.6%, 12.6 mW over 119.0 mW
     - closure pass
   * - The same at SS, TT and FF
     - 15%, judged at SS
     - 10.3% (12.1 mW over 117.3 mW), 8.2% (11.9 mW over 144.8 mW), 8.2% (15.6 mW over 190.8 mW)
     - clean-checkout ``make signoff`` at 46de99e
   * - Workload power of the top's own cells and memories, partitions excluded
     -
     - 22.68 mW
     - closure pass, top sign-off run
   * - Workload power of one partition, banks included
     -
     - 25.23 mW
     - closure pass, partition's second sign-off run
   * - Static IR drop, partition
     - 2.0%
     - 0.26%
     - closure pass
   * - Static IR drop, top
     - 1.0%
     - 0.558%
     - closure pass
   * - Static IR drop, partition and top together
     - 3%
     - 0.82%
     - closure pass

The closure pass's idle ratio at TT and FF is not in the run records. It would come from the reports of
``make idle-power-ratio`` on that pass.

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL`` from its finished database. The
closure pass's build folder holds no hand-off views yet.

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
     - ``egress_port.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - ``banteng.SS.lib``, ``.TT.lib``, ``.FF.lib``
   * - SDC
     - ``egress_port.func.sdc``, ``egress_port.shift.sdc``
     - ``banteng.func.sdc``, ``banteng.shift.sdc``

The LEF abstracts block every layer that the level uses over its whole area. One SPEF serves every corner, since the
kit has one set of extraction rules. The kit's memories have no layout, so both GDS files hold them as empty cells.

Each Liberty model serves one corner. The partition's models are the views that the top was built and signed off with,
written with ``test_mode`` high so that the divider muxes pass ``clk_1g``, which gives the transmit outputs and
``tx_clk`` one common path from ``clk_1g``. ``tx_clk`` leaves the model through one combinational clock arc. The top's
models are written from its ``func`` constraints with ideal drive at the inputs. Timing of the association,
packet-number and bank macros rests on a typical-only model derated by 10%, so figures that depend on them are
estimates. The measured stamp latency, the idle power ratio and the sign-off status are reported in the README.

Open items
----------

Every row of signoff/pending stands below with the figure of the closure pass. The first part of each key is the
level whose sign-off check fails, and a key without a level is one of the block's own checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What is open
   * - ``egress_port:clocks``
     - The divider's two clock registers take ``clk_1g`` from the pin's own net, ahead of the tree, so the check
       finds 2 registers with no tree between. Their clock pins see a slew of 61.7 ps at TT against 60 ps. A clock
       buffer of their own ahead of them mends both.
   * - ``egress_port:electrical``
     - Slew exceeds 0.32 ns on 21 pins at SS (worst 0.3267 ns), 12 at TT and 33 at FF (worst 0.3375 ns). The hold
       ECO's full reroute lengthened nets that repair had sized on the first route.
   * - ``banteng:slack``
     - Setup misses by 267 ps at SS in ``shift`` mode on ``scan_en`` into ``u_port3/scan_en``. The partition's views
       gained that pin's setup arc only after the top's shift repair had run, so the band route of ``scan_en`` was
       never repaired against it. The other 41 of 42 slack items pass.
   * - ``banteng:electrical``
     - Slew exceeds 0.32 ns on 93 pins at SS, the worst 0.596 ns at ``clkbuf_leaf_31_clk_reg_regs/A``. The ``clk_reg``
       tree's net from the band reaches 14 leaf buffers in the memory column 150 um away without a buffer. The same
       check also finds 302 output ports driven with no buffer of their own at the port (runs/banteng-signoff.rst).
   * - ``banteng:clocks``
     - Clock-pin slew is 104 ps at TT against 60 ps on 4 of 4,019 pins (``u_fabric_ingress.beat_user[18]/CLK``).
   * - ``banteng:crossings``
     - One crossing in each mode is unlisted. Scan chains are stitched by location, so the last register of top
       chain 35 is now ``u_register_unit.u_reg_block.irq_status[0]``, and the listed scan-output crossing named the
       earlier chain end. The configuration now names this one and has not been run again.
   * - ``banteng:goals``
     - The die exceeds its 95,000 um\ :sup:`2` goal (Outline and pins). Three floorplans within 94,928 um\ :sup:`2`
       at 2:1 (52.0 to 53.3% utilization) overflowed global route by 93,370 at best, since the 9.18 um band above the
       partitions carries every east-west net (runs/banteng-outline.rst).
   * - ``banteng:levels``
     - The partition's own whole run fails clocks and electrical, with 26 checks passing.
   * - ``flat_timing``
     - Flat timing across both levels misses in ``func`` at SS by 87.5 ps on 3 endpoints (``scan_in[19]`` into port
       2's first chain register), and in ``shift`` by 780.5 ps on 5,972 endpoints at SS and on 66 at FF, from the same
       cause as ``banteng:slack``. In ``func`` at FF it passes in timing, with hold at +3.3 ps. Every session also
       counts 128 drivers that the partition's first parasitics left unannotated, on the register named after its
       output bit.
   * - ``clock_skew``
     - At SS the top's ``clk_1g`` insertion is 601.8 ps against 600 ps, and the crossings from ``clk_500`` to
       ``clk_1g`` in ports 2 and 3 (the ``clk_500`` reset synchronizer to the frame reader) show 81.3 and 81.6 ps
       against 80 ps. Every other figure passes, and FF passes.
   * - ``utilization``
     - The top reaches 17.0% routed (14.7% placed) against 52%, from the same cause as ``banteng:goals``. The partition
       reaches 61.2% routed against 58% within 3 points (58% placed), since the routed figure counts the clock tree,
       1,884 hold buffers and the ECO. The SLVT shares of 4.0% and 5.4% pass.
   * - ``idle_power``
     - The ratio passes (Power and IR drop), but the script fails its run, because the partition's first-run
       parasitics leave 128 drivers unannotated. The register behind them has been renamed at finish since, and the
       script has not been run on the second run's parasitics.
