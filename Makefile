SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := all

# design files from design.json, else every file in rtl/
DESIGN_JSON := design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d$(1); print(" ".join(map(str, v)) if isinstance(v, list) else ("" if v is None else v))')
RTL_FILES := $(call design,["files"])
RTL_INCLUDES := $(call design,.get("inc") or [])
RTL_DEFINES := $(call design,.get("defines") or [])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
BENCH_INCLUDES := $(call design,["bench"].get("inc") or [])
BENCH_DEFINES := $(call design,["bench"].get("defines") or [])
BENCH_TIMESCALE := $(call design,["bench"].get("timescale") or "")
PERIOD_NS := $(call design,["clocks"][0]["period_ns"])
MEMORY_MACROS := $(call design,["macros"])
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
BENCH_TOP := chz_tb
BENCH_FILES := tb/chz_tb.sv
PERIOD_NS := 1
MEMORY_MACROS := fakeram7_128x64 fakeram7_64x256
endif
SIM_MODELS := $(sort $(wildcard sim/*.sv))

# the RTL's default size unless make is given another
LANES ?= $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/chz.sv)
FUNC_SDC := constraints/chz_func.sdc
SHIFT_SDC := constraints/chz_shift.sdc
KIT := build/kit
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/chz.v
SYNTH_SDC := $(SYNTH_DIR)/chz.sdc

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/metal_eco.mk
include flow/cell_eco.mk
include eco/eco.mk
include derivative/derivative.mk

.PHONY: all synth counts bench equiv signoff-early check clean FORCE
FORCE:

all: synth place

# run-time copies of the kit's slow-corner Liberty
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
		OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120 SEQ_$(vt)VT_SS_nldm_220123,$(KIT)/asap7sc7p5t_$(group).lib)) \
	$(foreach macro,$(MEMORY_MACROS),$(KIT)/$(macro).lib)

$(KIT)/%.lib: $(ASAP7_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT)/%.lib: $(ASAP7_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# a stage depends on a hash of its inputs, so it is redone only when their content changes
# $(call stamp,files,words)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),lanes=$(LANES) $(SYNTH_VERSION) $(FLOW_HOME))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha | $(KIT_LIBS)
	$(call SYNTHESIZE,$(SYNTH_DIR),$(LANES))
	@cat $(SYNTH_DIR)/reports/summary.txt

$(SYNTH_SDC): $(SYNTH_NETLIST) ;

# the flow names the netlist by its absolute path
$(CURDIR)/$(SYNTH_NETLIST): $(SYNTH_NETLIST) ;

# cell counts for choosing LANES
COUNT_LANES := 10 12 14

counts: $(foreach lanes,$(COUNT_LANES),$(SYNTH_DIR)/lanes$(lanes)/chz.v)
	@printf '%-6s %8s %8s %7s %10s %10s %10s\n' lanes cells logic flops cells_um2 macros_um2 slack_ps
	@for lanes in $(COUNT_LANES); do \
		awk -v lanes=$$lanes '{ value[$$1] = $$2 } END { printf "%-6s %8s %8s %7s %10s %10s %10s\n", lanes, \
			value["cells"], value["logic_cells"], value["flops"], value["cell_area_um2"], value["macro_area_um2"], value["worst_slack_ps"] }' \
			$(SYNTH_DIR)/lanes$$lanes/reports/summary.txt; \
	done

$(SYNTH_DIR)/lanes%/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),lanes=$* $(SYNTH_VERSION) $(FLOW_HOME))

$(SYNTH_DIR)/lanes%/chz.v: $(SYNTH_DIR)/lanes%/inputs.sha | $(KIT_LIBS)
	$(call SYNTHESIZE,$(SYNTH_DIR)/lanes$*,$*)

# testbench, one run for each entry of the bench's plusargs
BENCH_SOURCES = $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

build/bench/files.f: FORCE
	@mkdir -p $(@D)
	@{ $(foreach folder,$(RTL_INCLUDES) $(BENCH_INCLUDES),echo +incdir+$(folder);) \
	   $(foreach define,$(RTL_DEFINES) $(BENCH_DEFINES),echo +define+$(define);) \
	   $(if $(BENCH_TIMESCALE),echo --timescale $(BENCH_TIMESCALE);) \
	   printf '%s\n' $(BENCH_SOURCES) | awk '!seen[$$0]++'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench: build/bench/files.f
	@python3 -c 'import json; [print(a) for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > build/bench/plusargs.txt
	@runs=0; failed=0; \
	while IFS= read -r plusargs; do \
		runs=$$((runs + 1)); log=build/bench/run$$runs.log; \
		$(call SIMULATE,build/bench/files.f,$$plusargs +period_ns=$(PERIOD_NS)) > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs (exit $$code, $$log)"; failed=$$((failed + 1)); \
		fi; \
	done < build/bench/plusargs.txt; \
	echo "$$runs runs, $$failed failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# equivalence with the RTL, by default of the placed netlist as in CI
EQUIV_NETLIST ?= build/placed/chz.v

build/placed/chz.v: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call PNR_NETLIST,$<,$@)

EQUIV_DIR := build/equiv
EQUIV_LIBS = $(KIT_LIBS)

equiv: $(EQUIV_NETLIST) | $(KIT_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in/ref.v,$(LANES))
	$(EQUIV_JOB) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --libs "$(EQUIV_LIBS)" --folder $(EQUIV_DIR)
	$(call EQUIV_CHECK,$(EQUIV_DIR))

# sign-off: constraints on the placed design, as in CI, and the checks that CI runs on every landing
EARLY_INPUT ?= $(FLOW_RESULTS)/3_place.odb.def

$(FLOW_RESULTS)/3_place.odb.def: $(FLOW_RESULTS)/3_place.odb

signoff-early: $(EARLY_INPUT)
	signoff run signoff/chz.toml --early $(EARLY_INPUT)

check: signoff-early place-check equiv
	signoff run signoff/chz.toml --only lock,design,bench

# build/ may be a link to a cache folder, so empty it rather than remove it
clean:
	@if [ -d build ]; then find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +; fi

# own check of the placed design: legal placement, supply pins, and constraints that match
# their objects and leave no endpoint untimed, in every mode
CHECK_PLACED_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
CHECK_PLACED_MODES ?= func=$(FUNC_SDC) shift=$(SHIFT_SDC)

.PHONY: check-placed check-placed-faults ci ci-function ci-commands

check-placed: $(CHECK_PLACED_DATABASE) | $(KIT_LIBS)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_LIBERTY="$(KIT_LIBS)" CHECK_MODES="$(CHECK_PLACED_MODES)" \
	  CHECK_FLOW_SDC=$(FLOW_SDC) CHECK_PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  CHECK_LOGS=$(FLOW_WORK)/logs/asap7/chz/base $(call PNR_SCRIPT,scripts/check_placed.tcl)

# known faults, each of which the check must fail
PLACED_FAULTS_DIR := build/faults/placed
PLACED_FAULT_macro_outside_core := CHECK_PLACED_DATABASE=$(PLACED_FAULTS_DIR)/macro_outside_core.odb
PLACED_FAULT_supply_pin_open := CHECK_PLACED_DATABASE=$(PLACED_FAULTS_DIR)/supply_pin_open.odb
PLACED_FAULT_missing_pin := CHECK_PLACED_MODES="func=$(FUNC_SDC),tests/faults/missing_pin.sdc shift=$(SHIFT_SDC)"
PLACED_FAULT_output_without_delay := \
  CHECK_PLACED_MODES="func=$(FUNC_SDC),tests/faults/output_without_delay.sdc shift=$(SHIFT_SDC)"
PLACED_FAULTS := macro_outside_core supply_pin_open missing_pin output_without_delay

# a faulty copy of the placed database from an edit script of the same name
$(PLACED_FAULTS_DIR)/%.odb: $(FLOW_RESULTS)/3_place.odb tests/faults/%.tcl
	@mkdir -p $(@D)
	FAULT_INPUT=$< FAULT_OUTPUT=$@ $(call PNR_SCRIPT,tests/faults/$*.tcl) > $@.log 2>&1 || { cat $@.log; exit 1; }

check-placed-faults: $(addprefix $(PLACED_FAULTS_DIR)/,macro_outside_core.odb supply_pin_open.odb) | $(KIT_LIBS)
	@caught=0; \
	$(foreach fault,$(PLACED_FAULTS), \
	if $(MAKE) --no-print-directory check-placed $(PLACED_FAULT_$(fault)) > $(PLACED_FAULTS_DIR)/$(fault).log 2>&1; then \
	  echo "$(fault): the check passed"; \
	else \
	  echo "$(fault): the check failed"; caught=$$((caught + 1)); \
	  grep -E '^(FAIL|placed check)' $(PLACED_FAULTS_DIR)/$(fault).log | cut -c 1-240 | sed 's/^/  /'; \
	fi;) \
	echo "$$caught of $(words $(PLACED_FAULTS)) faults failed the check"; \
	[ $$caught -eq $(words $(PLACED_FAULTS)) ]

# continuous integration, on every landing
CI_DIR := build/ci
CI_CORES := 8
CI_STEPS := ci-function eco-function l12-function lp-function fast-function rf-function place place-check check-placed equiv \
  signoff-early rf-place-check
CI_SUMMARY := ^SIGNOFF |Verdict|^placed check|^floorplan check|^slice report: (PASS|FAIL)|^Design area

ci-function:
	@mkdir -p $(CI_DIR)
	@signoff run signoff/chz.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out build/signoff/ci-function > $(CI_DIR)/signoff-function.log 2>&1; \
	status=$$?; cat $(CI_DIR)/signoff-function.log; \
	[ $$status -eq 0 ] && grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' $(CI_DIR)/signoff-function.log

# each step after placement reads its database, so they stop with it
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  if [ $$placed -eq 0 ]; then \
	    echo "FAIL $$step: not run, placement failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step FLOW_CORES=$(CI_CORES) SYNTH_THREADS=$(CI_CORES) \
	      > $(CI_DIR)/$$step.log 2>&1 < /dev/null; then \
	    passed=$$((passed + 1)); \
	    echo "PASS $$step: $$(($$(date +%s) - start)) s, $$(grep -E '$(CI_SUMMARY)' $(CI_DIR)/$$step.log | tail -n 1 | cut -c 1-160)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$step: $$(($$(date +%s) - start)) s, log $(CI_DIR)/$$step.log"; \
	    tail -n 20 $(CI_DIR)/$$step.log | cut -c 1-240 | sed 's/^/  /'; \
	    if [ $$step = place ]; then placed=0; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# slice registers against their sites, on the routed layout
.PHONY: slice-report signoff
slice-report: $(FLOW_RESULTS)/6_final.def
	python3 flow/slice_report.py --sites $(FLOW_PLAN)/slice.csv --def $<

# whole sign-off: every stage to GDS and the views, the sign-off command, then the project's
# own checks on the routed layout, and the same for the metal-only change, the 12-lane
# derivative, the low-power layout, the 1.2 GHz speed grade, the cost-reduced outline, the
# saturation status register on its layout after it and the register-file derivative. every
# step runs, and the target fails if any failed.
SIGNOFF_CORES ?= 12
# --record after a change that moves the main figures, --release for a release
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := place-check slice-report clock-report checks
signoff: gds views
	@mkdir -p build/logs; failed=0; \
	signoff run signoff/chz.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/logs/signoff.log; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' build/logs/signoff.log || failed=$$((failed + 1)); \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step CHECK_STAGE=route > build/logs/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step, log build/logs/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory l12-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory fast-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory compact-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory sat-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory rf-signoff || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]
