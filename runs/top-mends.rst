Top mends after release 1.1
===========================

Three faults of the top's RTL were mended together, each with a regression run that fails with the fault and passes
without it, and the top was laid out again from its synthesis on the released partition and signed off with the
project's own checks. The partition's RTL and flow are unchanged. ``make bench`` now fails when a case fails.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule (Banteng-MSEC interface)
     - Cause and mend
   * - A core reset cleared the ``PN_LO`` staging register, so a ``PN_HI`` write after it stored a next packet
       number with a zeroed low half
     - "A reset of one domain": ``core_rst_n`` keeps the ``PN_LO`` staging; "Register map": it has no reset value
     - ``core_registers``: the register loaded 0 while the core domain's reset was low. It now has no reset, and its
       load stays closed while the domain is in reset.
   * - A frame closed by a first beat that the ingress does not pass on (a runt, or a first beat that arrives while
       the open frame's lookup is busy) stayed open in its partition until a later frame reached the header
       builder: ``DISCARDED`` did not count it, and the partition kept its 101 lines and a queue entry
     - "Fabric transfer rules": a beat with bit 74 set while a frame is open closes the open frame as cut
     - ``fabric_ingress`` counted the cut but pushed nothing, and ``header_builder`` closes the open frame only when
       a first beat reaches its head. The ingress now pushes a closing entry (a first beat marked for discard) in
       those two cases; the header builder closes the frame with its discard word and takes the entry, or drops it
       when the frame had already been dropped.
   * - An ``ASSOC_CTRL`` enable held through a register reset and served again was answered with ``reg_err``,
       after its first run had enabled the association
     - "Concurrent requests": a write served again takes effect twice "with the same result"; "Register port": a
       refused request changes nothing
     - ``assoc_lookup`` refused every enable to an enabled association. An enable that writes exactly the fields in
       force is now accepted and changes nothing, and the register map states the rule.

Regression bench
----------------

tests/bench/banteng_regress_tb.sv has one run for each fault (``make bench-regress``): ``pn_lo_core_reset``,
``cut_by_dropped_first`` (a first beat to port 1 taken 1 to 14 cycles after an open frame's first beat to port 0),
``cut_by_runt`` (eight runts of 1 to 13 bytes after one to four open beats, at gaps of 1 to 61 cycles, then an
ordinary frame to each port checked at its MAC) and ``reserved_enable`` (``reg_rst_n`` falling 1.3 to 6.7
``clk_reg`` cycles after the request, with a write of other fields still refused). The four runs take about 1.6 s.

On the RTL before the mends each run printed ``BENCH FAIL``: ``PN_LO[5]`` read 0x00000000 for 0xB17C167B;
``DISCARDED`` of port 0 stayed 0 at gaps 1 to 13 (at 14 the new frame is taken and closes the open one as before)
and after all eight runts; the enable was answered with ``reg_err`` at 8 of 9 points (at 1.3 cycles the reset acts
before the request leaves the register domain, and it is served once). With the mends all four pass, and
``make bench-regress-fails`` (in ``make ci``) puts each fault back from tests/cases into a copy of the RTL and sees
its runs fail with those figures. The twelve runs of the top-level testbench pass with the mends.

Sign-off's function checks on the mended RTL (``--only lock,design,bench,coverage,mutants``): every check passes;
mutants 28 of 30 and 18 of 20 caught, as in release 1.1. The regression bench is not among sign-off's benches.

The bench runner
----------------

``make bench`` used to start each case with ``|| true`` and end on the status of its last ``printf``, so only a
failed build failed it. scripts/bench_runs.sh now runs every case and exits 1 when any case exits non-zero, times
out, reports ``BENCH FAIL``, an ``%Error`` or a failed assertion, or does not end on ``BENCH PASS``. ``make bench``
with an unknown case (``BENCH_RUNS="short no_such_case"``) printed ``no_such_case FAILED: BENCH FAIL reported`` and
exited 2; ``make bench-fails`` shows the runner rejecting six failing endings of a stand-in binary and a missing
binary.

Layout and sign-off
-------------------

The partition was built once, from 24aa5b9 with ``THREADS=14``: its RTL, constraints and flow are those of release
1.1, synthesis gave 74,508 cells, and its sign-off run (``--record``) ended **SIGNOFF PASS** with 28 checks passing and
wrote the figures already in runs/signoff.csv for it (setup +2.6 ps at SS, hold +5.1 ps). The top was then built
from the mended RTL on that partition by ``make signoff THREADS=14 TOP_THREADS=10 SIGNOFF_ARGS=--record`` in the
working tree, at c37613f. Its synthesis gave 15,745 cells (15,741 in release 1.1).

.. list-table:: Top stages at c37613f (10 threads)
   :header-rows: 1

   * - Stage
     - Result
   * - Tree and repair sessions
     - setup +28.4 ps at SS, hold +9.5 ps at FF in the flow's sessions; global route without overflow
   * - Detailed route
     - 1,270 s, 0 violations
   * - Clock trim
     - 13 leaf buffers moved, 1 delay buffer removed; the top's clk_1g registers estimated at 478.7 to 553.7 ps
   * - ECO sessions, first reroute (1,238 s, 0 violations), slow-net session (28 cells), hold at FF (57 and 44
       cells), last route
     - 722 buffers added, 0 route violations

First pass (c37613f). The top's sign-off failed on electrical: slew 0.5149 ns at ``place6251/A`` and 0.504 ns at
``place6247/A`` at SS (limit 0.32; 3 pins at SS, 1 at TT). Both load the net of ``hold10362``, an HB4 hold cell that
the FF hold sessions after the slow-net session put at the driver, 52 um from the loads. Release 1.1's run had added
15 cells in those sessions; this one added 101. Every other check that finished before the run was stopped passed.

Second pass (227cd76). The slow-net session runs once more after those hold sessions, on signal nets only (a first
try on every net also put two buffers on a ``clk_reg`` clock net whose pins the session times on estimates), and
the last route follows: 1 buffer on the HB4 cell's net, 722 buffers in all, 0 route violations. Sign-off then passed
electrical (13 of 13) and failed slack on one endpoint: setup -6.1 ps at SS from ``u_fabric_ingress.frame_protect``
to ``u_header_builder.word_data[55]`` (1 of 9,724 endpoints), after the last route.

A make timestamp slip in this pass: touching the partition's finished files, to keep them from being remade for a
flow file that does not change them, made the top's floorplan, placement, tree and first repair session be built
again. The rebuilt ``cts.odb`` was byte-identical to the first (md5 4a86c356...), so the later databases stand.

Third pass (bb2446c). After the last route, flow/lib/vt_swap.tcl swapped the 7 cells of that path to the next faster
threshold voltage of the same footprint (3 LVT buffers to SLVT, 4 RVT cells to LVT), with no wire changed: setup
+9.3 ps in its session. Hold through the swapped cells was +27.6 ps at FF in func and shift (+29.6 ps before). The
session's worst hold over the whole top read -15.5 ps at FF before the swap as after it, where sign-off read +3.9 ps
on the first pass: these sessions time the ports without sign-off's drivers and loads, so the check is made on
the swapped cells' paths alone. The swap list was written by hand from the session's log, since the version of the
script that made the swap did not yet write it.

That pass wrote the database from the session that had extracted it. Sign-off then passed slack (42 of 42) and
electrical (13 of 13) but failed routing, with 2,715 faults (2,711 of corner spacing on M2 to M7, 1,777 of them on M3)
where the pass before it had none, and lvs, with 6 wires of the database missing from the GDS. The run was stopped.

Fourth pass (d73408c). The swap session writes its list and a script of ``swapMaster`` calls, which a session of its
own applies to the routed database as read, without extraction. The same 7 swaps were applied to the second pass's
routed database, and the top finished and was signed off again.

A first sign-off run of the fourth pass was stopped 19 minutes in, with 23 checks passed and lvs, drc and mutants
unfinished. Routing passing there, with the same 7 swaps as the third pass, shows that the third pass's faults came
from writing the database after extraction.

Whole sign-off of the fourth pass
---------------------------------

The fourth pass's layout was signed off again from the start at 2e174d4, whose flow files are those that built it
(``signoff run signoff/banteng.toml -j 8 --record``, 2,073 s), and the project's own checks, the hold census, the
hand-off views and their read-back ran on it as ``make signoff`` runs them (``REPORT_JOBS``, then
``handoff-check``). The run record is in runs/signoff.csv.

::

    PASS  slack        42 of 42 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 2073 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.1776e+05 (at most 95000) [open: die_area_um2 117,756 against at most 95,000: ...]
    SIGNOFF OPEN banteng (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The mended top against release 1.1 (attempt 5)
   :header-rows: 1

   * - Item
     - Mended top
     - Release 1.1
   * - Sign-off
     - SIGNOFF OPEN, 28 checks pass, open: goals (die area 117,756 um2 against 95,000)
     - the same
   * - Setup and hold, routed and extracted
     - setup +9.3 ps at SS, hold +4.9 ps at FF (func and shift)
     - setup +27.0 ps, hold +4.2 ps
   * - Mutants
     - 28 of 30 and 18 of 20 caught; survivors 5, 32, 93 and 103
     - 28 of 30 and 18 of 20
   * - Cells at synthesis (sign-off's count), cell area, wire length
     - 15,734, 3,439.7 um2, 393,420 um
     - 15,741, 3,429.8 um2, 393,768 um
   * - Power in the top's power check
     - 122.9 mW
     - 123.1 mW
   * - Flat timing, func and shift at SS and FF
     - PASS; clk_1g setup +9.3 ps at SS, hold +1.3 ps at FF
     - PASS; +13.1 ps, +4.5 ps
   * - clk_1g insertion and skew across levels (flat)
     - PASS: 556.4 ps and 78.3 ps at SS (top registers 478.1 to 556.4), 51.4 ps at FF
     - 557.0 ps, 77.9 ps at SS, 57.0 ps at FF
   * - Skew at crossings between clk_1g and a divided clock
     - PASS, 23.0 ps at most at SS and 15.2 ps at FF
     - 23.0 ps
   * - Stamp latency at gate level
     - PASS, 636 stamps of 16 cycles
     - the same
   * - Stamp offset (time sample to txN_clk edge)
     - 15,934.3 to 15,958.7 ps at SS (spread 24.4 ps; ports 2 and 3 about 22 ps earlier than ports 0 and 1),
       15,948.8 to 15,971.2 at TT, 15,955.7 to 15,976.7 at FF
     - 15,952.9 to 15,963.8 ps at SS (spread 11.0 ps)
   * - Idle over full-load power
     - PASS, 10.3% at SS (12.19 over 118.37 mW)
     - 10.4%
   * - IR drop sum
     - PASS, 0.614% (top 0.371%, partition 0.242%)
     - the same
   * - Scan shift, four-state
     - PASS: 8 of 8 and 4 of 4 chains; 21 and 7 control outputs known after reset
     - the same
   * - Hold census, top
     - 2,527 buffers, all traced: repair 783 SS, 1,039 FF, 464 shift FF; ECO 128 and 57 FF, 12 and 44 shift FF
     - 2,156
   * - Hand-off read-back
     - PASS: abstracts match (758 and 311 pins); 0 of 1,494 port figures outside the tolerance at SS, TT and FF
     - the same
   * - Utilization
     - top 17.3% FAIL (the outline, as before); partition 60.7% PASS; SLVT 4.7% top, 5.5% partition
     - the same; SLVT 4.1% top

The own checks ran beside the sign-off run, and the IR sum, started before sign-off had written its report, stopped
on the missing file ("IR SUM FAIL: No such file"); run again once the report was written, it passed with the
figures above. ``make signoff`` orders them, so this does not arise there.

The flat hold margin of clk_1g at FF fell from +4.5 ps to +1.3 ps, and the stamp offset's spread across ports from
11.0 ps to 24.4 ps at SS (the specification sets no limit on it); neither is a failure.

Clean rebuild of the head
-------------------------

To settle whether this build stands for the committed files, a clean clone of 2e174d4 was built to GDS in an empty
build folder (``make -j 2 THREADS=14 build/egress_port/final.gds build/banteng/synth.v``, then ``make
PARTITION_SOURCE=final THREADS=10 build/banteng/final.gds``; 3 hours 53 minutes beside the sign-off run above).
Every database compared came out byte-identical to the signed-off build's: the partition's ``placed``, ``cts``,
``routed``, ``eco_slow``, ``eco_fast``, ``eco`` and ``final`` databases and its LEF; the top's ``floorplan``,
``placed``, ``cts_tree``, ``cts``, ``routed``, each ECO session's database through ``eco_split_last``, ``eco`` and
``final``, its swap list, ``final.v`` and ``final.def``. The GDS files differ only in the date fields of their
library and structure records (an MD5 over the records with those fields zeroed: 7d6fee7275cb partition,
777f009d233f top, equal in both builds). The sign-off run and the own checks above therefore hold for the head's
layout. The sign-off run and the own checks were not repeated on the clean build, and no single unattended
``make signoff`` from a clean checkout has run end to end since release 1.1.

Still open: the outline goal and the top's utilization, as in release 1.1 (signoff/pending).
