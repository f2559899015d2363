SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

THREADS ?= 6
BUILD_ROOT ?= build

RTL := $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH := tb/msec_reference_pkg.sv tb/banteng_tb.sv
BENCH_RUNS := workload mixed sync registers pn_exhaust idle resets short oversize mac_line fabric_reset bridge_resets

VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style

include flow/flow.mk
include flow/own_checks.mk
include flow/signoff_reports.mk
include flow/handoff.mk
include flow/census.mk

.PHONY: all bench bench-build bench-fails model-check model lint ci ci-function ci-flow ci-top ci-formal ci-bench clean

all: bench

# top-level testbench
bench-build: $(BUILD_ROOT)/bench/obj/Vbanteng_tb

$(BUILD_ROOT)/bench/obj/Vbanteng_tb: $(RTL) $(MACRO_MODELS) $(BENCH)
	mkdir -p $(BUILD_ROOT)/bench
	$(VERILATOR) --top-module banteng_tb --Mdir $(BUILD_ROOT)/bench/obj $(MACRO_MODELS) $(RTL) $(BENCH) \
		> $(BUILD_ROOT)/bench/build.log 2>&1 || (tail -30 $(BUILD_ROOT)/bench/build.log; exit 1)

# every case runs; the target fails if any case fails, crashes, times out or does not end on BENCH PASS
BENCH_RUNNER := scripts/bench_runs.sh

bench: bench-build
	$(BENCH_RUNNER) $(BUILD_ROOT)/bench/obj/Vbanteng_tb $(BUILD_ROOT)/bench $(BENCH_RUNS)

# the runner must pass a case that ends on BENCH PASS, and reject each other way a case can end
BENCH_STUB := tests/cases/bench_stub.sh
BENCH_FAILING_CASES := fail crash hang assertion trailing silent

bench-fails:
	rm -rf $(BUILD_ROOT)/cases/bench
	$(BENCH_RUNNER) $(BENCH_STUB) $(BUILD_ROOT)/cases/bench/pass pass
	for case in $(BENCH_FAILING_CASES); do \
		if BENCH_TIMEOUT=2 $(BENCH_RUNNER) $(BENCH_STUB) $(BUILD_ROOT)/cases/bench/$$case pass $$case; then \
			echo "the bench runner passed the failing case $$case"; exit 1; \
		fi; \
	done
	! $(BENCH_RUNNER) $(BUILD_ROOT)/cases/bench/no_binary $(BUILD_ROOT)/cases/bench/missing pass
	echo "bench-fails: every failing case was rejected"

# regression bench of the top: one run for each mended defect, judged by the same runner
REGRESS_BENCH := tests/bench/banteng_regress_tb.sv
REGRESS_RUNS := pn_lo_core_reset cut_by_dropped_first cut_by_runt reserved_enable
REGRESS_BINARY := $(BUILD_ROOT)/regress/obj/Vbanteng_regress_tb

.PHONY: bench-regress bench-regress-fails

$(REGRESS_BINARY): $(RTL) $(MACRO_MODELS) tb/msec_reference_pkg.sv $(REGRESS_BENCH)
	mkdir -p $(BUILD_ROOT)/regress
	$(VERILATOR) --top-module banteng_regress_tb --Mdir $(BUILD_ROOT)/regress/obj $(MACRO_MODELS) $(RTL) tb/msec_reference_pkg.sv \
		$(REGRESS_BENCH) > $(BUILD_ROOT)/regress/build.log 2>&1 || (tail -30 $(BUILD_ROOT)/regress/build.log; exit 1)

bench-regress: $(REGRESS_BINARY)
	$(BENCH_RUNNER) $(REGRESS_BINARY) $(BUILD_ROOT)/regress $(REGRESS_RUNS)

# Each patch puts one defect back into a copy of the RTL, and the runs named after it must fail there.
REGRESS_CASES := pn_staging_reset:pn_lo_core_reset cut_frame_left_open:cut_by_dropped_first,cut_by_runt \
	reserved_enable_refused:reserved_enable

bench-regress-fails:
	for case in $(REGRESS_CASES); do \
		patch=$${case%%:*}; runs=$${case#*:}; dir=$(BUILD_ROOT)/cases/regress/$$patch; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		patch -p1 -d $$dir < tests/cases/$$patch.patch > $$dir/patch.log; \
		$(VERILATOR) --top-module banteng_regress_tb --Mdir $$dir/obj $(addprefix $$dir/,$(MACRO_MODELS) $(RTL)) \
			tb/msec_reference_pkg.sv $(REGRESS_BENCH) > $$dir/build.log 2>&1 || (tail -30 $$dir/build.log; exit 1); \
		for run in $${runs//,/ }; do \
			if $(BENCH_RUNNER) $$dir/obj/Vbanteng_regress_tb $$dir/logs $$run; then \
				echo "run $$run passed with $$patch put back"; exit 1; \
			fi; \
		done; \
	done
	echo "bench-regress-fails: every run failed with its defect put back"

# reference model against published vectors
model-check:
	mkdir -p $(BUILD_ROOT)/model_check
	$(VERILATOR) --top-module model_vectors_tb --Mdir $(BUILD_ROOT)/model_check/obj tb/msec_reference_pkg.sv tb/model_vectors_tb.sv \
		> $(BUILD_ROOT)/model_check/build.log 2>&1
	$(BUILD_ROOT)/model_check/obj/Vmodel_vectors_tb | tee $(BUILD_ROOT)/model_check/run.log
	grep -q '^MODEL VECTORS PASS' $(BUILD_ROOT)/model_check/run.log

# protocol models, outside CI
model:
	$(MAKE) -C model

# tready_fresh proof on the transmit scheduler and port, and the same proof with the settle count removed
FORMAL := $(BUILD_ROOT)/formal
SETTLE_CASE := $(FORMAL)/settle_removed

.PHONY: formal-tready-fresh formal-tready-fresh-fails

formal-tready-fresh:
	mkdir -p $(FORMAL)
	timeout 300 sby -j 2 -f --prefix $(FORMAL)/tready_fresh tests/formal/tready_fresh.sby
	grep -q '^PASS' $(FORMAL)/tready_fresh_prove/status
	grep -q '^PASS' $(FORMAL)/tready_fresh_cover/status

formal-tready-fresh-fails:
	rm -rf $(SETTLE_CASE)
	mkdir -p $(SETTLE_CASE)/tests
	cp -r rtl $(SETTLE_CASE)/rtl
	cp -r tests/formal $(SETTLE_CASE)/tests/formal
	patch -p1 -d $(SETTLE_CASE) < tests/cases/tready_settle_removed.patch
	! (cd $(SETTLE_CASE) && timeout 300 sby -f -d proof tests/formal/tready_fresh.sby prove)
	grep -q '^FAIL' $(SETTLE_CASE)/proof/status
	grep 'Assert failed in tready_fresh_harness' $(SETTLE_CASE)/proof/logfile.txt

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module banteng $(MACRO_MODELS) $(RTL)

clean:
	rm -rf $(BUILD_ROOT)/bench $(BUILD_ROOT)/model_check

# continuous integration: function checks with coverage, the partition through global placement, constraints at both levels
CI_OUT := $(BUILD_ROOT)/ci

ci:
	$(MAKE) -j 4 ci-function ci-flow ci-top ci-formal ci-bench

ci-formal: formal-tready-fresh formal-tready-fresh-fails

ci-bench: bench-fails bench-regress bench-regress-fails

ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/egress_port.toml --only lock,design,bench,coverage -j 2 --out $(CI_OUT)/egress_port-function
	signoff run signoff/banteng.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/banteng-function

# placement is the longest job, so it takes most of the machine while the others run
ci-flow: THREADS := 10
ci-flow: place-egress_port
	$(MAKE) check-floorplan-egress_port
	$(MAKE) check-floorplan-fails
	signoff run signoff/egress_port.toml --early $(BUILD_ROOT)/egress_port/placed.odb -j 2 --out $(CI_OUT)/egress_port-early

ci-top: synth-banteng
	signoff run signoff/banteng.toml --early $(BUILD_ROOT)/banteng/synth.v -j 2 --out $(CI_OUT)/banteng-early

# layout picture of the placed partition for the documents
picture-egress_port: $(BUILD_ROOT)/egress_port/placed.odb
	echo "read_db $<; write_def $(BUILD_ROOT)/egress_port/placed.def" > $(BUILD_ROOT)/egress_port/write_def.tcl
	timeout 600 openroad -no_init -exit $(BUILD_ROOT)/egress_port/write_def.tcl > /dev/null
	timeout 600 $(PYTHON_EXE) scripts/layout_picture.py $(BUILD_ROOT)/egress_port/placed.def doc/images/egress_port_placed.png

# layout pictures of the finished levels for the documents
picture-final-egress_port: $(BUILD_ROOT)/egress_port/final.def
	timeout 600 $(PYTHON_EXE) scripts/layout_picture.py $< doc/images/egress_port_final.png

picture-final-banteng: $(BUILD_ROOT)/banteng/final.def $(BUILD_ROOT)/egress_port/egress_port.lef
	timeout 600 $(PYTHON_EXE) scripts/layout_picture.py $< doc/images/banteng_final.png $(abspath $(BUILD_ROOT)/egress_port/egress_port.lef)

# sign-off: both levels to GDS, the signoff command on each, then the project's own checks on the final netlists.
# The partition is built first, with the top's synthesis beside it; the partition's sign-off run then goes on
# beside the top's layout. SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv. Thread counts are
# fixed, since a run repeats exactly only at the same count: THREADS for the partition, TOP_THREADS for the top.
TOP_THREADS ?= 10
SIGNOFF_ARGS ?=

signoff-egress_port: $(BUILD_ROOT)/egress_port/final.gds
	signoff run signoff/egress_port.toml -j 4 $(SIGNOFF_ARGS)

signoff-banteng: $(BUILD_ROOT)/egress_port/final.gds $(BUILD_ROOT)/banteng/synth.v
	$(MAKE) PARTITION_SOURCE=final THREADS=$(TOP_THREADS) $(BUILD_ROOT)/banteng/final.gds
	signoff run signoff/banteng.toml -j 8 $(SIGNOFF_ARGS)

FINAL = $(BUILD_ROOT)/$(1)/final.v

own-checks:
	status=0; \
	$(MAKE) scan-shift-egress_port SCAN_NETLIST=$(call FINAL,egress_port) || status=1; \
	$(MAKE) scan-shift-banteng SCAN_NETLIST=$(call FINAL,banteng) SCAN_BLOCK_NETLIST=$(call FINAL,egress_port) || status=1; \
	$(MAKE) four-state-egress_port FOUR_STATE_NETLIST=$(call FINAL,egress_port) || status=1; \
	$(MAKE) four-state-banteng FOUR_STATE_NETLIST=$(call FINAL,banteng) FOUR_STATE_BLOCK_NETLIST=$(call FINAL,egress_port) \
		|| status=1; \
	exit $$status

# The reports, own checks, census and hand-off views run side by side at fixed thread counts (at most 14 threads),
# and the hand-off read-back after its views.
REPORT_JOBS = -j 6 THREADS=2 REPORT_THREADS=2 CENSUS_THREADS=2

signoff:
	status=0; \
	$(MAKE) -k -j 3 signoff-egress_port signoff-banteng || status=1; \
	$(MAKE) -k $(REPORT_JOBS) own-checks signoff-reports hold-census handoff-final || status=1; \
	$(MAKE) -k -j 3 handoff-check HANDOFF_THREADS=2 || status=1; \
	exit $$status

.PHONY: signoff signoff-egress_port signoff-banteng own-checks handoff
