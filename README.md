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
| Partition detailed route | clean | no violation with the banks on the M4 grid (38 at their pin edges before) | runs/egress_port-route.rst, 2e673b6 |
| Partition IR drop (static) | at most 2% | 0.216% on VDD, 0.238% on VSS | runs/egress_port-signoff.rst, 31b94d9 |
| Partition power in the workload window | | 24.97 mW, 6.58 mW of it clock | runs/egress_port-signoff.rst, 31b94d9 |
| Partition whole sign-off run | SIGNOFF PASS | FAIL, 21 checks pass; open: rtl, routing, lvs, slack, electrical; failed: clocks (stale pending row), record | runs/egress_port-signoff.rst, 31b94d9 (clean checkout) |
| Partition whole sign-off run, banks on the M4 grid | SIGNOFF PASS | FAIL on two stale pending rows, 22 checks pass; routing, lvs and slew pass; open: rtl, slack (-1.7 ps setup, -6.1 ps hold, one endpoint each), electrical (2 ports), record | runs/egress_port-signoff.rst, 2e673b6 (scratch build) |
| Top whole sign-off run | SIGNOFF PASS | OPEN, 26 checks pass; open: slack (hold after routing), electrical, levels, record | runs/banteng-signoff.rst, 46de99e (clean checkout) |
| Top setup and hold, routed and extracted | 0 ps | setup +6.7 ps at SS; hold -16.5 ps at SS, -26.5 ps at FF (232 endpoints), -38.6 ps in shift mode | runs/banteng-signoff.rst, 46de99e |
| Top IR drop (static) | at most 1% | 0.350% on VDD, 0.378% on VSS | runs/banteng-signoff.rst, 46de99e |
| Sum of both levels' IR drop | at most 3% | 0.616% | ir-sum, clean checkout reports |
| Flat timing across the hierarchy | 0 ps in both modes at SS and FF | fails: func SS -51.2 ps (2 endpoints, a scan output), func FF hold -24.7 ps (471), shift SS -177 ps (310, scan_en), shift FF (272) | flat-timing, clean checkout at 46de99e |
| Top utilization and aspect ratio | 52%, 2:1 | 15.1% placed, 17.0% routed, 2.00 (52% needs a core narrower than the partitions) | floorplan check, 1380854; utilization, clean checkout at 46de99e |
| Top clock tree across levels | 100 ps | every clk_1g branch's latest leaf net within 12 ps of the partitions' register mean at SS | runs/banteng-cts.rst, 1380854 |
| Top global route overflow (DR-11 band) | none | none; +24.2 ps setup, -22.2 ps hold at SS | runs/banteng-route.rst, 1380854 |
| Top detailed route | clean | no violation, 498 s | runs/banteng-route.rst, 1380854 |
| clk_1g insertion, and skew across levels | 600 ps, 100 ps | 607.8 ps and 107.9 ps at SS, 379.6 ps and 82.6 ps at FF (flat) | clock-skew, clean checkout at 46de99e |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | 227 to 282 ps at SS, from 142 ps at FF (flat) | clock-skew, clean checkout at 46de99e |
| SLVT share of cells | at most 32% | 5.3% partition, 3.5% top (routed) | utilization, clean checkout at 46de99e |
| Idle over full-load standard-cell power | at most 15% | 8.2% (11.9 over 144.8 mW at TT, both levels' final netlists) | idle-power-ratio, clean checkout at 46de99e |
| Scan shift through every chain; no control output unknown after reset | every chain; none | 8 of 8 and 4 of 4 chains; 7 and 21 control outputs known, on both levels' final netlists | scan-shift, four-state, clean checkout at 46de99e |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. Both settings are far above the planned
27,000 cells. The largest parts are the AES core with twenty table S-boxes built for depth (about 14,000 cells), the
GHASH multiplier (about 11,000), the transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's
frame slots (1,917 flops).

## Status

- `make signoff` ran on a clean checkout in 229 minutes on six threads. It was cloned at 568a883 and fast-forwarded
  to 31b94d9 before the partition's finish stage and to 46de99e before the top's floorplan, so that every stage ran
  once, from an empty build, on the flow it has at 46de99e. It rebuilt both levels from synthesis to GDS, ran the
  `signoff` command on each, then the project's own checks and reports; it ends with an error because sign-off
  fails. The IR sum step failed on the command's figure format, and was fixed and repeated on the same reports.
- Function: the testbench passes all eleven runs on the RTL. The stamp latency is 16 cycles in every run and the
  workload reaches 12.8 Gb/s. Mutants pass at both levels, 28 of 30 each.
- Partition: the clean-checkout run passes 21 checks and leaves open hold by 11 ps on two scan inputs, slew 4% over
  on 22 pins, four ports without a buffer, 38 route violations with 7 lvs shorts at the banks' pin edges, and rtl
  matching of the FIFO storage and GHASH accumulator (runs/egress_port-signoff.rst). The banks' pins lay off the M4
  tracks. With the banks on the grid (2e673b6) a scratch run routes with no violation, lvs and routing pass, and
  slew passes; setup misses by 1.7 ps on one endpoint and hold by up to 6.1 ps on one scan input.
- Top: its tree is balanced to the partitions' register latency (flow/banteng/cts_balance.tcl), its memory column is
  56 um wide and its macros stand on the M4 grid. It routes with no violation, and its whole run passes 26 checks,
  setup, clocks, lvs, drc, ir and rtl among them. Open: hold after routing (232 endpoints at FF), slew on 41 pins,
  23 ports without a buffer, the partition's own verdict and the record (runs/banteng-signoff.rst).
- Hand-off: `make handoff` after that run wrote both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  both modes' SDC in 4.4 minutes.
- Own checks on the final netlists: scan shift, four-state, idle power (8.2%) and the IR sum (0.616%) pass. Flat
  timing, clock skew and utilization fail, with the figures in the table above.
- Antenna repair is not part of the flow: the kit has no antenna rules, and sign-off reports the antenna check as
  not applicable at both levels.
- Not working: the ECO stage on a routed database (`make eco-LEVEL`) crashes in its detailed route
  (runs/banteng-route.rst), so hold misses after routing stay. Buffering every top port overflowed global route.
- Surviving mutants without a port-visible effect, with the evidence, are listed in runs/mutant-survivors.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (25 minutes on a clean checkout at 17d3400): lock, design, bench and coverage on both levels, mutants on the top, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench` | Builds the top-level testbench with Verilator and runs its eleven cases |
| `make model-check` | Checks the reference model against the published test vectors |
| `make model` | Runs the two Murphi protocol models (needs `rumur`; outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `droute-LEVEL`, `final-LEVEL` | Flow stages of `egress_port` or `banteng`, each saving a database under build/LEVEL; the top's stages after placement take the finished partition's views with `PARTITION_SOURCE=final` |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's own checks: scan shift, four-state reset, flat timing, clock skew, utilization and SLVT share, idle power ratio, IR sum (229 minutes on six threads from a clean checkout) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty by corner and SDC by mode of both levels under build/handoff; the partition's Liberty is the view the top was built and signed off with (4.4 minutes after the clean-checkout `make signoff`) |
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
