Port buffers and slew
=====================

The clean-checkout runs (commits 31b94d9 and 46de99e) failed the electrical check's port item at both levels and the
top's slew at SS::

    port_buffers  23 ports meet logic with no buffer or pad between: reg_req, reg_rst_n, scan_en, scan_in[0], scan_in[1] and 18 more
    slew/func/SS  41 pins over; worst _14991_/Y 0.426 ns (at most 0.32), _14990_/Y 0.4257 ns (at most 0.32)

The partition had ``rst_n`` and ``scan_in[2]`` without a buffer. Among the top's slew misses was the ``test_mode``
pin itself at 0.416 ns.

Cause
-----

Repair gives most input ports a buffer of its own, but not a port whose net meets only a register's reset or scan
input, nor one held by case analysis in the session that repairs. ``test_mode`` is held in both modes and
``scan_en`` in functional mode, and ``repair_design`` leaves a held net alone, so their trees across the top kept
the long, unbuffered wires that broke the slew limit. Buffering all 748 top ports at placement overflowed global
route by 1,051.

Fix
---

After the repair at global route, ``buffer_bare_inputs`` (flow/lib/ports.tcl) puts a BUFx4 beside the pin of each
input port whose net does not meet a single buffer or inverter, and keeps it from later repair. ``test_mode``,
which never switches, is left out. ``repair_design`` lifts the case analysis on ``test_mode`` and ``scan_en`` while
it runs (``repair_design_unheld`` in flow/lib/checks.tcl). The partition's ``rst_n``, ``scan_in[2]`` and three more
inputs got buffers, the top's 11 inputs, without overflow.

The first runs of the step marked each buffer dont_touch before ``global_connect``, which then left its supply
pins unconnected (``FLW-0004 10 supply pins are not connected`` at the partition's ECO). The routed databases of
this pass were patched once by connecting those pins, and the step now marks the buffers after ``global_connect``.

Results
-------

The figures after the change come from the whole sign-off runs of this pass (runs/egress_port-signoff.rst,
runs/banteng-signoff.rst).
