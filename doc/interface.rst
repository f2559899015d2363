Banteng-MSEC interface
======================

This document specifies what is seen at the ports and registers of ``banteng`` and of its port partition
``egress_port``. Bus bytes are numbered in AXI4-Stream order: byte i of a beat or line is bits [8i+7:8i], and byte 0 is
the first on the wire. Multi-byte protocol fields in a frame are big-endian. Time values are in units of 2\ :sup:`-16`
ns. Edges are rising edges of the clock named, and "edge n after an event" counts the first edge after the event as 1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_1g``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_tvalid``
     - in
     - 1
     - ``clk_1g``
     - Fabric beat valid
   * - ``fab_tready``
     - out
     - 1
     - ``clk_1g``
     - Fabric beat ready, from a register
   * - ``fab_tdata``
     - in
     - 128
     - ``clk_1g``
     - Frame bytes
   * - ``fab_tkeep``
     - in
     - 16
     - ``clk_1g``
     - Byte enables, contiguous from byte 0
   * - ``fab_tlast``
     - in
     - 1
     - ``clk_1g``
     - Last beat of the frame
   * - ``fab_tuser``
     - in
     - 75
     - ``clk_1g``
     - Frame descriptor, see below
   * - ``fab_port_ready``
     - out
     - 4
     - ``clk_1g``
     - Port n can take a frame, from registers
   * - ``tod_load``
     - in
     - 1
     - ``clk_1g``
     - Load the time-of-day counter
   * - ``tod_value``
     - in
     - 64
     - ``clk_1g``
     - Value to load
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``clk_1g``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write when high
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge
   * - ``reg_err``
     - out
     - 1
     - ``clk_reg``
     - Request refused, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid with ``reg_ack``
   * - ``reg_irq``
     - out
     - 1
     - ``clk_reg``
     - Interrupt, level
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``clk_1g`` for the divided clocks
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable
   * - ``scan_in``
     - in
     - 36
     - scan
     - Chain inputs: bits [8n+7:8n] port n, bits [35:32] top
   * - ``scan_out``
     - out
     - 36
     - scan
     - Chain outputs, same order
   * - ``txN_clk``
     - out
     - 1
     -
     - Forwarded 250 MHz transmit clock of port N (0 to 3)
   * - ``txN_tvalid``
     - out
     - 1
     - ``txN_clk``
     - Beat valid
   * - ``txN_tready``
     - in
     - 1
     - ``txN_clk``
     - MAC ready
   * - ``txN_tdata``
     - out
     - 64
     - ``txN_clk``
     - Frame bytes
   * - ``txN_tkeep``
     - out
     - 8
     - ``txN_clk``
     - Byte enables, contiguous from byte 0
   * - ``txN_tlast``
     - out
     - 1
     - ``txN_clk``
     - Last beat of the frame

The fabric, time and core clock pins are on the north edge, the register and test pins on the west edge, and the
transmit pins on the south edge in port order, port 0 westmost.

.. list-table:: Port timing in ``func`` mode
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Counted from
   * - ``fab_*``
     - 0.5 ns
     - 0.5 ns
     - mean ``clk_1g`` arrival
   * - ``tod_*``
     - 0.4 ns
     -
     - mean ``clk_1g`` arrival
   * - ``txN_t*``
     - 1.6 ns
     - 1.6 ns
     - ``txN_clk`` at its pin
   * - ``reg_*``
     - 4.5 ns
     - 4.5 ns
     - mean ``clk_reg`` arrival

In ``shift`` mode every port has 4.5 ns outside on each side. No fabric input reaches a fabric output in the same
cycle.

Fabric descriptor
~~~~~~~~~~~~~~~~~

``fab_tuser`` is read on the first beat of a frame only, except bit 74, which is read on every beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Ingress timestamp, the time of day at which the frame's reference point passed the ingress port
   * - [70:64]
     - Association index, 0 to 127
   * - [72:71]
     - Egress port, 0 to 3
   * - [73]
     - Protect: 1 to apply MACsec with the association, 0 to pass the frame unprotected
   * - [74]
     - First beat of a frame

Fabric transfer rules
~~~~~~~~~~~~~~~~~~~~~

A frame is the destination address through the end of the payload, without FCS. A beat is taken at an edge at which
``fab_tvalid`` and ``fab_tready`` are high. ``fab_tkeep`` is all ones except on the last beat, where it is contiguous
from byte 0.

- Every frame's first beat has ``fab_tuser[74]`` set. After a core reset, beats are dropped until one with bit 74 set.
- A frame of fewer than 14 bytes is a runt and is dropped. A runt is not looked up: it uses no packet number and
  counts only in ``DROP_RUNT``.
- A frame longer than 1,522 bytes is cut after byte 1,521, marked for discard and counted in ``DROP_OVERSIZE``. The
  rest up to ``fab_tlast`` is dropped. A partition that receives a cut frame discards it and counts it in
  ``DISCARDED``.
- A beat with bit 74 set while a frame is open closes the open frame as cut. The open frame is counted in
  ``DROP_OVERSIZE`` and handled like a cut frame. The new frame is dropped without a count if it arrives before the
  open frame's ninth header word has been sent, and is otherwise handled as usual.
- A protected frame whose association is disabled is dropped and counted in ``DROP_DISABLED``. A protected frame whose
  association's next packet number has reached the last value of its cipher suite is dropped and counted in
  ``DROP_PN_EXHAUSTED``. In both cases the packet number is not written.
- An oversize or cut frame that its lookup drops counts in ``DROP_OVERSIZE`` as well as in ``DROP_DISABLED`` or
  ``DROP_PN_EXHAUSTED``, and its partition neither receives nor counts it.

``fab_tready`` comes from a register and can be low in any cycle. While a frame is open it follows the room in the
two-beat skid buffer. A next first beat is not accepted until the previous frame's context has been
released, which is when the header builder sends its ninth header word or drops the frame. The header builder moves
one 64-bit word a cycle, so a frame's data beats are taken at most every second cycle.

``fab_port_ready[n]`` comes from a register. It is high when port n's partition has room for a frame of maximum size
and a queue entry, no frame to port n has started in the last 12 cycles, and no frame to port n is waiting between
its lookup and its dispatch. A first beat to port n taken at edge t shows in ``fab_port_ready[n]`` from edge t + 3. A
frame for a port whose ``fab_port_ready`` is low is taken, but it waits at the head of the stream until that partition
has room, and so holds up every port. A fabric that offers a first beat for port n only at an edge at which it samples
``fab_port_ready[n]`` high, other than the edge that takes a first beat to port n and the two edges after it, never
stalls the other ports.

Transmit rules
~~~~~~~~~~~~~~

``txN_tvalid``, ``txN_tdata``, ``txN_tkeep`` and ``txN_tlast`` come from registers on ``txN_clk``, and ``txN_tready``
is registered before use. A beat is taken at a ``txN_clk`` edge at which ``txN_tvalid`` and ``txN_tready`` are high.

- A frame is offered gapless, ``txN_tvalid`` high from its first beat to its ``txN_tlast`` beat. ``txN_tkeep`` is all
  ones except on the last beat, where it is contiguous from byte 0.
- The MAC may lower ``txN_tready`` only while no frame is offered. Once it has raised ``txN_tready``, it keeps it high
  until it has taken a ``txN_tlast`` beat, and it may lower it at that edge.
- The engine offers a first beat only at the ``txN_clk`` edge after one at which it registered ``txN_tready`` high
  while offering no beat. The edge that takes ``txN_tlast`` therefore never starts a frame, and at least two
  ``txN_clk`` cycles with ``txN_tvalid`` low separate frames.
- ``txN_tvalid`` falls before ``txN_tlast`` only when a core reset cuts a frame. The MAC aborts such a frame.
- The MAC transmits with a fixed latency from taking a frame's first beat, and ``DEPART_OFFSET`` holds that latency.

Partition ports
---------------

Every functional port of ``egress_port`` except the transmit port is on ``clk_1g`` and is registered on both sides of
the boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_1g``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Raw core reset, asynchronous, synchronized inside
   * - ``ing_valid``
     - in
     - 1
     - A word this cycle
   * - ``ing_data``
     - in
     - 64
     - Header or frame bytes
   * - ``ing_keep``
     - in
     - 8
     - Byte enables of a data word, all ones on header words
   * - ``ing_head``
     - in
     - 1
     - The word is one of the ten header words
   * - ``ing_last``
     - in
     - 1
     - Last data word of the frame
   * - ``ing_discard``
     - in
     - 1
     - With ``ing_last``: the frame was cut, discard it
   * - ``ing_ready``
     - out
     - 1
     - Staging has room, level
   * - ``ing_space``
     - out
     - 1
     - Room for a frame of maximum size and a queue entry
   * - ``tod``
     - in
     - 64
     - Time bus, the counter value one register after the counter
   * - ``cfg_valid``
     - in
     - 1
     - Configuration request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - Write when high
   * - ``cfg_addr``
     - in
     - 6
     - Word index in the port's register page
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rvalid``
     - out
     - 1
     - Answer, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - Read data with ``cfg_rvalid``, 0 for a write
   * - ``test_mode``
     - in
     - 1
     - Static, never registered
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, never registered
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs
   * - ``tx_clk``
     - out
     - 1
     - Forwarded ``clk_250``, ungated
   * - ``tx_tvalid``, ``tx_tdata[63:0]``, ``tx_tkeep[7:0]``, ``tx_tlast``
     - out
     -
     - Transmit stream on ``tx_clk``, from registers
   * - ``tx_tready``
     - in
     - 1
     - MAC ready on ``tx_clk``, registered before use

``ing_*``, ``tod``, ``cfg_*``, ``test_mode``, ``scan_*`` and ``clk_1g`` are on the north edge, and ``tx_*`` on the
south edge.

Ingress bus
~~~~~~~~~~~

A frame on the ingress bus is ten header words with ``ing_head`` high, followed by its data words with ``ing_head``
low, the last with ``ing_last`` high. Two consecutive words form a 128-bit line, the first in bits [63:0]. Header lines
are in GCM bit order (bit 127 is the first bit of the field).

.. list-table::
   :header-rows: 1

   * - Word
     - Line
     - Content
   * - 0, 1
     - 0
     - Key, bits [63:0] in word 0 and [127:64] in word 1
   * - 2, 3
     - 1
     - Hash subkey H, bits [63:0] in word 2 and [127:64] in word 3
   * - 4, 5
     - 2
     - {salt[95:0], SSCI[31:0]}: word 4 is {salt[31:0], SSCI}, word 5 is salt[95:32]
   * - 6, 7
     - 3
     - Word 6 is the ingress timestamp, word 7 the packet number
   * - 8, 9
     - 4
     - Word 8 is the flags, word 9 is 0

.. list-table:: Flags word
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Protect
   * - [1]
     - XPN cipher suite
   * - [2]
     - SC, SCI included in the SecTAG
   * - [3]
     - ES
   * - [4]
     - SCB
   * - [6:5]
     - AN
   * - [63:7]
     - 0

A frame with protect 0 carries zero in every header word except the ingress timestamp. Data words carry the frame from
byte 0, 14 to 1,522 bytes, with ``ing_keep`` all ones except on the last word, where it is contiguous from byte 0.
Words outside a frame that are not header words are ignored.

``ing_ready`` gives flow control. After the top samples ``ing_ready`` low at an edge, it launches at most one more word,
at the next edge. The partition takes every word launched up to the third edge after the edge at which its
``ing_ready`` falls.

``ing_space`` reserves room. The top starts a frame only when ``ing_space`` is high and then ignores it for the
partition for 12 cycles. The partition claims the room of a maximum-size frame when it takes the frame's first header
word, and its ``ing_space`` shows the claim from the fifth edge after the edge that launched that word.

A frame with ``ing_discard`` is not queued, its lines are given back, and ``DISCARDED`` counts it.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is ``cfg_valid`` high for one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition answers
every request, reads and writes alike, with ``cfg_rvalid`` high for one cycle exactly three cycles after the request's
cycle, and answers in order. The top sends one request at a time. The partition answers also while it is in reset, with
the register's reset value for a read, and a write is then lost. The register unit never sends a request there,
because its view of the core reset rises at least 30 ns after ``core_rst_n`` and a request then needs three more
``clk_reg`` cycles to reach the core. If a partition does not answer within 31 cycles, the register port answers
``reg_err``.

Time bus
~~~~~~~~

``tod`` carries the top's time-bus register, which takes the counter's value at every edge. The partition registers it
once more before use.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The register unit raises ``reg_ack``, with ``reg_err`` and ``reg_rdata`` valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The register unit lowers ``reg_ack``.

The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` from raising ``reg_req`` until it sees ``reg_ack``, and raises
the next request only after it has seen ``reg_ack`` low. One request is handled at a time. A request withdrawn before
``reg_ack`` rises gets no answer and writes no key word. Any other withdrawn write may still take effect. ``reg_rdata``
is defined only for a read answered without ``reg_err``. An address outside the map, a read of a key word, a write to
``ID`` or to a ``DROP_*`` counter and a refused request are answered with ``reg_err`` and change nothing. A write to a
read-only or unused per-port index is ignored and answered without ``reg_err``.

Register-domain registers are answered on ``clk_reg``. Core-domain registers pass the register bridge, one four-phase
level handshake on ``clk_1g`` with held address and data. The register unit keeps its own view of the core reset,
synchronized from ``core_rst_n`` on ``clk_reg``. The view falls at the second ``clk_reg`` edge after ``core_rst_n``
falls and rises at the fourth after it rises. While it is low, core-domain requests and key-word writes are answered
with ``reg_err`` without waiting for the core.

A request in flight when ``core_rst_n`` falls is answered by the fourth ``clk_reg`` edge after the fall. An answer that
the core had already sent towards ``clk_reg`` before its reset can still raise ``reg_ack`` without ``reg_err`` at the
third edge or earlier, and a host that samples ``reg_ack`` at the edge after it rises sees that answer at the fourth
edge. A ``reg_ack`` raised at the fourth edge carries ``reg_err``, so such a host sees a refusal from the fifth edge
on. A request refused in this window may still have taken effect in the core, as stated under "Concurrent
requests". The core side of the register bridge takes no request before edge 33 after ``core_rst_n``
rises, so a request that the register unit raised after the fall and then refused never takes effect after the
reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 8 14 32

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - reg
     - RO
     - 0x4D53_0001
     - Block identifier
   * - 0x0004
     - ``SCRATCH``
     - reg
     - RW
     - 0
     - Free for software
   * - 0x0008
     - ``IRQ_STATUS``
     - reg
     - RW1C
     - 0
     - Interrupt events
   * - 0x000C
     - ``IRQ_ENABLE``
     - reg
     - RW
     - 0
     - Interrupt enables, same bits
   * - 0x0100
     - ``TOD_STEP``
     - core
     - RW
     - 0x0001_0000
     - Time added per ``clk_1g`` cycle, unsigned, 2\ :sup:`-16` ns
   * - 0x0110
     - ``DROP_RUNT``
     - core
     - RO
     - 0
     - Frames under 14 bytes
   * - 0x0114
     - ``DROP_OVERSIZE``
     - core
     - RO
     - 0
     - Frames cut at 1,522 bytes or closed by a new first beat
   * - 0x0118
     - ``DROP_DISABLED``
     - core
     - RO
     - 0
     - Protected frames of a disabled association
   * - 0x011C
     - ``DROP_PN_EXHAUSTED``
     - core
     - RO
     - 0
     - Protected frames with an exhausted packet number
   * - 0x2000 + 4i
     - ``ASSOC_CTRL[i]``
     - core
     - RW
     - 0
     - Association i control, i = 0 to 127
   * - 0x3000 + 8i
     - ``PN_LO[i]``
     - core
     - RW
     - memory
     - Next packet number bits [31:0]
   * - 0x3004 + 8i
     - ``PN_HI[i]``
     - core
     - RW
     - memory
     - Next packet number bits [63:32]
   * - 0x4000 + 0x40i + 4w
     - ``KEY[i][w]``
     - reg
     - WO
     - memory
     - Association i key material, w = 0 to 11
   * - 0x8000 + 0x100n + 4x
     - Port n registers
     - core
     -
     -
     - Port n = 0 to 3, word index x = 0 to 63

Every other address, and words w = 12 to 15 of each key block, are outside the map. Counters are 32 bits wide and wrap.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE``
   :header-rows: 1

   * - Bit
     - Event
   * - [0]
     - A frame was dropped or cut at the top, any of the four ``DROP_*`` counters counted
   * - [1]
     - A frame was dropped for an exhausted packet number
   * - [31:2]
     - 0

Writing 1 to a status bit clears it. ``reg_irq`` comes from a register and is high while any bit is set in both
registers. Events that come close together set a bit once.

.. list-table:: ``ASSOC_CTRL[i]``
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Enable
   * - [1]
     - XPN: 1 for GCM-AES-XPN-128, 0 for GCM-AES-128
   * - [2]
     - SC: include the SCI in the SecTAG
   * - [3]
     - ES
   * - [4]
     - SCB
   * - [6:5]
     - AN
   * - [31:7]
     - 0

While the association is disabled every write is accepted. While it is enabled a write with bit 0 clear is accepted and
disables it, with every field written. Its answer comes only after every lookup of that association has left the
pipeline. A write with bit 0 set is refused while the association is enabled, unless it writes exactly the fields in
force: that write is accepted and changes nothing, so a request served again after a register reset gets the answer of
its first run. A lookup takes the fields when it reads the control, so a frame always uses the fields in force at its
lookup.

``PN_LO`` and ``PN_HI`` read the association's next packet number from memory at each read. A ``PN_LO`` write of any
association stores the value in one staging register shared by all associations, which has no reset value. A
``PN_HI`` write to association i writes {``wdata``, staging} as its next packet number, and is refused while the
association is enabled. A packet number is therefore written as ``PN_LO`` then ``PN_HI``, with no other ``PN_LO``
write between them.

.. list-table:: Key words ``KEY[i][w]``
   :header-rows: 1

   * - w
     - Content
     - Association macro row
   * - 0, 1, 2, 3
     - Key [127:96], [95:64], [63:32], [31:0]
     - rf0 holds key [127:64], rf1 key [63:0]
   * - 4, 5, 6, 7
     - Hash subkey H [127:96] to [31:0]
     - rf2 holds H [127:64], rf3 H [63:0]
   * - 8, 9, 10
     - Salt [95:64], [63:32], [31:0]
     - rf4 holds salt [95:32], rf5 [63:32] holds salt [31:0]
   * - 11
     - SSCI
     - rf5 [31:0]

A key-word write asks the core for a permit through the bridge. It is written, on ``clk_reg`` with a 32-bit mask, only
if the association is disabled, and is otherwise refused. H is the hash subkey E(K, 0\ :sup:`128`), computed by
software. Salt and SSCI are used only by XPN.

.. list-table:: Port n registers (page 0x8000 + 0x100n)
   :header-rows: 1
   :widths: 10 10 22 8 12 38

   * - Index
     - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - 0x00
     - ``SCI_LO``
     - RW
     - 0
     - SCI [31:0]
   * - 1
     - 0x04
     - ``SCI_HI``
     - RW
     - 0
     - SCI [63:32]
   * - 2
     - 0x08
     - ``DEPART_OFFSET``
     - RW
     - 0
     - MAC latency from the first beat to departure, unsigned, 2\ :sup:`-16` ns
   * - 3
     - 0x0C
     - ``PORT_CTRL``
     - RW
     - 0x1
     - [0] one-step enable, [31:1] 0
   * - 8
     - 0x20
     - ``TX_FRAMES``
     - RO
     - 0
     - Frames sent
   * - 9
     - 0x24
     - ``SYNC_CORRECTED``
     - RO
     - 0
     - One-step Syncs corrected
   * - 10
     - 0x28
     - ``SYNC_TAGGED``
     - RO
     - 0
     - VLAN-tagged one-step Syncs passed unchanged
   * - 11
     - 0x2C
     - ``DISCARDED``
     - RO
     - 0
     - Frames discarded by the partition

Other indices read 0 and ignore writes. Bits shown as 0 read 0 and ignore writes. With ``PORT_CTRL[0]`` clear, no Sync
is corrected or counted.

Frame processing
----------------

Packet numbers
~~~~~~~~~~~~~~

The packet-number memory holds the next packet number of each association. A protected frame of an enabled association
uses it and stores it plus one. The last value of GCM-AES-128 is 2\ :sup:`32` - 1, and a stored value of
2\ :sup:`32` - 1 or more drops the frame. The last value of XPN is 2\ :sup:`64` - 1. Software writes an initial value of 1 or more.
A frame with protect 0 is not looked up, uses no packet number and passes unchanged except for one-step correction.

Protected frame format
~~~~~~~~~~~~~~~~~~~~~~

A frame of L bytes becomes a frame of L + 24 bytes, or L + 32 with the SCI:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 11
     - Destination and source address, unchanged
   * - 12, 13
     - 0x88, 0xE5
   * - 14
     - TCI and AN: bit 7 V = 0, bit 6 ES, bit 5 SC, bit 4 SCB, bit 3 E = 1, bit 2 C = 1, bits 1 and 0 AN
   * - 15
     - SL: L - 12 if L is less than 60, otherwise 0
   * - 16 to 19
     - Packet number [31:0]
   * - 20 to 27
     - SCI, the port's ``SCI_HI`` and ``SCI_LO``, if SC is set
   * - next L - 12
     - Ciphertext of frame bytes 12 to L - 1
   * - last 16
     - ICV

ES, SC, SCB and AN come from ``ASSOC_CTRL``. The confidentiality offset is 0.

The IV is 96 bits. For GCM-AES-128 it is SCI (64 bits) followed by packet number [31:0], where SCI is the port's SCI
whether or not SC is set. For XPN it is (SSCI XOR salt[95:64]) followed by (packet number [63:0] XOR salt[63:0]). The
first counter block J0 is the IV followed by 0x0000_0001, and the data blocks use J0 + 1 onwards. The ICV is
GHASH\ :sub:`H`\ (A, C) XOR E(K, J0), with A the bytes 0 to 11 and the SecTAG (20 or 28 bytes) and C the L - 12 bytes of
ciphertext.

One-step correction
~~~~~~~~~~~~~~~~~~~

An untagged one-step Sync is a frame with all of the following:

- length L of at least 58 bytes,
- bytes 12 and 13 equal to 0x88 and 0xF7,
- byte 14 bits [3:0] equal to 0 (Sync),
- byte 20 bit 1 (twoStepFlag) equal to 0,
- ``PORT_CTRL[0]`` set.

Its correctionField is frame bytes 22 to 29. Let k be the 8-byte output beat that holds the correctionField's last byte
(5 for a protected frame with SCI, 4 for one without, 3 unprotected). The new correctionField is

   CF\ :sub:`new` = CF\ :sub:`old` + T + (16 - 4k) x step + ``DEPART_OFFSET`` - ingress timestamp, modulo 2\ :sup:`64`,

where T is the time-of-day counter's value at ``clk_1g`` edge E, and the MAC takes beat k at the ``txN_clk`` edge that
coincides with ``clk_1g`` edge E + 16. The latency from E to that edge is 16 ``clk_1g`` cycles for every frame, in every
format and after every reset. The step is ``TOD_STEP``, taken as described under "Concurrent requests". The departure
reference is the MAC taking beat 0, at E + 16 - 4k. In a protected frame the correctionField is encrypted and covered
by the ICV like the rest of the frame. ``SYNC_CORRECTED`` counts each corrected frame.

A VLAN-tagged one-step Sync (L of at least 62, bytes 12 and 13 equal to 0x81 and 0x00, bytes 16 and 17 equal to 0x88
and 0xF7, byte 18 bits [3:0] equal to 0, byte 24 bit 1 equal to 0, ``PORT_CTRL[0]`` set) passes unchanged and is
counted in ``SYNC_TAGGED``.

Time-of-day counter
~~~~~~~~~~~~~~~~~~~

The counter is 64 bits of 2\ :sup:`-16` ns. Its value at an edge is the value that registers clocked at that edge take
from it. Its value is 0 at edge 5 after ``core_rst_n`` rises. ``tod_load`` and ``tod_value`` are registered at the
input. If ``tod_load`` is high at edge n, the counter's value is ``tod_value`` at edge n + 2. Otherwise its value grows
by ``TOD_STEP`` from each edge to the next, modulo 2\ :sup:`64`.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - ``ASSOC_CTRL`` enable write and a lookup of that association
     - A lookup that reads the control before the write edge finds it disabled, and its frame is dropped and counted.
       A later lookup finds it enabled.
   * - ``ASSOC_CTRL`` disable write and a lookup of that association
     - A lookup that reads the control at or before the write edge completes with the old fields, uses a packet number
       and is sent. Later lookups drop their frames. The write is answered after the last earlier lookup has left
       the pipeline.
   * - Key-word write and a lookup of that association
     - The permit is refused while the association is enabled. While it is disabled no lookup reads its entry, so the
       order is free.
   * - Key-word write and a lookup of another association
     - Both proceed in the same cycle. The macros read and write different entries.
   * - ``PN_HI`` write and a lookup of that association
     - The write is refused while the association is enabled. While it is disabled no lookup reads its packet number,
       and the write uses a cycle in which the packet-number memory is free.
   * - ``PN_LO`` or ``PN_HI`` read and a lookup of that association
     - The read returns the stored next packet number at its memory cycle, before or after the lookup's write. The
       order is free. The two halves of a live association are read at different times.
   * - Two lookups of one association
     - Every frame gets a distinct packet number, in fabric order.
   * - ``tod_load`` and a Sync in flight
     - T is the counter's value at E, loaded or counted. The ingress timestamp is not adjusted for the load. The
       step is not changed by a single load.
   * - ``TOD_STEP`` write and a Sync in flight
     - The step in the (16 - 4k) term is the difference, modulo 2\ :sup:`32`, between consecutive time-bus values
       that the partition has seen twice in a row when it parses the frame's second data line. A Sync parsed before
       the new step has passed the time bus in this way uses the old step.
   * - ``SCI_LO``, ``SCI_HI``, ``DEPART_OFFSET`` or ``PORT_CTRL`` write and a frame
     - The SCI is taken when the frame's header is parsed, the other settings when its second data line is parsed.
       A frame parsed earlier keeps the old values.
   * - Counter read and a counted event
     - The read returns the count before or after the event. The order is free.
   * - Bank writer and frame reader
     - The writer takes the banks, unless fewer than two lines of the reader's buffer are claimed, and then the reader
       does. A line is read only after its frame is queued and written again only after it is read, so the order is
       free.
   * - Any access while the core domain is in reset
     - Core-domain requests and key-word writes are answered with ``reg_err`` while the register unit's view of the
       core reset is low. Register-domain registers are served. ``fab_tready``, ``fab_port_ready`` and every
       ``txN_tvalid`` are low.
   * - Any access while the register domain is in reset
     - ``reg_ack`` is low and no request is served. Traffic is not affected.
   * - ``reg_rst_n`` asserted during a transfer
     - A request not answered before the register domain is reset, at the edge given under "Resets", gets no answer
       and writes no key word. The core completes a request that it has taken and drops the answer, then both sides
       of the bridge return to idle. A request still held high when the reset ends is served again from the start.
       A write that reached the core may thus take effect twice, with the same result.
   * - ``core_rst_n`` asserted during a transfer
     - The register unit answers the request with ``reg_err``, unless the core's answer was already on its way as
       stated under "Register port", and both sides return to idle. A request refused this way may have taken effect
       if the core executed it before the reset, a packet-number write included. The core does not take the same
       request again after its reset.
   * - Packet-number write after ``reg_rst_n``, or after a ``reg_err`` caused by a core reset
     - Software completes one core-domain access before it writes a packet number. A request abandoned or refused
       around the reset can then no longer take effect after the packet-number write and rewind the number.

Resets
------

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 2 ns, two ``clk_1g`` cycles
   * - ``reg_rst_n``
     - 20 ns, two ``clk_reg`` cycles

Every synchronizer that takes a raw reset clears its first stage asynchronously, so a pulse is caught whatever its
phase. A pulse of two cycles spans at least one rising edge of its clock, which gives each synchronizer a clean release.
Each ``reset_sync`` has two synchronizer stages and two plain stages, so a pulse that spans j edges holds the domain's
synchronous reset at j + 2 edges, three at the minimum length. Ungated registers need one of them. A gated register
needs two, one to set its gate enable and one to reset it.

The rest of what a reset must clear is timed inside the design, not by the pulse. Each partition runs a fixed sequence
from the release of its synchronizer, so its divided domains and its ``clk_1g`` domain get their full reset at any pulse
length. The register unit's view of the core reset is caught asynchronously on ``clk_reg`` and stays low for at least
two ``clk_reg`` edges after the release, during which ``clk_1g`` samples the bridge's levels many times. A
register-domain reset holds the bridge's request level low for at least two ``clk_reg`` cycles, 20 ns, while the core
side sees it within three ``clk_1g`` cycles.

Release
~~~~~~~

Edges are ``clk_1g`` edges after ``core_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 4
     - Top ``clk_1g`` logic and the partitions' reset sequences released
   * - 5
     - ``fab_tready`` can be high, first fabric beat taken at edge 6
   * - 5, 6
     - Divider set and loaded, one ``txN_clk`` low phase stretched to at most 5 ns
   * - 23
     - Partition ``clk_500`` domain released
   * - 28
     - Partition ``clk_250`` domain released
   * - 33
     - Partition ``clk_1g`` domain released, end of the core domain's reset, register bridge takes requests
   * - 35
     - ``ing_ready`` and ``ing_space`` at the partition ports can be high
   * - 37
     - ``fab_port_ready`` can be high

The core domain is in reset from the assertion of ``core_rst_n`` until edge 33. The register unit's view of the core
reset rises at the fourth ``clk_reg`` edge, 30 to 40 ns after the release, and a request accepted then reaches the
core after the partitions have left reset. The register-domain logic is released at
the fourth ``clk_reg`` edge after ``reg_rst_n`` rises.

Assertion
~~~~~~~~~

Edges are ``clk_1g`` edges after ``core_rst_n`` falls. The top's synchronous reset acts from edge 3. ``fab_tready``,
``fab_port_ready`` and the partitions' ``ing_ready`` and ``ing_space`` are low after edge 3, and a beat taken at edge 3
is discarded. The partitions' ``clk_1g`` domains are reset from edge 6, the ``clk_500`` domains from edge 8 or 9, and
the ``clk_250`` domains from edge 12 to 15, depending on the divider phase. ``txN_tvalid`` is low after edge 15 at the
latest, and a frame in progress is cut there. ``txN_clk`` keeps running through the reset.

The register domain is reset from the third ``clk_reg`` edge after ``reg_rst_n`` falls. A request answered before that
edge is complete.

A reset of one domain
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n``
     - Every association disabled, lookup pipeline, time-of-day counter, ``TOD_STEP``, the ``DROP_*`` counters,
       every port register and counter, frames in the top, the frame stores and the transmit paths
     - Association macros, packet-number memory, ``PN_LO`` staging, the register domain's registers, interrupt status
   * - ``reg_rst_n``
     - ``SCRATCH``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``reg_irq``, the bridge's register side, a key-word write in
       progress
     - Every core register, association and packet number. Traffic continues. A drop during the reset may set its
       ``IRQ_STATUS`` bit after the reset ends.

After a core reset every association must be enabled again. Its keys and packet number are kept, so the packet number
continues without reuse.
