banteng through global route
============================

The top was floorplanned on the placed partition's abstract (commit 4b51d12): a LEF with supply pins on M6 and one
Liberty view a corner, each written in its own session. That partition had been placed with an intermediate state of the select-splitting
change of commit d30aeb8, at +17 ps on clk_1g. The core is 443.232 x 221.67 um, set by the row of partitions,
at 31.7% top utilization (the arithmetic is in the specification's floorplan sizes). The placement and global route
below were run by hand with the committed scripts, in a scratch folder, because a make target would have rebuilt the
partition first.

Placement
---------

Global placement diverged at a target density of 0.60 (GPL-0305) and converged at 0.45 in 107 s. The top's own
cells are 15,443, 3,553 um\ :sup:`2` after 2,072 placement buffers, and utilization is 33.5%. Four scan chains of 941
flops were stitched. Timing at SS with ideal clocks and the partitions' slow view:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing
     - Hold WNS (ps)
   * - clk_1g
     - -1,219
     - -698.8
     - 1,063
     - -8.6
   * - clk_reg
     - +514
     - 0
     - 0
     - +56

The worst clk_1g path runs through about 20 levels of the association lookup's control logic (2.1 ns). The transmit
clocks read +11,943 ps, which is not a valid figure: the path report shows a -9,665 ps arc at ``u_port0/tx_tvalid``
where ``report_dcalc`` gives about 335 ps on the same arc. The cause was not found. ``check_setup`` also names 12
unconstrained endpoints: each partition's ``rst_n`` (the view has no check on it), ``txN_tkeep[0]`` and the
``txN_clk`` ports. The ``txN_tkeep[0]`` endpoints came from a constant partition output, which commit 191fa8a removed
(keep is now cleared between beats); the top has not been placed again since.

Global route
------------

With the platform's layer adjustment of 0.25 and five congestion iterations, total overflow was 84,086 (M2 27,602,
M4 21,384, M6 16,485, M3 14,594, M7 83). Of the 20,000 congested gcells that the report lists, 18,351 lie over the
partitions, 1,091 in the north band, 413 in the column and 91 in the transmit strip. clk_1g read -1,654 ps.

The likely cause is the 161 register and scan pins on the west edge, which lie beside port 0 at y 115 to 146 um. Port
0 is flush with the west core edge, so their nets must cross the partition, above which only M7 is free. A west
channel beside port 0, or the pins moved into the band, are the candidate fixes. The run with 100 congestion
iterations that the script asks for was stopped after about 19 iterations in ten minutes. DR-11 is therefore not
shown: the band is congested, although most of the overflow lies elsewhere.
