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
