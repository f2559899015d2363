Design review
=============

The plan was reviewed before design work started, against the requirements alone, by working concrete cases through it.
Each finding below was reproduced on the plan and the plan was changed as stated. A second reading of the plan and the
requirements added the findings R2-1 to R2-5. The last column names the run of the top-level testbench (``+test=NAME``),
the protocol model or the check that covers the finding, and gives its latest run and result. Where a check has not
been run, or ran only in part, the row says so.

Release 1.0 is the clean-checkout ``make signoff`` of runs/release-1.0.rst, with the flow at 03f153a and the sign-off
configuration at b2bfa97. Its top-level sign-off run (runs/banteng-signoff.rst, Release 1.0) ran all twelve testbench
runs on the RTL, and the same twelve on the top's synthesized and final netlists from four start states (three random
seeds and all ones). Every one passed. The project's own checks ran on the final netlists and parasitics of that
release, the scan-shift check and the report step at c157305.

Release 1.1 (runs/release-1.1.rst, attempt 5 at dd12ea7) ran the same sign-off runs and own checks on its own
databases. Rows DR-10 and DR-16 give its figures where they changed the result. The other rows keep their release
1.0 figures; the release 1.1 results of the same checks are listed in runs/release-1.1.rst.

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
       high from the first beat to ``tx_tlast``. Passes in release 1.0 with 115 frames and 0 errors. The assertion
       holds in all twelve runs.
   * - DR-02
     - With the sample tied to the correctionField's beat, the MAC's first beat lies 4 to 12 cycles apart across Sync
       formats, so corrections on one port disagree by 4 to 12 ns.
     - The residence sum adds (16 - 4k) time steps, k being the beat that holds the correctionField's last byte.
     - ``sync``: protected with SCI, protected without SCI and unprotected Syncs mixed, each correctionField compared
       exactly with the reference model. Passes in release 1.0 with 120 frames, 63 stamps and 0 errors.
   * - DR-03
     - At a 32-bit digit the ICV came one beat late, because the composer, the FIFO crossing and the patch stage lay
       between the tag and the output. VLAN-tagged Syncs need five GHASH blocks after the patch.
     - The ICV is loaded into the output registers from its own register. Only untagged Syncs are corrected. Tagged
       ones pass unchanged and are counted.
     - ``sync``: back-to-back one-step Syncs in every format at the chosen digit, checking a gapless ICV and its value.
       Passes in release 1.0 at a GHASH digit of 32 (the run of DR-02).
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
       before edge 33 after the core reset, where the core domain leaves reset, and the run passes. In release 1.0
       ``resets`` (76 frames) and ``bridge_resets`` (572 frames) pass with 0 errors. The bridge model reports no error
       in 3,099,948 states, and its liveness property holds (*Banteng-MSEC protocol models*, Results). The model is
       unchanged since it was added at f5f708b, and ``make model`` is not part of CI or ``make signoff``.
   * - DR-05
     - ``tx_tready`` held low for one cycle at the start of a queued Sync slid the frame by four cycles after the
       sample, giving a 20-cycle latency.
     - The MAC keeps ``tx_tready`` high from raising it until it takes a ``tx_tlast`` beat. The engine offers a first
       beat only after it has registered ``tx_tready`` high.
     - ``sync``: a MAC model delaying ``tx_tready`` by 0 to 3 cycles before each Sync, ``stamp_cycles`` constant at 16,
       and an assertion on the MAC rule. Passes in release 1.0 with all 63 stamps at 16 cycles. The MAC rule holds in
       all twelve runs.
   * - DR-06
     - Legal frames of 49 to 59 bytes, among them a 58-byte Sync, were dropped as runts.
     - Only frames under 14 bytes are dropped. The ingress takes no next first beat until the previous frame's ninth
       header word has been sent or the frame has been dropped, so lookups are at least 6 cycles apart.
     - ``short``: frames of 14, 16, 17, 31, 33, 56, 58 and 59 bytes, runts of 1 and 13 bytes and a 58-byte Sync back
       to back on one association, checking delivery, packet-number order and the stamp. Passes in release 1.0 with
       54 frames and 0 errors, and ``PN_LO`` reads the expected next number after the frames.
   * - DR-07
     - A frame longer than a bank never got a queue entry, so its partition and then the shared fabric stream stopped.
     - Frames over 1,522 bytes are cut, passed on marked for discard, and the rest is dropped and counted.
     - ``oversize``: a 4,100-byte frame to port 0, then frames to ports 1 to 3 and port 0 again. Passes in release
       1.0 with 9 frames and 0 errors, and ``PN_LO`` reads 4 after the cut frame and the two frames behind it.
   * - DR-08
     - Gate enables that power up at 0 kept their registers unclocked through a synchronous reset.
     - Every root clock gate is held open while its domain is in reset.
     - ``resets``: reset from a random start state, ``tx_tvalid`` low in reset and no frame afterwards. It passes in
       release 1.0 on the RTL and on both netlists of the top from four start states. The gate-level
       reset benches (``make four-state-banteng``, ``make four-state-egress_port``) start the synthesized netlists with
       the divider at a random phase and every root gate closed until its enable is known, and check ``tx_tvalid``
       low from edge 15 after each minimum reset and no frame afterwards. They pass, and fail on a netlist in which
       no transmit gate opens during a reset (the gate enables and the parser's busy flag cleared in reset). On the final
       netlists of release 1.0 they pass at both levels (runs/release-1.0.rst).
   * - DR-09
     - The latency was counted inside the partition, one ``tx_clk`` cycle and two time-bus registers short.
     - The latency is defined at the ports, and the capture is placed 14 cycles before the MAC takes the beat.
     - ``sync`` and every other run with one-step Syncs, printing ``FIGURE stamp_cycles`` measured at the ports.
       Release 1.0 reads 16 cycles with a spread of 0 in every run on the RTL. ``make stamp-latency`` reads 16 cycles
       in all 636 stamps of 40 runs on the final netlists, after every reset and at every divider phase.
   * - DR-10
     - A gate-enable register clocked ahead of the tree made a path with about 220 ps of skew.
     - The enable register sits on an ordinary leaf and drives the gate directly.
     - Skew per domain and gate-enable setup at SS on the routed partition. In release 1.0 ``make clock-skew``
       reads a skew inside each partition of 31.4 ps on ``clk_1g``, 56.1 ps on ``clk_500`` and 21.2 ps on
       ``clk_250`` at SS (21.7, 40.3 and 14.6 ps at FF), against 80 ps. The check as a whole failed there on ``clk_1g``
       insertion (661.9 ps) and skew across levels (116.9 ps). In release 1.1 (attempt 5) it passes: 31.6 ps on
       ``clk_1g``, 27.6 ps on ``clk_500`` and 19.7 ps on ``clk_250`` inside each partition at SS, insertion 557.0 ps
       and skew across levels 77.9 ps (57.0 ps at FF). The root gates' enable pins are setup endpoints of the partition's sign-off,
       whose setup at SS passes with +4.9 ps at worst over all endpoints (runs/egress_port-signoff.rst, Release
       1.0). The enable paths' own slack is not reported apart.
   * - DR-11
     - With the register files in the north band, about 405 east-west nets crossed a cut of about 460 tracks.
     - The register files stand in the channels between partitions, and the band keeps every horizontal layer.
     - A top-level global route after macro placement with no overflow. The first floorplan overflowed by 84,086, with
       1,091 congested gcells in the band and most overflow over port 0 under the west pins (runs/banteng-place.rst,
       4b51d12). In release 1.0 the top's global route has no overflow on M2 to M7, and detailed route ends with 0
       violations (runs/release-1.0.rst). The register files stand in the macro column of R2-5, on a die of
       117,756 um2. Within the outline goal of 95,000 um2 it is not met: three floorplans overflowed by 93,370 at
       best (runs/banteng-outline.rst, f4238d6), and signoff/pending lists the die under ``banteng:goals``.
   * - DR-12
     - Idle power was about 17% of full load, because the top and the partitions' ingress ran free.
     - Root gates at the top for staging, lookup and header builder, and in each partition for ingress capture and
       parser.
     - The ``idle`` and ``workload`` runs compared on the final netlist by the project's power script. In release
       1.0 ``make idle-power-ratio`` passes. Idle standard-cell power is 10.5% of full load at SS (12.54 over
       118.94 mW), 8.4% at TT and 8.3% at FF, against at most 15% judged at SS.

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
       one association. The model reports no error in 55,054 states, and with lookups two cycles apart it finds a
       lookup read meeting a lookup write (*Banteng-MSEC protocol models*, Results). It is unchanged since f5f708b and
       is not part of CI or ``make signoff``. ``short`` passes in release 1.0 (DR-06).
   * - DR-14
     - Counting frame data, a 1,518-byte frame gives 12.65 Gb/s even at one block every ten cycles.
     - ``block_gbps`` counts AES blocks, tag masks included, on each port over a window of nine frames, from the last
       beat of the first to the last beat of the ninth, so both ends fall on the same SecTAG format. The slowest port
       gives the figure.
     - ``workload``, which fails below the goal of 12.8 Gb/s. Passes in release 1.0 at 12.800 Gb/s on every port
       (768 blocks in 7,680 ns), and the sign-off goal ``bench_block_gbps`` passes.
   * - DR-15
     - Loading a fixed divider count at an arbitrary phase can shorten a ``tx_clk`` high phase.
     - The count is applied only at a phase where it lengthens the cycle.
     - ``resets``: reset at each of the four divider phases, checking period and high and low times on ``txN_clk``.
       Passes in release 1.0. The period and the high and low times of every ``txN_clk`` are checked in all twelve
       runs, and the gate-level runs of ``make stamp-latency`` saw every port's divider released at each of its four
       counts.
   * - DR-16
     - The example sizes missed the utilization targets.
     - Sizes are derived from the first synthesis with scan flops counted apart.
     - The project's floorplan check after the first synthesis. ``make check-floorplan-egress_port`` first passed at
       a69b360 on the partition sized from that synthesis, at 58% (runs/egress_port-place.rst). It runs in ``make ci``.
       The last CI run whose result is recorded, at 191fa8a, placed the partition at 58% and passed (runs/runs.rst). The
       check is not part of ``make signoff`` and was not run on the release 1.0 databases. There the partition was
       placed at 58%, and ``make utilization`` fails it at 61.2% routed against 58% within 3 points, since the clock
       tree, 1,873 hold buffers and the ECO's cells are counted. In release 1.1 (attempt 5) the partition passes at
       60.7% routed with 569 hold buffers. The top is not met: 14.7% at floorplan and 17.3% routed against 52%
       (DR-11). Its floorplan check holds it to the 15% of its setup, not to the 52% of the specification.
   * - DR-17
     - Registering ``test_mode`` or ``scan_en`` at the boundary would break shift.
     - Both are exempt from the boundary-register rule.
     - The scan shift simulation through every chain. In release 1.0 ``make scan-shift-egress_port`` shifts all 8
       chains of the partition's final netlist and ``make scan-shift-banteng`` the top's own 4 chains, with no
       mismatch in at least 512 compared cycles a chain. The partition's trace first failed on 2 chains, since the
       finish stage had renamed 32 chain registers, and passed once c157305 traced them under their new names. At
       the top the partitions are black boxes, so the 32 chains that run from the top's scan ports through the
       partitions are not simulated from the top. Shift timing across the boundary is not met flat.
       ``make flat-timing`` reads -293.6 ps at shift SS on ``scan_en`` into port 3, where the top's sign-off reads
       +248.5 ps against the partition's view (signoff/pending, ``flat_timing``).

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
       frames check the keys of both associations. These cases pass, in release 1.0 on the RTL and on both netlists
       of the top. A zero-delay simulation cannot show the glitch itself.
   * - R2-2
     - A 1,554-byte frame is sent gapless at 16 Gb/s to a MAC with a 10 Gb/s line, which then holds about 580 bytes.
     - The MAC is specified with a store of at least 600 bytes and fixed latency from first beat to line. It keeps
       ``tx_tready`` low after ``tx_tlast`` until the line can take another frame.
     - ``mac_line``: a MAC model with a 10 Gb/s line. Passes in release 1.0 with 104 frames, 32 stamps and 0 errors.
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
       and does not cover a reset in mid-traffic. ``mac_line`` and ``sync`` pass in release 1.0. The proof and its
       failing case (``make formal-tready-fresh-fails``) run in ``make ci`` since ad116df, where the proof took 3 s.
       No run record keeps their output.
   * - R2-4
     - After a core reset in mid-frame, the rest of the frame would be taken as a new frame, and a frame cut on the
       transmit side has no ``tx_tlast``.
     - ``fab_tuser[74]`` marks the first beat, and after a core reset the ingress drops beats until one carries it.
       The MAC aborts a frame whose ``tx_tvalid`` falls before ``tx_tlast``.
     - ``fabric_reset``. Passes in release 1.0 with 12 frames, 9 stamps and 0 errors.
   * - R2-5
     - The packet-number macro (16.72 x 21.6 um) fits neither the 12 um left above and below the partitions nor a
       12 um channel.
     - The seven top-level macros and the lookup stand in one column between ports 1 and 2, and the other two
       channels are narrow.
     - The top-level floorplan check passed with a 36 um column in place at 85dcbbf (runs/banteng-place.rst). It is
       part of neither ``make ci`` nor ``make signoff`` and was not run on the release 1.0 database, whose column is
       56 um wide. In release 1.0 the sign-off's macros check passes, and the top routes with no overflow and 0
       violations (DR-11).

Third reading: area recovery
----------------------------

The plan's subsection on area recovery after release 1.1 was read against the requirements and the release 1.1
figures. The findings and their results so far follow. No release has been built with these changes yet; the
results are those of the trials in runs/early-inputs.rst and runs/banteng-outline.rst (fourth attempt).

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-18 (minor)
     - Read as written, the plan put the packet-number memory (16.72 x 21.6 um) in a band of about 9 um and the
       register files in the channels, so a trial would fail at macro placement.
     - The memories stay in the one column between ports 1 and 2, and the floorplan checks the column's width with
       its halos against the widest memory before anything is placed.
     - FLW-32 and FLW-33 of the floorplan stage at every size tried. At 100,000 um2 with 2 um halos the column of
       18.00 um stops the floorplan (FLW-33); with 1.08 um halos and a west channel of 6 um it is 25.73 um and
       placement legalises. The floorplan check does not yet ask for rows beside the stack, only for the fit.
   * - DR-19 (serious)
     - Capture registers clocked at the reference register's arrival still need hold delay, since the derates on
       both clock paths, the uncertainty and the hold time exceed the pin-to-flop delay.
     - The lead is derived at each corner, the reference is taken again after the move, and the groups stay inside
       the window that the skew across levels leaves.
     - runs/early-inputs.rst derives 26.6 ps at FF and 19.9 ps at SS for the fabric inputs (42 ps at SS for the
       tree). Flat timing takes the skew across levels over the top's own registers too, so the window is set by the
       latest register of either level, not by the partitions alone as the plan said. On the released floorplan the
       tree stage reached 42.6 ps for the fabric group and 39.3 ps for the time-of-day group; the register group,
       312 of clk_reg's 413 registers, leads by 12.7 ps.
   * - DR-20 (serious)
     - Moving only the capture registers moves the hold delay to the next stage.
     - Each group's capture registers move with the registers they feed directly (two stages inside the
       time-of-day counter), and hold is counted on both sides.
     - The hold census names the groups' classes. At the tree stage on the released floorplan, 16 header-builder
       endpoints behind the fabric group miss hold by up to 12.7 ps at FF; the time-of-day counter's own registers,
       63 of which missed by up to 30 ps with one stage, pass with two.
   * - DR-21 (minor)
     - Scan links between early and late registers need shift hold buffers.
     - Each group is stitched as one run of one chain, entered and left once, and the stitcher stops if a group
       would span two chains (FLW-22). No chain ends on a synchronizer's first stage.
     - The chain files of every trial: the fabric and time-of-day groups are the first 866 flops of chain 0, the
       register group 312 flops of chain 3. FLW-22 was seen to stop a stitch whose one label spanned all four
       chains. The synchronizer rule has not fired in any trial, so it is untested.
   * - DR-22 (minor)
     - A size judged at global route could end with negative slack after routing.
     - A size is accepted only when it closes through detailed routing and the ECO, with the next larger size
       built beside it.
     - runs/banteng-outline.rst, fourth attempt. No size below 117,756 um2 has closed: 110,000 um2 routed
       globally without overflow but its route stage ran past its limit in the repair and legalisation that follow,
       and 105,000, 102,500 and 100,000 um2 did not finish global routing. The flow keeps the released outline.
