# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/banteng_final.png" width="480" alt="banteng after routing in the mended-top run: four partitions in a row along the south edge, the memory column between ports 1 and 2, the top's logic in the band along the north edge, cells coloured by unit">

The picture shows the routed top of the mended-top run (fourth pass, d73408c; 481.9 x 241.1 um core), drawn without
fill: standard cells coloured by unit, the memories and partitions as boxes, and the clock wires.
doc/images/egress_port_final.png shows the routed partition of release 1.1, which this run used unchanged.

## Mended-top run

Three faults of the top's RTL were mended after release 1.1: a core reset cleared the `PN_LO` staging register, a
frame closed by a first beat that the ingress does not pass on stayed open in its partition, and an `ASSOC_CTRL`
enable served again after a register reset was answered with `reg_err`. Each has a run of the regression bench
(`make bench-regress`) that fails with the fault put back (`make bench-regress-fails`). The top was laid out again
from the mended RTL on the release 1.1 partition, whose RTL, flow and sign-off figures are unchanged
(runs/top-mends.rst).

The top's layout of this run (fourth pass, d73408c; sign-off run at 2e174d4) ends **SIGNOFF OPEN** with 28 checks
passing, as release 1.1 did: the only open item is the outline goal (die area 117,756 um2 against 95,000). Setup
+9.3 ps at SS, hold +4.9 ps at FF in func and shift; lvs, drc, mutants (28 of 30 and 18 of 20) and the rest pass. The
project's own checks, the hold census and the hand-off read-back pass on it, but the top's utilization (17.3%),
which follows the outline. Two ECO stages came from this run: the slow-net session once more after the last hold
sessions, and a threshold swap of cells within 5 ps of setup (flow/lib/vt_swap.tcl). A clean clone of 2e174d4 built
to GDS gave both levels' databases byte-identical to the signed-off ones (runs/top-mends.rst); the sign-off run
was not repeated on that build.

The release 1.1 run below describes the top before the mends. In the tables, rows that name the mended top give
its figures; the partition's are release 1.1's, which the mended-top run used unchanged.

## Release 1.1 run

The release 1.1 run is the clean-checkout `make signoff THREADS=14 TOP_THREADS=10 SIGNOFF_ARGS=--record` of dd12ea7
recorded in runs/release-1.1.rst (attempt 5). It built both levels to GDS and ran both sign-off runs and the
project's own checks unattended in 4 hours 48 minutes.

- `egress_port` is **signed off**: SIGNOFF PASS with 28 checks passing.
- `banteng` ends **SIGNOFF OPEN** with 28 checks passing; the only open item is the outline goal (die area 117,756
  um2 against 95,000). Setup +27.0 ps at SS, hold +4.2 ps at FF, clock-pin slew 50.4 ps, every pin within the slew
  limit.
- The project's checks: flat timing, clock skew across levels (77.9 ps at SS, 57.0 ps at FF), scan shift,
  four-state, stamp latency (636 stamps of 16 cycles), idle power (10.4%), the IR sum (0.614%), the hand-off
  read-back (0 of 1,494 port figures outside the tolerance at each corner) and the partition's utilization pass.
  The top's utilization (17.3%) fails with its outline, so `make signoff` ends with exit 2.

Attempt 4 (1c5799c) ended the same way at sign-off but failed clock skew across levels (113.8 ps at SS) and the
hand-off read-back. Attempt 3 (c3b1ad5) ended SIGNOFF FAIL at the top on hold at FF and one slew pin, and attempt 2
(713a7cc) ended SIGNOFF OPEN at the top on clock-pin slew, slew on 13 pins and die area. Release 1.0
(runs/release-1.0.rst) signed off the partition; its top ended SIGNOFF FAIL on hold (-15.6 ps at FF), clock-pin
slew, port skew, slew and die area.

## Targets and measured results

"Release 1.1" is the attempt that a row names, and attempt 2 where a row names none; "mended top" is the whole sign-off of the mended-top run's fourth pass (runs/top-mends.rst); the other runs are named in runs/runs.rst. Each figure's record is in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.8 Gb/s (sign-off's bench_block_gbps) | release 1.1 (bench) |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every bench run, spread 0 (sign-off goals); gate-level, 636 stamps of 16 cycles in 40 runs | mended top |
| Stamp offset at the ports (clk_1g sample to txN_clk edge) | | 15.934 to 15.959 ns at SS, 15.949 to 15.971 at TT, 15.956 to 15.977 at FF, 24.4 ps across ports at most | stamp-offset, mended top |
| Top-level testbench | passes | 12 of 12 runs pass | release 1.1 (bench) |
| Mutants | 85% and 70% caught | partition 28 of 30 and 17 of 20 (release 1.1); top 28 of 30 and 18 of 20 | mended top |
| Partition cells, GHASH digit 32 | 74,000 (27,000 before synthesis) | 74,508 (11,541 flops) at synthesis | release 1.1 |
| Partition outline | die at most 21,300 um2 | 21,141 um2 (101.952 x 207.36 um) | release 1.1 |
| Partition whole sign-off run | SIGNOFF PASS | **PASS**, 28 checks | release 1.1 (attempts 2 to 5) |
| Top whole sign-off run | SIGNOFF PASS | OPEN, 28 checks pass; open: goals (die area) | mended top |
| Partition setup and hold, routed and extracted | 0 ps | PASS (setup +2.6 ps SS, hold +5.6 ps FF, shift hold +5.1 ps FF) | release 1.1 (attempts 3 to 5) |
| Top setup and hold, routed and extracted | 0 ps | PASS (setup +9.3 ps SS, hold +4.9 ps FF, shift hold +4.9 ps FF) | mended top |
| IR drop (static), partition, top and their sum | 2%, 1%, 3% | 0.242%, 0.371%, 0.614% (PASS) | mended top |
| Power, workload at TT | | partition 25.17 mW; 122.9 mW in the top's power check | mended top |
| Hold buffers, partition | | 569 (141 SS, 428 FF); 1,873 in release 1.0 | hold census, release 1.1 attempt 5 |
| Hold buffers, top | | 2,527 (783 SS, 1,039 FF, 464 shift FF in repair; 185 FF and 56 shift FF in the ECO); 2,156 in release 1.1, 5,073 in release 1.0 | hold census, mended top |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | PASS, 23.0 ps at most at SS and 15.2 ps at FF | clock-skew, mended top |
| Divided-clock insertion (flat) | 700 ps | 480.7 to 543.0 ps at SS (PASS) | clock-skew, mended top |
| clk_1g insertion and skew across levels (flat) | 600 ps, 100 ps | PASS: 556.4 ps and 78.3 ps at SS (top registers 478.1 to 556.4, partitions 491.1 to 546.9); 51.4 ps at FF | clock-skew, mended top |
| Flat timing across the hierarchy | 0 ps | PASS in func and shift at SS and FF (clk_1g setup +9.3 ps at SS, hold +1.3 ps at FF) | flat-timing, mended top |
| Top outline | die at most 95,000 um2, 52%, 2:1 | 117,756 um2, 17.3%, 2.00; three floorplans within 95,000 um2 overflow global route | runs/banteng-outline.rst |
| Hold ECO on the routed database | routes clean | 0 violations at both levels after both reroutes (partition 38 cells in release 1.1, top 722) | mended top |
| SLVT share of cells | at most 32% | 5.5% partition, 4.7% top (routed) | utilization, mended top |
| Partition utilization | 58% within 3 points | 60.7% routed (PASS) | utilization, release 1.1 attempt 5 |
| Idle over full-load standard-cell power | at most 15% | PASS: 10.3% at SS (12.19 over 118.37 mW), 8.1% at TT and FF | idle-power-ratio, mended top |
| Scan shift through every chain; no control output unknown after reset | every chain; none | 8 of 8 and 4 of 4 chains shift; four-state passes at both levels | scan-shift, four-state, mended top |
| Hand-off views read back and timed like flat | | PASS: both abstracts read back and match; 0 of 1,494 port figures outside the tolerance at SS, TT and FF | handoff-check, mended top |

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
- Flat timing passes in both modes at SS and FF (attempts 2, 4 and 5).
- Clock skew across levels passes: 77.9 ps at SS and 57.0 ps at FF, with flat clk_1g insertion of 557.0 ps
  (attempt 5; 116.9 ps and 661.9 ps in release 1.0). The top's ECO opens with a clock trim on its routed wires,
  which removes delay buffers ahead of late branches and moves late leaves to earlier nets
  (runs/clock-skew-levels.rst).
- The top's whole sign-off passes every item but the outline goal, and the stamp-latency check passes at gate level
  (attempts 4 and 5). Clock feed repeaters stand on legal sites near their points, the ECO puts clock buffers on
  slow clock nets and repairs hold at FF once more after its slew session.
- The partition's utilization passes (60.7% routed), with 569 hold buffers (1,873 in release 1.0). Top hold buffers
  fell from 5,073 to 2,156.
- The hand-off read-back passes at SS, TT and FF (attempt 5). The partition's views carry their pin wires, a
  minimum view and setup and hold checks by input slew (runs/handoff.rst).

Open:

- No single unattended clean-checkout `make signoff` has run end to end since release 1.1. For the mended top, a
  clean build to GDS reproduced the signed-off databases byte for byte, and sign-off and the own checks ran on
  those (runs/top-mends.rst).
- Top outline: 117,756 um2 against 95,000, after three floorplans within the goal failed to route, and the top's
  utilization (17.3%), which follows it. Both have rows in signoff/pending, and `make signoff` ends with exit 2
  on the utilization check.
- Area recovery after release 1.1 (not yet released). The top's fabric, time-of-day and register input groups sit
  on early subtrees and their own scan runs (runs/early-inputs.rst), and the floorplan takes a die area limit. On
  the present outline a full trial kept 1,745 hold buffers against 2,156; it failed the clock-pin slew on one
  register-group leaf, which the flow now cuts by span as well. The groups stay off in the flow until a full run with
  them passes. No outline below 117,756 um2 has closed: 110,000
  um2 routes globally after the tree and repair, smaller ones do not (runs/banteng-outline.rst, fourth attempt).
- The top's own place-and-route and sign-off read the partitions' maximum views only, so hold at partition outputs
  is judged there on the latest arrivals. Flat timing at FF, which passes, covers these paths.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (on a clean checkout with an empty HOME: 27 minutes at 9877829; 43 minutes at 1c5b39f, at low priority beside a release run): lock, design, bench and coverage on both levels, mutants on the top, the tready_fresh proof and its failing case, the bench runner's failing cases, the regression bench and its failing cases, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench`, `bench-fails` | Builds the top-level testbench with Verilator and runs its twelve cases; exits non-zero if any case fails, crashes, times out (300 s) or does not end on `BENCH PASS`. `bench-fails` must show the same runner rejecting each such ending on a stand-in binary |
| `make bench-regress`, `bench-regress-fails` | Builds the top's regression bench (tests/bench) and runs its four cases with the same runner; `bench-regress-fails` puts each mended fault back into a copy of the RTL (tests/cases) and must see its cases fail |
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
| `DATABASE=FILE openroad -exit scripts/band_crossings.tcl` | Counts the nets crossing cuts through the top's band and routes it globally at equal effort (0 and 10 congestion iterations, `ITERATIONS`), for outline trials set by `die_area_limit` in flow/banteng/setup.tcl |
| `make picture-egress_port`, `picture-final-LEVEL` | Renders doc/images/egress_port_placed.png, or the finished level's layout to doc/images/LEVEL_final.png |
| `make eco-LEVEL` | Slew and hold repair on the routed database with extracted parasitics, one session for each corner and mode, then setup at SS and a detailed route; a session at SS then puts buffers beside partition inputs over 75 ps and halfway along nets near the slew limit, and routes again if it changed anything, after hold sessions at FF and, at the top, that session once more on signal nets; part of the chain between `droute-LEVEL` and `final-LEVEL` (runs/hold-eco.rst, runs/clock-port-fixes.rst, runs/eco-slew-trials.rst) |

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
