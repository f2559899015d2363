THREADS ?= 6
ABC_DELAY ?= 600
GHASH_DIGIT ?=
BUILD_ROOT ?= build
FLOW_DIR := $(CURDIR)/flow
RTL_FILES ?= $(filter-out rtl/common/clock_gate.sv rtl/common/clock_mux.sv,$(sort $(shell find rtl -name '*.sv')))
OPENROAD := timeout 3600 openroad -no_init -exit -threads $(THREADS)

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) OUTPUT_DIR=$(BUILD_ROOT)/$(1) FLOW_DIR=$(FLOW_DIR) \
	THREADS=$(THREADS) ABC_DELAY=$(ABC_DELAY) GHASH_DIGIT=$(GHASH_DIGIT) TMPDIR=/tmp

.PHONY: check-floorplan-fails abstract-egress_port
.PRECIOUS: $(BUILD_ROOT)/%/synth.v $(BUILD_ROOT)/%/floorplan.odb $(BUILD_ROOT)/%/placed.odb $(BUILD_ROOT)/%/global_route.odb

synth-%: $(BUILD_ROOT)/%/synth.v ;
floorplan-%: $(BUILD_ROOT)/%/floorplan.odb ;
place-%: $(BUILD_ROOT)/%/placed.odb ;
route-%: $(BUILD_ROOT)/%/global_route.odb ;

$(BUILD_ROOT)/%/synth.v: $(RTL_FILES) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/kit.tcl flow/%/setup.tcl
	mkdir -p $(@D)
	$(call flow_env,$*) RTL_FILES="$(RTL_FILES)" timeout 3600 yosys -c flow/lib/synth.tcl \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'cells$$|Chip area' $(@D)/synth_stat.rpt

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl flow/lib/scan.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/floorplan.log flow/$*/floorplan.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/floorplan.log; exit 1)

# the shift mode builds the scan enable tree and is checked in a session of its own
$(BUILD_ROOT)/%/placed.odb: $(BUILD_ROOT)/%/floorplan.odb constraints/%.func.sdc constraints/%.shift.sdc flow/lib/place.tcl flow/lib/check_mode.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/place.log flow/lib/place.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/place.log; mv -f $@ $(@D)/placed.failed.odb; exit 1)
	$(call flow_env,$*) MODE=shift $(OPENROAD) -log $(@D)/check_shift.log flow/lib/check_mode.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/check_shift.log; mv -f $@ $(@D)/placed.failed.odb; exit 1)

$(BUILD_ROOT)/%/global_route.odb: $(BUILD_ROOT)/%/placed.odb flow/lib/global_route.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/global_route.log flow/lib/global_route.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/global_route.log; exit 1)
	grep -E 'FLW-005' $(@D)/global_route.log

# partition abstract for the top
PARTITION_VIEWS := $(foreach corner,SS TT FF,$(BUILD_ROOT)/egress_port/egress_port.$(corner).lib)

abstract-egress_port: $(BUILD_ROOT)/egress_port/egress_port.lef $(PARTITION_VIEWS)

$(BUILD_ROOT)/egress_port/egress_port.lef: $(BUILD_ROOT)/egress_port/placed.odb flow/lib/abstract.tcl
	$(call flow_env,egress_port) $(OPENROAD) -log $(@D)/abstract.log flow/lib/abstract.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/abstract.log; exit 1)

# one corner a session, since with several loaded every view takes the slow clock-to-output
$(BUILD_ROOT)/egress_port/egress_port.%.lib: $(BUILD_ROOT)/egress_port/placed.odb constraints/egress_port.view.sdc flow/lib/timing_view.tcl
	$(call flow_env,egress_port) CORNER=$* $(OPENROAD) -log $(@D)/timing_view.$*.log flow/lib/timing_view.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/timing_view.$*.log; exit 1)

$(BUILD_ROOT)/banteng/floorplan.odb: $(BUILD_ROOT)/egress_port/egress_port.lef $(PARTITION_VIEWS)

check-floorplan-%: $(BUILD_ROOT)/%/placed.odb
	$(call flow_env,$*) timeout 600 openroad -no_init -exit -no_splash -log $(BUILD_ROOT)/$*/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null || (grep -E 'MISS|FAILED' $(BUILD_ROOT)/$*/check_floorplan.log; exit 1)
	grep -E 'utilization|chains|PASSED' $(BUILD_ROOT)/$*/check_floorplan.log

# the check must reject a placed partition with a turned bank, a pin on the wrong edge and a broken chain
check-floorplan-fails: $(BUILD_ROOT)/egress_port/placed.odb
	mkdir -p $(BUILD_ROOT)/cases
	$(call flow_env,egress_port) DATABASE=$(BUILD_ROOT)/cases/misplaced.odb timeout 600 openroad -no_init -exit \
		-log $(BUILD_ROOT)/cases/misplaced.log tests/cases/floorplan_misplaced.tcl > /dev/null
	! $(call flow_env,egress_port) DATABASE=$(BUILD_ROOT)/cases/misplaced.odb timeout 600 openroad -no_init -exit \
		-log $(BUILD_ROOT)/cases/check_misplaced.log scripts/check_floorplan.tcl > /dev/null
	grep -q 'MISS .*must face inwards' $(BUILD_ROOT)/cases/check_misplaced.log
	grep -q 'MISS tx_tlast is on the north edge' $(BUILD_ROOT)/cases/check_misplaced.log
	grep -q 'MISS chain .* is not driven by the element before it' $(BUILD_ROOT)/cases/check_misplaced.log
	grep MISS $(BUILD_ROOT)/cases/check_misplaced.log
