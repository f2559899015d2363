Design review
=============

The plan was reviewed before design work started, against the requirements alone, by working concrete cases through it.
Each finding below was reproduced on the plan and the plan was changed as stated. A second reading of the plan and the
requirements added the findings R2-1 to R2-5. The last column names the run of the top-level testbench (``+test=NAME``)
or the protocol model that covers the finding. Where a check has not been run yet, the row says so.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - A protected 1,518-byte frame started from its length and the two rates alone lets ``tx_tvalid`` fall inside
       the frame, because the last data block, the length block, the final XOR and the ICV path take about 11 more cycles.
     - The fixed tail for the chosen GHASH digit is part of the transmit start condition.
     - ``mixed``: back-to-back 1,518-byte frames and every length modulo 16, with an assertion that ``tx_tvalid`` stays
       high from the first beat to ``tx_tlast``.
   * - DR-02
     - With the sample tied to the correctionField's beat, the MAC's first beat lies 4 to 12 cycles apart across Sync
       formats, so corrections on one port disagree by 4 to 12 ns.
     - The residence sum adds (16 - 4k) time steps, k being the beat that holds the correctionField's last byte.
     - ``sync``: protected with SCI, protected without SCI and unprotected Syncs mixed, each correctionField compared
       exactly with the reference model.
   * - DR-03
     - At a 32-bit digit the ICV came one beat late, because the composer, the FIFO crossing and the patch stage lay
       between the tag and the output. VLAN-tagged Syncs need five GHASH blocks after the patch.
     - The ICV is loaded into the output registers from its own register. Only untagged Syncs are corrected. Tagged
       ones pass unchanged and are counted.
     - ``sync``: back-to-back one-step Syncs in every format at the chosen digit, checking a gapless ICV and its value.
   * - DR-04
     - After a register-domain reset, a stale copy of the enable bits let key and packet-number writes reach a live
       association.
     - No copy exists. The core domain decides every write by a permit through the bridge, and checks packet-number
       writes itself.
     - Bridge model (``make model``) with a reset of either side in every state. ``resets``: ``reg_rst_n`` pulsed at its
       minimum length in each ``clk_reg`` cycle of an enable transfer under traffic, then key and packet-number writes to
       that association in the first cycle after reset, expecting ``reg_err`` exactly when the association reads
       enabled. ``bridge_resets``: either reset in each cycle of a key write, a ``PN_LO`` read and an ``ASSOC_CTRL``
       write. It failed on the RTL of the first freeze: an ``ASSOC_CTRL`` write whose request met a minimum core reset
       in the third or fourth ``clk_reg`` cycle after it was raised reached the core after the top's own reset had
       ended, and took effect although it was answered with ``reg_err``. The bridge's core side now takes no request
       before edge 33 after the core reset, where the core domain leaves reset, and the run passes.
   * - DR-05
     - ``tx_tready`` held low for one cycle at the start of a queued Sync slid the frame by four cycles after the
       sample, giving a 20-cycle latency.
     - The MAC keeps ``tx_tready`` high from raising it until it takes a ``tx_tlast`` beat. The engine offers a first
       beat only after it has registered ``tx_tready`` high.
     - ``sync``: a MAC model delaying ``tx_tready`` by 0 to 3 cycles before each Sync, ``stamp_cycles`` constant at 16,
       and an assertion on the MAC rule.
   * - DR-06
     - Legal frames of 49 to 59 bytes, among them a 58-byte Sync, were dropped as runts.
     - Only frames under 14 bytes are dropped. The ingress takes no next first beat until the previous frame's ninth
       header word has been sent or the frame has been dropped, so lookups are at least 6 cycles apart.
     - ``short``: 14- to 59-byte frames and a 58-byte Sync back to back on one association, checking delivery,
       packet-number order and the stamp.
   * - DR-07
     - A frame longer than a bank never got a queue entry, so its partition and then the shared fabric stream stopped.
     - Frames over 1,522 bytes are cut, passed on marked for discard, and the rest is dropped and counted.
     - ``oversize``: a 4,100-byte frame to port 0, then frames to ports 1 to 3 and port 0 again.
   * - DR-08
     - Gate enables that power up at 0 kept their registers unclocked through a synchronous reset.
     - Every root clock gate is held open while its domain is in reset.
     - ``resets``: reset from a random start state, ``tx_tvalid`` low in reset and no frame afterwards. The gate-level
       reset benches (``make four-state-banteng``, ``make four-state-egress_port``) start the synthesized netlists with
       the divider at a random phase and every root gate closed until its enable is known, and check ``tx_tvalid``
       low from edge 15 after each minimum reset and no frame afterwards. They pass, and fail on a netlist in which
       no transmit gate opens during a reset (the gate enables and the parser's busy flag cleared in reset). On the final
       netlists of release 1.0 they pass at both levels (runs/release-1.0.rst).
   * - DR-09
     - The latency was counted inside the partition, one ``tx_clk`` cycle and two time-bus registers short.
     - The latency is defined at the ports, and the capture is placed 14 cycles before the MAC takes the beat.
     - ``sync`` and every other run with one-step Syncs, printing ``FIGURE stamp_cycles`` measured at the ports.
   * - DR-10
     - A gate-enable register clocked ahead of the tree made a path with about 220 ps of skew.
     - The enable register sits on an ordinary leaf and drives the gate directly.
     - Skew per domain and gate-enable setup at SS on the routed partition. Not run yet.
   * - DR-11
     - With the register files in the north band, about 405 east-west nets crossed a cut of about 460 tracks.
     - The register files stand in the channels between partitions, and the band keeps every horizontal layer.
     - A top-level global route after macro placement with no overflow (runs/banteng-place.rst). Not met: the route
       overflows, 1,091 congested gcells lie in the band, and most overflow lies over port 0 under the west pins. The
       register files stand in the macro column of R2-5.
   * - DR-12
     - Idle power was about 17% of full load, because the top and the partitions' ingress ran free.
     - Root gates at the top for staging, lookup and header builder, and in each partition for ingress capture and
       parser.
     - The ``idle`` and ``workload`` runs compared on the final netlist by the project's power script. Not run yet.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - A packet-number bypass could never fire, because lookups four cycles apart never overlap a three-cycle
       read-modify-write.
     - No bypass and no stall.
     - Packet-number pipeline model (``make model``). ``short``: frames of one and two fabric beats back to back on
       one association.
   * - DR-14
     - Counting frame data, a 1,518-byte frame gives 12.65 Gb/s even at one block every ten cycles.
     - ``block_gbps`` counts AES blocks, tag masks included, on each port over a window of nine frames, from the last
       beat of the first to the last beat of the ninth, so both ends fall on the same SecTAG format. The slowest port
       gives the figure.
     - ``workload``, which fails below the goal of 12.8 Gb/s.
   * - DR-15
     - Loading a fixed divider count at an arbitrary phase can shorten a ``tx_clk`` high phase.
     - The count is applied only at a phase where it lengthens the cycle.
     - ``resets``: reset at each of the four divider phases, checking period and high and low times on ``txN_clk``.
   * - DR-16
     - The example sizes missed the utilization targets.
     - Sizes are derived from the first synthesis with scan flops counted apart.
     - The project's floorplan check after the first synthesis. Not run yet.
   * - DR-17
     - Registering ``test_mode`` or ``scan_en`` at the boundary would break shift.
     - Both are exempt from the boundary-register rule.
     - The scan shift simulation through every chain. Not run yet, because chains are stitched after placement.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - A reset synchronizer's output that falls asynchronously feeds registers with synchronous reset. Address bits of
       an association write can see it before the write enable does, so a live association's key is overwritten.
     - Two plain registers follow each reset synchronizer, and every synchronous reset is taken from the second, so
       assertion also reaches the logic only at a clock edge. The minimum reset length includes them.
     - By construction in the ``reset_sync`` wrapper. ``resets`` asserts each reset in each ``clk_reg`` cycle of an
       enable transfer. ``bridge_resets`` lets ``reg_rst_n`` fall 20 ps before each ``clk_reg`` edge of a key write
       to a disabled association while another association carries frames, and asserts the core reset in each
       ``clk_1g`` cycle of a key write. The word must be written exactly when ``reg_ack`` rose without ``reg_err``, and
       frames check the keys of both associations. These cases pass. A zero-delay simulation cannot show the glitch
       itself.
   * - R2-2
     - A 1,554-byte frame is sent gapless at 16 Gb/s to a MAC with a 10 Gb/s line, which then holds about 580 bytes.
     - The MAC is specified with a store of at least 600 bytes and fixed latency from first beat to line. It keeps
       ``tx_tready`` low after ``tx_tlast`` until the line can take another frame.
     - ``mac_line``: a MAC model with a 10 Gb/s line.
   * - R2-3
     - The engine may start a frame on a ``tx_tready`` registered high at the edge that took the last ``tx_tlast``,
       after which the MAC lowered it.
     - After ``tx_tlast`` the engine starts only on ``tx_tready`` registered high at a later edge.
     - ``mac_line`` and ``sync``. ``mac_line`` holds ``tx_tready`` low for one cycle after each ``tx_tlast`` while the
       next frame is ready, and every run checks the rule at the MAC. The scheduler's settle count already holds a
       start until the second pre-edge after the last beat, so with the ``tready_fresh`` term removed from ``launch``
       every run gives the same port outputs, and no run can catch that change.
       ``make formal-tready-fresh`` proves this redundancy on the scheduler and transmit port for any inputs and start
       state, with both transmit resets asserted for the first 12 ``clk_1g`` cycles and, once released, never again,
       and does not cover a reset in mid-traffic.
   * - R2-4
     - After a core reset in mid-frame, the rest of the frame would be taken as a new frame, and a frame cut on the
       transmit side has no ``tx_tlast``.
     - ``fab_tuser[74]`` marks the first beat, and after a core reset the ingress drops beats until one carries it.
       The MAC aborts a frame whose ``tx_tvalid`` falls before ``tx_tlast``.
     - ``fabric_reset``.
   * - R2-5
     - The packet-number macro (16.72 x 21.6 um) fits neither the 12 um left above and below the partitions nor a
       12 um channel.
     - The seven top-level macros and the lookup stand in one column between ports 1 and 2, and the other two
       channels are narrow.
     - The top-level floorplan check passes with the column in place (runs/banteng-place.rst). The global route does
       not yet pass, see DR-11.
