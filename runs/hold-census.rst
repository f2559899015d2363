Hold buffer census of release 1.0
=================================

Release 1.0 holds 1,869 hold cells in each partition and 5,034 in the top's own netlist. Every one of them was
inserted by ``repair_timing -hold``, which names its cells ``holdN`` in the ECO sessions too. The census finds the
stage database in which each name first appears, and times the worst hold path through each buffer in final.odb at
that stage's corner and mode, with the sign-off parasitics of the level. It ran on the release build folder with

::

    make -j2 hold-census BUILD_ROOT=RELEASE_BUILD CENSUS_OUT=OUT

which runs scripts/hold_census.tcl once for each level, mode and corner (four threads each) and joins the sessions
with scripts/hold_census.py into ``CENSUS_OUT/LEVEL.rpt``. The twelve sessions took 8 minutes at two at a time,
and a second run gave the same reports. The largest sessions (func FF) take 3 minutes and 2.3 GB at the
partition and 2.1 minutes and 1.2 GB at the top. All 6,903 buffers were traced. None is missing from final.odb,
and none first appears in a stage without hold repair.

Counts by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage (mode, corner)
     - Partition
     - Top
   * - repair_slow (func SS)
     - 449
     - 1,748
   * - repair_fast (func FF)
     - 1,408
     - 2,242
   * - repair_shift (shift FF)
     - 3
     - 678
   * - repair_shift_slow (shift SS)
     - 2
     - 0
   * - eco_slow (func SS)
     - 0
     - 2
   * - eco_fast (func FF)
     - 6
     - 348
   * - eco_shift (shift FF)
     - 1
     - 12
   * - eco_shift_slow (shift SS)
     - 0
     - 4
   * - Total
     - 1,869
     - 5,034

The stages before the ECO agree with the release record. The record's ECO row (11 and 405) counts every cell that
the ECO added, as its ``FLW-0073`` line does, and that includes the slew buffers of the first ECO session's
``repair_design``: four at the partition (``wire10216`` to ``wire10218``, ``load_slew10219``, BUFx24) and 39 at the
top (35 ``wireN``, 4 ``load_slewN``). Without them the ECO added 7 and 366 hold cells, so the totals are 1,869 and
5,034 against the record's 1,873 and 5,073. Note that the top's eco_fast log reports ``Inserted 86 hold buffers``
while its database gains 348 cells named ``holdN``, all HB4xp67, which its ``FLW-0070`` line also counts. The
resizer's own figure is therefore no cell count in that session. Why it differs was not traced.

Classes over 100 buffers
------------------------

A class is the launching clock and unit, the capturing clock, unit and pin, and the inserting stage, taken from
the worst hold path through each buffer. Figures are those of the class's worst path, in ps. Launch and capture
are the clock arrivals at the two clock pins. For an input port, the launch figure is the arrival at the
register that ``at_mean_arrival`` chose as the reference of the input delay. "Without buffers" subtracts the hold
cells' own delays on the path from the data delay, so it is an estimate.

.. list-table:: Partition (egress_port)
   :header-rows: 1

   * - Launch -> capture (stage)
     - Buffers
     - Launch
     - Capture
     - Skew (median)
     - Data, without buffers
     - Hold time
     - Slack
   * - clk_1g u_transmit -> clk_1g u_transmit SI (repair_fast)
     - 588
     - 208.6
     - 249.8
     - 41.2 (36.5)
     - 55.2, 38.7
     - 6.8
     - 8.6
   * - clk_500 u_store -> clk_500 bank macro (repair_fast)
     - 359
     - 197.3
     - 227.0
     - 29.7 (26.7)
     - 81.0, 46.6
     - 50.0
     - 10.2
   * - ``ing_*`` inputs -> clk_1g boundary registers D (repair_slow)
     - 219
     - 356.3
     - 395.8
     - 39.5 (44.0)
     - 89.1, 4.2
     - 4.8
     - 34.8
   * - ``tod`` inputs -> clk_1g boundary registers D (repair_slow)
     - 133
     - 356.3
     - 399.4
     - 43.1 (43.2)
     - 94.2, 3.5
     - 1.7
     - 39.3

- Scan links in the transmit unit. The scan flop's SI hold check does not depend on ``scan_en``, so the
  functional FF session repairs every chain link, and the shift sessions later found only 51 endpoints left. On a
  ``clk_1g`` chain the clock path is the same in both modes. The capturing flop's clock arrives a median 36.5 ps
  after the launching flop's, and a direct QN-to-SI link of 39 ps can't cover that with 6.8 ps of hold time and
  the 10 ps repair margin, so one BUFx2 (16.5 ps) goes into most links.
- Bank write data, address and enables (339 on ``wd_in``, 20 on ``addr_in``, ``we_in`` and ``ce_in``). The kit's
  memory view is typical only and keeps its 50 ps hold time at FF, and the bank's clock pin is 30 ps behind the
  writer's registers, against 47 ps of clock-to-output and wire. Two or three BUFx2 fix a bit at FF, and none was
  needed at SS.
- Ingress and time inputs. Their ``-min 0`` input delay counts from the mean ``clk_1g`` arrival (356.3 ps at
  SS), and the boundary registers that capture them (``ing_data_q``, ``tod_q`` at the partition's root) clock
  40 to 44 ps later, with 4 ps of wire between pin and D. The SS session put two or three BUFx2 on each bit
  (219 on 75 ingress bits, 133 on 64 time bits), and the FF session one more on nearly every bit (140) for the
  22 to 27 ps by which those registers trail the mean at FF.

.. list-table:: Top (banteng)
   :header-rows: 1

   * - Launch -> capture (stage)
     - Buffers
     - Launch
     - Capture
     - Skew (median)
     - Data, without buffers
     - Hold time
     - Slack
   * - ``fab_*`` inputs -> clk_1g u_fabric_ingress D (repair_slow)
     - 892
     - 548.5
     - 658.3
     - 109.8 (104.4)
     - 149.1, 66.0
     - 5.4
     - 24.0
   * - ``fab_*`` inputs -> clk_1g u_fabric_ingress D (repair_fast)
     - 430
     - 332.5
     - 398.1
     - 65.6 (60.7)
     - 79.6, 35.2
     - 4.2
     - -0.1
   * - clk_1g u_fabric_ingress -> clk_1g u_fabric_ingress SI (repair_fast)
     - 385
     - 334.0
     - 401.6
     - 67.6 (54.1)
     - 92.0, 40.9
     - 9.5
     - 4.9
   * - clk_1g u_assoc_lookup -> clk_1g packet-number macro (repair_fast)
     - 322
     - 321.6
     - 390.9
     - 69.3 (43.9)
     - 111.0, 93.2
     - 50.0
     - 10.1
   * - ``tod_*`` inputs -> clk_1g u_tod_counter D (repair_slow)
     - 253
     - 548.5
     - 623.6
     - 75.1 (74.4)
     - 147.5, 2.9
     - 4.6
     - 57.9
   * - clk_1g u_fabric_ingress -> clk_1g u_fabric_ingress SI (repair_slow)
     - 183
     - 561.3
     - 645.9
     - 84.6 (99.0)
     - 164.3, 97.6
     - 14.8
     - 54.9
   * - clk_1g u_port0 to u_port3 pins -> ``tx0_*`` to ``tx3_*`` outputs (repair_shift)
     - 142, 144, 144, 144
     - 139.4 (partition pin)
     - 332.5 (reference)
     - 
     - 224.7, 201.5
     - 0 (output delay)
     - 21.5
   * - ``tod_*`` inputs -> clk_1g u_tod_counter D (repair_fast)
     - 126
     - 332.5
     - 401.1
     - 68.5 (35.9)
     - 90.3, 8.0
     - 2.4
     - 9.4
   * - ``reg_*`` inputs -> clk_reg u_register_unit D (repair_slow)
     - 122
     - 550.1
     - 600.0
     - 49.9 (51.1)
     - 145.6, 32.3
     - 9.5
     - 76.2
   * - clk_reg u_register_unit -> clk_reg association macros (eco_fast)
     - 121
     - 352.7
     - 410.0
     - 57.3 (56.4)
     - 101.7, 59.8
     - 50.0
     - -15.6
   * - clk_1g u_port0 to u_port3 pins -> clk_1g top-level ``cfg_rdata`` D (repair_fast)
     - 114
     - 142.5 (partition pin)
     - 394.3
     - 
     - 282.2, 248.0
     - 4.5
     - 15.9
   * - ``reg_*`` inputs -> clk_reg u_register_unit D (repair_fast)
     - 109
     - 354.3
     - 396.4
     - 42.1 (43.1)
     - 67.6, 15.8
     - 5.7
     - 9.8

- Fabric inputs. The ``-min 0`` input delay counts from the mean ``clk_1g`` arrival (548.5 ps at SS, 332.5 ps at
  FF), and the ungated ingress registers that capture the fabric lie a median 104 ps after it at SS and 61 ps at
  FF, with 35 to 66 ps of data path from the pin. About four BUFx2 a bit at SS (892 on 222 inputs) and two
  more at FF (430) make a quarter of the top's hold cells. One path (``fab_tvalid`` to ``beat_valid``) still
  reads -0.1 ps at FF.
- Scan links in the fabric ingress (385 buffers on 240 SI pins at FF). Chains run from the staging registers
  behind ``u_staging_gate`` (334 ps at FF) into the ungated ``beat_*`` registers, whose clock arrives a median
  54 ps later at FF and 99 ps later at SS. As in the partition, the functional sessions fix these shift paths
  because the SI check ignores ``scan_en``.
- Packet-number memory. Its write data (273), address (41) and enables take the 50 ps hold time of the
  typical-only memory view at FF, with the memory's clock pin a median 44 ps behind the lookup registers.
- Association register files' write port. On ``clk_reg`` (``key_waddr`` to ``waddr_in``) the same 50 ps meet
  56 ps of skew. The ECO's FF session gave each of the 121 pins one HB4xp67 (42 ps), and the worst path still
  reads -15.6 ps here as in sign-off (hold/func/FF -0.015615 ns, runs/release-1.0.rst).
- Time-of-day inputs. The ``u_tod_counter`` load registers clock 74 ps after the mean at SS with 3 ps of data
  path from the pin, so each bit took about four BUFx2 at SS (253 on 65 inputs) and two more at FF (126), where the
  median is 36 ps.
- Register port inputs. The ``clk_reg`` capture registers lie 50 ps after that clock's mean arrival at SS and 42 ps
  at FF, against a ``-min 0`` input delay and 16 to 32 ps of data path (122 and 109 buffers on 47 inputs).
- Transmit outputs in shift mode. Every port is timed against the ``clk_1g`` mean arrival (332.5 ps at FF) with
  ``-min 0``, and without buffers the partitions' transmit data reaches its top port about 341 ps after the edge,
  short of the 10 ps uncertainty and the 10 ps repair margin. Nearly every one of a port's 74 outputs took two
  BUFx2. In functional mode the same outputs are timed against the forwarded clock and need none.
- Partition configuration read data. The top's ``cfg_rdata`` registers, at its root, clock at 394 ps at FF, and
  the partitions' outputs reach them 4 ps earlier than that (partition pin 142.5 ps plus 248 ps through the
  view), 28 ps short of hold time, uncertainty and margin, which took three BUFx2 a bit. The skew is not given
  for the two classes that start at partition pins, because the view's arc holds the partition's own insertion.

The other classes are smaller: 40 at the partition (570 buffers) and 86 at the top (1,403 buffers). Scan links
between and within units take 322 and 955 of them. The top also has 110 on shift-mode crossings between
``clk_1g`` and ``clk_reg``, which the functional constraints cut for hold, and the ECO's FF session put 211 on
the fabric ingress, the header builder and the lookup. Each level's report has the full table, and the session
files beside it (``MODE.CORNER.tsv.paths``) hold the full path report of every class's worst path.

What was not checked
--------------------

- A class comes from the worst path through the buffer in the final layout. The buffer was inserted against
  placement parasitics (repair stages) or the ECO's own extraction, and 227 partition and 1,064 top buffers
  drive a logic gate before their endpoint, so the path that caused an insertion may differ from the one named.
- The data delay without buffers ignores the wire and load changes that the buffers brought.
- No buffer was untraceable or missing from final.odb, so the census's handling of both was not exercised on
  this build.
- Launch figures at partition pins are clock arrivals at the partition's clock pin, so no skew is given there.
- Sign-off's parasitics leave 904 drivers of the partition and 338 of the top unannotated. They are the clock
  tree's dummy loads (``clkloadN``, 901 and 336), two delay buffers and three port buffers, none of them a hold
  cell.
- TT was not timed, because its ECO sessions added nothing. Flat timing across both levels was not used, so
  partition pins are timed through the partition's view.
- ``make hold-census-fails`` was run once: a build folder without repair_fast.odb stops the session with
  ``FLW-0080``, and one whose every stage is placed.odb stops it with ``FLW-0081``. The join step also failed as
  it should on a set of sessions without func SS (``449 buffers of repair_slow (func SS) but no func SS session``).
