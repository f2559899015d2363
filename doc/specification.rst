Banteng-MSEC specification
==========================

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction. It sits between the switch fabric and
four 10 Gb/s port MACs and is built in ASAP7 for a 1.0 GHz core clock. Frames arrive from the fabric on one 128-bit
AXI4-Stream. The top level looks up each frame's secure association, assigns its packet number and passes the frame
with its context to one of four identical port partitions. A partition stores the frame in its own buffer banks,
rewrites the correctionField of one-step Sync messages with the residence time, inserts the SecTAG, encrypts with
GCM-AES-128 or GCM-AES-XPN-128, appends the ICV and sends the frame to its MAC on a 64-bit AXI4-Stream with a forwarded
250 MHz clock. Two instances serve the eight ports of the zonal switch chip.

Every port sustains one 128-bit AES block per ten core cycles, 12.8 Gb/s, which is above the 10 Gb/s line rate at every
frame size. The one-step latency from the time sample to the MAC is constant and independent of the divider phase, so
the correction can be computed before the frame leaves.

The ports, frame formats, register map and the outcome of concurrent requests are specified in *Banteng-MSEC interface*.
Integration requirements are in *Banteng-MSEC integration notes*.

The RTL of both levels is frozen at commit 3af670e. A later change to it needs a reason from a report, a review or a
failing test, and names that reason.

Release 1.0 is the clean-checkout ``make signoff`` of the flow at commit 03f153a with the sign-off configuration at
b2bfa97 (runs/release-1.0.rst). In it the partition is signed off and the top level is not; the top's open items
are listed with their figures in signoff/pending.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Top
     - ``banteng``
     - 1
     - 14,000
     - 6 x fakeregfile_128x64, 1 x fakeram7_128x64
   * - Port partition, hardened
     - ``egress_port``
     - ``u_port0`` to ``u_port3``
     - 74,000 each (27,000 before synthesis)
     - 2 x fakeram_256x64

The partition's planned size is corrected to the 74,000 cells of its first synthesis at ``GHASH_DIGIT`` 32. The first
plan of 27,000 cells was an estimate from 7,000 flops and 20,000 other cells. The AES round with twenty S-boxes, the
128 x 32 GHASH multiplier and the transmit FIFO that holds the start rule's lead make up most of the difference
(Sizes, below). The cell limit of each level in its sign-off configuration stays at twice the first plan, and the
size check allows 1.5 times that. Both levels are signed off in two modes, ``func`` and ``shift``, at the kit's SS, TT and FF
corners. Timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Level
   * - ``clk_1g``
     - port ``clk_1g``, chip PLL
     - 1.0 ns
     - top and partitions
   * - ``clk_500``
     - divide by 2 of ``clk_1g``
     - 2.0 ns
     - partition
   * - ``clk_250``
     - divide by 4 of ``clk_1g``
     - 4.0 ns
     - partition
   * - ``tx_clk``, ``tx0_clk`` to ``tx3_clk``
     - ``clk_250`` forwarded on an output port
     - 4.0 ns
     - partition, top
   * - ``clk_reg``
     - port ``clk_reg``, asynchronous
     - 10.0 ns
     - top

No other clock names are used. Setup uncertainty is 3% of each period (30, 60, 120 and 300 ps) and hold uncertainty is
10 ps. In ``shift`` mode every clock is defined at 10 ns, and the divided clocks are not defined.

Clock structure
~~~~~~~~~~~~~~~

Each partition divides ``clk_1g`` with a two-bit counter (``clock_divider``). Bit 0 gives ``clk_500`` and bit 1 gives
``clk_250``. Each bit passes a clock mux behind the ``clock_mux`` wrapper, and the generated clocks are defined on the
mux output pins, never on the counter's own register. In ``shift`` mode ``test_mode`` selects ``clk_1g`` in both muxes,
so every register of the partition, the divider's included, shifts on the scan clock. The counter that drives the
muxes drives nothing else. A second counter with the same load serves the logic as ``divider_count``, so the clock
source registers carry no logic load.

``clk_250`` rises at the ``clk_1g`` edge that ends a cycle with ``divider_count`` equal to 1, and ``clk_500`` rises at
the edges that end counts 0 and 2. ``tx_clk`` is ``clk_250`` taken to the output port without a gate. At the top each
``txN_clk`` is defined as a divide by 4 of ``clk_1g`` on its port.

The divided clocks are synchronous to ``clk_1g``. Every path from ``clk_1g`` into a divided clock is timed in one core
period whatever the ratio, with no multicycle path across the ratio, except each transfer between ``clk_1g`` and a
``txN_clk`` at the top, in both directions, which the top's ``func`` constraints give a multicycle path (setup 4, hold
3) because the partition's timing view launches and captures the transmit port on ``clk_1g`` while its registers run on
``clk_250`` in step with the forwarded clock. The top-level testbench (``banteng_tb``) backs this exception for the
outputs by checking in every run that they change only at a ``txN_clk`` rising edge; no check covers ``txN_tready`` in
the other direction. The register bridge between ``clk_reg`` and ``clk_1g`` passes only levels through two-flop
synchronizers, with address and data held stable under the handshake, so its data paths are bounded by a maximum delay
of one core period and carry no hold check.

Root clock gates
~~~~~~~~~~~~~~~~

Root clock gates (``clock_gate``, a latch-based ICG) stop the trees of idle units. A gate sits at the root of its tree
and sees an early clock, so its enable comes straight from a register on an ordinary leaf with no logic between them.
Each enable register is set while its domain is in reset, so that every gated register sees clock edges during reset.
``scan_en`` drives every gate's test enable.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated clock
     - Source
     - Enable register and its clock
   * - Top
     - ``clk_staging``
     - ``clk_1g``
     - ``staging_enable``, ``clk_1g``
   * - Top
     - ``clk_lookup``
     - ``clk_1g``
     - ``lookup_enable``, ``clk_1g``
   * - Top
     - ``clk_header``
     - ``clk_1g``
     - ``header_enable``, ``clk_1g``
   * - Partition
     - ``clk_ingress``
     - ``clk_1g``
     - ``ingress_active``, ``clk_1g``
   * - Partition
     - ``clk_bank``
     - ``clk_500``
     - ``bank_active``, ``clk_1g``
   * - Partition
     - ``clk_parser``
     - ``clk_1g``
     - ``parser_enable``, ``clk_1g``
   * - Partition
     - ``clk_cipher``
     - ``clk_1g``
     - ``cipher_active``, ``clk_250``
   * - Partition
     - ``clk_tx``
     - ``clk_1g``
     - ``tx_active``, ``clk_250``
   * - Partition
     - ``clk_tx_slow``
     - ``clk_250``
     - ``tx_active``, ``clk_250``

The divider, the forwarded clock, the time-of-day counter and time bus, the register bridge, the configuration and
boundary registers, and the registers that must see a new frame's first word or a new request run on ungated clocks.

Resets
------

``core_rst_n`` resets the ``clk_1g`` domain and its divided clocks, and ``reg_rst_n`` resets the ``clk_reg`` domain.
Both are asserted asynchronously and released synchronously by the ``reset_sync`` wrapper, a two-flop synchronizer with
asynchronous clear followed by two plain registers. The synchronous reset of the domain is taken from the second plain
register, so assertion also reaches the logic only at a clock edge. Only the synchronizer's flops have an asynchronous
reset, so every other register can be a scan flop.

The top synchronizes ``core_rst_n`` once for its own ``clk_1g`` logic. Each partition receives the raw core reset and
runs its own sequence:

1. ``u_reset_base`` synchronizes the raw reset on ``clk_1g``. While it is low, the divider keeps counting, so
   ``tx_clk`` keeps running, and the clock-ready and core-ready registers are cleared.
2. After release, a five-bit sequence counter steps once per cycle. In its first cycle the divider count is set to 3
   if it is 2 and to 0 otherwise, and in its second cycle both divider counters are loaded with 0. A count of 2 is
   never forced to 0, so no high phase is cut and only one low phase of ``clk_250`` is stretched.
3. At count 10 the divided domains' synchronizers (``u_reset_500``, ``u_reset_250``) start their release, and at
   count 24, after the ``clk_250`` domain has left reset, the partition's ``clk_1g`` synchronizer starts its own.
4. The frame store is held in reset until both its ``clk_1g`` and ``clk_500`` resets are released, so the pointers
   that cross between them always agree.

The resulting release times, the minimum length of each reset and what a reset of one domain alone does are given in
*Banteng-MSEC interface*, section "Resets".

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Fabric ingress
     - ``fabric_ingress``
     - ``clk_1g``, ``clk_staging``
     - Input register slice, first-beat and descriptor decode, runt and length checks, two-beat skid buffer,
       registered ``fab_tready`` and ``fab_port_ready``
   * - Association lookup
     - ``assoc_lookup``
     - ``clk_lookup``
     - Association control flops, the six association macros, the packet-number pipeline and the association commands
   * - Header builder and dispatch
     - ``header_builder``
     - ``clk_header``
     - Ten header words ahead of each frame's data on the addressed partition's ingress bus, port hold after each
       start
   * - Time-of-day counter
     - ``tod_counter``
     - ``clk_1g``
     - 64-bit count of 2\ :sup:`-16` ns, ``TOD_STEP`` added every cycle, loaded from ``tod_value``, time-bus register
   * - Register unit
     - ``register_unit``
     - ``clk_reg``, ``clk_1g``
     - Register port, association macro writes, interrupt, register bridge, core-domain registers and the
       partition configuration bus

Frame path
~~~~~~~~~~

A frame's context travels with the frame. The ingress registers each fabric beat. At a first beat it presents the
association index and the protect bit to the lookup, which reads the 128 association control entries in two steps,
16-way in stage 0 and 8-way in stage 1. The six association macros are read in stage 1 and their rows captured in
stage 2, where the packet number is read. The packet number is captured in stage 3, and in stage 4 the drop decision
is made and the incremented packet number is written. The header builder then sends the frame to the addressed
partition as ten 64-bit header words followed by its data words, two per fabric beat. This carries the 384-bit
association load over the four ingress buses instead of a shared bus.

The ingress holds one frame context at a time. After a frame's first beat it accepts no other first beat until that
frame's ninth header word has been sent or the frame has been dropped, so consecutive lookups are at least 7 cycles
apart after a drop and at least 15 cycles apart otherwise. The packet-number pipeline needs only four, because it
reads in stage 2 and writes in stage 4. No lookup can therefore see a value that is still being written, and the
pipeline has neither bypass nor stall.

Association updates
~~~~~~~~~~~~~~~~~~~

An association's key material and packet number can be written only while it is disabled, and the core domain alone
decides. A key-word write first asks the core for a permit through the register bridge, and the core grants it only if
the association is disabled. The register unit then writes the macro on ``clk_reg``. An enable goes through the same
bridge, and the register port handles one request at a time, so no enable can fall between a permit and its write. A
disable is acknowledged only after every lookup of that association has left the pipeline. Lookups of a disabled
association read neither the association macros nor the packet number, so no read of a two-clock macro can meet a write
to the same entry, whichever domain is reset. A packet-number write is checked against the enable in the core itself.

Dispatch
~~~~~~~~

A partition claims room for a maximum-size frame (101 lines) and a queue entry when it sees a frame's first header word,
and shows the claim on ``ing_space``. The header builder starts a frame to port n only when the top's copy of
``ing_space`` and ``ing_ready`` of that port are high, and then holds port n for 12 cycles. The hold covers the time
until the claim is visible at the top:

.. list-table::
   :header-rows: 1

   * - Step
     - Edge after the first header word is loaded
   * - Top boundary register launches the word
     - 1
   * - Partition input register
     - 2
   * - Ingress capture input register
     - 3
   * - Frame marked open, room claimed
     - 4
   * - Partition ``ing_space`` register
     - 5
   * - Partition boundary register
     - 6
   * - Top boundary register, claim visible to the next start
     - 7

The first start decision that sees the claim is taken at edge 8. The hold of 12 cycles leaves 5 cycles of margin.
``fab_port_ready`` for port n combines the registered ``ing_space``, the hold and the pending context of a frame to
port n.

Port partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress capture
     - ``ingress_capture``
     - ``clk_1g``, ``clk_ingress``
     - Input register, packs word pairs into 128-bit lines, six-line staging, ``ing_ready`` and ``ing_space``
   * - Bank writer
     - ``bank_writer``
     - ``clk_bank``
     - Writes one staged line a cycle to both banks at one address, gives a discarded frame's lines back, pushes the
       queue entry with the last line
   * - Frame queue
     - ``frame_queue``
     - ``clk_bank``, ``clk_1g``
     - Eight entries holding each frame's length
   * - Frame reader
     - ``frame_reader``
     - ``clk_bank``, ``clk_ingress``
     - Reads five header lines and the data lines of each frame into an eight-line ``clk_1g`` buffer
   * - Parser
     - ``frame_parser``
     - ``clk_parser``
     - Takes frames into two slots, builds SecTAG and IV, finds one-step Sync messages and their correctionField
   * - Cipher
     - ``cipher_control``, ``aes_core``
     - ``clk_cipher``
     - Counter blocks, one AES-128 round a cycle with on-the-fly key expansion, tag mask, two-block keystream queue
   * - Stamp unit
     - ``stamp_unit``
     - ``clk_cipher``
     - Residence base at parse time, time sample and pipelined 64-bit sums, patch register
   * - Frame composer
     - ``frame_composer``
     - ``clk_tx``
     - SecTAG insertion and keystream XOR, one 64-bit beat a cycle into the transmit FIFO
   * - Transmit FIFO
     - ``transmit_fifo``
     - ``clk_tx``
     - 48 beats, with an output port and a feed port for the tag builder
   * - Tag builder and GHASH
     - ``tag_builder``, ``ghash_unit``
     - ``clk_cipher``
     - AAD, ciphertext and length blocks into a digit-serial GHASH, tag into the ICV register
   * - Transmit scheduler
     - ``transmit_scheduler``
     - ``clk_tx``
     - Start rule, beat sequence one ``clk_1g`` cycle before each ``tx_clk`` edge, time-sample control
   * - Transmit port
     - ``transmit_port``
     - ``clk_tx_slow``, ``clk_250``
     - Output registers with correctionField and ICV inserted, ``tx_tready`` register
   * - Port registers
     - ``port_registers``
     - ``clk_1g``
     - Per-port settings and counters on the configuration bus

Every functional port of the partition except the transmit port is on ``clk_1g`` and is registered on both sides of the
boundary. ``test_mode`` and ``scan_en`` are never registered.

Frame store
~~~~~~~~~~~

The banks are written and read on ``clk_500`` (``clk_bank``). A 128-bit line is stored at one address in both banks,
bytes 0 to 7 in the low bank and bytes 8 to 15 in the high bank. The banks take one line per ``clk_500`` cycle, which
equals the rate of an ingress burst, so the writer has priority when both want the banks. The reader takes the banks
first only while fewer than two lines of its buffer are claimed, a line being claimed from the grant of its read until
it passes to the reader's output register. A read takes six ``clk_1g`` cycles from the grant to that register, so two
claimed lines still give the transmit side a line every three cycles. The buffer holds eight lines on ``clk_1g``.

A frame's queue entry is pushed when its last line is written, and the reader frees the frame's lines one by one as it
reads them. A line is therefore never read before it is written, and never written again before it is read. A cut
frame's lines are written and then given back by rewinding the write address to the frame's start.

A partition holds 256 lines, 4 KB. A maximum-size frame needs 5 header lines and 96 data lines (1,522 bytes), 101 in
all, which is the claim made at its first header word. The staging holds 12 words, and ``ing_ready`` is computed with
an allowance of six. Five words can still arrive after the decision: the one on the port wires and the four that the
top has already committed when its own copy of ``ing_ready`` falls.

Cipher and GHASH
~~~~~~~~~~~~~~~~

AES runs one round a cycle. The round key is computed one cycle ahead from the key given with each block, so the round
path is the S-box, MixColumns, AddRoundKey and the state select, and every block is issued from registers. The first
block of each protected frame is the tag mask E(K, J0), followed by the data blocks with counters 2 and up. The
keystream queue holds two blocks, and the cipher issues a data block only while fewer than two are queued or in flight.
The next frame's tag mask is issued ten cycles after the current frame's last block, as any other block, so
back-to-back frames keep one block every ten cycles.

GHASH is digit-serial with ``GHASH_DIGIT`` of 32 bits (planned) or 64 bits, and takes 128 / ``GHASH_DIGIT`` cycles a
block. The accumulator holds the product unreduced and folds it beside the next digit's fan-out.

GCM blocks begin 12 bytes into a bank line, because the secure data starts at byte 12 of the frame. The composer forms
each line from bytes 4 to 15 of the previous keystream block and bytes 0 to 3 of its own, a fixed wiring of two
consecutive blocks. The SecTAG is 8 or 16 bytes long, so the data after it keeps its 8-byte alignment.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Level
     - Clocks
     - Content
   * - Buffer bank
     - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - ``egress_port``
     - ``clk_bank``
     - Header and data lines, 4 KB a port
   * - Association
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 6
     - ``banteng``
     - write ``clk_reg``, read ``clk_lookup``
     - Key high and low, hash subkey high and low, salt bits 95 to 32, salt bits 31 to 0 with SSCI
   * - Packet number
     - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - ``banteng``
     - ``clk_lookup``
     - Next packet number of each association

Every macro is instantiated through a wrapper (``bank_ram``, ``assoc_rf``, ``pn_ram``) with the project's own
behavioural model, because the kit's models are missing or have other ports. A read returns data after the clock edge
that samples the enable, and a read in a write cycle returns the old word. The kit gives these macros a typical view
only, so their cell delays are derated by 10% in both directions, and timing figures that rest on them are estimates.

One-step timing
---------------

The latency definition and the correction formula are given in *Banteng-MSEC interface*, section "One-step correction".
The timing below places every step relative to the ``clk_1g`` edge E at which the time-of-day counter presents the
sampled value T. The scheduler launches a frame on the ``clk_1g`` edge before a ``tx_clk`` edge, so beat j of the frame
is loaded into the output registers 4j cycles after beat 0, and the MAC takes it one ``tx_clk`` period later. The
scheduler raises the capture signal 4s + 2 cycles after the launch edge, with s the SecTAG length in 8-byte beats (2 with
SCI, 1 without, 0 unprotected). The capture therefore always lies 14 cycles before the MAC takes beat k = s + 3, which
holds the correctionField's last byte, whatever the divider phase was at reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Counter presents T
     - E
   * - Top time-bus register takes T
     - E
   * - Partition input register takes T
     - E + 1
   * - Stamp unit captures T
     - E + 2
   * - Low and high 32-bit sums
     - E + 3
   * - New correctionField
     - E + 4
   * - Patch register, with the keystream applied in protected frames
     - E + 5
   * - First patched block in the GHASH input register
     - E + 6
   * - Beat k - 1, first correctionField bytes, loaded on ``tx_clk``
     - E + 8
   * - Beat k, last correctionField bytes, loaded on ``tx_clk``
     - E + 12
   * - MAC takes beat k
     - E + 16

The residence base (old correctionField minus the ingress timestamp plus the departure term) is formed when the frame is
parsed, so only one 64-bit addition remains after the capture. It is split into two 32-bit halves across two stages.

For a protected Sync the ICV must follow at its fixed beat. The tag builder holds the frame's first data block until the
patch is ready, then GHASH takes one block every 128 / ``GHASH_DIGIT`` cycles. A 58-byte Sync has four GHASH blocks
after the patch (three data blocks and the length block).

.. list-table::
   :header-rows: 1

   * - Format (58-byte Sync)
     - Beat k
     - First ICV beat
     - GHASH blocks after the patch
     - Tag in ICV register
     - First ICV beat loaded
   * - Protected, SCI
     - 5
     - 9
     - 4
     - E + 23 (digit 32), E + 15 (digit 64)
     - E + 28
   * - Protected, no SCI
     - 4
     - 8
     - 4
     - E + 23 (digit 32), E + 15 (digit 64)
     - E + 28
   * - Unprotected
     - 3
     - none
     - none
     - none
     - none

The tag is ready after the first block loads at E + 7 and four blocks of four cycles, at E + 23, which leaves four cycles
before the first ICV beat at a 32-bit digit. A VLAN-tagged Sync would need a fifth block and is therefore passed
unchanged and counted.

The keystream for the correctionField bytes is taken when the composer encrypts the frame's second line. A protected
Sync is not launched until the tag builder holds the frame's first data block, which lies beyond that line, so the
keystream is in the stamp unit before the launch, at least 4s + 6 cycles ahead of the patch register that uses it.

Throughput and the start rule
-----------------------------

The cipher produces one 16-byte block every 10 ns, 12.8 Gb/s, and the port sends one 8-byte beat every 4 ns, 16 Gb/s.
GHASH takes 4 cycles a block at a 32-bit digit, 32 Gb/s, so the port rate is the cipher's. A protected frame of L bytes
needs ceil((L - 12) / 16) data blocks and the tag mask. A 60-byte frame needs 40 ns of cipher time against 92.8 ns on
the line with 32 bytes of MACsec overhead, FCS, preamble and gap, and a 1,518-byte frame needs 960 ns against 1,259 ns,
so the cipher is faster than the line at every size.

The MAC cannot buffer a gap, so a frame must be gapless from its first beat to the last ICV byte. The wire takes a beat
every 4 cycles while the cipher makes one every 5, so the keystream's lead over the output shrinks by one cycle a beat
and is smallest at the end of the frame. After the last data block, the tail (the last ciphertext beats into the FIFO,
GHASH of the last data block and the length block, the final XOR and the ICV register) is a fixed number of cycles for
the chosen digit, budgeted at 24 cycles. A protected frame therefore starts only when the cipher cycles still needed
(10 for each block not yet taken by the composer) plus the 24-cycle tail fit within the 4 x (first ICV beat) cycles
between the launch and the loading of the first ICV beat. An unprotected frame starts once 8 beats are in the FIFO,
because the reader delivers a line at least every 4 cycles, 32 Gb/s, twice the wire rate.

For a protected 1,518-byte frame with SCI there are 95 data blocks and the first ICV beat is beat 191. The frame
starts when at most 74 blocks remain (740 + 24 = 764 = 4 x 191), with 21 lines composed ahead. With the 16-byte SecTAG
that is 352 bytes or 44 beats, and a 1,522-byte frame gives the same, which the 48-beat transmit FIFO holds.

A frame also starts only on a ``tx_tready`` registered high at a ``tx_clk`` edge at which no beat was offered. The edge
that takes ``tx_tlast`` therefore never starts the next frame, and at least two idle ``tx_clk`` cycles separate frames.

The top feeds the four ports over one 64-bit word a cycle. A 1,522-byte frame takes 191 data words and 10 header
words, 201 cycles, against 960 cycles of cipher time at its port, so four ports need 804 of every 960 cycles of the
ingress. A partition must therefore take its burst at the full word rate, which is why the bank writer has priority
over the frame reader.

``block_gbps`` is measured by the sustained workload, which sends nine 1,522-byte protected frames to every port, the
two SecTAG formats alternating on each port. The window of a port runs from the MAC taking the last beat of its first
frame to the MAC taking the last beat of its ninth, so both ends fall on frames of the same format. The AES blocks of
frames two to nine, data blocks and tag masks, times 128 bits over the window give the port's rate, and
``block_gbps`` is the lowest of the four. The cipher runs at exactly one block every ten cycles, so a port whose
cipher is never idle reads exactly 12.8 Gb/s.

Test and scan
-------------

Scan flops replace every register except the synchronizers' by the project's own script, because the flow's scan
replacement fails on this kit. Each partition has 8 chains and the top 4, 36 in all. Chains do not change clock domain
without a lockup latch and never end on a synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable, and in ``shift`` mode ``test_mode`` passes ``clk_1g`` through every divider mux. The scan clock enters on
``clk_1g`` and ``clk_reg`` at 10 ns. Every port is timed in ``shift`` mode with 4.5 ns outside, as the register port.

Floorplan
---------

Top-level arrangement
~~~~~~~~~~~~~~~~~~~~~

The top is twice as wide as it is tall. The four partitions stand in one row along the south edge in port order, port
0 at the west. Each partition's transmit pins face the top's own transmit pins directly below it, across a strip of top
rows holding the transmit port buffers. The top's logic lies in a band along the north edge under the fabric and time
pins. The six association register files, the packet-number macro and the lookup stand in one column between ports 1
and 2, at the middle of the band. The packet-number macro stands at the column's north end and the register files below it in abutting upright pairs, so
the column's macros are 3 x 33.6 + 21.6 = 122.4 um tall and fit beside a partition. The other two channels between
partitions are plain and 4 um wide. The band keeps every horizontal layer for
the east-west buses to the partitions. The register and scan pins are on the west edge.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

Inside a partition data flows from north to south. The two banks sit in the two northern corners, flush with the core's
side edges and within 48 nm of its top, pins facing inwards (west bank mirrored). Every memory's origin, at both
levels, lies on the 48 nm grid of the M4 tracks, so that its pins do too. The ingress and bank logic lie between and below them, the cipher and
GHASH in the middle, and the transmit FIFO and output registers along the south edge beside the transmit pins. Pins are
placed on M4 and M5, the transmit pins on the south edge and all others on the north edge. Each macro has a 2 um halo.

Sizes
~~~~~

Utilization is the level's own standard cells and macros over its core area, less the partitions' footprints at the
top. Sizes follow from the first synthesis, counting each flop as a scan flop of 0.36 um\ :sup:`2` apart from the other
cells. The partition core is (other cells + 0.36 x flops + 2 x 702.2) / 0.58 um\ :sup:`2`, with height over width 148 /
72, on a 1.08 um margin. The floorplan script computes it from the netlist.

The first estimate of 7,000 flops and 20,000 other cells gave about 10,600 um\ :sup:`2` a partition and a
320 x 160 um die. The first synthesis of the full design is far larger: 74,051 cells with 11,385 flops in a partition,
which gives a core of 99.36 x 204.39 um at 58% and a footprint of 101.52 x 206.55 um with its margins. Synthesis now
keeps every register of the RTL as a flop of its own name (no state machine recoding, no register folded into a
memory's read port, no register merged or removed for its value before the first load), so that the netlist can be
proved against the RTL register by register. That gives 74,510 cells with 11,541 flops, a core of 99.792 x 205.2 um
and a footprint of 101.952 x 207.36 um (21,141 um\ :sup:`2`).

The top's core is then set by the row of partitions, not by its utilization target.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Four partition footprints
     - 84,563 um\ :sup:`2`
   * - Plain channels (two 2 um keep-outs on the M5 pitch)
     - 4.032 um
   * - West channel for the register and scan nets
     - 10 um
   * - Macro column between ports 1 and 2
     - 56 um
   * - Transmit strip below the partitions
     - 2.7 um
   * - North band
     - 31.05 um
   * - Core
     - 481.896 x 241.11 um, aspect 2.00
   * - Top cells and macros (flops at 0.36 um\ :sup:`2`)
     - 4,649 um\ :sup:`2`, of which the seven macros take 1,994 um\ :sup:`2`
   * - Top utilization
     - 14.7%

The specification's 52% and its outline goal of 95,000 um\ :sup:`2` give a die of about 434 x 217 um at 2:1, which
leaves about 9 um of height for the band and the transmit strip together and about 27 um of width for the column
and the channels. A first floorplan at 31.7% (29 um column, 12.4 um band, no west channel) overflowed in the band
and over port 0, where the register and scan nets had no way up. The west channel, a 36 um column and a 21 um band
routed with no overflow at placement, but once the clock tree and hold buffers were in, the association register
files' read nets and the header builder's word select took detours of three to four times their length up the
column's 9.6 um channels, and a path read -1,782 ps at global route. Each register file brings about 210 pins to
its channel. The column is now 56 um, which leaves two 19.6 um channels, the band grows to 30.8 um with the 2:1
core, and global route gives +12 ps with no overflow. The top is held to 14.7%.
Three floorplans within that outline (94,928 um\ :sup:`2`, 52.0 to 53.3%) were judged at global route: a 25.4 um
column with the partitions abutting in pairs and the transmit pins straight below theirs, the same with each
partition's boundary registers fenced above its pins, and the register files facing one centre channel. None routes
(93,370 overflow at best). Above the partitions the top has only M7, which runs north to south, so every east-west
net passes the band, whose 9.18 um give about 430 usable horizontal tracks against about 500 nets across each cut.
A probe at 100,000 um\ :sup:`2` routes once placed but not after the clock tree and hold repair. The 52% target and
the outline goal stay open, and the top is held to the floorplan above. The band's routing is checked by a global
route before a floorplan is accepted.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Budget
   * - ``clk_1g`` insertion, port to any register
     - 600 ps, of which the top trunk to the partition pins at most 170 ps and the partition at most 430 ps
   * - Divided-clock insertion through gate and divider
     - 700 ps, of which the partition at most 450 ps
   * - Skew per domain in a partition
     - 80 ps
   * - ``clk_1g`` skew across levels
     - 100 ps, partition pins matched within 20 ps
   * - Skew between ``clk_1g`` and a divided clock at crossings
     - 80 ps

The insertion targets match the fabric's own tree. A divided clock passes the divider register and its mux before its
tree, so its tree is balanced against ``clk_1g`` at the crossing registers, where the one-period crossings need the
80 ps. In a partition the divider's two clock registers, their inverters and the two clock muxes
stand in SLVT cells beside the ``clk_1g`` pin and take the clock from the pin's own net, ahead of the tree. The
``clk_1g`` tree is fed through a chain of clock buffers that puts its registers at the mean of the ``clk_500``
registers, and each mux's test input has a chain for the divider's delay, so the divided trees keep their place in
shift mode. The divided trees set the partition's latency, about 430 ps at SS for every clock, so the 600 ps of
``clk_1g`` are split as 430 ps in the partition and 170 ps for the top trunk. A gate enable register on an ordinary leaf leaves about 590 ps at SS for its wire to the root gate, which sees
the clock ahead of the tree.

Power
-----

Idle standard-cell power, with no frames and the time-of-day counter running, must be at most 15% of the power under
the sustained workload. In idle the clock reaches only the divider, the forwarded clock, the time-of-day counter and
time bus, the bridge synchronizers, the gate enables, the configuration and boundary registers, and the input registers
that detect a new frame or request.

Partitions route on M1 to M6 with supply pins on M6. Rails on M1 and M2 follow the rows, straps run on M5 and M6 at a
4.32 um pitch, and the banks join the grid from M4. The top routes on M1 to M7 with supply straps and pins on M7.

The static IR-drop limit of 3% a rail covers the path from the top's supply pins to a partition's cells, so the drops of
the two levels add. It is shared as 2.0% in a partition and 1.0% at the top, 12.6 mV and 6.3 mV at 0.63 V. The
partition takes the larger share because its current flows through the thin lower layers to dense logic, while the
top's M7 straps are thick and short. Macro power is taken as 3 mW per 256x64 bank and 2 mW per 128x64 macro.

RVT is the primary threshold. LVT and SLVT are used where timing needs them, with SLVT on at most 32% of cells.

Verification plan
-----------------

The specification and a reference model come before the RTL. The reference model (``msec_reference_pkg``) computes
the output frame from the input frame, the association, the SCI, the packet number and the time sample. It is checked
against test cases 1 to 4 of *The Galois/Counter Mode of Operation (GCM)*, Appendix B. Unit testbenches cover the
wrappers, divider, AES, GHASH, frame store, transmit path, port registers, partition, top core and register unit.

The association-update protocol is model-checked in Murphi (``make model``). One model covers the register bridge's
messages against lookups, with a reset of either side in every state. The other covers the packet-number pipeline
cycle by cycle. What each model leaves out is stated in *Banteng-MSEC protocol models*. Every counterexample found
becomes a testbench case.

The top-level testbench is written from this specification and *Banteng-MSEC interface* by someone other than the
RTL's author. It is self-checking against the reference model and has the following runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``mixed``
     - Protected and unprotected frames of every length modulo 16 up to 1,522 bytes on all ports, back-to-back
       1,518-byte frames, ``tx_tvalid`` asserted high from first beat to ``tx_tlast``. A last phase sends a 64-byte
       unprotected frame to each port alone and then with a 1,522-byte frame to the same port behind it. Counted from
       its last fabric beat to the MAC taking its first beat, the second 64-byte frame may start at most 22 cycles
       later than the first. The bound allows two more cycles for each of the nine lines that the frame needs before
       it starts (five header lines and four data lines) and one ``tx_clk`` period.
   * - ``sync``
     - One-step Syncs in every format mixed with other frames, a MAC that delays ``tx_tready`` by 0 to 3 cycles, exact
       correctionField and ICV
   * - ``short``
     - Frames of 14 to 59 bytes, among them 17, 33, 56, 58 and 59 bytes, and a 58-byte Sync back to back on one
       association, with 1- and 13-byte runts between them
   * - ``oversize``
     - A 4,100-byte frame to port 0, then frames to ports 1 to 3 and port 0
   * - ``fabric_reset``
     - Core reset in mid-frame and on a held first beat, beats without the first-beat flag after a reset, a frame
       closed by a new first beat
   * - ``resets``
     - Both resets together at minimum length from a random start, each alone in mid-traffic with an access in the
       first ``clk_reg`` cycle after it, the register reset, the core reset and both in each ``clk_reg`` cycle of an
       enable transfer, and the core reset at each divider phase
   * - ``bridge_resets``
     - Each reset alone at minimum length from a random start. A key write to a disabled association, a ``PN_LO``
       read and an ``ASSOC_CTRL`` write, each meeting a reset: ``reg_rst_n`` falling 20 ps before each ``clk_reg``
       edge of the transfer while another association carries frames, once with a host that holds its request and
       once with a host that is reset with the register domain, and the core reset alone and with the register
       reset in each ``clk_1g`` cycle of the key write and once in each ``clk_reg`` cycle of the other two. Requests
       raised one to seven ``clk_reg`` edges after each reset pin rises, and a frame held on the fabric through the
       core reset. Frames on the written association check its keys after every twelve key writes.
   * - ``registers``
     - Every register's reset value and access, unmapped addresses, per-port pages, and enable, disable, key and
       packet-number requests against lookups of the same association, refused where the association is enabled
   * - ``pn_exhaust``
     - Associations at the last packet number of each cipher suite, drops, counters and interrupt
   * - ``mac_line``
     - A MAC model with a 10 Gb/s line and a 600-byte store, then one that holds ``tx_tready`` low for one cycle
       after every ``tx_tlast`` while the next frame is ready
   * - ``workload``
     - Nine 1,522-byte frames back to back on every port, ``block_gbps`` as defined in section "Throughput and the
       start rule" and failing below its goal, activity for power
   * - ``idle``
     - No frames with time running, activity for idle power

Every run checks the transmit rules at the MAC: a first beat only after ``tx_tready`` was registered high while no
beat was offered, and at least two idle ``tx_clk`` cycles after a ``tx_tlast`` beat. A request that meets a reset is
expected to take effect exactly when ``reg_ack`` rises without ``reg_err``. A host reset with the register domain
drops ``reg_req`` when ``reg_rst_n`` falls, and a write refused because of a core reset must leave the register at its
reset value. The sign-off configuration starts ``resets`` and ``bridge_resets`` from random register values
(``+verilator+rand+reset+2`` with a fixed seed). ``make bench`` passes no such option, so there both start from zeros.

No testbench run can catch the removal of the ``tready_fresh`` term from the transmit start condition, because the
scheduler's settle count makes it redundant while the resets come only at the start, so ``make formal-tready-fresh``
proves with SymbiYosys on ``transmit_scheduler`` and ``transmit_port`` that ``tready_fresh`` is high whenever the other
start terms are, for any inputs and start state with both transmit resets asserted for the first 12 ``clk_1g`` cycles
and, once released, never again, which leaves a reset in mid-traffic uncovered.

Each run with one-step Syncs prints ``FIGURE stamp_cycles`` measured at the ports and fails if it differs between
frames or across resets. The workload prints ``FIGURE block_gbps`` to three decimals. The sign-off goals are a
``block_gbps`` of at least 12.8 at that precision, a ``stamp_cycles`` of at most 16 and a spread of 0 across runs. The idle ratio is computed by the project's power
script from the ``idle`` and ``workload`` activity on the final netlist.

The gate-level reset benches (``tb/gate``, ``make four-state-banteng`` and ``make four-state-egress_port``) run a
level's netlist in Icarus. Every flop starts unknown, which stands for every random start, except that an unknown
gate enable would still let its registers be clocked and an unknown divider would stop the divided clocks. The
benches therefore hold every root clock gate closed until its enable is known, as a gate enable that powered up at 0
would be, and make the divider's two clock registers follow a counter of random phase until the first reset has
reached them. Random fabric or ingress words and ``tx_tready`` are driven until the first reset. Both resets are then
pulsed at minimum length, followed by the core reset at each divider phase and, at the top, the register reset alone
and both again. The benches check that ``fab_tready``, ``fab_port_ready``, ``ing_ready``, ``ing_space`` and
``reg_ack`` are low while their domain is in reset, that ``tx_tvalid`` is low from edge 15 after each core reset
falls and stays low, because no frame is sent, and that every control output is known from the settle edge after the
first release on. They find the gates and the divider's registers by their instance names, so a netlist that renames
them fails to compile.
