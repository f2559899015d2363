CENSUS_OUT ?= $(BUILD_ROOT)/reports/census
CENSUS_THREADS ?= 4
CENSUS_SESSIONS := func.SS func.FF func.TT shift.SS shift.FF shift.TT
CENSUS_OPENROAD = timeout 3600 openroad -no_init -exit -threads $(CENSUS_THREADS)

census_env = LEVEL=$(1) BUILD_DIR=$(2) FLOW_DIR=$(CURDIR)/flow THREADS=$(CENSUS_THREADS) MODE=$(3) CORNER=$(4) \
	CENSUS=$(5) TMPDIR=/tmp
census_level = $(patsubst %/,%,$(dir $*))
census_files = $(foreach session,$(CENSUS_SESSIONS),$(CENSUS_OUT)/$(1)/$(session).tsv)
CENSUS_FILES := $(call census_files,egress_port) $(call census_files,banteng)

.PHONY: hold-census hold-census-fails $(CENSUS_FILES)

hold-census: $(CENSUS_OUT)/egress_port.rpt $(CENSUS_OUT)/banteng.rpt
	grep -h '^HOLD CENSUS' $^

# Hold buffers by inserting stage, and their classes timed at that stage's corner and mode with the sign-off
# parasitics, one session a corner and mode. The sessions read the build folder and never write into it, and
# they run on every call, because the build folder's databases are no prerequisites here.
$(CENSUS_FILES): $(CENSUS_OUT)/%.tsv: scripts/hold_census.tcl
	mkdir -p $(@D)
	$(call census_env,$(census_level),$(BUILD_ROOT)/$(census_level),$(basename $(notdir $*)),$(subst .,,$(suffix $*)),$@) \
		$(CENSUS_OPENROAD) -log $(CENSUS_OUT)/$*.log scripts/hold_census.tcl > /dev/null \
		|| (grep -E 'ERROR|FLW' $(CENSUS_OUT)/$*.log; exit 1)

$(CENSUS_OUT)/egress_port.rpt: $(call census_files,egress_port) scripts/hold_census.py
$(CENSUS_OUT)/banteng.rpt: $(call census_files,banteng) scripts/hold_census.py
$(CENSUS_OUT)/%.rpt:
	timeout 300 python3 scripts/hold_census.py --level $* --build $(BUILD_ROOT)/$* --report $@ $(filter %.tsv,$^)

# a build folder without one repair stage's database, and one whose every stage is the placed database,
# must both stop the census
CENSUS_CASES := $(CENSUS_OUT)/cases

hold-census-fails:
	rm -rf $(CENSUS_CASES)
	mkdir -p $(CENSUS_CASES)/missing/egress_port $(CENSUS_CASES)/unrepaired/egress_port
	for file in $(abspath $(BUILD_ROOT))/egress_port/*.odb; do \
		ln -s $$file $(CENSUS_CASES)/missing/egress_port/; \
		ln -s $(abspath $(BUILD_ROOT))/egress_port/placed.odb $(CENSUS_CASES)/unrepaired/egress_port/$$(basename $$file); \
	done
	rm $(CENSUS_CASES)/missing/egress_port/repair_fast.odb
	! $(call census_env,egress_port,$(CENSUS_CASES)/missing/egress_port,func,FF,$(CENSUS_CASES)/missing.tsv) \
		$(CENSUS_OPENROAD) -log $(CENSUS_CASES)/missing.log scripts/hold_census.tcl > /dev/null
	grep 'FLW-0080.*repair_fast.odb does not exist' $(CENSUS_CASES)/missing.log
	! $(call census_env,egress_port,$(CENSUS_CASES)/unrepaired/egress_port,func,FF,$(CENSUS_CASES)/unrepaired.tsv) \
		$(CENSUS_OPENROAD) -log $(CENSUS_CASES)/unrepaired.log scripts/hold_census.tcl > /dev/null
	grep 'FLW-0081.*no hold buffer' $(CENSUS_CASES)/unrepaired.log
	test ! -e $(CENSUS_CASES)/missing.tsv -a ! -e $(CENSUS_CASES)/unrepaired.tsv
