include tools/checks.mk

CHECKS_DIR := build/checks

# the stage whose layout the checks read: place, cts, route, eco for the metal-only change on the
# routed layout, or cells for the change of release 1.6, which places cells on release 1.5's layout
CHECK_STAGE ?= place
CHECK_LAYOUT := $(CHECKS_DIR)/$(CHECK_STAGE)

SLVT_DEF ?= $(CHECK_LAYOUT)/chz.def
SPARE_DEF ?= $(CHECK_LAYOUT)/chz.def
# after the metal-only change a spare may be used, wired to logic on every side
SPARE_ARGS ?= $(if $(filter eco cells,$(CHECK_STAGE)),--allow-used)
SCAN_NETLIST ?= $(CHECK_LAYOUT)/chz.v
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan_$(CHECK_STAGE)
SCAN_OUT_NETLIST ?= $(CHECK_LAYOUT)/chz.v
SCAN_OUT_DIR ?= $(CHECKS_DIR)/scan_out_$(CHECK_STAGE)
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_RTL_DIR ?= $(CHECKS_DIR)/four_state_rtl
FOUR_STATE_NETLIST ?= $(CHECKS_DIR)/synth/chz.v
FOUR_STATE_NETLIST_DIR ?= $(CHECKS_DIR)/four_state_netlist
LANE_LOAD_RTL ?= $(RTL_FILES)
LANE_LOAD_DIR ?= $(CHECKS_DIR)/lane_load
CHANNEL_REGS_RTL ?= $(RTL_FILES)
CHANNEL_REGS_DIR ?= $(CHECKS_DIR)/channel_regs
# the lane count as written in the top, so that the test does not take it from the block it checks
CHANNEL_REGS_LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/chz.sv)
REPLAY_RTL ?= $(RTL_FILES)
REPLAY_DIR ?= $(CHECKS_DIR)/replay

CELL_MODELS := $(CHECKS_DIR)/models/cells.v
MEMORY_MODELS := $(sort $(wildcard sim/fake*.sv))

.PHONY: checks checks-faults slvt-share spare-cells scan-shift scan-report four-state four-state-rtl four-state-netlist lane-load views-check
.PHONY: scan-out-low
.PHONY: channel-regs fault-channel-regs replay fault-replay-credit fault-replay-queue
.NOTPARALLEL: checks checks-faults

# the hand-off views exist only for a routed layout. scan_out is held low in functional mode only from the
# metal-only change on.
checks: slvt-share spare-cells scan-shift four-state lane-load $(if $(filter route cells,$(CHECK_STAGE)),views-check) \
	$(if $(filter eco cells,$(CHECK_STAGE)),scan-out-low)

four-state: four-state-rtl four-state-netlist

# run-time copies of the flow's results, since the flow may be rebuilt meanwhile
$(CHECKS_DIR)/place/chz.odb: $(FLOW_RESULTS)/3_place.odb
$(CHECKS_DIR)/cts/chz.odb: $(FLOW_RESULTS)/4_cts.odb
$(CHECKS_DIR)/route/chz.odb: $(FLOW_RESULTS)/6_final.odb

# the metal-only change keeps the released chain order. flow/metal_eco.mk, which names its results, is read
# after this file, so this prerequisite is expanded once every makefile has been read.
.SECONDEXPANSION:
$(CHECKS_DIR)/eco/chz.odb: $$(or $$(ECO_RESULTS),ECO_RESULTS-is-not-set)/6_final.odb

# the change of release 1.6 writes its own chain order beside its results
$(CHECKS_DIR)/cells/chz.odb: $$(or $$(CELL_ECO_RESULTS),CELL_ECO_RESULTS-is-not-set)/6_final.odb
CHECK_CHAINS_FROM = $(if $(filter cells,$(1)),$(CELL_ECO_RESULTS),$(FLOW_RESULTS))/scan_chains.txt

# placement writes the chain order long before its database, so a newer chain order means a
# flow that is running and a database that does not match it.
$(CHECKS_DIR)/%/chz.odb:
	@mkdir -p $(@D)
	@if [ ! $(call CHECK_CHAINS_FROM,$*) -ot $^ ]; then \
		echo "the chain order is newer than $^: the flow is being rebuilt"; exit 1; \
	fi
	cp $(call CHECK_CHAINS_FROM,$*) $(@D)/scan_chains.txt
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
	@python3 scripts/spare_cells.py --def $(SPARE_DEF) $(addprefix --lef ,$(FLOW_LEFS)) $(SPARE_ARGS)

# scan shift through every chain
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) FORCE
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py plusargs --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/chains.f
	@printf '%s\n' $(CHECK_NETLIST_OPTIONS) $(SCAN_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) \
		tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call CHECK_SIMULATE,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log,-f $(SCAN_DIR)/chains.f); \
	python3 scripts/scan_shift.py judge --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--log $(SCAN_DIR)/sim.log --status $$?

# scan links across clock leaves and gates, and the hold buffers on them
scan-report: $(SCAN_NETLIST) $(SCAN_CHAINS) FORCE
	@python3 scripts/scan_report.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# scan_out low and known in functional mode, bit by bit, on the netlist of the layout (four-state, from
# reset). the netlist must hold the chains of the chain order, so that scan_out is their end.
scan-out-low: $(SCAN_OUT_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) FORCE
	@mkdir -p $(SCAN_OUT_DIR)
	@rm -f $(SCAN_OUT_DIR)/sim.log
	@printf '%s\n' $(CHECK_NETLIST_OPTIONS) $(SCAN_OUT_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) \
		tests/four_state_tb.sv > $(SCAN_OUT_DIR)/files.f
	@$(call CHECK_SIMULATE,$(SCAN_OUT_DIR)/files.f,four_state_tb,$(SCAN_OUT_DIR)/sim.log); \
	python3 scripts/four_state.py --log $(SCAN_OUT_DIR)/sim.log --design "netlist $(SCAN_OUT_NETLIST)" \
		--status $$? --scan-out-low --netlist $(SCAN_OUT_NETLIST) --chains $(SCAN_CHAINS)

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

# frequency word addresses past the last SC-QAM channel, ID and SC-QAM tags at the lane count of the top
channel-regs: $(CHANNEL_REGS_RTL) FORCE
	@mkdir -p $(CHANNEL_REGS_DIR)
	@printf '%s\n' --timescale $(or $(BENCH_TIMESCALE),1ns/1ps) $(CHANNEL_REGS_RTL) $(SIM_MODELS) \
		tests/channel_regs_tb.sv > $(CHANNEL_REGS_DIR)/files.f
	@$(call CHECK_SIMULATE,$(CHANNEL_REGS_DIR)/files.f,channel_regs_tb,$(CHANNEL_REGS_DIR)/sim.log,+lanes=$(CHANNEL_REGS_LANES)); \
	status=$$?; grep '^CHANNEL_REGS' $(CHANNEL_REGS_DIR)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^CHANNEL_REGS' $(CHANNEL_REGS_DIR)/sim.log | tail -n 1)" != "CHANNEL_REGS PASS" ]; then \
		echo "channel_regs: exit $$status, log $(CHANNEL_REGS_DIR)/sim.log FAIL"; exit 1; \
	fi

# the same samples give the same outputs in short bursts as in the regular pattern, from power-up and
# after a reset
replay: $(REPLAY_RTL) FORCE
	@mkdir -p $(REPLAY_DIR)
	@printf '%s\n' --timescale $(or $(BENCH_TIMESCALE),1ns/1ps) $(REPLAY_RTL) $(SIM_MODELS) tests/replay_tb.sv \
		> $(REPLAY_DIR)/files.f
	@$(call CHECK_SIMULATE,$(REPLAY_DIR)/files.f,replay_tb,$(REPLAY_DIR)/sim.log); \
	status=$$?; grep '^REPLAY' $(REPLAY_DIR)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^REPLAY' $(REPLAY_DIR)/sim.log | tail -n 1)" != "REPLAY PASS" ]; then \
		echo "replay: exit $$status, log $(REPLAY_DIR)/sim.log FAIL"; exit 1; \
	fi

# hand-off views read as the top reads them: abstract and both timing models in one session,
# the block as a cell against the port budgets, beside the block's own port figures
VIEW_CHECK_DIR ?= $(CHECKS_DIR)/views
VIEW_LEF ?= $(VIEWS)/chz.lef
VIEW_LIB_SLOW ?= $(VIEWS)/chz_ss.lib
VIEW_LIB_FAST ?= $(VIEWS)/chz_ff.lib
VIEW_CLOCKS_SLOW ?= $(VIEWS)/chz_ss_clocks.txt
VIEW_CLOCKS_FAST ?= $(VIEWS)/chz_ff_clocks.txt
VIEW_PORTS_SLOW ?= $(VIEWS)/chz_ss_ports.txt
VIEW_PORTS_FAST ?= $(VIEWS)/chz_ff_ports.txt
# from the metal revision 1 on scan_out is low in functional mode, so its models carry no arc for it
VIEW_CONSTANT_OUTPUTS ?= $(if $(filter eco,$(CHECK_STAGE)),scan_out*)
VIEW_INPUTS = $(VIEW_LEF) $(VIEW_LIB_SLOW) $(VIEW_LIB_FAST) $(VIEW_CLOCKS_SLOW) $(VIEW_CLOCKS_FAST) \
	$(VIEW_PORTS_SLOW) $(VIEW_PORTS_FAST)

views-check: $(VIEW_INPUTS) FORCE
	@mkdir -p $(VIEW_CHECK_DIR)
	@VIEW_TECH_LEF=$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef VIEW_LEF=$(VIEW_LEF) VIEW_CONSTANT_OUTPUTS='$(VIEW_CONSTANT_OUTPUTS)' \
		VIEW_LIB_SLOW=$(VIEW_LIB_SLOW) VIEW_LIB_FAST=$(VIEW_LIB_FAST) \
		VIEW_DRIVER_LIB_SLOW=$(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
		VIEW_DRIVER_LIB_FAST=$(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
		VIEW_CLOCKS_SLOW=$(VIEW_CLOCKS_SLOW) VIEW_CLOCKS_FAST=$(VIEW_CLOCKS_FAST) \
		VIEW_PORTS_SLOW=$(VIEW_PORTS_SLOW) VIEW_PORTS_FAST=$(VIEW_PORTS_FAST) \
		$(call PNR_SCRIPT,scripts/check_views.tcl) > $(VIEW_CHECK_DIR)/check.log 2>&1; status=$$?; \
	grep -E -v '^(\[INFO|read |generated-by)' $(VIEW_CHECK_DIR)/check.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(VIEW_CHECK_DIR)/check.log)" != "views check: PASS" ]; then \
		echo "views check: exit $$status, log $(VIEW_CHECK_DIR)/check.log FAIL"; exit 1; \
	fi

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
channel_regs_fault = channel-regs CHANNEL_REGS_RTL=$(call patched_rtl,fcw_alias) \
	CHANNEL_REGS_DIR=$(FAULTS_DIR)/fcw_alias/run
replay_fault = replay REPLAY_RTL=$(call patched_rtl,$(1)) REPLAY_DIR=$(FAULTS_DIR)/$(1)/run

# bad inputs from the layout under check
$(LAYOUT_FAULTS)/slvt/chz.def: $(SLVT_DEF) tests/faults/slvt_swap.py
	python3 tests/faults/slvt_swap.py --def $< --out $@

$(LAYOUT_FAULTS)/spare_used/chz.def: $(SPARE_DEF) tests/faults/spare_use.py
	python3 tests/faults/spare_use.py --def $< --out $@

$(LAYOUT_FAULTS)/spare_half/chz.def: $(SPARE_DEF) tests/faults/spare_rewire.py
	python3 tests/faults/spare_rewire.py --def $< --mode half --out $@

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

# bad copies of the hand-off views
VIEW_FAULTS := $(FAULTS_DIR)/views

$(VIEW_FAULTS)/pin_removed/chz_ss.lib: $(VIEW_LIB_SLOW) tests/faults/liberty_edit.py
	python3 tests/faults/liberty_edit.py --liberty $< --pin smp_in_valid --remove pin --out $@

$(VIEW_FAULTS)/arcs_removed/chz_ff.lib: $(VIEW_LIB_FAST) tests/faults/liberty_edit.py
	python3 tests/faults/liberty_edit.py --liberty $< --pin ofdm_out_valid --remove timing --out $@

$(VIEW_FAULTS)/late_setup/chz_ss.lib: $(VIEW_LIB_SLOW) tests/faults/liberty_edit.py
	python3 tests/faults/liberty_edit.py --liberty $< --pin smp_in_valid --later-setup 500 --out $@

$(VIEW_FAULTS)/truncated/chz_ss.lib: $(VIEW_LIB_SLOW) tests/faults/liberty_edit.py
	python3 tests/faults/liberty_edit.py --liberty $< --truncate --out $@

view_fault = views-check $(1)=$(VIEW_FAULTS)/$(2) VIEW_CHECK_DIR=$(VIEW_FAULTS)/$(dir $(2))run

.PHONY: fault-slvt fault-spare fault-spare-half fault-scan-open fault-scan-skip fault-four-state fault-lane-load
.PHONY: fault-four-state-saturation
.PHONY: fault-scan-out-unchained fault-scan-out-released fault-views-constant
.PHONY: fault-views-pin fault-views-arcs fault-views-budget fault-views-unreadable

checks-faults: fault-slvt fault-spare fault-spare-half fault-scan-open fault-scan-skip fault-four-state fault-lane-load \
	$(if $(filter route cells,$(CHECK_STAGE)),fault-views-pin fault-views-arcs fault-views-budget fault-views-unreadable) \
	$(if $(filter eco,$(CHECK_STAGE)),fault-scan-out-unchained fault-scan-out-released fault-views-constant) \
	$(if $(filter cells,$(CHECK_STAGE)),fault-four-state-saturation)

fault-slvt: $(LAYOUT_FAULTS)/slvt/chz.def
	$(call expect_failure,slvt,slvt-share SLVT_DEF=$<,^slvt_share [0-9.]+% of .* FAIL$$)

fault-spare: $(LAYOUT_FAULTS)/spare_used/chz.def
	$(call expect_failure,spare,spare-cells SPARE_DEF=$<,^spare_cells read .*(drives|is on .*, not on the group).* FAIL$$)

# a spare with one input on logic, one on the tie net and its output unused, judged as after the change
fault-spare-half: $(LAYOUT_FAULTS)/spare_half/chz.def
	$(call expect_failure,spare_half,spare-cells SPARE_DEF=$< SPARE_ARGS=--allow-used,^spare_cells read .*half-rewired.* FAIL$$)

fault-scan-open: $(LAYOUT_FAULTS)/scan_open/chz.v
	$(call expect_failure,scan_open,scan-shift $(call scan_fault,scan_open),^scan_shift: chain 7 on clk_dsp)

fault-scan-skip: $(LAYOUT_FAULTS)/scan_skip/chz.v
	$(call expect_failure,scan_skip,scan-shift $(call scan_fault,scan_skip),^scan_shift: chain 15 on clk_cfg)

fault-four-state: $(FAULTS_DIR)/four_state_valid_reset/patched
	$(call expect_failure,four_state,$(four_state_fault),^four_state: ofdm_out_valid unknown)

# the saturation bits of release 1.6 without their reset read unknown after it
fault-four-state-saturation: $(FAULTS_DIR)/saturation_reset/patched
	$(call expect_failure,four_state_saturation,four-state-rtl FOUR_STATE_RTL=$(call patched_rtl,saturation_reset) \
	  FOUR_STATE_RTL_DIR=$(FAULTS_DIR)/saturation_reset/run,^four_state: SATURATION read [0-9a-fx]*x[0-9a-fx]* after_reset at)

fault-lane-load: $(FAULTS_DIR)/lane_load_idle_pair/patched
	$(call expect_failure,lane_load,$(lane_load_fault),^lane_load: [-+][0-9.]+% from the expected load)

# a frequency word decode that ignores address bits 2:1, so that the addresses past the channels alias
fault-channel-regs: $(FAULTS_DIR)/fcw_alias/patched
	$(call expect_failure,channel_regs,$(channel_regs_fault),^CHANNEL_REGS FAIL frequency word at 00[89] reads)

# the credit of channel 1 keeps its value through the reset, so that a batch may start before the
# channel's last word is written
fault-replay-credit: $(FAULTS_DIR)/credit_reset/patched
	$(call expect_failure,replay_credit,$(call replay_fault,credit_reset),^REPLAY FAIL pass [02] .short bursts)

# OFDM batches start whatever the OFDM write queue holds, so that short bursts overrun it
fault-replay-queue: $(FAULTS_DIR)/ofdm_queue_high/patched
	$(call expect_failure,replay_queue,$(call replay_fault,ofdm_queue_high),^REPLAY FAIL pass [02] .short bursts)

# scan_out on a netlist without the chains (the synthesized one) is low for nothing, and on the released
# routed netlist it shows the ends of the chains. both read the released chain order, which the metal-only
# change keeps, so that they need no database of the change.
scan_out_fault = scan-out-low SCAN_OUT_NETLIST=$(1) SCAN_CHAINS=$(CHECKS_DIR)/route/scan_chains.txt \
	SCAN_OUT_DIR=$(FAULTS_DIR)/$(2)

fault-scan-out-unchained: $(CHECKS_DIR)/synth/chz.v $(CHECKS_DIR)/route/scan_chains.txt
	$(call expect_failure,scan_out_unchained,$(call scan_out_fault,$<,scan_out_unchained),^four_state: the netlist .* scan flops and the chain order lists)

fault-scan-out-released: $(CHECKS_DIR)/route/chz.v $(CHECKS_DIR)/route/scan_chains.txt
	$(call expect_failure,scan_out_released,$(call scan_out_fault,$<,scan_out_released),^four_state: scan_out\[[0-9]+\] .*unknown in .* first at [0-9.]+ ns)

# the released models carry arcs on scan_out, which those of the change must not
fault-views-constant: $(VIEWS)/chz_ss.lib $(VIEWS)/chz_ff.lib
	$(call expect_failure,views_constant,views-check VIEW_CONSTANT_OUTPUTS='scan_out*' \
	  VIEW_CHECK_DIR=$(FAULTS_DIR)/views_constant,^FAIL slow model: port scan_out\[[0-9]+\] should be constant but has a timing arc)

fault-views-pin: $(VIEW_FAULTS)/pin_removed/chz_ss.lib
	$(call expect_failure,views_pin,$(call view_fault,VIEW_LIB_SLOW,pin_removed/chz_ss.lib),^FAIL slow model: pin smp_in_valid of the abstract is missing)

fault-views-arcs: $(VIEW_FAULTS)/arcs_removed/chz_ff.lib
	$(call expect_failure,views_arcs,$(call view_fault,VIEW_LIB_FAST,arcs_removed/chz_ff.lib),^FAIL fast model: port ofdm_out_valid has no timing arc)

fault-views-budget: $(VIEW_FAULTS)/late_setup/chz_ss.lib
	$(call expect_failure,views_budget,$(call view_fault,VIEW_LIB_SLOW,late_setup/chz_ss.lib),^FAIL slow sample_in: setup slack)

fault-views-unreadable: $(VIEW_FAULTS)/truncated/chz_ss.lib
	$(call expect_failure,views_unreadable,$(call view_fault,VIEW_LIB_SLOW,truncated/chz_ss.lib),^FAIL timing model .*chz_ss.lib)

# setup at the slow corner: every endpoint's slack, the worst path of each failing endpoint in full,
# and each such path timed again with its cells made SLVT and one size larger. an empty SURVEY_SPEF
# times a placement with estimated wires and ideal clocks.
SURVEY_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
SURVEY_SPEF ?= $(FLOW_RESULTS)/6_final_slow.spef
SURVEY_SDC ?= $(FUNC_SDC)
SURVEY_DIR ?= build/survey/$(basename $(notdir $(SURVEY_DATABASE)))

.PHONY: timing-survey
# the database and parasitics are no prerequisites, so that a survey never starts the flow. the script
# fails on an input that it cannot read.
timing-survey: | $$(KIT_LIBS)
	@mkdir -p $(SURVEY_DIR)
	@SURVEY_DATABASE=$(SURVEY_DATABASE) SURVEY_SPEF=$(SURVEY_SPEF) SURVEY_SDC=$(SURVEY_SDC) SURVEY_DIR=$(SURVEY_DIR) \
	  SURVEY_LIBERTY="$(KIT_LIBS)" SURVEY_RC=$(FLOW_KIT)/setRC.tcl \
	  $(call PNR_SCRIPT,scripts/timing_survey.tcl) > $(SURVEY_DIR)/survey.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $(SURVEY_DIR)/survey.log; echo "timing survey: exit $$status, log $(SURVEY_DIR)/survey.log FAIL"; exit 1; \
	fi
	@python3 scripts/timing_survey.py --folder $(SURVEY_DIR) > $(SURVEY_DIR)/survey.txt; status=$$?; \
	cat $(SURVEY_DIR)/survey.txt; exit $$status
