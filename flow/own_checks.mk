SIM_ROOT := $(BUILD_ROOT)/simchecks
SIM_PYTHON := $(or $(PYTHON_EXE),python3)
SIM_CELLS := $(SIM_ROOT)/cells.v
SIM_LIBERTY_LIST := $(SIM_ROOT)/cell_libraries.txt
SIM_MODELS = $(SIM_CELLS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v tb/cells/ICGx1_ASAP7_75t_R.v \
	$(sort $(wildcard rtl/macros/*.sv))
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the netlist compiles in half the time at -O0, and a shift run takes well under a second
SIM_VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(SIM_CELLS): scripts/cell_models.tcl flow/lib/kit.tcl scripts/inline_flop_inputs.py
	mkdir -p $(@D)
	CELL_MODELS=$@.raw CELL_LIBRARIES=$(SIM_LIBERTY_LIST) TMPDIR=/tmp timeout 600 yosys -q -c scripts/cell_models.tcl \
		> $(SIM_ROOT)/cell_models.log 2>&1 || (tail -20 $(SIM_ROOT)/cell_models.log; exit 1)
	python3 scripts/inline_flop_inputs.py $@.raw $@ >> $(SIM_ROOT)/cell_models.log
	rm $@.raw

$(SIM_LIBERTY_LIST): $(SIM_CELLS) ;

# scan shift through every chain of a level's netlist
SHIFT_CLOCKS_egress_port := clk_1g
SHIFT_CLOCKS_banteng := clk_1g clk_reg
SHIFT_BLOCKS_banteng = $(or $(SCAN_BLOCK_NETLIST),$(BUILD_ROOT)/egress_port/placed.v)
shift_netlist = $(or $(SCAN_NETLIST),$(BUILD_ROOT)/$*/placed.v)
shift_chains = $(or $(SCAN_CHAINS),$(BUILD_ROOT)/$*/scan_chains.tsv)
shift_out = $(or $(SCAN_OUT),$(SIM_ROOT)/$*/scan_shift)

scan-shift-%: $(SIM_CELLS) $(SIM_LIBERTY_LIST)
	rm -rf $(shift_out)
	mkdir -p $(shift_out)
	timeout 600 $(SIM_PYTHON) scripts/scan_shift_bench.py --netlist $(shift_netlist) --chains $(shift_chains) \
		--setup flow/$*/setup.tcl --liberty-list $(SIM_LIBERTY_LIST) $(addprefix --block-netlist ,$(SHIFT_BLOCKS_$*)) \
		$(addprefix --clock ,$(SHIFT_CLOCKS_$*)) --out $(shift_out) > $(shift_out)/trace.log 2>&1 \
		|| (tail -20 $(shift_out)/trace.log; exit 1)
	timeout 1800 $(SIM_VERILATOR) --top-module scan_shift_tb --Mdir $(shift_out)/obj $(SIM_MODELS) $(shift_netlist) \
		$(shift_out)/blocks.v $(shift_out)/scan_shift_tb.sv > $(shift_out)/build.log 2>&1 \
		|| (tail -30 $(shift_out)/build.log; exit 1)
	timeout 600 $(shift_out)/obj/Vscan_shift_tb > $(shift_out)/sim.log 2>&1 || (tail -20 $(shift_out)/sim.log; exit 1)
	grep -E '^(MISS|CHAIN TRACE)' $(shift_out)/chains.rpt
	grep -E '^(chain|SCAN SHIFT)' $(shift_out)/sim.log
	grep -q '^CHAIN TRACE PASS' $(shift_out)/chains.rpt
	grep -q '^SCAN SHIFT PASS' $(shift_out)/sim.log

# the check must reject a netlist in which one flop of chain 3 is bypassed
LINK_CASE = $(SIM_ROOT)/$*/cases/link_broken

scan-shift-fails-%: $(SIM_CELLS)
	mkdir -p $(dir $(LINK_CASE))
	timeout 600 $(SIM_PYTHON) tests/cases/scan_link_broken.py $(shift_netlist) $(shift_chains) $(LINK_CASE).v 3
	! $(SIM_MAKE) scan-shift-$* SCAN_NETLIST=$(LINK_CASE).v SCAN_OUT=$(LINK_CASE)
	grep -q '^MISS chain 3 position' $(LINK_CASE)/chains.rpt
	grep -q '^chain 3 .* mismatches [1-9]' $(LINK_CASE)/sim.log
	grep -q '^SCAN SHIFT FAIL: 1 of' $(LINK_CASE)/sim.log

# four-state reset on a level's gate netlist; at the top the partitions run on their own gate netlist
FOUR_STATE_BLOCKS_banteng = $(or $(FOUR_STATE_BLOCK_NETLIST),$(BUILD_ROOT)/egress_port/synth.v)
reset_netlist = $(or $(FOUR_STATE_NETLIST),$(BUILD_ROOT)/$*/synth.v)
reset_out = $(or $(FOUR_STATE_OUT),$(SIM_ROOT)/$*/four_state)

four-state-%: $(SIM_CELLS)
	rm -rf $(reset_out)
	mkdir -p $(reset_out)
	timeout 1200 iverilog -g2012 -s $*_reset_tb -o $(reset_out)/sim.vvp $(SIM_MODELS) $(FOUR_STATE_BLOCKS_$*) \
		$(reset_netlist) tb/gate/$*_reset_tb.sv > $(reset_out)/build.log 2>&1 || (tail -30 $(reset_out)/build.log; exit 1)
	timeout 1200 vvp -n $(reset_out)/sim.vvp > $(reset_out)/sim.log 2>&1 || (tail -20 $(reset_out)/sim.log; exit 1)
	sed -n '/^output/,/^FOUR STATE/p' $(reset_out)/sim.log
	grep -q '^FOUR STATE PASS' $(reset_out)/sim.log

# the check must reject the same netlist with the reset cut from one control register
RESET_CASE_REGISTER_egress_port := u_transmit.u_scheduler.load_beat
RESET_CASE_REGISTER_banteng := u_register_unit.u_reg_block.reg_err
RESET_CASE = $(SIM_ROOT)/$*/cases/reset_removed

four-state-fails-%: $(SIM_CELLS) $(SIM_LIBERTY_LIST)
	mkdir -p $(dir $(RESET_CASE))
	timeout 600 $(SIM_PYTHON) tests/cases/reset_removed.py $(reset_netlist) $(SIM_LIBERTY_LIST) \
		$(RESET_CASE_REGISTER_$*) $(RESET_CASE).v
	! $(SIM_MAKE) four-state-$* FOUR_STATE_NETLIST=$(RESET_CASE).v FOUR_STATE_OUT=$(RESET_CASE)
	grep -q '^FOUR STATE FAIL' $(RESET_CASE)/sim.log
