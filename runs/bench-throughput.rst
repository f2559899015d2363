Workload throughput below 12.8 Gb/s
===================================

The first integrated run of the top-level testbench (commit 4813941) passed every case but printed
``FIGURE block_gbps 12.620`` against the 12.8 Gb/s goal.

.. code-block:: text

   port 1: 672 blocks in 6744.0 ns, 12.754 Gb/s
   port 2: 672 blocks in 6768.0 ns, 12.709 Gb/s
   port 3: 672 blocks in 6816.0 ns, 12.620 Gb/s
   FIGURE block_gbps 12.620

Cause
-----

The AES cores of ports 1 to 3 were idle for 20, 54 and 92 cycles in the window. The two banks of a partition take one
128-bit line per ``clk_500`` cycle, which equals the ingress burst rate of 64 bits per ``clk_1g`` cycle. The bank writer
and the frame reader alternated whenever both asked, so during a port's ingress burst the reader took about one slot in
five and ingress ran at about 80%. Four maximum-size frames need about 4 x 201 ingress cycles in each 960-cycle cipher
period, so the single fabric stream fell behind.

Fix
---

The writer now has the banks unless the reader's ``clk_1g`` buffer holds fewer than two lines, and that buffer grew from
four to eight lines (522 flops a partition, commit 14578d7). AES idle cycles fell to zero on every port, and the figure
rose to 12.792 Gb/s.

The remaining shortfall was the measurement. The workload alternates two associations on each port, and the window ran
from the last beat of frame 1 to the last beat of frame 8. Those two frames have SecTAGs of different lengths, so their
last beats lie 4 ns apart relative to their last AES block. With nine frames both ends fall on the same format
(commit 6615d4d).

.. list-table::
   :header-rows: 1

   * - Commit
     - Port 0
     - Port 1
     - Port 2
     - Port 3
     - block_gbps
   * - 4813941
     - 12.808
     - 12.754
     - 12.709
     - 12.620
     - 12.620
   * - 14578d7
     - 12.808
     - 12.792
     - 12.808
     - 12.792
     - 12.792
   * - 6615d4d
     - 12.800
     - 12.800
     - 12.800
     - 12.800
     - 12.800

The cipher runs at exactly one block every ten cycles, so the figure has no margin above the goal by construction. A
depth sweep of the read buffer (4 to 16 lines) gave 12.792 Gb/s from 7 lines up on the old window, so 8 lines leaves one
line of margin on this workload.
