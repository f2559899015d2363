Protocol models
===============

The association-update protocol is checked in two Murphi models, run with Rumur by ``make model``.
Each model stops at the first error, and ``make`` fails with it. Both run at the smallest size at
which requests collide: two associations and one lookup stream.

Bridge messages (``model/bridge.m``)
------------------------------------

The model holds the register-port requester, the ``clk_reg`` side of the bridge with the key-word
write, the two level synchronizers, the ``clk_1g`` side with its association commands, the
``clk_reg`` view of the core reset, and a lookup stream that reads an association and later writes
its next packet number. The messages are permit, enable, disable, packet-number write and
packet-number read. ``reg_rst_n`` and ``core_rst_n`` can be asserted in every state and released in
any later one. A level change that the receiving state does not expect is an error.

It checks that no key word is written to an enabled association or under a lookup, that no
association is enabled or looked up while a permitted key write is outstanding, that no packet
number is written under a lookup, that every answer belongs to the request that waits for it, that
the core never captures held data that changed under a request it still sees, and that no packet
number is used twice or out of order under one key. Deadlock is checked as a liveness property:
once resets stop, from every state the requester is answered and both sides return to idle.

Left out:

* Packet numbers range over 0 to 2, with 2 as the last value. A packet-number write is one message,
  so the shared ``PN_LO`` staging register is not modelled.
* A permit covers one key word, and each key word is its own permit and write.
* ``TOD_STEP``, the drop counters and the partition pages use the same transfer as a
  packet-number read or write and are not modelled apart.
* The requester writes a packet number only to an association that is disabled, with a value above
  every one used under the current key, and only after a core-domain access was answered since its
  last ``reg_rst_n`` or reset refusal.
* Two timing facts of the clocks are assumed: ``reg_rst_n`` holds the register side in reset until
  ``clk_1g`` has seen ``reg_req`` low, and the ``clk_reg`` view of a core reset ends only after the
  core domain has left reset and sampled ``reg_req``. With 100 MHz against 1 GHz both hold with
  margin, since each side is held for at least two ``clk_reg`` cycles.

Packet-number pipeline (``model/pn_pipeline.m``)
------------------------------------------------

One rule is one ``clk_1g`` cycle. The model holds the control flops, the packet-number memory with
its one-cycle read, the pipeline stages (control read, memory read, take data, write of the next
number) and the command engine of the lookup with its free-cycle arbitration and disable drain.
Lookups are at least ``LOOKUP_SPACING`` cycles apart. There is no bypass and no stall.

It checks that the memory port is used once a cycle, that a lookup never takes a stale number, that
register reads return the stored value, that a packet-number write meets neither an enabled
association nor a lookup in flight, that no number is reused under one key, that no lookup reads a
macro row under a permitted key write, and the waiting bounds below. Resets are not part of this
model, and a key write is outstanding from its permit until the next command.

Results
-------

Both models were run with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bridge
     - 3,099,948
     - 17,245,238
     - 60 to 70 s
     - no error, liveness holds
   * - bridge, ``REG_RESET_HELD`` false
     - 3,573
     - 9,224
     - below 1 s
     - acknowledge raised while idle
   * - pn_pipeline
     - 55,054
     - 168,890
     - 1 s
     - no error
   * - pn_pipeline, spacing 3
     - 63,516
     - 203,116
     - 1 s
     - no error
   * - pn_pipeline, spacing 2
     - 642
     - 1,137
     - below 1 s
     - lookup read meets lookup write
   * - pn_pipeline, drain bound 3
     - 3,662
     - 8,396
     - below 1 s
     - register access waits too long

The pipeline's bounds are tight. A register-side packet-number access waits at most one cycle for a
free memory cycle, and a disable is acknowledged at most four cycles after its command cycle. Four
cycles between lookups leave one cycle of margin. The ingress keeps lookups at least six cycles
apart, which the model's spacing of at least four includes.

Findings and decisions
----------------------

Each counterexample below led to a decision, and each is a case of the named run of the top-level
testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
     - Testbench case
   * - A core reset drops the acknowledge before ``clk_1g`` has seen ``reg_req`` fall, so the
       register side starts the next request while the core still sees the old one high.
     - The request synchronizer has no reset. After a core reset the core side takes a request
       only after it has seen ``reg_req`` low.
     - ``resets``: ``core_rst_n`` at its minimum length in each ``clk_reg`` cycle of an
       ``ASSOC_CTRL`` enable transfer, alone and with ``reg_rst_n``, then a key
       write and a packet-number write to that association.
   * - A transfer refused because of a core reset is still executed after the reset, and its
       acknowledge comes after the register side has dropped the request.
     - The register side leaves its release state only with the acknowledge low and the core
       reset view ended. A core-domain access refused around a core reset may have taken effect.
     - ``resets``: the same sweep, which includes a core reset while the enable waits in the
       ``clk_1g`` synchronizer. The key write must get ``reg_err`` exactly when ``ASSOC_CTRL``
       then reads enabled.
   * - The register side misses a short core reset and waits for an answer that never comes.
     - The ``clk_reg`` view comes from a reset synchronizer on the core's raw reset, so every core
       reset is seen for at least two ``clk_reg`` cycles.
     - ``resets``: the same sweep with the minimum core reset of two ``clk_1g`` cycles, each
       request answered within the testbench's time limit.
   * - A request abandoned by ``reg_rst_n`` enables an association after the reset. A
       packet-number write sent before a later core reset is accepted after it and rewinds the
       number under the same key.
     - After ``reg_rst_n``, or after ``reg_err`` caused by a core reset, software completes one
       core-domain access before it writes a packet number.
     - ``resets``: ``reg_rst_n`` in each ``clk_reg`` cycle of an enable under traffic, then a key
       write and a packet-number write to that association in the first cycle after reset.
   * - With a reset shorter than the request synchronizer, the core never sees ``reg_req`` low and
       answers the old request to the new one.
     - The register side is held in reset for at least two ``clk_reg`` cycles by its reset
       synchronizer, far longer than ``clk_1g`` needs.
     - ``resets``: the same ``reg_rst_n`` sweep at the minimum length, each access after it
       answered for itself.
   * - After a core reset the register side may change the held address and data while ``clk_1g``
       still sees the previous request high.
     - The core captures held data only on a low-to-high change it has seen.
     - ``resets``: the core reset sweep. A capture of changing data is a metastability effect
       and does not show in RTL simulation.
   * - Lookups two cycles apart read the memory in the cycle in which the previous lookup writes.
     - At least four cycles between lookups, with one cycle of margin. The ingress gives at
       least six, because a next first beat waits for the previous frame's ninth header word or
       its drop.
     - ``short``: frames of one and two fabric beats back to back on one association.

Running
-------

``make model`` builds each verifier with ``rumur --threads 2 --deadlock-detection stuck`` and
``gcc -O2 -mcx16``, and runs it with a five-minute limit. The variants in the table are made by
changing the constants at the head of each model.
