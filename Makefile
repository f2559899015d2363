SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

THREADS ?= 6
BUILD_ROOT ?= build

RTL := $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
BENCH := tb/msec_reference_pkg.sv tb/banteng_tb.sv
BENCH_RUNS := workload mixed sync registers pn_exhaust idle resets short oversize mac_line fabric_reset

VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style

include flow/flow.mk

.PHONY: all bench bench-build model-check unit model lint ci ci-function ci-flow ci-early clean

all: bench

# top-level testbench
bench-build: $(BUILD_ROOT)/bench/obj/Vbanteng_tb

$(BUILD_ROOT)/bench/obj/Vbanteng_tb: $(RTL) $(MACRO_MODELS) $(BENCH)
	mkdir -p $(BUILD_ROOT)/bench
	$(VERILATOR) --top-module banteng_tb --Mdir $(BUILD_ROOT)/bench/obj $(MACRO_MODELS) $(RTL) $(BENCH) \
		> $(BUILD_ROOT)/bench/build.log 2>&1 || (tail -30 $(BUILD_ROOT)/bench/build.log; exit 1)

bench: bench-build
	for run in $(BENCH_RUNS); do \
		timeout 300 $(BUILD_ROOT)/bench/obj/Vbanteng_tb +test=$$run +period_ns=1 > $(BUILD_ROOT)/bench/$$run.log 2>&1 || true; \
		printf '%-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD_ROOT)/bench/$$run.log | tail -1)"; \
	done

# reference model against published vectors
model-check:
	mkdir -p $(BUILD_ROOT)/model_check
	$(VERILATOR) --top-module model_vectors_tb --Mdir $(BUILD_ROOT)/model_check/obj tb/msec_reference_pkg.sv tb/model_vectors_tb.sv \
		> $(BUILD_ROOT)/model_check/build.log 2>&1
	$(BUILD_ROOT)/model_check/obj/Vmodel_vectors_tb | tee $(BUILD_ROOT)/model_check/run.log
	tail -1 $(BUILD_ROOT)/model_check/run.log | grep -q PASS

# protocol models, outside CI
model:
	$(MAKE) -C model

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module banteng $(MACRO_MODELS) $(RTL)

clean:
	rm -rf $(BUILD_ROOT)/bench $(BUILD_ROOT)/model_check
