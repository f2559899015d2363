Surviving mutants
=================

``signoff run signoff/banteng.toml --only mutants`` at commit 49fcd5d passed both bars, in 497 s on six cores, with
five survivors. The testbench was then strengthened (commit 8d9d128), and each survivor was simulated again with the new
testbench. The check run in CI at commit 2f80962 passed again, in 632 s, with the four survivors below it and mutant 106
caught. After the lookup was pipelined (commit 3af670e) the check passed again, in 604 s on four cores, at 28 of 30
and 18 of 20: the header builder's survivor was gone and survivor 32 below was new.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Outcome
   * - 106: ``read_priority`` inverted in ``frame_reader``
     - The reader waits behind a whole ingress burst. A 64-byte frame followed by a 1,522-byte frame to the same port
       starts 249 cycles after its last fabric beat instead of 57.
     - Caught by ``mixed`` since 8d9d128, which bounds that start, and by ``workload``, which now fails below 12.8 Gb/s.
   * - 5: the protected start threshold of ``transmit_scheduler`` changed from 4 beats to 5
     - The threshold blocks a start only for protected 41- to 44-byte frames without SCI, for one cycle, and that cycle
       never fell on a launch edge in the runs or in a sweep of eight arrival offsets.
     - Survives. First-beat times were identical in every run.
   * - 93: ``issue`` inverted in the ``staging_slot`` logic of ``cipher_control``
     - Matters only if a tag-mask issue follows a skipped unprotected frame by one cycle, which the six-line spacing of
       frames rules out.
     - Survives. No port-visible effect was found.
   * - 103: ``reader_busy`` stuck at 1 in ``frame_reader``
     - Keeps the bank clock gate open. The first frame after idle starts one ``tx_clk`` period earlier, which the
       specification leaves free. Only idle power shows it.
     - Survives. Power has not been measured yet.
   * - 32: the read clock of row 2's association register file inverted
     - The row is then read on the falling edge, half a cycle after the lookup presents its address. Address and
       read enable come from stage 1's registers and are stable for the whole cycle, and the output holds until the
       next read, so stage 2 captures the same row in the behavioural model. Only the macro's read timing differs.
     - Survives. No port-visible effect was found, and the bench has no test that could show it.

Partition level
---------------

The partition's whole sign-off run at commit 4423c36 caught 25 of 30 mutants (83.3%, against 85%). Each survivor
was then applied by hand to a copy of the RTL in port 0 only, as the check applies it, and all eleven bench runs
were compared with the unchanged RTL at every ``clk_1g`` edge.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Outcome
   * - 11: ``difference_previous[19]`` of ``stamp_unit`` stuck at 0
     - With a time step that has bit 19 set, the partition never takes up a new step, and corrections are wrong
       for beats 3 and 5.
     - Caught by ``sync``, which now ends with a phase at the largest ``TOD_STEP`` (0xFFFF_FFFF) and one-step
       Syncs in all five formats on every port. The unchanged RTL passes with 8 seeds, the mutant fails with all 8.
   * - 20: ``word_pending`` dropped from the frame store's ingress activity
     - The ingress clock stops while a cut frame's discard pulse is still high, and ``DISCARDED`` reads 0x143
       instead of 1.
     - Caught by ``oversize`` and ``fabric_reset``, which the partition's bench list did not name. ``oversize`` is
       now in it.
   * - 27: ``frame_cut`` stuck at 0 in the discard count
     - ``DISCARDED`` stays at 0.
     - Caught by ``oversize`` and ``fabric_reset``, as above.
   * - 17: bit 7 of the idle keep constant inverted in ``transmit_port``
     - ``tx_tkeep[7]`` is 1 while ``tx_tvalid`` is low, and never differs during a beat (6,534 idle samples in
       ``workload``).
     - Survives. The interface defines ``tx_tkeep`` only for beats, so the idle value is free.
   * - 19: first stage of the ``clk_500`` reset synchronizer stuck at 1
     - The ``clk_500`` reset lifts one ``clk_500`` cycle early. Its only user, the frame store, also waits for
       the ``clk_1g`` reset, which is released later. Outputs were identical at every edge in all eleven runs,
       ``resets`` included.
     - Survives. No port-visible effect was found.

With the stronger ``sync`` alone, ``signoff run signoff/egress_port.toml --only mutants`` caught 26 of 30 (86.7%)
and 17 of the 20 control mutants, in 312 s on four cores, with lines at 98.9% and branches at 98.2% in the
coverage check. A trial configuration that also named ``oversize`` caught 28 of 30 in 275 s. The control
survivors 101, 108 and 109 have not been analysed.
