Testbench fails on the design as Yosys reads it
===============================================

The mutant check first runs the testbench on the design as Yosys reads and flattens it, with no mutant on. At commit
4813941 every one of the eleven runs failed there, while all passed on the RTL under Verilator.

.. code-block:: text

   error run: with no mutant on, run test=workload of banteng_tb does not pass on the RTL as Yosys reads it
   ERROR at 7286.500 ns: port 0: 1522-byte GCM frame with SCI, association 0, PN 0x1 differs from byte 1538
   ERROR at 8546.500 ns: port 0: 58-byte unprotected frame, association 0, PN 0x0 differs from byte 22

Cause
-----

Swapping single modules for their Yosys netlists in the transmit path's unit bench isolated ``stamp_unit`` (101 errors
alone) and ``tag_builder`` (80). Both wrote a register through a part-select with a variable base
(``base[slot][16*chunk +: 16]`` and ``halves[32*count +: 64]``). read_slang lowers such a write into a mask and a shift
whose amount is negative, which Yosys evaluates correctly and Verilator takes as no shift at all, so only the first chunk
was ever written. A twelve-line module shows the same in 62 of 64 writes.

Fix
---

Both writes became per-slot and per-half generate blocks with constant selects (commit 49fcd5d). The transmit
unit regression passes 14 of 14 runs with the seven suspect modules replaced by their Yosys netlists, and the top-level
testbench passes all eleven runs on both the RTL and the flattened Yosys netlist. No other variable-base write is left
in the RTL.
