egress_port through global placement
====================================

``make place-egress_port`` at commit a69b360 on six threads: synthesis, floorplan, scan flop swap, global placement
(timing-driven, 1,094 s), chain stitching and detailed placement, then the checks. It took 24 minutes in all.

.. code-block:: text

   Design area 11837 um^2 58% utilization.
   clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing
   clk_1g     -26.412539       -395.5   -8.66481         37
   clk_250     98.281441          0.0  56.972832          0
   clk_500    144.760818          0.0  57.377987          0
   tx_clk     1894.895142          0.0  85.480713          0
   scan chains of 1423, 1423, 1423, 1423, 1423, 1423, 1423, 1424 flops
   FLOORPLAN CHECK PASSED

Synthesis gave 74,051 cells with 11,385 flops, about 2.7 times the planned 27,000 cells. The core was derived from it at
58% (99.36 x 204.39 um) with the banks in the northern corners, pins facing inwards. Timing is at SS with OCV derates,
uncertainty, scan flops and clock gates in, and ideal clocks. Hold was not repaired at this stage.

An earlier run with an ABC delay target of 700 ps missed clk_1g by 154 ps (352 endpoints) in the transmit FIFO's write
address decode, the stamp unit's sums and the path from parser to composer. A 600 ps target closed those. The remaining
misses are the block valid of ``tag_builder`` into the GHASH digit multiply (20 endpoints) and the AES start of
``cipher_control`` into the round's input select (17 endpoints), both high-fanout controls that the RTL should duplicate.

The shift-mode report first read -40 ns because functional mode holds ``scan_en`` at 0 and nothing buffered it. A
shift-mode ``repair_design`` now builds the scan-enable tree (484 buffers), and shift setup is +2,973 ps.

``signoff run signoff/egress_port.toml --early build/egress_port/placed.odb`` passed lock, placement, exceptions,
constrained and sdc. Clock tree, hold repair and routing were not run.

After the select controls were split (commit d30aeb8), the CI run on a clean checkout at 4b51d12 placed the partition
again (global placement 953 s, 24 minutes for all of CI):

.. code-block:: text

   Design area 11813 um^2 58% utilization.
   clock      setup_wns_ps setup_tns_ps hold_wns_ps    failing
   clk_1g      23.015978          0.0  -8.663031          0
   clk_250     63.047234          0.0  57.474468          0
   clk_500    108.925034          0.0  56.393646          0
   tx_clk     1947.291626          0.0  85.557335          0
   scan chains of 1424, 1425, 1424, 1425, 1425, 1424, 1425, 1425 flops

Synthesis gave 74,317 cells with 11,397 flops. Every clock meets setup at placement; hold is still to be repaired after
the clock tree. Shift mode reads +3,183 ps.
