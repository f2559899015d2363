# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/banteng_final.png" width="480" alt="banteng after routing: four partitions in a row along the south edge, the memory column between ports 1 and 2, the band along the north edge">
<img src="doc/images/egress_port_final.png" width="120" alt="egress_port after routing: the two banks in the northern corners">

The pictures show the routed top (481.0 x 240.6 um core) and the routed partition (99.4 x 204.4 um core) from the
`make signoff` run on a clean checkout named under Status. The design is **not signed off**. Both levels have been
taken from RTL to GDS and through a whole `signoff run` in both modes at every corner; both runs fail. What is open
is listed under Status and in `signoff/pending`.

RTL is frozen at commit 3af670e. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures from the run named in the last column; runs/ holds the records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.800 Gb/s on every port | bench `workload`, 3af670e |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every run, spread 0 | bench, all eleven runs, 3af670e |
| Top-level testbench | passes | 11 of 11 runs pass | `signoff --only lock,design,bench`, 3af670e |
| Mutants (banteng) | 26 of 30 and 14 of 20 caught | PASS, 28 of 30 and 18 of 20 | `signoff --only mutants`, 3af670e |
| Mutants (egress_port) | 26 of 30 and 14 of 20 caught | PASS, 28 of 30 (93.3%) and 17 of 20 | runs/egress_port-signoff.rst, 31b94d9 |
| Partition cells, GHASH digit 32 | about 27,000 | 74,316 (11,397 flops) | partition sign-off run, 31b94d9 |
| Top cells (partitions apart) | about 14,000 | 15,447 (3,917 flops) at synthesis | synthesis, 85dcbbf |
| Partition utilization | 58% | 58.3% placed, 62% routed (12,605 um2 of cells in a 20,406 um2 core) | runs/egress_port-route.rst, 568a883 |
| Partition setup, routed and extracted | 0 ps at every corner | +3.3 ps at SS, met at TT and FF in both modes | runs/egress_port-signoff.rst, 31b94d9 |
| Partition hold, routed and extracted | 0 ps | -11 ps at SS on 2 of 22,956 endpoints (scan_in[3] into a scan input) | runs/egress_port-signoff.rst, 31b94d9 |
| Partition detailed route | clean | 38 violations at the banks' pin edges, whose pins lie off the M4 tracks | runs/egress_port-signoff.rst, 31b94d9 |
| Partition IR drop (static) | at most 2% | 0.216% on VDD, 0.238% on VSS | runs/egress_port-signoff.rst, 31b94d9 |
| Partition power in the workload window | | 24.97 mW, 6.58 mW of it clock | runs/egress_port-signoff.rst, 31b94d9 |
| Partition whole sign-off run | SIGNOFF PASS | FAIL, 21 checks pass; open: rtl, routing, lvs, slack, electrical; failed: clocks (stale pending row), record | runs/egress_port-signoff.rst, 31b94d9 |
| Top utilization and aspect ratio | 52%, 2:1 | 15.1% placed, 17.5% routed, 2.00 (52% needs a core narrower than the partitions) | floorplan check, runs/banteng-route.rst, 1380854 |
| Top clock tree across levels | 100 ps | every clk_1g branch's latest leaf net within 12 ps of the partitions' register mean at SS | runs/banteng-cts.rst, 1380854 |
| Top global route overflow (DR-11 band) | none | none; +24.2 ps setup, -22.2 ps hold at SS | runs/banteng-route.rst, 1380854 |
| Top detailed route | clean | no violation, 498 s | runs/banteng-route.rst, 1380854 |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | about 110 ps (clk_500) and 270 ps (clk_250) before the divider's clock buffer; the flat figure is in runs/banteng-signoff.rst | runs/egress_port-route.rst, a1f58c1 |
| SLVT share of cells | at most 32% | see runs/banteng-signoff.rst | utilization report |
| Idle over full-load standard-cell power | at most 15% | see runs/banteng-signoff.rst | idle-power-ratio |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. Both settings are far above the planned
27,000 cells. The largest parts are the AES core with twenty table S-boxes built for depth (about 14,000 cells), the
GHASH multiplier (about 11,000), the transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's
frame slots (1,917 flops).

## Status

- Function: the testbench passes all eleven runs on the RTL. The stamp latency is 16 cycles in every run and the
  workload reaches 12.8 Gb/s with the AES cores never idle. `sync` ends with a phase at the largest time step, which
  catches a mutant of the stamp unit.
- Partition: `make signoff` on a clean checkout rebuilt it from synthesis to GDS and ran the whole configuration
  (runs/egress_port-signoff.rst). 21 checks pass, clocks, equiv, structure and mutants among them, and setup is met
  at every corner. Open: hold by 11 ps on two scan inputs, slew 4% over the limit on 22 pins, four ports without a
  buffer, and 38 route violations with 7 lvs shorts at the banks' pin edges. The banks stand off the 48 nm M4 grid,
  so their pins lie off the tracks; the fix is in the floorplan and needs a new pass. rtl leaves 3,139 registers
  unmatched or undecided, all in or behind the transmit FIFO and the GHASH accumulator, with every output proved.
- Top: the clock tree stage balances each clk_1g branch to the partitions' register latency and pads early subtrees
  (flow/banteng/cts_balance.tcl). The memory column is 56 um wide and its macros stand on the M4 grid. The top routes
  with no violation. Its whole sign-off run is in runs/banteng-signoff.rst.
- Not working: the ECO stage on a routed database (`make eco-LEVEL`) crashes in its detailed route
  (runs/banteng-route.rst), so hold misses after routing stay. Buffering every top port overflowed global route.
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
| `make picture-egress_port`, `picture-final-LEVEL` | Renders doc/images/egress_port_placed.png, or the finished level's layout to doc/images/LEVEL_final.png |
| `make eco-LEVEL` | Hold repair on the routed database, SS and FF in functional mode and FF in shift mode; its detailed route does not complete yet (runs/banteng-route.rst) |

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
