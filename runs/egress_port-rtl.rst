egress_port rtl check
=====================

The partition's ``rtl`` check in the clean-checkout run (commit 31b94d9) failed with 3,139 of 11,548 registers'
next states unproved: 3,073 transmit FIFO storage bits without a partner, 53 GHASH accumulator bits undecided, and
64 ``tx_tdata`` and 2 ``beat_insert`` bits that read them. All 110 outputs were proved equal.

Cause
-----

Synthesis named each flop after its output wire with the cell type appended (``storage[5]$_DFFE_PP_``), and it
changed some registers of the RTL into others:

- the state machine extraction recoded ``beat_insert`` into six one-hot flops that kept the RTL register's name;
- memory inference folded the FIFO's read registers into the read port, which left three flops
  (``pop_pointer[2:0]``) with names of their own;
- don't-care optimization merged ``data_total[0]`` into ``beat_total[0]``, which loads the same value, made
  ``keep_mask[0]`` and then ``beat_keep[0]`` constants because they always load 1, and removed 18 constant SecTAG
  bits of ``slot_sectag``.

The last group differs from the RTL only before the registers' first load, but every FIFO storage bit and
``tx_tkeep[0]`` depended on them, so none could be matched.

Fix
---

flow/lib/synth.tcl runs the synthesis script step by step with ``-keepdc`` on every optimization, without the
``fsm`` pass and with ``memory -nordff``, then ``splitnets`` and ``rename -wire -move-to-cell`` on the flops, so
that each flop takes the name of its register bit (``u_transmit.u_fifo.storage[5]``). Flops that drive a one-bit
output port (``ing_ready``, ``ing_space``, ``cfg_rvalid``) keep the suffix, since a cell cannot share a port's name;
the check pairs them all the same.

Results
-------

The check ran on the scan-inserted floorplan database (``files.odb`` pointed at it in a scratch copy).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Flops
     - rtl check
   * - Before
     - 74,318
     - 10,972.3
     - 11,406
     - 3,073 unmatched, 53 undecided
   * - Names moved to the cells only
     - 74,318
     - 10,972.3
     - 11,406
     - the same netlist
   * - Also no recoding and no read-register folding
     - 74,023
     - 10,955.6
     - 11,401
     - 3,073 unmatched, 51 undecided, 20 RTL registers without a partner (216 s)
   * - Also no don't-care optimization (kept)
     - 74,510
     - 11,021.4
     - 11,541
     - every item passes, points.txt empty (99 s)

``equiv`` passed 6 of 6, and ``design``, ``size``, ``structure`` and ``crossings`` passed on the placed database,
every ``[[allow]]`` and ``[[crossing]]`` name matching. The top keeps every one of its 4,013 flops under an RTL
register-bit name (15,710 cells, 4,318 um2). The partition's core grows from 99.36 x 204.39 um to 99.792 x 205.2 um,
a die of 21,141 um2 against the goal of 21,300 um2.

The check has not yet run on a routed partition built with this synthesis; the next whole run gives that figure.
