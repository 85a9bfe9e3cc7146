ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_PATCH := eco/rev1.patch
ECO_RELEASE := 1.1

# patched copy
# rtl/ and tb/ are copied whole, with every other folder or file at the top that the patch touches
ECO_COPIED = $(sort rtl tb design.json $(shell sed -n 's|^+++ b/\([^/[:space:]]*\).*|\1|p' $(ECO_PATCH)))
ECO_SOURCE_INPUTS = $(ECO_PATCH) eco/eco.mk $(sort $(shell find $(ECO_COPIED) -type f))

define ECO_DESIGN_SCRIPT
import json
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())

def copies(paths):
    return [str(source / path) if (source / path).exists() else path for path in paths or []]

design["files"] = copies(design["files"])
design["inc"] = copies(design.get("inc"))
for key in ("files", "inc"):
    design["bench"][key] = copies(design["bench"].get(key))
design["flow"]["sdc"] = copies(design["flow"].get("sdc"))
print(json.dumps(design, indent=2))
endef

$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),$(ECO_COPIED))

# the bench reads its vectors from tests/cases at the root, so bench data keeps its path
$(ECO_DESIGN_JSON): private export DESIGN_SCRIPT = $(ECO_DESIGN_SCRIPT)
$(ECO_DESIGN_JSON): $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c "$$DESIGN_SCRIPT" $(ECO_SOURCE) > $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN_JSON)

# synthesis and equivalence of the patched RTL: the Makefile's own rules, in a make call of
# their own on the patched design.json and the change's folders
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/chz.v
ECO_DESIGN_ARGS = --no-print-directory DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-synth eco-equiv
eco-synth: $(ECO_SYNTH_NETLIST)

# in that make call the Makefile's synthesis rule makes the netlist
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN_JSON) FORCE
	@$(MAKE) $(ECO_DESIGN_ARGS) synth
endif

# routed netlist of the change against the patched RTL, with the stages of its synthesis
eco-equiv: $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.v | $(KIT_LIBS)
	$(MAKE) $(ECO_DESIGN_ARGS) equiv EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v \
	  -o $(ECO_RESULTS)/6_final.v

# hand-off views of the change
ECO_VIEWS := $(FLOW_ROOT)/$(ECO_DIR)/views
ECO_VIEW_FILES := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(VIEW_FILES))
ECO_FINAL := $(addprefix $(ECO_RESULTS)/6_final.,odb def v spef gds)

# the change keeps the chain order of release 1.0
$(ECO_RESULTS)/scan_chains.txt: $(FLOW_RESULTS)/scan_chains.txt
	cp $< $@

# the flow's view rules run on the change's results in a make call of the flow's makefile
# alone, which takes those results as old and so never reaches back into the flow. the top
# Makefile is left out because its .SECONDARY lets make look past -o. views older than the
# layout would then stand, so they are cleared first when the layout is newer than the manifest.
# the change's functional constraints are the patched copy's
ECO_FUNC_SDC := $(ECO_SOURCE)/constraints/chz_func.sdc

.PHONY: eco-views
eco-views: $(ECO_RESULTS)/scan_chains.txt $(ECO_DESIGN_JSON)
	@for file in $(ECO_FINAL); do \
	  [ -s $$file ] || { echo "$$file is missing, so the views can't be made"; exit 1; }; \
	done
	@if [ ! -f $(ECO_VIEWS)/manifest.txt ] || [ -n "$$(find $(ECO_FINAL) -newer $(ECO_VIEWS)/manifest.txt)" ]; then \
	  rm -rf $(ECO_VIEWS) $(addprefix $(ECO_RESULTS)/6_final_,slow.spef fast.spef); \
	fi
	FLOW_VARIANT=$(ECO_VARIANT) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/flow.mk --eval=.DELETE_ON_ERROR: \
	  SHELL=$(SHELL) FLOW_RESULTS=$(ECO_RESULTS) FLOW_LOGS=$(ECO_LOGS) VIEWS=$(ECO_VIEWS) \
	  FLOW_SDC=$(ECO_FUNC_SDC) TIMING_SDC_FILE=$(FLOW_ROOT)/$(ECO_FUNC_SDC) \
	  $(addprefix -o ,$(ECO_FINAL)) $(filter-out %/chz_func.sdc,$(ECO_VIEW_FILES))
	cp $(ECO_FUNC_SDC) $(ECO_VIEWS)/chz_func.sdc
	@{ echo "# release $(ECO_RELEASE), a metal-only change on the layout of release 1.0"; \
	  echo "# file corner_or_mode step commit"; \
	  commit=$$(git -C $(FLOW_ROOT) rev-parse --short HEAD); \
	  [ -z "$$(git -C $(FLOW_ROOT) status --porcelain -- flow constraints scripts rtl eco)" ] || commit=$$commit+changes; \
	  for row in $(VIEW_STEPS); do \
	    IFS=: read -r file scope step <<< "$$row"; echo "$$file $$scope $$step $$commit"; \
	  done; } > $(ECO_VIEWS)/manifest.txt
	@cd $(ECO_VIEWS) && ls -l $(notdir $(ECO_VIEW_FILES)) manifest.txt

# slice registers against their sites, on the routed change
.PHONY: eco-slice-report
eco-slice-report: $(ECO_RESULTS)/6_final.def
	python3 flow/slice_report.py --sites $(FLOW_PLAN)/slice.csv --def $<

# function checks of the change in CI, from the patched copy alone
.PHONY: eco-function
eco-function: $(ECO_DESIGN_JSON)
	@mkdir -p $(ECO_DIR)/logs
	@signoff run signoff/chz_eco.toml --only design,bench -j $(CI_CORES) --out build/signoff/chz_eco-ci \
	  > $(ECO_DIR)/logs/function.log 2>&1; \
	status=$$?; cat $(ECO_DIR)/logs/function.log; \
	[ $$status -eq 0 ] && grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' $(ECO_DIR)/logs/function.log

# whole sign-off of the change: layout and views, the sign-off command, then the project's own
# checks on the changed layout. every step runs, and the target fails if any failed.
ECO_BUILD_STEPS := eco-synth eco-layout eco-views
ECO_CHECK_STEPS := scan-shift scan-out-low spare-cells slvt-share views-check eco-slice-report eco-equiv \
  eco-paths eco-masks eco-picture
ECO_CHECK_ARGS = CHECK_STAGE=eco SPARE_DEF=$(ECO_RESULTS)/6_final.def SLVT_DEF=$(ECO_RESULTS)/6_final.def \
  VIEW_LEF=$(ECO_VIEWS)/chz.lef VIEW_LIB_SLOW=$(ECO_VIEWS)/chz_ss.lib VIEW_LIB_FAST=$(ECO_VIEWS)/chz_ff.lib \
  VIEW_CLOCKS_SLOW=$(ECO_VIEWS)/chz_ss_clocks.txt VIEW_CLOCKS_FAST=$(ECO_VIEWS)/chz_ff_clocks.txt \
  VIEW_PORTS_SLOW=$(ECO_VIEWS)/chz_ss_ports.txt VIEW_PORTS_FAST=$(ECO_VIEWS)/chz_ff_ports.txt \
  VIEW_CHECK_DIR=$(ECO_DIR)/checks/views

.PHONY: eco-signoff
eco-signoff:
	@mkdir -p $(ECO_DIR)/logs; failed=0; \
	for step in $(ECO_BUILD_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(ECO_DIR)/logs/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step, log $(ECO_DIR)/logs/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	signoff run signoff/chz_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_DIR)/logs/signoff.log; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' $(ECO_DIR)/logs/signoff.log || failed=$$((failed + 1)); \
	for step in $(ECO_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_ARGS) > $(ECO_DIR)/logs/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step, log $(ECO_DIR)/logs/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
