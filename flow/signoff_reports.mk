REPORTS := $(BUILD_ROOT)/reports
SIGNOFF_RUNS ?= $(BUILD_ROOT)/signoff
REPORT_THREADS ?= 3
REPORT_STA := timeout 3600 sta -no_init -no_splash -exit -threads $(REPORT_THREADS)
REPORT_OPENROAD := timeout 1200 openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)

# Final netlists and parasitics where each level's signoff run writes them. Parasitics given as
# none leave wires out, for an estimate before routing.
FLAT_TOP_NETLIST ?= $(SIGNOFF_RUNS)/banteng/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_RUNS)/egress_port/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_RUNS)/banteng/parasitics
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_RUNS)/egress_port/parasitics
REPORT_DATABASE ?= final

spef_of = $(if $(filter none,$(1)),none,$(1)/$(2).spef)
flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(call spef_of,$(FLAT_TOP_PARASITICS),$(1)) PARTITION_SPEF=$(call spef_of,$(FLAT_PARTITION_PARASITICS),$(1))

# a report passes only on its PASS verdict; a missing report or verdict fails
judge_reports = status=0; for report in $(2); do \
	grep -h '^$(1)' $$report || { echo "$$report has no verdict"; status=1; continue; }; \
	grep -q '^$(1) PASS' $$report || status=1; \
	done; exit $$status

.PHONY: signoff-reports signoff-reports-fail flat-timing clock-skew utilization idle-power-ratio ir-sum \
	flat-timing-fails clock-skew-fails utilization-fails idle-power-ratio-fails ir-sum-fails \
	stamp-latency stamp-latency-fails stamp-offset

signoff-reports: flat-timing clock-skew utilization idle-power-ratio ir-sum stamp-latency stamp-offset

signoff-reports-fail: flat-timing-fails clock-skew-fails utilization-fails idle-power-ratio-fails ir-sum-fails \
	stamp-latency-fails

# flat timing, one session a mode and corner
FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF
FLAT_DIR := $(REPORTS)/flat

$(FLAT_DIR)/%.log: scripts/flat_timing.tcl scripts/flat_design.tcl $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
		constraints/banteng.func.sdc constraints/banteng.shift.sdc
	mkdir -p $(@D)
	$(call flat_env,$(subst .,,$(suffix $*))) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
		SDC=constraints/banteng.$(basename $*).sdc REPORT_DIR=$(@D) \
		$(REPORT_STA) scripts/flat_timing.tcl > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	$(call judge_reports,FLAT TIMING,$(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).timing.rpt))

clock-skew: $(FLAT_DIR)/func.SS.log $(FLAT_DIR)/func.FF.log
	$(call judge_reports,CLOCK SKEW,$(FLAT_DIR)/func.SS.clocks.rpt $(FLAT_DIR)/func.FF.clocks.rpt)

# a setup uncertainty of 900 ps on clk_1g must fail the core's paths
flat-timing-fails: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(REPORTS)/cases/flat_uncertainty
	$(call flat_env,SS) MODE=func CORNER=SS SDC=tests/cases/flat_timing_uncertainty.sdc \
		REPORT_DIR=$(REPORTS)/cases/flat_uncertainty \
		$(REPORT_STA) scripts/flat_timing.tcl > $(REPORTS)/cases/flat_uncertainty.log 2>&1
	grep '^FLAT TIMING FAIL func SS' $(REPORTS)/cases/flat_uncertainty/func.SS.timing.rpt
	grep -E '^clk_1g +-[0-9.]+ +-[0-9.]+ +[1-9]' $(REPORTS)/cases/flat_uncertainty/func.SS.timing.rpt

# a clock gate in port 0 made 1 ns slow must fail the partition's and the cross-level skew
clock-skew-fails: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(REPORTS)/cases/clock_skew_slow_gate
	$(call flat_env,SS) MODE=func CORNER=SS SDC=tests/cases/clock_skew_slow_gate.sdc \
		REPORT_DIR=$(REPORTS)/cases/clock_skew_slow_gate \
		$(REPORT_STA) scripts/flat_timing.tcl > $(REPORTS)/cases/clock_skew_slow_gate.log 2>&1
	grep '^CLOCK SKEW FAIL func SS' $(REPORTS)/cases/clock_skew_slow_gate/func.SS.clocks.rpt
	grep -E '^u_port0 +clk_1g .*MISS.*MISS' $(REPORTS)/cases/clock_skew_slow_gate/func.SS.clocks.rpt
	grep -E '^clk_1g across levels: .* MISS' $(REPORTS)/cases/clock_skew_slow_gate/func.SS.clocks.rpt

# utilization and SLVT share of each level's own cells
UTILIZATION_DIR := $(REPORTS)/utilization

utilization:
	mkdir -p $(UTILIZATION_DIR)
	for level in egress_port banteng; do \
		LEVEL=$$level DATABASE=$(BUILD_ROOT)/$$level/$(REPORT_DATABASE).odb REPORT=$(UTILIZATION_DIR)/$$level.rpt \
			$(REPORT_OPENROAD) scripts/utilization.tcl > $(UTILIZATION_DIR)/$$level.log 2>&1 \
			|| { tail -5 $(UTILIZATION_DIR)/$$level.log; exit 1; }; \
	done
	$(call judge_reports,UTILIZATION,$(UTILIZATION_DIR)/egress_port.rpt $(UTILIZATION_DIR)/banteng.rpt)

# half the cells on SLVT and a core cut by a third must fail both figures
utilization-fails:
	mkdir -p $(REPORTS)/cases
	SOURCE_DATABASE=$(BUILD_ROOT)/egress_port/$(REPORT_DATABASE).odb DATABASE=$(REPORTS)/cases/dense.odb \
		$(REPORT_OPENROAD) tests/cases/utilization_dense.tcl > $(REPORTS)/cases/dense.log 2>&1
	LEVEL=egress_port DATABASE=$(REPORTS)/cases/dense.odb REPORT=$(REPORTS)/cases/utilization_dense.rpt \
		$(REPORT_OPENROAD) scripts/utilization.tcl > $(REPORTS)/cases/utilization_dense.log 2>&1
	grep '^UTILIZATION FAIL egress_port: utilization .*, SLVT share' $(REPORTS)/cases/utilization_dense.rpt

# idle over full-load standard-cell power, from the bench's idle and workload runs on the final netlists
POWER_DIR := $(REPORTS)/power
POWER_MODELS := $(sort $(wildcard rtl/macros/*.sv))
POWER_BENCH := tb/msec_reference_pkg.sv tb/banteng_tb.sv
POWER_LIBRARIES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_*)
POWER_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
POWER_RUN := timeout 900 $(POWER_DIR)/obj/Vbanteng_tb +period_ns=1
POWER_CORNERS := SS TT FF
POWER_REPORTS := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power.$(corner).rpt)
power_env = $(call flat_env,$(1)) CORNER=$(1) SDC=constraints/banteng.func.sdc

# Cell instances and nets named by Yosys begin with an underscore, so they are traced on request.
# Optimizing beyond -O1 made the compiler far slower on the netlist's long functions.
POWER_VERILATOR := timeout 3600 verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"

$(POWER_DIR)/cells.v: scripts/activity_cells.py
	mkdir -p $(@D)
	test -n "$(POWER_LIBRARIES)" -a -n "$(POWER_LEFS)"
	timeout 600 python3 scripts/activity_cells.py $@ $(POWER_LIBRARIES) $(POWER_LEFS)

$(POWER_DIR)/obj/Vbanteng_tb: $(POWER_DIR)/cells.v $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_MODELS) \
		$(POWER_BENCH) scripts/power_trace.sv
	$(POWER_VERILATOR) --top-module banteng_tb --Mdir $(@D) $(POWER_MODELS) $(POWER_DIR)/cells.v \
		$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_BENCH) scripts/power_trace.sv \
		> $(POWER_DIR)/build.log 2>&1 || (grep -m5 '%Error' $(POWER_DIR)/build.log; exit 1)

# The first run must pass and gives the power window, the second records activity over it.
# Verilator traces every top scope and counts the SAIF duration from time zero, so the bench's
# scope alone is kept and the duration set to the window's length.
$(POWER_DIR)/%.saif: $(POWER_DIR)/obj/Vbanteng_tb
	$(POWER_RUN) +test=$* > $(POWER_DIR)/$*.log 2>&1 || (tail -5 $(POWER_DIR)/$*.log; exit 1)
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.log && ! grep -q '^BENCH FAIL' $(POWER_DIR)/$*.log
	start=$$(sed -n 's/^FIGURE power_window_start_ns //p' $(POWER_DIR)/$*.log); \
	end=$$(sed -n 's/^FIGURE power_window_end_ns //p' $(POWER_DIR)/$*.log); \
	test -n "$$start" -a -n "$$end"; \
	$(POWER_RUN) +test=$* +trace_file=$@.raw +trace_start_ns=$$start +trace_end_ns=$$end \
		> $(POWER_DIR)/$*.trace.log 2>&1; \
	grep -q '^(TIMESCALE 1ps)' $@.raw; \
	awk -v duration=$$(( (end - start) * 1000 )) '/^\(DURATION / { print "(DURATION " duration ")"; next } \
		/^ \(INSTANCE / { keep = ($$2 == "banteng_tb") } /^[^ ]/ { print; next } keep { print }' $@.raw > $@.part
	rm -f $@.raw
	mv $@.part $@

# one session a corner, each with the same two traces
$(POWER_DIR)/power.%.log: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif scripts/idle_power.tcl scripts/flat_design.tcl
	$(call power_env,$*) IDLE_SAIF=$(POWER_DIR)/idle.saif WORKLOAD_SAIF=$(POWER_DIR)/workload.saif \
		REPORT=$(POWER_DIR)/power.$*.rpt $(REPORT_STA) scripts/idle_power.tcl > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

idle-power-ratio: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power.$(corner).log)
	grep -h '^idle over full load' $(POWER_REPORTS)
	$(call judge_reports,IDLE POWER,$(POWER_REPORTS))

# the workload's activity given as idle must fail the ratio at the judged corner
idle-power-ratio-fails: $(POWER_DIR)/workload.saif
	mkdir -p $(REPORTS)/cases
	$(call power_env,SS) IDLE_SAIF=$< WORKLOAD_SAIF=$< REPORT=$(REPORTS)/cases/power_busy_idle.rpt \
		$(REPORT_STA) scripts/idle_power.tcl > $(REPORTS)/cases/power_busy_idle.log 2>&1
	grep '^IDLE POWER FAIL: .*ratio 100.0%' $(REPORTS)/cases/power_busy_idle.rpt

# Stamp latency from the top-level bench on both levels' final netlists, each run that sends Sync
# frames from three random starts and from all ones. The monitor reports the divider count that the
# start-up sequence found after every core reset, and the stamps measured until the next one.
LATENCY_DIR := $(REPORTS)/latency
LATENCY_RUNS := mixed sync registers pn_exhaust idle resets short oversize mac_line fabric_reset
LATENCY_STARTS := seed1 seed2 seed3 ones
LATENCY_LOGS := $(foreach run,$(LATENCY_RUNS),$(foreach start,$(LATENCY_STARTS),$(LATENCY_DIR)/$(run).$(start).log))
LATENCY_BENCH := $(LATENCY_DIR)/obj/Vbanteng_tb

$(LATENCY_BENCH): $(SIM_CELLS) $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_BENCH) scripts/stamp_reset_monitor.sv
	mkdir -p $(LATENCY_DIR)
	timeout 3600 $(SIM_VERILATOR) --x-initial unique --x-assign unique --top-module banteng_tb --Mdir $(@D) \
		$(SIM_MODELS) $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(POWER_BENCH) scripts/stamp_reset_monitor.sv \
		> $(LATENCY_DIR)/build.log 2>&1 || (grep -m5 '%Error' $(LATENCY_DIR)/build.log; exit 1)

latency_start = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(subst seed,,$(1)))

# a failing run still gives its log, and the report judges it
$(LATENCY_DIR)/%.log: $(LATENCY_BENCH)
	timeout 900 $(LATENCY_BENCH) +test=$(basename $*) +period_ns=1 $(call latency_start,$(subst .,,$(suffix $*))) \
		> $@.part 2>&1 || true
	mv $@.part $@

stamp-latency: $(LATENCY_LOGS)
	timeout 60 python3 scripts/stamp_latency.py $(LATENCY_DIR)/latency.rpt $(LATENCY_LOGS) \
		--netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_PARTITION_NETLIST)
	$(call judge_reports,STAMP LATENCY,$(LATENCY_DIR)/latency.rpt)

# a run whose stamps took 17 cycles, and no release at count 2, must fail the report
stamp-latency-fails: $(LATENCY_DIR)/resets.seed1.log $(LATENCY_DIR)/sync.seed1.log
	mkdir -p $(REPORTS)/cases/latency
	sed 's/^FIGURE stamp_cycles 16$$/FIGURE stamp_cycles 17/; s/ 16 to 16 cycles$$/ 16 to 17 cycles/' \
		$(LATENCY_DIR)/sync.seed1.log | grep -v 'divider found 2 left 3' > $(REPORTS)/cases/latency/sync.seed1.log
	grep -v 'divider found 2 left 3' $(LATENCY_DIR)/resets.seed1.log > $(REPORTS)/cases/latency/resets.seed1.log
	! timeout 60 python3 scripts/stamp_latency.py $(REPORTS)/cases/latency/latency.rpt \
		$(REPORTS)/cases/latency/sync.seed1.log $(REPORTS)/cases/latency/resets.seed1.log
	grep '^STAMP LATENCY FAIL: .*sync.seed1 .*17 cycles' $(REPORTS)/cases/latency/latency.rpt
	grep '^STAMP LATENCY FAIL: .*port 0 never released at count 2' $(REPORTS)/cases/latency/latency.rpt

# Offset from the time sample to the MAC taking the beat with the new correctionField, from the
# flat layout at each corner
OFFSET_DIR := $(REPORTS)/offset
OFFSET_CORNERS := SS TT FF

$(OFFSET_DIR)/%.rpt: scripts/stamp_offset.tcl scripts/flat_design.tcl $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
		constraints/banteng.func.sdc
	mkdir -p $(@D)
	$(call flat_env,$*) CORNER=$* SDC=constraints/banteng.func.sdc REPORT=$@.part \
		$(REPORT_STA) scripts/stamp_offset.tcl > $(OFFSET_DIR)/$*.log 2>&1 || (tail -5 $(OFFSET_DIR)/$*.log; exit 1)
	mv $@.part $@

stamp-offset: $(foreach corner,$(OFFSET_CORNERS),$(OFFSET_DIR)/$(corner).rpt)
	grep -h '^STAMP OFFSET' $^

# worst static IR drop of both levels together
ir-sum:
	timeout 60 python3 scripts/ir_sum.py $(SIGNOFF_RUNS)/banteng/report.json $(SIGNOFF_RUNS)/egress_port/report.json

ir-sum-fails:
	mkdir -p $(REPORTS)/cases
	! timeout 60 python3 scripts/ir_sum.py tests/cases/ir_sum/banteng.json tests/cases/ir_sum/egress_port.json \
		> $(REPORTS)/cases/ir_sum.log 2>&1 || (cat $(REPORTS)/cases/ir_sum.log; exit 1)
	grep '^IR SUM FAIL: 3.100% over both levels' $(REPORTS)/cases/ir_sum.log
