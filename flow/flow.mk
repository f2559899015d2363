THREADS ?= 6
ABC_DELAY ?= 600
GHASH_DIGIT ?=
BUILD_ROOT ?= build
FLOW_DIR := $(CURDIR)/flow
RTL_FILES ?= $(filter-out rtl/common/clock_gate.sv rtl/common/clock_mux.sv,$(sort $(shell find rtl -name '*.sv')))
OPENROAD = timeout 3600 openroad -no_init -exit -threads $(THREADS)

flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) OUTPUT_DIR=$(BUILD_ROOT)/$(1) FLOW_DIR=$(FLOW_DIR) \
	THREADS=$(THREADS) ABC_DELAY=$(ABC_DELAY) GHASH_DIGIT=$(GHASH_DIGIT) TMPDIR=/tmp

.PHONY: check-floorplan-fails abstract-egress_port
.PRECIOUS: $(BUILD_ROOT)/%/synth.v $(BUILD_ROOT)/%/floorplan.odb $(BUILD_ROOT)/%/placed.odb $(BUILD_ROOT)/%/global_route.odb

synth-%: $(BUILD_ROOT)/%/synth.v ;
floorplan-%: $(BUILD_ROOT)/%/floorplan.odb ;
place-%: $(BUILD_ROOT)/%/placed.odb ;
route-%: $(BUILD_ROOT)/%/global_route.odb ;

# each level rebuilds on its own sources: the partition never reads the top's RTL
LEVEL_RTL_egress_port = $(filter-out rtl/top/%,$(RTL_FILES))
LEVEL_RTL_banteng = $(RTL_FILES)

.SECONDEXPANSION:
$(BUILD_ROOT)/%/synth.v: $$(LEVEL_RTL_$$*) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/kit.tcl flow/%/setup.tcl
	mkdir -p $(@D)
	$(call flow_env,$*) RTL_FILES="$(RTL_FILES)" timeout 3600 yosys -c flow/lib/synth.tcl \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'cells$$|Chip area' $(@D)/synth_stat.rpt

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl flow/lib/scan.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/floorplan.log flow/$*/floorplan.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/floorplan.log; exit 1)

# the shift mode builds the scan enable tree and is checked in a session of its own
$(BUILD_ROOT)/%/placed.odb: $(BUILD_ROOT)/%/floorplan.odb constraints/%.func.sdc constraints/%.shift.sdc flow/lib/place.tcl flow/lib/check_mode.tcl flow/lib/fanout_tree.tcl $$(wildcard flow/$$*/column.tcl flow/$$*/early_groups.tcl)
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/place.log flow/lib/place.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/place.log; mv -f $@ $(@D)/placed.failed.odb; exit 1)
	$(call flow_env,$*) MODE=shift $(OPENROAD) -log $(@D)/check_shift.log flow/lib/check_mode.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/check_shift.log; mv -f $@ $(@D)/placed.failed.odb; exit 1)

$(BUILD_ROOT)/%/global_route.odb: $(BUILD_ROOT)/%/placed.odb flow/lib/global_route.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/global_route.log flow/lib/global_route.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/global_route.log; exit 1)
	grep -E 'FLW-005' $(@D)/global_route.log

# partition abstract for the top: from the placed partition while the top is planned, and from the finished
# partition (PARTITION_SOURCE=final) for the top's own clock tree, routing and sign-off
PARTITION_SOURCE ?= placed
PARTITION_DB := $(BUILD_ROOT)/egress_port/$(PARTITION_SOURCE).odb
PARTITION_VIEWS := $(foreach corner,SS TT FF,$(BUILD_ROOT)/egress_port/egress_port.$(corner).lib)

abstract-egress_port: $(BUILD_ROOT)/egress_port/egress_port.lef $(PARTITION_VIEWS)

$(BUILD_ROOT)/egress_port/egress_port.lef: $(PARTITION_DB) flow/lib/abstract.tcl
	$(call flow_env,egress_port) SOURCE_DB=$< $(OPENROAD) -log $(@D)/abstract.log flow/lib/abstract.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/abstract.log; exit 1)

# one corner a session, since with several loaded every view takes the slow clock-to-output
$(BUILD_ROOT)/egress_port/egress_port.%.lib: $(PARTITION_DB) constraints/egress_port.view.sdc flow/lib/timing_view.tcl flow/lib/view_derate.tcl flow/lib/forwarded_clock.tcl \
		flow/lib/output_arcs.tcl flow/lib/input_slew_checks.tcl
	$(call flow_env,egress_port) SOURCE_DB=$< CORNER=$* $(OPENROAD) -log $(@D)/timing_view.$*.log flow/lib/timing_view.tcl > /dev/null \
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

# clock tree, then repair one corner a session: the slow corner's setup and hold, the fast corner's hold in both
# modes, the slow corner's setup and hold in shift mode (the scan enable and scan inputs, timed in no functional session),
# and the slow corner once more
cts-%: $(BUILD_ROOT)/%/cts.odb ;
.PRECIOUS: $(BUILD_ROOT)/%/cts_tree.odb $(BUILD_ROOT)/%/cts.odb

$(BUILD_ROOT)/%/cts_tree.odb: $(BUILD_ROOT)/%/placed.odb constraints/%.func.sdc flow/lib/cts.tcl flow/lib/fanout_tree.tcl $$(wildcard flow/$$*/cts_balance.tcl flow/$$*/balance_procs.tcl flow/$$*/early_*.tcl)
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/cts_tree.log flow/lib/cts.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/cts_tree.log; exit 1)

repair_step = $(call flow_env,$(1)) INPUT=$(2) STAGE=$(3) MODE=$(4) CORNER=$(5) STEPS="$(6)" \
	$(OPENROAD) -log $(BUILD_ROOT)/$(1)/$(3).log flow/lib/repair.tcl > /dev/null \
	|| (grep -E 'ERROR|FLW' $(BUILD_ROOT)/$(1)/$(3).log; exit 1)

$(BUILD_ROOT)/%/cts.odb: $(BUILD_ROOT)/%/cts_tree.odb constraints/%.func.sdc constraints/%.shift.sdc flow/lib/repair.tcl
	$(call repair_step,$*,cts_tree,repair_slow,func,SS,design setup hold)
	$(call repair_step,$*,repair_slow,repair_fast,func,FF,hold)
	$(call repair_step,$*,repair_fast,repair_shift,shift,FF,hold)
	$(call repair_step,$*,repair_shift,repair_shift_slow,shift,SS,setup hold)
	$(call repair_step,$*,repair_shift_slow,cts,func,SS,setup hold)

# global and detailed routing, fill and stream-out
groute-%: $(BUILD_ROOT)/%/groute.odb ;
droute-%: $(BUILD_ROOT)/%/routed.odb ;
final-%: $(BUILD_ROOT)/%/final.gds ;
.PRECIOUS: $(BUILD_ROOT)/%/groute.odb $(BUILD_ROOT)/%/routed.odb $(BUILD_ROOT)/%/final.odb

$(BUILD_ROOT)/%/groute.odb: $(BUILD_ROOT)/%/cts.odb flow/lib/groute.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/groute.log flow/lib/groute.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/groute.log; exit 1)

$(BUILD_ROOT)/%/routed.odb: $(BUILD_ROOT)/%/groute.odb flow/lib/droute.tcl
	$(call flow_env,$*) timeout 10800 openroad -no_init -exit -threads $(THREADS) -log $(@D)/droute.log flow/lib/droute.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/droute.log; exit 1)

$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/eco.odb flow/lib/finish.tcl
	$(call flow_env,$*) $(OPENROAD) -log $(@D)/finish.log flow/lib/finish.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(@D)/finish.log; exit 1)

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64,$(KIT_DIR)/lef/$(ram).lef)
KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_LEFS_banteng = $(BUILD_ROOT)/egress_port/egress_port.lef
BLOCK_GDS_banteng = $(BUILD_ROOT)/egress_port/final.gds

# the kit's memories have no layout and stay empty cells
$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.odb $$(BLOCK_GDS_$$*)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $(abspath $(BLOCK_LEFS_$*)) --reference-dir $(abspath $(@D)) \
		> $(@D)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' timeout 3600 klayout -zz -rd design_name=$* -rd in_def=$(@D)/final.def \
		-rd in_files="$(KIT_GDS) $(BLOCK_GDS_$*)" -rd seal_file="" -rd out_file=$(@D)/final.part.gds \
		-rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/gds.log 2>&1 \
		|| (tail -20 $(@D)/gds.log; exit 1)
	mv $(@D)/final.part.gds $@

# hand-off views of a finished level: GDS, LEF, netlist, SPEF, Liberty by corner (one corner a session), SDC by mode
HANDOFF_ROOT = $(BUILD_ROOT)/handoff
HANDOFF_VIEWS_egress_port = $(PARTITION_VIEWS)
handoff-%: $(BUILD_ROOT)/%/final.gds flow/lib/handoff.tcl flow/lib/output_arcs.tcl $$(HANDOFF_VIEWS_$$*)
	mkdir -p $(HANDOFF_ROOT)/$*
	$(if $(HANDOFF_VIEWS_$*),cp $(HANDOFF_VIEWS_$*) $(HANDOFF_VIEWS_$*:.lib=.min.lib) $(HANDOFF_ROOT)/$*/)
	cp $(BUILD_ROOT)/$*/final.gds $(HANDOFF_ROOT)/$*/$*.gds
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF_ROOT)/$*/
	for corner in SS TT FF; do \
		$(call flow_env,$*) HANDOFF_DIR=$(HANDOFF_ROOT)/$* CORNER=$$corner $(OPENROAD) -log $(HANDOFF_ROOT)/$*/handoff.$$corner.log \
			flow/lib/handoff.tcl > /dev/null || (grep -E 'ERROR|FLW' $(HANDOFF_ROOT)/$*/handoff.$$corner.log; exit 1); \
	done
	ls -l $(HANDOFF_ROOT)/$*

handoff:
	$(MAKE) PARTITION_SOURCE=final handoff-egress_port
	$(MAKE) PARTITION_SOURCE=final handoff-banteng

# Slew and hold repair on the routed database, one corner and mode a session as sign-off times them, with the slow
# corner's setup last. Each session routes its new nets globally only, and the detailed router runs once at the end.
eco-%: $(BUILD_ROOT)/%/eco.odb ;
ECO_LAST_SPLIT := banteng
.PRECIOUS: $(BUILD_ROOT)/%/eco.odb

# After the last route, cells on paths within 5 ps of setup at SS take a faster threshold voltage of the same
# footprint, with no wire changed, and hold is checked at FF in both modes (flow/lib/vt_swap.tcl): the top's run at
# 227cd76 missed setup by 6.1 ps at one endpoint after its last route.
vt_step = $(call flow_env,$(1)) INPUT=eco STAGE=$(2) MODE=$(3) CORNER=$(4) $(5) \
	$(OPENROAD) -log $(BUILD_ROOT)/$(1)/$(2).log flow/lib/vt_swap.tcl > /dev/null \
	|| (grep -E 'ERROR|FLW' $(BUILD_ROOT)/$(1)/$(2).log; exit 1)

eco_step = $(call flow_env,$(1)) INPUT=$(2) STAGE=$(3) MODE=$(4) CORNER=$(5) STEPS="$(6)" \
	$(OPENROAD) -log $(BUILD_ROOT)/$(1)/$(3).log flow/lib/eco.tcl > /dev/null \
	|| (grep -E 'ERROR|FLW' $(BUILD_ROOT)/$(1)/$(3).log; exit 1)

# Hold is repaired again at FF in both modes after the first reroute, on its extracted wires: in release 1.1
# attempt 3 the last hold session ran before it, and the top missed hold by 18.6 ps at FF behind a clock feed
# net that the reroute had left slower. The slow-net session then runs once more, since a hold buffer of those
# sessions can drive a long net: on the top's run at c37613f, one HB4 cell drove two loads 52 um away at 0.515 ns
# against 0.32 at SS. It runs at the levels listed in ECO_LAST_SPLIT, on signal nets, as does the threshold swap
# below; the partition's sign-off passes without them.
# The last route then takes the new cells.
# The top's clock skew is trimmed first, on its extracted wires (flow/banteng/clock_trim.tcl).
eco_first = $(if $(wildcard flow/$(1)/clock_trim.tcl),eco_clock,routed)

$(BUILD_ROOT)/%/eco.odb: $(BUILD_ROOT)/%/routed.odb constraints/%.func.sdc constraints/%.shift.sdc flow/lib/eco.tcl flow/lib/vt_swap.tcl \
		$$(wildcard flow/$$*/clock_trim.tcl flow/$$*/balance_procs.tcl)
	$(if $(wildcard flow/$*/clock_trim.tcl),$(call eco_step,$*,routed,eco_clock,func,SS,clock))
	$(call eco_step,$*,$(call eco_first,$*),eco_slow,func,SS,design hold)
	$(call eco_step,$*,eco_slow,eco_fast,func,FF,design hold)
	$(call eco_step,$*,eco_fast,eco_shift,shift,FF,hold)
	$(call eco_step,$*,eco_shift,eco_shift_slow,shift,SS,hold)
	$(call eco_step,$*,eco_shift_slow,eco_typical,func,TT,hold)
	$(call eco_step,$*,eco_typical,eco_shift_typical,shift,TT,hold)
	$(call eco_step,$*,eco_shift_typical,eco_last,func,SS,design setup hold)
	$(call eco_step,$*,eco_last,eco_route,,SS,route)
	$(call eco_step,$*,eco_route,eco_split,func,SS,split)
	$(call eco_step,$*,eco_split,eco_hold,func,FF,hold)
	$(call eco_step,$*,eco_hold,eco_hold_shift,shift,FF,hold)
	$(if $(filter $*,$(ECO_LAST_SPLIT)),$(call eco_step,$*,eco_hold_shift,eco_split_last,func,SS,split_signal))
	$(call eco_step,$*,$(if $(filter $*,$(ECO_LAST_SPLIT)),eco_split_last,eco_hold_shift),eco,,SS,route)
	$(if $(filter $*,$(ECO_LAST_SPLIT)),$(call vt_step,$*,eco_vt,func,SS,OUTPUT_DB=eco))
	$(if $(filter $*,$(ECO_LAST_SPLIT)),$(OPENROAD) -log $(@D)/eco_vt_apply.log $(@D)/eco_vt.apply.tcl > /dev/null)
	$(if $(filter $*,$(ECO_LAST_SPLIT)),$(call vt_step,$*,eco_vt_hold,func,FF,CHECK=hold))
	$(if $(filter $*,$(ECO_LAST_SPLIT)),$(call vt_step,$*,eco_vt_hold_shift,shift,FF,CHECK=hold))
	grep FLW-0073 $(@D)/eco.log
