# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/banteng_final.png" width="480" alt="banteng after routing in the release 1.1 run: four partitions in a row along the south edge, the memory column between ports 1 and 2, the top's logic in the band along the north edge, cells coloured by unit">

The picture shows the routed top of the release 1.1 run at c3b1ad5 (481.9 x 241.1 um core), drawn without fill:
standard cells coloured by unit, the memories and partitions as boxes, and the clock wires.
doc/images/egress_port_final.png shows the routed partition of the same run in the same way.

## Release 1.1 run

The release 1.1 run is the clean-checkout `make signoff THREADS=14 TOP_THREADS=10 SIGNOFF_ARGS=--record` of 1c5799c
recorded in runs/release-1.1.rst (attempt 4). It built both levels to GDS and ran both sign-off runs and the
project's own checks unattended.

- `egress_port` is **signed off**: SIGNOFF PASS with 28 checks passing.
- `banteng` ends **SIGNOFF OPEN** with 28 checks passing; the only open item is the outline goal (die area 117,756
  um2 against 95,000). Setup +32.8 ps at SS, hold +3.6 ps at FF, clock-pin slew 39.6 ps, every pin within the slew
  limit.
- The project's checks: flat timing, scan shift, four-state, stamp latency (636 stamps of 16 cycles), idle power
  (10.4%), the IR sum (0.614%) and the partition's utilization pass. Clock skew across levels fails at SS (113.8 ps
  against 100), the hand-off read-back fails, and the top's utilization (17.5%) fails with its outline.

Release 1.1 attempt 3 (c3b1ad5) ended SIGNOFF FAIL at the top on hold at FF and one slew pin, and attempt 2 (713a7cc) ended SIGNOFF OPEN at the top on clock-pin slew, slew on 13 pins and die area, with
every slack item passing. Release 1.0 (runs/release-1.0.rst) signed off the partition; its top ended SIGNOFF FAIL on
hold (-15.6 ps at FF), clock-pin slew, port skew, slew and die area.

## Targets and measured results

"Release 1.1" is the attempt that a row names, and attempt 2 where a row names none; the other runs are named in runs/runs.rst. Each figure's record is in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.8 Gb/s (sign-off's bench_block_gbps) | release 1.1 (bench) |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every bench run, spread 0 (sign-off goals); gate-level, 636 stamps of 16 cycles in 40 runs | release 1.1 attempt 4 |
| Stamp offset at the ports (clk_1g sample to txN_clk edge) | | 15.951 to 15.965 ns at SS, 15.963 to 15.976 at TT, 15.968 to 15.980 at FF, 14.0 ps across ports at most | stamp-offset, release 1.1 |
| Top-level testbench | passes | 12 of 12 runs pass | release 1.1 (bench) |
| Mutants | 85% and 70% caught | partition 28 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | release 1.1 |
| Partition cells, GHASH digit 32 | 74,000 (27,000 before synthesis) | 74,508 (11,541 flops) at synthesis | release 1.1 |
| Partition outline | die at most 21,300 um2 | 21,141 um2 (101.952 x 207.36 um) | release 1.1 |
| Partition whole sign-off run | SIGNOFF PASS | **PASS**, 28 checks | release 1.1 (attempts 2 and 3) |
| Top whole sign-off run | SIGNOFF PASS | OPEN, 28 checks pass; open: goals (die area) | release 1.1 attempt 4 |
| Partition setup and hold, routed and extracted | 0 ps | PASS (setup +2.6 ps SS, hold +5.1 ps FF) | release 1.1 attempt 3 |
| Top setup and hold, routed and extracted | 0 ps | PASS (setup +32.8 ps SS, hold +3.6 ps FF, shift hold +0.6 ps FF) | release 1.1 attempt 4 |
| IR drop (static), partition, top and their sum | 2%, 1%, 3% | 0.243%, 0.371%, 0.614% (PASS) | release 1.1 |
| Power, workload at TT | | partition 25.18 mW; 123.1 mW in the top's power check | release 1.1 |
| Hold buffers, partition | | 569 (141 SS, 428 FF); 1,873 in release 1.0 | hold census, release 1.1 |
| Hold buffers, top | | 2,202 (815 SS, 1,204 FF, 90 shift FF in repair; 60 FF and 33 shift FF in the ECO); 5,073 in release 1.0 | hold census, release 1.1 |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | PASS, 20.8 ps at most at SS and 16.0 ps at FF | clock-skew, release 1.1 |
| Divided-clock insertion (flat) | 700 ps | 481.3 to 532.3 ps at SS | clock-skew, release 1.1 |
| clk_1g insertion and skew across levels (flat) | 600 ps, 100 ps | FAIL at SS: 591.1 ps and 113.8 ps (top registers 477.3 to 591.1, partitions 483.2 to 535.3); 94.7 ps at FF | clock-skew, release 1.1 attempt 4 |
| Flat timing across the hierarchy | 0 ps | PASS in func and shift at SS and FF (clk_1g setup +12.5 ps at SS, hold +0.5 ps at FF) | flat-timing, release 1.1 |
| Top outline | die at most 95,000 um2, 52%, 2:1 | 117,756 um2, 17.3%, 2.00; three floorplans within 95,000 um2 overflow global route | runs/banteng-outline.rst |
| Hold ECO on the routed database | routes clean | 0 violations at both levels after both reroutes (partition 38 cells, top 591) | release 1.1 attempt 3 |
| SLVT share of cells | at most 32% | 5.5% partition, 3.9% top (routed) | utilization, release 1.1 |
| Partition utilization | 58% within 3 points | 60.7% routed (PASS) | utilization, release 1.1 |
| Idle over full-load standard-cell power | at most 15% | PASS: 10.3% at SS (12.27 over 118.58 mW), 8.2% at TT, 8.1% at FF | idle-power-ratio, release 1.1 |
| Scan shift through every chain; no control output unknown after reset | every chain; none | 8 of 8 and 4 of 4 chains shift; four-state passes at both levels | scan-shift, four-state, release 1.1 |
| Hand-off views read back and timed like flat | | FAIL: both abstracts read back and match; the top's Liberty model lies outside the tolerance on 344 to 345 of 1,494 port figures per corner (see Open) | handoff-check, release 1.1 attempt 4 |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. The largest parts of the partition are the
AES core with twenty table S-boxes built for depth (about 14,000 cells), the GHASH multiplier (about 11,000), the
transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's frame slots (1,917 flops).

## Closed and open

Closed in release 1.1 against release 1.0:

- The top's clock items pass: clock-pin slew, port skew and the tree (attempt 3). The tree stage moves registers that
  the tree builder left more than 40 um from their leaf buffer, and puts repeaters on long clock feeds.
- Slew on every data pin and partition input of the top passes (attempt 3). After the first reroute, a session at
  SS puts buffers beside partition inputs over 75 ps and halfway along nets near the limit, and the top is routed
  again (runs/eco-slew-trials.rst).
- Flat timing passed in both modes at SS and FF, and flat clk_1g insertion (566.3 ps) and skew across levels (90.0
  ps) passed in attempt 2 (661.9 and 116.9 ps in release 1.0).
- The top's whole sign-off passes every item but the outline goal, and the stamp-latency check passes at gate level
  (attempt 4). Clock feed repeaters now stand on legal sites near their points, and the ECO repairs hold at FF once
  more after its slew session.
- The partition's utilization passes (61.1% at sign-off), with 569 hold buffers in attempt 2 (1,873 in release
  1.0). Top hold buffers fell from 5,073 to 2,202 in attempt 2.

Open, each with its figure and cause in signoff/pending:

- Clock skew across levels: 113.8 ps at SS against 100 in attempt 4. The top's tree is balanced on placement
  estimates, which miss single leaves by up to 68 ps once routed (runs/clock-skew-levels.rst). Since 461c608 the
  top's ECO trims the skew on its routed wires first. On attempt 4's routed top this gave 95.2 ps at SS and
  60.5 ps at FF (trial t23), but no release run has used it yet.
- The hand-off read-back: the top's Liberty model against flat timing. Since 91249ee the partition's views carry
  their pin wires, a minimum view and checks by input slew. On attempt 4's databases the read-back then found 0
  misses at every corner, but no release run has used the new views yet.
- Top outline: 117,756 um2 against 95,000, after three floorplans within the goal failed to route, and the top's
  utilization (17.5%), which follows it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (on a clean checkout with an empty HOME: 27 minutes at 9877829; 43 minutes at 1c5b39f, at low priority beside a release run): lock, design, bench and coverage on both levels, mutants on the top, the tready_fresh proof and its failing case, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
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
| `make eco-LEVEL` | Slew and hold repair on the routed database with extracted parasitics, one session for each corner and mode, then setup at SS and a detailed route; a session at SS then puts buffers beside partition inputs over 75 ps and halfway along nets near the slew limit, and routes again if it changed anything; part of the chain between `droute-LEVEL` and `final-LEVEL` (runs/hold-eco.rst, runs/clock-port-fixes.rst, runs/eco-slew-trials.rst) |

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
