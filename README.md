# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/banteng_final.png" width="480" alt="banteng after routing in release 1.0: four partitions in a row along the south edge, the memory column between ports 1 and 2, the top's logic in the band along the north edge, cells coloured by unit">

The picture shows the routed top of release 1.0 (481.9 x 241.1 um core), drawn without fill: standard cells
coloured by unit, the memories and partitions as boxes, and the clock wires. doc/images/egress_port_final.png shows
the routed partition in the same way.

## Release 1.0

Release 1.0 is the clean-checkout `make signoff` recorded in runs/release-1.0.rst: the flow at 03f153a and the
sign-off configuration at b2bfa97, with the same flow, constraints, RTL and scripts at both. The scan-shift check's
script at c157305 reads the finish stage's register renames; the figures below come from that run.

- `egress_port` is **signed off**: SIGNOFF PASS with 28 checks passing, and SIGNOFF PASS under `--release` (29).
- `banteng` is **not signed off**: its run ends SIGNOFF FAIL with 25 checks passing. Hold misses by 15.6 ps at FF
  on 80 endpoints into the association register files; clock-pin slew and port skew fail on 8 fabric-ingress
  registers placed in the memory column; slew fails on 6 pins at SS; the die is 117,756 um2 against the goal of
  95,000. `--release` gives SIGNOFF FAIL with 26 checks passing (slack, clocks, electrical and goals fail, since open items count as failures there).
  `banteng:slack` went into signoff/pending after the run, so the same databases give SIGNOFF OPEN (25 checks
  passing; slack, clocks, electrical and goals open) from this repository's configuration.

RTL was frozen at commit 3af670e. One change since, in the register bridge (14eafa4), follows a failing testbench
run: a minimum-length core reset during a register write let a refused write take effect.

## Targets and measured results

"Release 1.0" is the run above; the others are named in runs/runs.rst. Each figure's record is in runs/.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.800 Gb/s on every port | release 1.0 (bench), b2bfa97 |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every run, spread 0 (bench and gatesim); 16 in all 636 stamps of the gate-level runs on both final netlists, after every reset and at every divider phase (`make stamp-latency`) | release 1.0, b2bfa97 |
| Stamp offset at the ports (clk_1g sample to txN_clk edge) | | 15.934 to 15.938 ns at SS, 15.964 to 15.968 at TT, 15.978 to 15.982 at FF, 3.8 ps across ports at most (18 to 20 ps in the closure pass) | stamp-offset, release 1.0 |
| Top-level testbench | passes | 12 of 12 runs pass | release 1.0 (bench), b2bfa97 |
| Mutants | 85% and 70% caught | partition 28 of 30 and 17 of 20; top PASS | release 1.0, b2bfa97 |
| Partition cells, GHASH digit 32 | 74,000 (27,000 before synthesis) | 74,510 (11,541 flops) at synthesis | release 1.0, 03f153a |
| Partition outline | die at most 21,300 um2 | 21,141 um2 (101.952 x 207.36 um) | release 1.0 |
| Partition whole sign-off run | SIGNOFF PASS | **PASS**, 28 checks (29 with `--release`) | runs/egress_port-signoff.rst, release 1.0 |
| Top whole sign-off run | SIGNOFF PASS | FAIL, 25 checks pass; failed: slack; open: clocks, electrical, goals | runs/banteng-signoff.rst, release 1.0 |
| Partition setup and hold, routed and extracted | 0 ps | PASS, 48 of 48 items (setup +4.9 ps SS, hold +4.9 ps FF) | release 1.0 |
| Top setup and hold, routed and extracted | 0 ps | 39 of 42 items pass; hold -15.6 ps at FF on 80 endpoints, -0.6 ps in shift SS on 2; setup +21.5 ps | release 1.0 |
| IR drop (static), partition, top and their sum | 2%, 1%, 3% | 0.315%, 0.452%, 0.767% (PASS) | release 1.0 |
| Power, workload at TT | | partition 25.25 mW; 123.5 mW in the top's power check | release 1.0 |
| Hold buffers, partition | | 1,873 (449 SS, 1,408 FF, 5 shift, 11 ECO) | release 1.0 |
| Hold buffers, top | | 5,073 (1,748 SS, 2,242 FF, 678 shift FF, 405 ECO) | release 1.0 |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | PASS at every crossing: 44.8 ps at most from clk_1g to a divided clock and 51.2 ps back at SS, 30.8 ps at FF (227 to 282 ps before the closure work) | clock-skew, release 1.0 |
| Divided-clock insertion (flat) | 700 ps | 558.6 to 640.2 ps at SS | clock-skew, release 1.0 |
| clk_1g insertion and skew across levels (flat) | 600 ps, 100 ps | 661.9 ps and 116.9 ps at SS (top registers 545.1 to 661.9, partitions 584.6 to 619.8) | clock-skew, release 1.0 |
| Flat timing across the hierarchy | 0 ps | FAIL: func SS -283.2 ps on 5 endpoints (scan_in[19] into port 2 over a 77.7 fF top wire); shift SS -293.6 ps on 1,354 (scan_en into port 3); FF hold -15.6 ps on 79 (the top's register-file paths, as in sign-off) | flat-timing, release 1.0 |
| Partition clock pins matched | within 20 ps | within 2 ps at placement (own trunk) | runs/banteng-cts.rst, closure pass |
| Top outline | die at most 95,000 um2, 52%, 2:1 | 117,756 um2, 14.7%, 2.00; three floorplans within 95,000 um2 overflow global route | runs/banteng-outline.rst |
| Hold ECO on the routed database | routes clean | 0 violations at both levels (11 and 405 cells) | release 1.0 |
| SLVT share of cells | at most 32% | 5.4% partition, 3.9% top (routed) | utilization, release 1.0 |
| Partition utilization | 58% within 3 points | 58% placed, 61.2% routed (FAIL by 0.2 points) | utilization, release 1.0 |
| Idle over full-load standard-cell power | at most 15% | PASS: 10.5% at SS (12.54 over 118.94 mW), 8.4% at TT, 8.3% at FF | idle-power-ratio, release 1.0 |
| Scan shift through every chain; no control output unknown after reset | every chain; none | 8 of 8 and 4 of 4 chains shift; four-state passes at both levels | scan-shift, four-state, release 1.0 |
| Hand-off views read back and timed like flat | | FAIL: both abstracts read back and match; the top's Liberty model lies outside tolerance on 1,347 of 1,494 port figures at SS (scan ports up to 470 ps, transmit 176 ps, fabric and register 99 ps), since the partition's views carry no wire parasitics | handoff-check, release 1.0 |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. The largest parts of the partition are the
AES core with twenty table S-boxes built for depth (about 14,000 cells), the GHASH multiplier (about 11,000), the
transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's frame slots (1,917 flops).

## Closed and open

Closed in release 1.0, each with its record:

- The partition signs off. Its divider registers and clock-mux test inputs take clk_1g from a buffer of their own,
  and the ECO repairs slew on the extracted routes (runs/clock-port-fixes.rst).
- Every port of both levels has a buffer (302 top ports had none), and the top's scan-output crossing entry covers
  whichever register ends the clk_reg chain. The scan_en path into the partitions passes the top's sign-off
  (+248.5 ps against the partitions' views, while flat timing still misses), and the top's clk_reg net into the
  memory column is split (0.596 ns of slew before).
- The crossings between clk_1g and the divided clocks are within 80 ps at every partition, flat.
- The hand-off views build from the finished databases, and a read-back check compares the top's model with flat
  timing (runs/handoff.rst).

Open, each with its figure and cause in signoff/pending:

- Top hold at FF (-15.6 ps, 80 endpoints): the register files' write clock net reaches them at 0.22 ns of slew,
  and the ECO passed these paths.
- Top clock-pin slew (146.7 ps) and port skew (64.3 ps) on fabric-ingress registers in the memory column, and slew on
  6 long band nets (0.3335 ns).
- Top outline: 117,756 um2 against 95,000, after three floorplans within the goal failed to route.
- Flat clk_1g insertion (661.9 ps) and skew across levels (116.9 ps): the divider buffer made the partitions' clk_1g
  tree 24 ps later and the top balances to it.
- The partition's timing views carry no wire parasitics (found by the hand-off check); the top was built and signed
  off with them, so its sign-off times the partitions' boundary optimistically. Flat timing is the judge there.
- The project's own checks that fail: flat timing (func SS -283.2 ps on 5 scan inputs of port 2, shift SS -293.6 ps
  on scan_en into port 3, FF hold -15.6 ps on the register-file paths), clock skew (above), utilization (partition
  61.2% routed against 58% within 3 points, top 17.1%) and the hand-off read-back (the partition views' missing
  wires). Scan shift, four-state reset, stamp latency, IR sum and the idle ratio pass.

## Since release 1.0

The flow has changed at the boundary and in the clock trees since release 1.0 (runs/boundary-and-clock-trials.rst).
Release 1.1 is the next clean-checkout `make signoff`, and no figure above comes from the changed flow.

- The partition's timing views read back their SPEF before `write_timing_model`, carry the derates into every
  input's setup and hold value, limit every input to 100 ps of slew, and give the mean clk_1g register latency
  (370.5 ps at SS on the release partition, whose latest register is at 413.9 ps against 399.2 in the view it was
  released with).
- `scan_en` takes a fanout tree at placement in place of repair's buffer chain (5.3 ns at shift SS in release 1.0).
- The memories' clock pins hang beside the register tree, each group from one level above its nearest leaf buffer.
- Registers of other units leave the memory column after global placement.
- The clk_1g port drives the trunk's root alone, the trunk's nets keep double spacing, and the top's registers are
  balanced to the partitions' mean register latency.
- Input ports are buffered before repair, and the top buffers nets over 150 um at global route and in the ECO.
- `make signoff` runs its reports, the hold census and the hand-off views side by side, then the hand-off read-back.
- Scan chains are grouped by clock gate before their serpentine, which cut the partition's FF hold buffers from
  1,219 to 426 at repair (utilization 60.7% at global route, 61.0% before).
- The ECO's slew repair keeps 25% of the limit, and the shift check and global route stage free the held port
  buffers around `repair_design`, as the repair and ECO sessions do.

The first attempt at release 1.1 (runs/release-1.1.rst), a clean checkout of a15b696, did not finish: the partition
ended SIGNOFF FAIL on slew at FF (12 pins of one 71-load net, 0.3256 ns after the final reroute), and the top stopped
in its shift check after placement (RSZ-3006 on a net whose only load was a held port buffer). The changes above
mend both, and a third stop behind them in the global route stage; each was run again on that attempt's databases.
The top's late registers are the assoc lookup's gated branch, whose tree nets cross the memory column
(runs/clock-rebalance-trials.rst); three ways of rebalancing them were tried and none was kept.

Built again with the changes on that attempt's databases, the partition reads 60.7% routed with 569 hold buffers
and passes every sign-off check (in two runs; setup +6.0 ps, hold +5.3 ps), and the top (on the attempt's partition views) passes setup (+22.2 ps) and flat func SS timing
but misses hold by 1.7 ps at FF on one scan link and 3.4 ps in shift FF, clock-pin slew (79.7 ps at TT on 8 pins),
slew on 12 pins (0.4543 ns worst, on a data net; the clk_reg feed at 0.3485 ns), and flat clk_1g insertion and skew across levels (610.1 and
120.2 ps at SS, again on the assoc lookup branch), with 2,861 hold buffers.

In trials on copies of the release databases, the partition built with these changes signed off (SIGNOFF PASS,
setup +0.4 ps at SS, 61.0% routed, 1,407 hold buffers), and a top rebuilt from its clock tree on the release
partition passed hold at every corner, flat shift timing (+1,912.7 ps at SS) and port skew. It missed setup by
1.2 ps on one endpoint after the ECO's reroute, clock-pin slew on 3 pins (72.1 ps at TT), slew on 5 pins of the
register files' clk_reg feed (0.486 ns), and flat clk_1g insertion and skew across levels (636.1 and 107.0 ps at
SS, with every partition register within 570 ps). signoff/pending carries these figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (28 minutes on a clean checkout with an empty HOME at f8afc58): lock, design, bench and coverage on both levels, mutants on the top, the tready_fresh proof and its failing case, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench` | Builds the top-level testbench with Verilator and runs its twelve cases |
| `make formal-tready-fresh`, `formal-tready-fresh-fails` | Proves with SymbiYosys that the transmit start's tready_fresh term is redundant while resets come only at the start, and that the proof fails with the settle count removed |
| `make model-check` | Checks the reference model against the published test vectors |
| `make model` | Runs the two Murphi protocol models (needs `rumur`; outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `droute-LEVEL`, `final-LEVEL` | Flow stages of `egress_port` or `banteng`, each saving a database under build/LEVEL; the top's stages after placement take the finished partition's views with `PARTITION_SOURCE=final` |
| `make signoff` | Both levels to GDS with the ECO stage, `signoff run` on each, then side by side at 2 threads each: the project's own checks (scan shift, four-state reset, flat timing, clock skew, utilization and SLVT share, idle power ratio, IR sum, stamp latency and offset), the hold census and the hand-off views, and after them the hand-off read-back. The partition is built first with the top's synthesis beside it, and its sign-off run goes on beside the top's layout. Thread counts are fixed (`THREADS=14 TOP_THREADS=10` for the release run), since a stage repeats exactly only at the same count; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make handoff`, `handoff-final` | GDS, LEF, netlist, SPEF, Liberty by corner and SDC by mode of both levels under build/handoff; the partition's Liberty is the view the top was built and signed off with. `handoff-final` writes them from the finished databases as they stand, without remaking any stage |
| `make hold-census` | Traces every hold buffer of both levels to the stage that inserted it and to its launching and capturing clock and unit, and times each class's worst path at that stage's corner and mode (runs/hold-census.rst); `hold-census-fails` must reject a missing stage and a build without hold buffers |
| `make handoff-check`, `handoff-check-fails` | Reads both abstracts back in OpenROAD and the top's Liberty model in OpenSTA, and times every port of the model against flat timing of both final netlists at SS, TT and FF (runs/handoff.rst); the failing case must reject a slowed arc and a renamed pin |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `flat-timing`, `clock-skew`, `utilization`, `idle-power-ratio`, `ir-sum`, `stamp-latency` | The project's own checks one by one; each has a `-fails` target that must reject a planted bad input |
| `make stamp-offset` | The stamp offset at the ports by STA on both final netlists at SS, TT and FF (a figure without a limit) |
| `make check-floorplan-egress_port` | Holds the placed partition to the floorplan and scan targets |
| `make picture-egress_port`, `picture-final-LEVEL` | Renders doc/images/egress_port_placed.png, or the finished level's layout to doc/images/LEVEL_final.png |
| `make eco-LEVEL` | Slew and hold repair on the routed database with extracted parasitics, one session for each corner and mode, then setup at SS and one detailed route; part of the chain between `droute-LEVEL` and `final-LEVEL` (runs/hold-eco.rst, runs/clock-port-fixes.rst) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (four-state check), SymbiYosys (the tready_fresh proof), KLayout's Python module, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.
`rumur` (Debian package) is needed only for `make model`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `top/` (banteng), `port/` (egress_port), `common/` (wrappers), `macros/` (memory models), `synth/` (cell-level wrappers read by synthesis) |
| tb/ | Top-level testbench, reference model and its vector check; `unit/` holds the unit benches |
| model/ | Murphi models of the register bridge and the packet-number pipeline |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Tcl flow library and per-level setup and floorplan scripts, driven by flow/flow.mk |
| signoff/ | Sign-off configurations and the specification's locked limits |
| doc/ | Specification, interface, integration notes, protocol models and the design review table |
| runs/ | Run table and records |
