# Banteng-MSEC

Banteng-MSEC is a four-port MACsec egress engine with one-step PTP correction for a 1.0 GHz core clock in ASAP7.
Frames arrive from the switch fabric on one 128-bit AXI4-Stream. The top level (`banteng`) looks up each frame's
association, assigns its packet number and sends the frame with its context to one of four port partitions
(`egress_port`, hardened once and placed four times). A partition stores the frame in two buffer banks, rewrites the
correctionField of one-step Sync messages, inserts the SecTAG, encrypts with GCM-AES-128 or GCM-AES-XPN-128, appends
the ICV and drives a 64-bit AXI4-Stream to its MAC with a forwarded 250 MHz clock.

<img src="doc/images/banteng_final.png" width="480" alt="banteng after routing: four partitions in a row along the south edge, the memory column between ports 1 and 2, the top's logic in the band along the north edge, cells coloured by unit">
<img src="doc/images/egress_port_final.png" width="150" alt="egress_port after routing: banks in the northern corners, ingress north, cipher in the middle, transmit FIFO and GHASH south, cells coloured by unit">

The pictures show the routed top (481.9 x 241.1 um core) and the routed partition (99.8 x 205.2 um core) of the
closure pass below, drawn without fill: standard cells coloured by unit, the memories and partitions as boxes, and
the clock wires. In the partition the data flows from the ingress and banks in the north through the parser and
the cipher in the middle to the transmit FIFO in the south-west, with GHASH in the south-east.

The design is **not signed off**. Both levels have been taken from RTL to GDS and through whole `signoff run`s in
both modes at every corner; both runs fail on items listed under Status and in `signoff/pending`.

RTL was frozen at commit 3af670e. One change since, in the register bridge (14eafa4), follows a failing testbench
run: a minimum-length core reset during a register write let a refused write take effect.

## Targets and measured results

Figures from the run named in the last column; runs/ holds the records. "Closure pass" is the build of both levels
in this repository's build folder from synthesis to GDS with the flow at 6ed636f (runs/closure-pass.rst); it is not
a clean-checkout `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cipher rate of the slowest port, sustained workload | at least 12.8 Gb/s | 12.800 Gb/s on every port | bench `workload`, 14eafa4 |
| Time sample to the beat with the new correctionField | at most 16 clk_1g cycles, constant | 16 in every run on the RTL, spread 0; 16 in all 636 stamps of 40 gate-level runs on both final netlists | bench; stamp-latency, closure pass |
| Stamp offset at the ports (clk_1g sample to txN_clk edge) | | 15.873 to 15.893 ns at SS, 15.918 to 15.937 at TT, 15.945 to 15.963 at FF, 18 to 20 ps across ports | stamp-offset, closure pass |
| Top-level testbench | passes | 12 of 12 runs pass, bridge_resets among them | `signoff --only bench`, 14eafa4 |
| Mutants (banteng) | 26 of 30 and 14 of 20 caught | PASS, 28 of 30 and 18 of 20 | CI dry run, f4238d6 |
| Partition cells, GHASH digit 32 | 74,000 (27,000 before synthesis) | 74,510 (11,541 flops) at synthesis | closure pass |
| Partition outline | die at most 21,300 um2 | 21,141 um2 (101.952 x 207.36 um) | closure pass |
| Partition rtl match | every register proved | 11,542 of 11,542 registers proved (3,073 unmatched before) | closure pass; runs/egress_port-rtl.rst |
| Partition whole sign-off run | SIGNOFF PASS | FAIL, 26 checks pass; failed: clocks (divider registers with no tree between), electrical (slew on 21 pins) | runs/egress_port-signoff.rst, closure pass |
| Top whole sign-off run | SIGNOFF PASS | FAIL, 23 checks pass; failed: crossings, slack, clocks, electrical; open: levels, goals | runs/banteng-signoff.rst, closure pass |
| Partition setup and hold, routed and extracted | 0 ps | PASS, 48 of 48 slack items (setup +10.0 ps, hold +4.8 ps) | closure pass |
| Top setup and hold, routed and extracted | 0 ps | 41 of 42 items pass, hold +3.3 ps at worst; shift SS setup -267 ps on scan_en into u_port3 | closure pass |
| IR drop (static), partition, top and their sum | 2%, 1%, 3% | 0.26%, 0.558%, 0.82% | closure pass |
| Hold buffers, partition | | 1,884 (453 SS, 1,394 FF, 25 shift FF, 12 ECO); 3,829 before | runs/egress_port-clock.rst |
| Hold buffers, top | | 4,660 (1,536 SS, 2,600 FF, 165 shift FF, 359 ECO); 5,571 before | closure pass |
| Skew between clk_1g and a divided clock at crossings | at most 80 ps | 11 to 81.6 ps at SS (227 to 282 before); two crossings up to 1.6 ps over | clock-skew, closure pass |
| Divided-clock insertion (flat) | 700 ps | 543 to 621 ps at SS (704 to 802 before) | clock-skew, closure pass |
| clk_1g insertion and skew across levels (flat) | 600 ps, 100 ps | 601.8 ps and 98.4 ps at SS | clock-skew, closure pass |
| Partition clock pins matched | within 20 ps | within 2 ps at placement (own trunk) | runs/banteng-cts.rst, closure pass |
| Top outline | die at most 95,000 um2, 52%, 2:1 | 117,756 um2, 14.7%, 2.00; three floorplans within 95,000 um2 overflow global route | runs/banteng-outline.rst |
| Hold ECO on the routed database | routes clean | 0 violations at both levels (12 and 359 cells) | runs/hold-eco.rst, closure pass |
| SLVT share of cells | at most 32% | 5.4% partition, 4.0% top (routed) | utilization, closure pass |
| Partition utilization | 58% within 3 points | 58% placed, 61.2% routed | utilization, closure pass |
| Idle over full-load standard-cell power | at most 15% | 10.6% at SS (12.6 over 119.0 mW); the script fails its run since the partition's first parasitics leave 128 drivers unannotated; 10.3% at SS and 8.2% at TT and FF on the 46de99e netlists | idle-power-ratio, closure pass |
| Scan shift through every chain; no control output unknown after reset | every chain; none | 8 of 8 and 4 of 4 chains pass on the final netlists | scan-shift, four-state, closure pass |

GHASH_DIGIT stays at 32, the setting nearest the planned partition size. The largest parts of the partition are the
AES core with twenty table S-boxes built for depth (about 14,000 cells), the GHASH multiplier (about 11,000), the
transmit FIFO that holds the start rule's lead (3,093 flops) and the parser's frame slots (1,917 flops).

## Status

- Closure pass (runs/closure-pass.rst): both levels rebuilt from synthesis to GDS with every change below, routed
  with no violation, hold repaired on the routed databases by the ECO stage, and put through whole sign-off runs.
  It ran in the repository's build folder with a few steps done by hand, which the record lists; a clean-checkout
  `make signoff` of this flow has not run yet.
- Partition: its whole run passes 26 checks, among them rtl (every register proved), equiv, lvs, drc, routing,
  slack (48 of 48), ir, power, crossings, gatesim and mutants, and its outline goal (21,141 um2). It fails clocks,
  since the divider's clock registers sit on the clk_1g pin's net with no tree between, and slew on 21 pins at SS
  after the ECO's full reroute. A first run had stopped in power, ir and parasitics on a register that shared its
  name with the output bit it drives; finish now renames it, and the figures are from the second run
  (runs/egress_port-signoff.rst).
- Top: its whole run fails slack on one path (scan_en into port 3 in shift mode, -267 ps), slew on the clk_reg
  tree's net into the memory column (0.596 ns), clock-pin slew on 4 pins at TT, a scan-output crossing whose
  listed chain end moved, its outline goal and the partition's verdict. Hold now passes in both modes at every
  corner; it missed by up to 38.6 ps before.
- Clocks: the partition's divider stands at the clk_1g pin in SLVT and clk_1g is padded to the divided trees, so
  the crossings came from 227 to 282 ps down to 14 to 81 ps and the divided insertion from 704 to 802 ps down to
  543 to 621 ps (flat, SS). The partitions take clk_1g from a trunk of their own, matched within 2 ps at
  placement. Hold buffers fell from 3,829 to 1,884 in the partition and from 5,571 to 4,660 at the top.
- Outline: three floorplans within 95,000 um2 at 2:1 were judged at global route and none routes
  (runs/banteng-outline.rst). The top keeps its 117,756 um2 floorplan at 14.7%.
- Function: the testbench has twelve runs and all pass. The new bridge_resets run found a register bridge fault,
  fixed in 14eafa4. The tready_fresh term, which no run can catch, is proved redundant by `make formal-tready-fresh`.
- Own checks on this pass's netlists: scan shift (8 of 8 and 4 of 4 chains) and four-state pass. Flat timing fails
  on the scan_en path into port 3 in shift mode (-780.5 ps) and on a scan input of port 2 (-87.5 ps), and clock skew
  by 1.8 ps of insertion and up to 1.6 ps on two crossings; the figures are in signoff/pending.
- Antenna repair is not part of the flow: the kit has no antenna rules, and sign-off reports the check as not
  applicable at both levels.
- Surviving mutants without a port-visible effect, with the evidence, are listed in runs/mutant-survivors.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command (33 minutes on a clean checkout at f4238d6 and 46 at 835699e, each on a busy machine): lock, design, bench and coverage on both levels, mutants on the top, the tready_fresh proof and its failing case, the partition through global placement with its floorplan check, and the early constraint runs of both levels. `.ci/run` calls it. |
| `make bench` | Builds the top-level testbench with Verilator and runs its twelve cases |
| `make formal-tready-fresh`, `formal-tready-fresh-fails` | Proves with SymbiYosys that the transmit start's tready_fresh term is redundant while resets come only at the start, and that the proof fails with the settle count removed |
| `make model-check` | Checks the reference model against the published test vectors |
| `make model` | Runs the two Murphi protocol models (needs `rumur`; outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `droute-LEVEL`, `final-LEVEL` | Flow stages of `egress_port` or `banteng`, each saving a database under build/LEVEL; the top's stages after placement take the finished partition's views with `PARTITION_SOURCE=final` |
| `make signoff` | Both levels to GDS with the hold ECO, `signoff run` on each, then the project's own checks: scan shift, four-state reset, flat timing, clock skew, utilization and SLVT share, idle power ratio, IR sum, stamp latency and offset (229 minutes on six threads from a clean checkout at 46de99e, before the ECO stage joined the chain) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty by corner and SDC by mode of both levels under build/handoff; the partition's Liberty is the view the top was built and signed off with (4.4 minutes after the clean-checkout `make signoff`) |
| `make scan-shift-LEVEL`, `four-state-LEVEL`, `flat-timing`, `clock-skew`, `utilization`, `idle-power-ratio`, `ir-sum`, `stamp-latency` | The project's own checks one by one; each has a `-fails` target that must reject a planted bad input |
| `make stamp-offset` | The stamp offset at the ports by STA on both final netlists at SS, TT and FF (a figure without a limit) |
| `make check-floorplan-egress_port` | Holds the placed partition to the floorplan and scan targets |
| `make picture-egress_port`, `picture-final-LEVEL` | Renders doc/images/egress_port_placed.png, or the finished level's layout to doc/images/LEVEL_final.png |
| `make eco-LEVEL` | Hold repair on the routed database, one session for each corner and mode, then setup at SS and one detailed route; part of the chain between `droute-LEVEL` and `final-LEVEL` (runs/hold-eco.rst) |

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
