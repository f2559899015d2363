Surviving mutants
=================

``signoff run signoff/banteng.toml --only mutants`` at commit 49fcd5d passed both bars, in 497 s on six cores, with
five survivors. The testbench was then strengthened (commit 8d9d128), and each survivor was simulated again with the new
testbench. The check run in CI at commit 2f80962 passed again, in 632 s, with the four survivors below it and mutant 106
caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Outcome
   * - 106: ``read_priority`` inverted in ``frame_reader``
     - The reader waits behind a whole ingress burst. A 64-byte frame followed by a 1,522-byte frame to the same port
       starts 249 cycles after its last fabric beat instead of 57.
     - Caught by ``mixed`` since 8d9d128, which bounds that start, and by ``workload``, which now fails below 12.8 Gb/s.
   * - 1: bit 3 of ``word_index_next`` stuck at 0 in ``header_builder``
     - After reset the index is 0 whenever the builder is idle and returns to 0 at word 9, so the bit is never set
       when the mutant acts. Only a start before any reset could differ.
     - Survives. No port-visible effect was found.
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
