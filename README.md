# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/egress_port_placed.png" width="160" alt="egress_port after global placement: the two banks in the northern corners">

The picture shows `egress_port` after global placement at a69b360 (99.4 x 204.4 um core), with its two banks in the northern
corners. The design is **not signed off**: both levels stop at global placement, and the full sign-off run has not been
made. What is open is listed under Status.

## Targets and measured results

Figures from the run named in the last column; runs/ holds the records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.800 Gb/s on every port | bench `workload` in CI, 4b51d12 |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every run, spread 0 | bench, all eleven runs in CI, 4b51d12 |
| Top-level testbench | passes | 11 of 11 runs pass, 2.6 s | `signoff --only lock,design,bench` in CI, 4b51d12 |
| Mutants (banteng) | 26 of 30 and 14 of 20 caught | PASS, 4 survivors | `signoff --only mutants` in CI, 4b51d12 |
| Partition cells, GHASH digit 32 | about 27,000 | 74,317 (11,397 flops) | synthesis in CI, 4b51d12 |
| Partition cells, GHASH digit 64 | | 83,055 | synthesis, a69b360 |
| Top cells (partitions apart) | about 14,000 | 15,454 (3,764 flops) | synthesis, 2f80962 |
| Partition utilization | 58% | 58.3% | floorplan check in CI, 4b51d12 |
| clk_1g setup at SS, placed partition (ideal clocks, OCV and uncertainty in) | 0 ps | WNS +0.4 ps at 191fa8a, +23 ps at 4b51d12, -26 ps at a69b360 | `place-egress_port` in CI, 191fa8a |
| clk_500 / clk_250 / tx_clk setup, placed partition | 0 ps | +144 / +49 / +1902 ps | `place-egress_port` in CI, 191fa8a |
| Hold at SS, placed partition, before repair | 0 ps | -8.7 ps | `place-egress_port` in CI, 4b51d12 |
| Shift mode setup, placed partition | 0 ps | +3183 ps | `place-egress_port` in CI, 4b51d12 |
| SLVT share of partition cells | at most 32% | 10.6% | synthesis, a69b360 |
| Idle over full-load standard-cell power | at most 15% | not measured | |
| Clock skew, insertion, IR drop, DRC, LVS | see the specification | not run (no clock tree or routing yet) | |
| Top utilization and aspect ratio | 52%, 2:1 | 31.7%, 1.99 (52% needs a core narrower than the partitions) | top floorplan, 4b51d12 |
| clk_1g setup at SS, placed top (partitions by their slow view) | 0 ps | WNS -1,219 ps, 1,063 endpoints | runs/banteng-place.rst, 4b51d12 |
| Top global route overflow (DR-11 band) | none | 84,086 in all, 1,091 congested gcells in the band | runs/banteng-place.rst, 4b51d12 |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. Both settings are far above the planned
27,000 cells. The largest parts are the AES core with twenty table S-boxes built for depth (about 14,000 cells), the
GHASH multiplier (about 11,000), the transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's
frame slots (1,917 flops).

## Status

- Function: the testbench passes all eleven runs on the RTL and on the design as Yosys reads it. The stamp latency is
  16 cycles in every run and the workload reaches 12.8 Gb/s with the AES cores never idle.
- Layout: `egress_port` is placed with scan chains (8 chains of 1,424 or 1,425 flops, lockup latches where a chain
  changes domain) and meets setup at placement in every clock. The top is placed on the partition's abstract with four chains, but misses clk_1g by 1,219 ps in the
  association lookup's control and does not route: the west register and scan pins beside port 0 send their nets
  over the partition. The top's core is set by the row of partitions, so 52% top utilization cannot be met with
  partitions of this size.
- Not run yet: clock tree, routing, GDS, the full `signoff run` of either level, gate-level simulation, power, IR drop,
  the scan shift simulation and the four-state simulation.
- Surviving mutants without a port-visible effect, with the evidence, are listed in runs/mutant-survivors.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (24 minutes on a clean checkout at 4b51d12): lock, design and bench on both levels, mutants on the top, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench` | Builds the top-level testbench with Verilator and runs its eleven cases |
| `make model-check` | Checks the reference model against the published test vectors |
| `make model` | Runs the two Murphi protocol models (needs `rumur`; outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | Flow stages of `egress_port` or `banteng`, each saving a database under build/LEVEL |
| `make check-floorplan-egress_port` | Holds the placed partition to the floorplan and scan targets |
| `make picture-egress_port` | Renders doc/images/egress_port_placed.png |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, KLayout's Python module, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.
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
