# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/egress_port_placed.png" width="160" alt="egress_port after global placement: the two banks in the northern corners">

The picture shows `egress_port` after global placement at a69b360 (99.4 x 204.4 um core), with its two banks in the northern
corners. The design is **not signed off**. The partition has been taken to GDS and through a whole sign-off run, which
fails; the top through placement and its first clock tree. What is open is listed under Status and in
`signoff/pending`.

RTL is frozen at commit 3af670e. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures from the run named in the last column; runs/ holds the records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.800 Gb/s on every port | bench `workload`, 3af670e |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every run, spread 0 | bench, all eleven runs, 3af670e |
| Top-level testbench | passes | 11 of 11 runs pass | `signoff --only lock,design,bench`, 3af670e |
| Mutants (banteng) | 26 of 30 and 14 of 20 caught | PASS, 28 of 30 and 18 of 20 | `signoff --only mutants`, 3af670e |
| Partition cells, GHASH digit 32 | about 27,000 | 74,317 (11,397 flops) | synthesis in CI, 4b51d12 |
| Partition cells, GHASH digit 64 | | 83,055 | synthesis, a69b360 |
| Top cells (partitions apart) | about 14,000 | 15,447 (3,917 flops) | synthesis, 85dcbbf |
| Partition utilization | 58% | 58.3% placed, 62% after tree and repair | CI 4b51d12; runs/egress_port-route.rst, a1f58c1 |
| Partition setup at SS after tree and repair (placement parasitics) | 0 ps | clk_1g +20, clk_500 +193, clk_250 +29, tx_clk +1,705 ps | runs/egress_port-route.rst, a1f58c1 |
| Partition hold after repair | 0 ps | +10 ps at SS; FF and shift repaired to +10 ps | runs/egress_port-route.rst, a1f58c1 |
| Partition global route | no overflow | none; clk_1g -21.9 ps, clk_250 -19.2 ps, hold -3.8 ps at SS | runs/egress_port-route.rst, a1f58c1 |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | about 110 ps (clk_500) and 270 ps (clk_250), from path reports | runs/egress_port-route.rst, a1f58c1 |
| Partition detailed route | clean | 37 violations after ten iterations (35 shorts, 2 spacing), all at the banks' pin edges | runs/egress_port-route.rst, f641465 |
| Partition setup and hold at sign-off (routed, extracted) | 0 ps | setup -25 ps at SS (22 of 22,956 endpoints); hold -18 ps at SS, -12 ps at FF (6 endpoints, scan input) | runs/egress_port-signoff.rst, f641465 |
| Partition whole sign-off run | SIGNOFF PASS | FAIL, 17 checks pass; open: mutants 83.3% (25 of 30), rtl (3,139 registers), routing, lvs (11 shorts), slack, clocks, electrical | runs/egress_port-signoff.rst, 4423c36 |
| Partition IR drop (static) | at most 2% | 0.22% on VDD and VSS | runs/egress_port-signoff.rst, 4423c36 |
| Partition power in the workload window | | 24.95 mW | runs/egress_port-signoff.rst, f641465 |
| Top utilization and aspect ratio | 52%, 2:1 | 21.6%, 2.00 (52% needs a core narrower than the partitions) | floorplan check, 85dcbbf |
| clk_1g setup at SS, placed top (partitions by their view) | 0 ps | +58.4 ps; clk_reg +541 ps | place-banteng, 85dcbbf |
| Top global route overflow (DR-11 band) | none | none in all; clk_1g +25.0 ps, tx0_clk to tx3_clk +1,850 ps at global route | runs/banteng-place.rst, 85dcbbf |
| Top clock tree | skew 100 ps across levels | 823 ps before repair; hold repair stopped at -405 ps | runs/banteng-cts.rst, f5cdd98 |
| SLVT share of cells | at most 32% | 4.8% partition, 4.1% top (placed) | utilization report, 887e696 |
| Idle over full-load standard-cell power | at most 15% | 5.2%, an estimate on placed netlists without tree or wires | idle-power-ratio, 887e696 |
| Scan shift through every chain | every chain shifts | 8 of 8 partition chains on its final netlist, 4 of 4 top chains on its placed netlist | scan-shift, bf0e9e4 |
| No control output unknown after reset | none | none (partition final netlist, top synthesized netlist) | four-state, bf0e9e4 |
| Top IR drop, DRC, LVS, full sign-off | see the specification | not run: the top stops after its clock tree | |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. Both settings are far above the planned
27,000 cells. The largest parts are the AES core with twenty table S-boxes built for depth (about 14,000 cells), the
GHASH multiplier (about 11,000), the transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's
frame slots (1,917 flops).

## Status

- Function: the testbench passes all eleven runs on the RTL. The stamp latency is 16 cycles in every run and the
  workload reaches 12.8 Gb/s with the AES cores never idle. The top's lookup was pipelined one stage deeper to meet
  clk_1g, which moves frames to the partitions one cycle later.
- Partition: clock tree, repair one corner a session, global and detailed route, fill and GDS are done
  (`make final-egress_port`), and a whole `signoff run` has been made (runs/egress_port-signoff.rst). The divider's clock registers and the clock muxes' test inputs take the root clock, which
  brought the divided clocks within about 110 ps (clk_500) and 270 ps (clk_250) of clk_1g; the specification's 80 ps
  at crossings is missed. Detailed routing leaves 37 violations at the banks' pin edges, 11 of them shorts that lvs
  traces; the router stops after ten iterations, since the next 54 changed nothing. The sign-off run passes 17
  checks, IR drop among them (0.22%), and fails the partition's mutant bar at 83.3%, with five survivors that have
  no better test yet.
- Top: places at +58.4 ps with a west channel for the register and scan nets, and global-routes with no overflow. Its
  first clock tree reaches the band's registers up to 1,089 ps against 296 ps at the partition pins, and hold repair
  stops at its buffer limit on the transmit ready inputs.
- Not run yet: the top's routing, GDS and sign-off, and the own checks that need both levels' final netlists (flat
  timing, clock skew, idle power ratio, IR sum). Scan shift and four-state pass on the partition's final netlist. `make signoff` holds the whole sequence.
- Surviving mutants without a port-visible effect, with the evidence, are listed in runs/mutant-survivors.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (24 minutes on a clean checkout at 4b51d12): lock, design and bench on both levels, mutants on the top, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench` | Builds the top-level testbench with Verilator and runs its eleven cases |
| `make model-check` | Checks the reference model against the published test vectors |
| `make model` | Runs the two Murphi protocol models (needs `rumur`; outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `droute-LEVEL`, `final-LEVEL` | Flow stages of `egress_port` or `banteng`, each saving a database under build/LEVEL; the top's stages after placement take the finished partition's views with `PARTITION_SOURCE=final` |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's own checks: scan shift, four-state reset, flat timing, clock skew, utilization and SLVT share, idle power ratio, IR sum |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty by corner and SDC by mode of both levels under build/handoff |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `flat-timing`, `clock-skew`, `utilization`, `idle-power-ratio`, `ir-sum` | The project's own checks one by one; each has a `-fails` target that must reject a planted bad input |
| `make check-floorplan-egress_port` | Holds the placed partition to the floorplan and scan targets |
| `make picture-egress_port` | Renders doc/images/egress_port_placed.png |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (four-state check), KLayout's Python module, and the ASAP7 platform of the OpenROAD flow scripts under `$FLOW_HOME`.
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
