include tools/checks.mk

CHECKS_DIR := build/checks

# the stage whose layout the checks read: place, cts or route
CHECK_STAGE ?= place
CHECK_LAYOUT := $(CHECKS_DIR)/$(CHECK_STAGE)

SLVT_DEF ?= $(CHECK_LAYOUT)/chz.def
SPARE_DEF ?= $(CHECK_LAYOUT)/chz.def
SCAN_NETLIST ?= $(CHECK_LAYOUT)/chz.v
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan_$(CHECK_STAGE)
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_RTL_DIR ?= $(CHECKS_DIR)/four_state_rtl
FOUR_STATE_NETLIST ?= $(CHECKS_DIR)/synth/chz.v
FOUR_STATE_NETLIST_DIR ?= $(CHECKS_DIR)/four_state_netlist
LANE_LOAD_RTL ?= $(RTL_FILES)
LANE_LOAD_DIR ?= $(CHECKS_DIR)/lane_load

CELL_MODELS := $(CHECKS_DIR)/models/cells.v
MEMORY_MODELS := $(sort $(wildcard sim/fakeram7_*.sv))

.PHONY: checks checks-faults slvt-share spare-cells scan-shift four-state four-state-rtl four-state-netlist lane-load
.NOTPARALLEL: checks checks-faults

checks: slvt-share spare-cells scan-shift four-state lane-load

four-state: four-state-rtl four-state-netlist

# run-time copies of the flow's results, since the flow may be rebuilt meanwhile
$(CHECKS_DIR)/place/chz.odb: $(FLOW_RESULTS)/3_place.odb
$(CHECKS_DIR)/cts/chz.odb: $(FLOW_RESULTS)/4_cts.odb
$(CHECKS_DIR)/route/chz.odb: $(FLOW_RESULTS)/6_final.odb

# placement writes the chain order long before its database, so a newer chain order means a
# flow that is running and a database that does not match it.
$(CHECKS_DIR)/%/chz.odb:
	@mkdir -p $(@D)
	@if [ ! $(FLOW_RESULTS)/scan_chains.txt -ot $^ ]; then \
		echo "the chain order is newer than $^: the flow is being rebuilt"; exit 1; \
	fi
	cp $(FLOW_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	cp $^ $@

$(CHECKS_DIR)/%/scan_chains.txt: $(CHECKS_DIR)/%/chz.odb ;

$(CHECKS_DIR)/%/chz.def: $(CHECKS_DIR)/%/chz.odb
	$(call PNR_DEF,$<,$@) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(CHECKS_DIR)/%/chz.v: $(CHECKS_DIR)/%/chz.odb
	$(call PNR_NETLIST,$<,$@) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(CHECKS_DIR)/synth/chz.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# the kit's cell models in every threshold flavor
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# SLVT share of the standard cells
slvt-share: $(SLVT_DEF) FORCE
	@python3 scripts/slvt_share.py --def $(SLVT_DEF) $(addprefix --lef ,$(FLOW_LEFS))

# spare groups complete, placed and tied off
spare-cells: $(SPARE_DEF) FORCE
	@python3 scripts/spare_cells.py --def $(SPARE_DEF) $(addprefix --lef ,$(FLOW_LEFS))

# scan shift through every chain
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) FORCE
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py plusargs --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/chains.f
	@printf '%s\n' $(CHECK_NETLIST_OPTIONS) $(SCAN_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) \
		tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call CHECK_SIMULATE,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log,-f $(SCAN_DIR)/chains.f); \
	python3 scripts/scan_shift.py judge --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--log $(SCAN_DIR)/sim.log --status $$?

# four-state simulation from reset, RTL and synthesized netlist
four-state-rtl: $(FOUR_STATE_RTL) FORCE
	@mkdir -p $(FOUR_STATE_RTL_DIR)
	@printf '%s\n' --timescale $(or $(BENCH_TIMESCALE),1ns/1ps) $(FOUR_STATE_RTL) $(SIM_MODELS) tests/four_state_tb.sv \
		> $(FOUR_STATE_RTL_DIR)/files.f
	@$(call CHECK_SIMULATE,$(FOUR_STATE_RTL_DIR)/files.f,four_state_tb,$(FOUR_STATE_RTL_DIR)/sim.log); \
	python3 scripts/four_state.py --log $(FOUR_STATE_RTL_DIR)/sim.log \
		--design "RTL in $(dir $(firstword $(FOUR_STATE_RTL)))" --status $$?

four-state-netlist: $(FOUR_STATE_NETLIST) $(CELL_MODELS) FORCE
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@printf '%s\n' $(CHECK_NETLIST_OPTIONS) $(FOUR_STATE_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) \
		tests/four_state_tb.sv > $(FOUR_STATE_NETLIST_DIR)/files.f
	@$(call CHECK_SIMULATE,$(FOUR_STATE_NETLIST_DIR)/files.f,four_state_tb,$(FOUR_STATE_NETLIST_DIR)/sim.log); \
	python3 scripts/four_state.py --log $(FOUR_STATE_NETLIST_DIR)/sim.log \
		--design "netlist $(FOUR_STATE_NETLIST)" --status $$?

# lane load over the workload run of the testbench
lane-load: $(LANE_LOAD_RTL) $(BENCH_FILES) FORCE
	@mkdir -p $(LANE_LOAD_DIR)
	@printf '%s\n' --timescale $(or $(BENCH_TIMESCALE),1ns/1ps) $(LANE_LOAD_RTL) $(SIM_MODELS) $(BENCH_FILES) \
		tests/lane_load_tb.sv > $(LANE_LOAD_DIR)/files.f
	@$(call CHECK_SIMULATE,$(LANE_LOAD_DIR)/files.f,lane_load_tb,$(LANE_LOAD_DIR)/sim.log,+test=workload); \
	python3 scripts/lane_load.py --log $(LANE_LOAD_DIR)/sim.log --status $$?

# bad inputs: each check must fail on its own, on the planted fault
FAULTS_DIR := $(CHECKS_DIR)/faults
LAYOUT_FAULTS := $(FAULTS_DIR)/$(CHECK_STAGE)

# $(call expect_failure,name,make arguments,pattern of the line that names the fault)
define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@if $(MAKE) --no-print-directory $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
		cat $(FAULTS_DIR)/$(1).log; echo "fault $(1): the check passed on a bad input FAIL"; exit 1; \
	elif ! grep -Eq '$(3)' $(FAULTS_DIR)/$(1).log; then \
		cat $(FAULTS_DIR)/$(1).log; echo "fault $(1): the check failed, but not on the planted fault FAIL"; exit 1; \
	fi
	@grep -E '$(3)|(PASS|FAIL)$$' $(FAULTS_DIR)/$(1).log | sed 's/^/fault $(1): /'
endef

scan_fault = SCAN_NETLIST=$(LAYOUT_FAULTS)/$(1)/chz.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(LAYOUT_FAULTS)/$(1)
patched_rtl = "$(addprefix $(FAULTS_DIR)/$(1)/src/,$(RTL_FILES))"
four_state_fault = four-state-rtl FOUR_STATE_RTL=$(call patched_rtl,four_state_valid_reset) \
	FOUR_STATE_RTL_DIR=$(FAULTS_DIR)/four_state_valid_reset/run
lane_load_fault = lane-load LANE_LOAD_RTL=$(call patched_rtl,lane_load_idle_pair) \
	LANE_LOAD_DIR=$(FAULTS_DIR)/lane_load_idle_pair/run

# bad inputs from the layout under check
$(LAYOUT_FAULTS)/slvt/chz.def: $(SLVT_DEF) tests/faults/slvt_swap.py
	python3 tests/faults/slvt_swap.py --def $< --out $@

$(LAYOUT_FAULTS)/spare_used/chz.def: $(SPARE_DEF) tests/faults/spare_use.py
	python3 tests/faults/spare_use.py --def $< --out $@

$(LAYOUT_FAULTS)/scan_open/chz.v: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/faults/break_chain.py
	python3 tests/faults/break_chain.py --netlist $< --chains $(word 2,$^) --chain 7 --position 40 --mode open --out $@

$(LAYOUT_FAULTS)/scan_skip/chz.v: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/faults/break_chain.py
	python3 tests/faults/break_chain.py --netlist $< --chains $(word 2,$^) --chain 15 --position 40 --mode skip --out $@

# patched copies of the RTL
$(FAULTS_DIR)/%/patched: tests/faults/%.patch $(RTL_FILES)
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	cp -r rtl $(@D)/src/
	patch -s -d $(@D)/src -p1 < $<
	touch $@

.PHONY: fault-slvt fault-spare fault-scan-open fault-scan-skip fault-four-state fault-lane-load

checks-faults: fault-slvt fault-spare fault-scan-open fault-scan-skip fault-four-state fault-lane-load

fault-slvt: $(LAYOUT_FAULTS)/slvt/chz.def
	$(call expect_failure,slvt,slvt-share SLVT_DEF=$<,^slvt_share [0-9.]+% of .* FAIL$$)

fault-spare: $(LAYOUT_FAULTS)/spare_used/chz.def
	$(call expect_failure,spare,spare-cells SPARE_DEF=$<,^spare_cells read .*(drives|is on .*, not on the group).* FAIL$$)

fault-scan-open: $(LAYOUT_FAULTS)/scan_open/chz.v
	$(call expect_failure,scan_open,scan-shift $(call scan_fault,scan_open),^scan_shift: chain 7 on clk_dsp)

fault-scan-skip: $(LAYOUT_FAULTS)/scan_skip/chz.v
	$(call expect_failure,scan_skip,scan-shift $(call scan_fault,scan_skip),^scan_shift: chain 15 on clk_cfg)

fault-four-state: $(FAULTS_DIR)/four_state_valid_reset/patched
	$(call expect_failure,four_state,$(four_state_fault),^four_state: ofdm_out_valid unknown)

fault-lane-load: $(FAULTS_DIR)/lane_load_idle_pair/patched
	$(call expect_failure,lane_load,$(lane_load_fault),^lane_load: [-+][0-9.]+% from the expected load)
