ECO slew session trials
=======================

Trial G of the clock rebalance trials (runs/clock-rebalance-trials.rst) passed every clock and slack item of the
top's sign-off, and left slew on 3 pins at SS: ``u_port1/tod[52]`` at 0.1219 ns against the partition view's
0.1 ns, ``u_port1/tod[50]`` at 0.1064 ns and ``_16407_/B`` at 0.3374 ns against 0.32 ns. The ECO's last session at
SS had found 10 slew violations on the extracted routes and reported all 10 nets repaired with no cell inserted or
resized::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     24531
        final |     +0.0% |       0 |       0 |            10 |         0
    [INFO RSZ-0034] Found 10 slew violations.

repair_design sizes a net by its Steiner estimate, which is shorter than the detour that the router took through
the band above the partitions, so it saw nothing to mend. ``u_port1/tod[52]`` is driven by ``wire10376`` at
x = 257.4 um; the pin lies on port 1's top edge at x = 188.4 um, and the net carries 21.4 fF.

Both trials start from trial G's routed and ECO'd database and use flow code 359cdec and its first draft. A new
session at SS reads the extracted routes after the ECO's reroute, inserts buffers, and the top is routed again
from its guides.

Trial 1: a buffer halfway from the driver to the loads of each net with a pin within 5% of its limit (the kit's
320 ps, or the partition view's 100 ps). Six nets took one buffer each. After the second reroute (1,860 s at 8
threads) the flow's final report at SS gave::

    u_port1/tod[48]                       100.00  102.71   -2.71 (VIOLATED)
    u_port1/tod[44]                       100.00  101.40   -1.40 (VIOLATED)

The reroute moves every net, and 37 partition inputs lay between 70 and 103 ps, so another tod net crossed the
limit. The partition inputs sit on nets of up to 100 um whose slew at the far end depends on the detour.

Trial 2: a buffer beside each partition input over three quarters of its limit (16 pins), and the halfway buffer
on every other net within 5% of its limit (4 nets). Timing before and after the session, on placement estimates for
the new nets, was the same (clk_1g setup +21.0 ps, hold +11.6 ps at SS). The second reroute took 1,181 s at 10
threads with 0 violations. signoff run with ``--only parasitics,electrical,timing,clocks``:

.. list-table::
   :header-rows: 1

   * - Item
     - Trial G
     - Trial 2
   * - Slew at SS
     - 3 pins over, worst 0.1219 ns at a 0.1 ns pin
     - 0 pins over, worst ``u_port2/ing_data[56]`` 0.0759 ns at a 0.1 ns pin
   * - Slew at TT and FF
     - 1 pin over at TT (0.1075 ns)
     - 0 pins over, worst ``clkbuf_leaf_10_clk_lookup/A`` 0.2970 ns at FF
   * - Setup, func SS
     - +21.0 ps
     - +18.0 ps
   * - Hold, func FF and shift FF
     - +3.5 ps
     - +1.3 ps
   * - Clock items
     - pass
     - pass (clock-pin slew 40.8 ps at TT, port skew 20.8 ps at SS)

Trial 2 is the flow at 359cdec: sessions ``eco_route`` (the first reroute), ``eco_split`` (func, SS) and ``eco``
(the second reroute, skipped when the split session changes nothing, as on the partition). Its hold margin at FF
is thin; the split session does not time hold, since it runs at SS only. Not run on the trials: drc, lvs, and
flat timing.
