Banteng-MSEC integration notes
==============================

Banteng-MSEC is placed twice on the zonal switch chip, each instance serving four 10 Gb/s ports between the fabric and
the port MACs. Ports, formats and registers are specified in *Banteng-MSEC interface*, and the figures below refer to
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Provide
   * - ``clk_1g``
     - 1.0 GHz from the chip PLL. The block's insertion delay is 600 ps to its ``clk_1g`` registers and 700 ps to its
       divided-clock registers, so the fabric's and the time unit's registers are balanced to 600 ps.
   * - ``clk_reg``
     - 100 MHz, asynchronous to ``clk_1g``.
   * - Scan clock
     - 100 MHz on ``clk_1g`` and ``clk_reg`` with ``test_mode`` high.

``txN_clk`` is an output. It runs whenever ``clk_1g`` runs, also during a core reset. At each release of the core
reset one of its low phases is stretched to at most 5 ns, and its edges keep their phase to ``clk_1g`` otherwise.
``test_mode`` is held low in functional operation.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent. Each must stay low for at least the
minimum length in *Banteng-MSEC interface*, section "Resets". Either can be asserted at any time, including during
traffic and during a register transfer. The block sequences its own release. Traffic can start when
``fab_port_ready`` rises, and core registers can be accessed from 40 ns after ``core_rst_n`` rises.

A core reset disables every association and returns the time-of-day counter to 0. Keys and packet numbers are kept.

Fabric
------

- Set ``fab_tuser[74]`` on the first beat of every frame, and give the descriptor on that beat.
- Send frames of 14 to 1,522 bytes without FCS, with ``fab_tkeep`` contiguous from byte 0.
- Offer a first beat for port n only while ``fab_port_ready[n]`` is high. A frame for a full partition otherwise waits
  at the head of the stream and holds up every port.
- Stamp the ingress timestamp from the same time base that drives ``tod_load`` and ``tod_value``.
- Meet 0.5 ns outside the block on the fabric inputs and outputs, counted from the mean ``clk_1g`` arrival.

Time of day
-----------

The chip's time unit loads the counter through ``tod_load`` and ``tod_value`` on ``clk_1g``, with 0.4 ns outside the
block. Between loads the counter adds ``TOD_STEP`` every cycle, 0x0001_0000 (1 ns) after reset. A load moves the time
base of every port at once. The ingress timestamps of frames already inside the block are not adjusted.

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
  with 1.6 ns outside the block on each side, counted from ``txN_clk`` at the block's pin.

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

Idle power
----------

With no frames and the time of day running, the block's standard cells take 10.3% of their full-load power at SS,
where leakage is largest, against a limit of 15%. Activity comes from the testbench's ``idle`` and ``workload`` runs on
both levels' final netlists, and power from the routed layout with extracted parasitics (``make idle-power-ratio``).
Memories are not counted.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle
     - Full load
     - Ratio
   * - SS
     - 12.1 mW
     - 117.3 mW
     - 10.3%
   * - TT
     - 11.9 mW
     - 144.8 mW
     - 8.2%
   * - FF
     - 15.6 mW
     - 190.8 mW
     - 8.2%

Hand-off views
--------------

Each level, ``egress_port`` and ``banteng``, is handed over with:

- GDS and a LEF abstract,
- a Liberty timing model for the ``func`` and ``shift`` modes at the SS, TT and FF corners,
- the routed Verilog netlist and its SPEF,
- SDC for ``func`` and ``shift``.

The top's views include the four partitions. Timing of the association, packet-number and bank macros rests on a
typical-only model derated by 10%, so figures that depend on them are estimates. The measured stamp latency, the idle
power ratio and the sign-off status are reported in the README.
