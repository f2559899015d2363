# Read-back of the hand-off views: both abstracts in OpenROAD, and the top's Liberty models in OpenSTA against the
# flat design at every port, one corner a session. The flat design is each level's final netlist and parasitics
# where its signoff run writes them (FLAT_* and flat_env of flow/signoff_reports.mk).
HANDOFF_CHECK := $(HANDOFF_ROOT)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_STA := timeout 3600 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ABSTRACT_VIEWS := $(foreach level,banteng egress_port,$(HANDOFF_ROOT)/$(level)/$(level).lef $(HANDOFF_ROOT)/$(level)/$(level).v)

.PHONY: handoff-final handoff-check handoff-check-fails

# The hand-off views from finished databases as they stand: make takes each level's final layout and the
# partition's views as old, so nothing before them is rebuilt. Make would delete the top's layout afterwards as
# an intermediate file.
.PRECIOUS: $(BUILD_ROOT)/%/final.gds $(HANDOFF_CHECK)/%.flat.txt

handoff-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_SOURCE=final -o $(BUILD_ROOT)/egress_port/final.gds \
		$(foreach corner,SS TT FF,-o $(BUILD_ROOT)/egress_port/egress_port.$(corner).lib) handoff-egress_port
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_SOURCE=final -o $(BUILD_ROOT)/banteng/final.gds handoff-banteng

# A missing view is left to the scripts, which report it and fail.
$(HANDOFF_CHECK)/abstract.rpt: scripts/handoff_abstract.tcl scripts/handoff_ports.tcl $(wildcard $(HANDOFF_ABSTRACT_VIEWS))
	mkdir -p $(@D)
	HANDOFF_ROOT=$(HANDOFF_ROOT) REPORT=$@.part timeout 600 openroad -no_init -no_splash -exit -threads 1 \
		-log $(@D)/abstract.log scripts/handoff_abstract.tcl > /dev/null || (tail -5 $(@D)/abstract.log; exit 1)
	mv $@.part $@

$(HANDOFF_CHECK)/%.flat.txt: scripts/handoff_flat.tcl scripts/handoff_ports.tcl scripts/flat_design.tcl \
		$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
	mkdir -p $(@D)
	$(call flat_env,$*) CORNER=$* FIGURES=$@.part $(HANDOFF_STA) scripts/handoff_flat.tcl > $(@D)/$*.flat.log 2>&1 \
		|| (tail -5 $(@D)/$*.flat.log; exit 1)
	mv $@.part $@

# the report carries the verdict, so a failing check still writes it and the rule goes on
$(HANDOFF_CHECK)/%.rpt: $(HANDOFF_CHECK)/%.flat.txt $(HANDOFF_CHECK)/abstract.rpt scripts/handoff_check.tcl \
		scripts/handoff_ports.tcl $$(wildcard $(HANDOFF_ROOT)/banteng/banteng.$$*.lib $(HANDOFF_ROOT)/banteng/banteng.$$*.min.lib \
		$(HANDOFF_ROOT)/banteng/banteng.v)
	rm -f $@
	CORNER=$* HANDOFF_DIR=$(HANDOFF_ROOT)/banteng REPORT_DIR=$(@D) FLAT_FIGURES=$< ABSTRACT_REPORT=$(@D)/abstract.rpt \
		$(HANDOFF_STA) scripts/handoff_check.tcl > $(@D)/$*.log 2>&1 || true
	test -s $@ || (tail -5 $(@D)/$*.log; exit 1)

handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner).rpt)
	cat $(HANDOFF_CHECK)/abstract.rpt
	status=0; \
	for report in $^; do \
		cat $$report; echo; \
		[ "$$(tail -1 $$report)" = "HANDOFF-CHECK PASS" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF-CHECK PASS"; else echo "HANDOFF-CHECK FAIL"; fi; \
	exit $$status

# The check must reject the slow model with the fab_tready arc 10% slow (about 75 ps at its load), the slow model
# with the tx2_tvalid arc 10% fast (kinder than flat timing even with its reconvergence credit), and the top's
# abstract with the reg_irq pin renamed.
HANDOFF_CASES := $(HANDOFF_CHECK)/cases

handoff-check-fails: $(HANDOFF_CHECK)/SS.flat.txt $(HANDOFF_CHECK)/abstract.rpt
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)/arc $(HANDOFF_CASES)/kinder $(HANDOFF_CASES)/pin/banteng $(HANDOFF_CASES)/pin/egress_port
	tclsh scripts/handoff_scale_arc.tcl $(HANDOFF_ROOT)/banteng/banteng.SS.lib $(HANDOFF_CASES)/arc/banteng.SS.lib fab_tready 1.1
	! CORNER=SS HANDOFF_DIR=$(HANDOFF_ROOT)/banteng MODEL=$(HANDOFF_CASES)/arc/banteng.SS.lib REPORT_DIR=$(HANDOFF_CASES)/arc \
		FLAT_FIGURES=$(HANDOFF_CHECK)/SS.flat.txt ABSTRACT_REPORT=$(HANDOFF_CHECK)/abstract.rpt \
		$(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CASES)/arc/SS.log 2>&1
	grep -E '^fab_tready +output_max .*MISS$$' $(HANDOFF_CASES)/arc/SS.ports.rpt
	tail -1 $(HANDOFF_CASES)/arc/SS.rpt | grep -x 'HANDOFF-CHECK FAIL'
	tclsh scripts/handoff_scale_arc.tcl $(HANDOFF_ROOT)/banteng/banteng.SS.lib $(HANDOFF_CASES)/kinder/banteng.SS.lib tx2_tvalid 0.9
	! CORNER=SS HANDOFF_DIR=$(HANDOFF_ROOT)/banteng MODEL=$(HANDOFF_CASES)/kinder/banteng.SS.lib REPORT_DIR=$(HANDOFF_CASES)/kinder \
		FLAT_FIGURES=$(HANDOFF_CHECK)/SS.flat.txt ABSTRACT_REPORT=$(HANDOFF_CHECK)/abstract.rpt \
		$(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CASES)/kinder/SS.log 2>&1
	grep -E '^tx2_tvalid +output_max .*KINDER$$' $(HANDOFF_CASES)/kinder/SS.ports.rpt
	tail -1 $(HANDOFF_CASES)/kinder/SS.rpt | grep -x 'HANDOFF-CHECK FAIL'
	sed -e 's/^\(  *\)PIN reg_irq$$/\1PIN reg_irq_renamed/' -e 's/^\(  *\)END reg_irq$$/\1END reg_irq_renamed/' \
		$(HANDOFF_ROOT)/banteng/banteng.lef > $(HANDOFF_CASES)/pin/banteng/banteng.lef
	ln -sf $(abspath $(HANDOFF_ROOT))/banteng/banteng.v $(HANDOFF_CASES)/pin/banteng/banteng.v
	ln -sf $(abspath $(HANDOFF_ROOT))/egress_port/egress_port.lef $(abspath $(HANDOFF_ROOT))/egress_port/egress_port.v \
		$(HANDOFF_CASES)/pin/egress_port/
	HANDOFF_ROOT=$(HANDOFF_CASES)/pin REPORT=$(HANDOFF_CASES)/pin/abstract.rpt timeout 600 openroad -no_init -no_splash \
		-exit -threads 1 -log $(HANDOFF_CASES)/pin/abstract.log scripts/handoff_abstract.tcl > /dev/null
	grep -x 'MISS banteng: netlist port reg_irq has no abstract pin' $(HANDOFF_CASES)/pin/abstract.rpt
	tail -1 $(HANDOFF_CASES)/pin/abstract.rpt | grep -x 'ABSTRACT FAIL'
	! CORNER=SS HANDOFF_DIR=$(HANDOFF_ROOT)/banteng REPORT_DIR=$(HANDOFF_CASES)/pin FLAT_FIGURES=$(HANDOFF_CHECK)/SS.flat.txt \
		ABSTRACT_REPORT=$(HANDOFF_CASES)/pin/abstract.rpt $(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_CASES)/pin/SS.log 2>&1
	tail -1 $(HANDOFF_CASES)/pin/SS.rpt | grep -x 'HANDOFF-CHECK FAIL'
