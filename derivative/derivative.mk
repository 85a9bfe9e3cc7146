# the 12-lane derivative of release 1.2 is built and signed off in a tree of its own: the
# committed files with the derivative's patch, and cases written by the model for its lane
# count, since the bench reads its cases from tests/cases at the root it runs from
DERIVATIVE_NAME := chz_l12
DERIVATIVE_LANES := 12
DERIVATIVE_RELEASE := 1.2
DERIVATIVE_PATCH := derivative/lanes12.patch
DERIVATIVE_DIR := build/l12
DERIVATIVE_TREE := $(DERIVATIVE_DIR)/tree

# the low-power layout of release 1.3 is the 14-lane block built again from a patch, with its
# power recovered, in a tree of its own in the same way. it replaces release 1.0 at the top, so
# its own checks compare it with 1.0's routed layout.
LOWPOWER_NAME := chz_lp
LOWPOWER_LANES := 14
LOWPOWER_RELEASE := 1.3
LOWPOWER_PATCH := derivative/lowpower.patch
LOWPOWER_DIR := build/lp
LOWPOWER_TREE := $(LOWPOWER_DIR)/tree

# the faster speed grade of release 1.4 is the 14-lane block closed at 1.2 GHz, built from
# release 1.3's patch and then its own, in a tree of its own, and a drop-in for release 1.0
FAST_NAME := chz_fast
FAST_LANES := 14
FAST_RELEASE := 1.4
FAST_PATCHES := $(LOWPOWER_PATCH) derivative/fast.patch
FAST_DIR := build/fast
FAST_TREE := $(FAST_DIR)/tree

# the cost-reduced outline of release 1.5 is release 1.3's design laid out at 70% utilization,
# built from release 1.3's patch and then its own, in a tree of its own. it is a new footprint,
# so no check compares it with release 1.0's layout.
COMPACT_NAME := chz_compact
COMPACT_LANES := 14
COMPACT_RELEASE := 1.5
COMPACT_PATCHES := $(LOWPOWER_PATCH) derivative/compact.patch
COMPACT_DIR := build/compact
COMPACT_TREE := $(COMPACT_DIR)/tree

# the saturation status register of release 1.6 is a change of all layers on the routed layout of
# release 1.5 with its placement held, built in a tree of its own from release 1.5's patches and
# the change's own. the tree's make starts from release 1.5's routed results, which the root's
# make names.
SATURATION_NAME := chz_compact_eco
SATURATION_LANES := 14
SATURATION_RELEASE := 1.6
SATURATION_PATCHES := $(COMPACT_PATCHES) eco/saturation.patch
SATURATION_DIR := build/sat
SATURATION_TREE := $(SATURATION_DIR)/tree

# the register-file derivative of release 1.7 is release 1.6's design on the kit's two-port
# register files, built from release 1.6's patches and then its own, in a tree of its own, and
# laid out anew on an outline of its own
REGFILE_NAME := chz_rf
REGFILE_LANES := 14
REGFILE_RELEASE := 1.7
REGFILE_PATCHES := $(SATURATION_PATCHES) derivative/regfile.patch
REGFILE_DIR := build/rf
REGFILE_TREE := $(REGFILE_DIR)/tree

ifeq ($(wildcard derivative.txt),)

# the project's root
.PHONY: l12-tree l12-signoff l12-function
l12-tree:
	@python3 scripts/derivative_tree.py --root . --patch $(DERIVATIVE_PATCH) --lanes $(DERIVATIVE_LANES) \
	  --name $(DERIVATIVE_NAME) --tree $(DERIVATIVE_TREE)

# make l12-TARGET makes TARGET in the derivative's tree, for example l12-place or l12-views
l12-%: l12-tree
	@$(MAKE) --no-print-directory -C $(DERIVATIVE_TREE) $*

l12-signoff: l12-tree
	@$(MAKE) --no-print-directory -C $(DERIVATIVE_TREE) derivative-signoff

l12-function: l12-tree
	@$(MAKE) --no-print-directory -C $(DERIVATIVE_TREE) derivative-function

.PHONY: lp-tree lp-signoff lp-function
lp-tree:
	@python3 scripts/derivative_tree.py --root . --patch $(LOWPOWER_PATCH) --lanes $(LOWPOWER_LANES) \
	  --name $(LOWPOWER_NAME) --tree $(LOWPOWER_TREE)

# release 1.0's routed layout, which the low-power layout must replace unchanged at the top
LOWPOWER_REFERENCE = DROP_IN_DEF=$(abspath $(FLOW_RESULTS)/6_final.def)

# make lp-TARGET makes TARGET in the low-power layout's tree, for example lp-place or lp-views
lp-%: lp-tree
	@$(MAKE) --no-print-directory -C $(LOWPOWER_TREE) $* $(LOWPOWER_REFERENCE)

lp-signoff: lp-tree $(FLOW_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory -C $(LOWPOWER_TREE) derivative-signoff $(LOWPOWER_REFERENCE)

lp-function: lp-tree
	@$(MAKE) --no-print-directory -C $(LOWPOWER_TREE) derivative-function

.PHONY: fast-tree fast-signoff fast-function
fast-tree:
	@python3 scripts/derivative_tree.py --root . $(addprefix --patch ,$(FAST_PATCHES)) --lanes $(FAST_LANES) \
	  --name $(FAST_NAME) --tree $(FAST_TREE)

# make fast-TARGET makes TARGET in the speed grade's tree, for example fast-place or fast-views
fast-%: fast-tree
	@$(MAKE) --no-print-directory -C $(FAST_TREE) $* $(LOWPOWER_REFERENCE)

fast-signoff: fast-tree $(FLOW_RESULTS)/6_final.def
	@$(MAKE) --no-print-directory -C $(FAST_TREE) derivative-signoff $(LOWPOWER_REFERENCE)

fast-function: fast-tree
	@$(MAKE) --no-print-directory -C $(FAST_TREE) derivative-function

.PHONY: compact-tree compact-signoff compact-function
compact-tree:
	@python3 scripts/derivative_tree.py --root . $(addprefix --patch ,$(COMPACT_PATCHES)) --lanes $(COMPACT_LANES) \
	  --name $(COMPACT_NAME) --tree $(COMPACT_TREE)

# make compact-TARGET makes TARGET in the cost-reduced layout's tree, for example compact-place
compact-%: compact-tree
	@$(MAKE) --no-print-directory -C $(COMPACT_TREE) $*

compact-signoff: compact-tree
	@$(MAKE) --no-print-directory -C $(COMPACT_TREE) derivative-signoff

compact-function: compact-tree
	@$(MAKE) --no-print-directory -C $(COMPACT_TREE) derivative-function

.PHONY: sat-tree sat-start sat-signoff sat-function
sat-tree:
	@python3 scripts/derivative_tree.py --root . $(addprefix --patch ,$(SATURATION_PATCHES)) \
	  --lanes $(SATURATION_LANES) --name $(SATURATION_NAME) --tree $(SATURATION_TREE)

# release 1.5's routed layout and views, built in its own tree if they are not there yet
SATURATION_START = CELL_ECO_START=$(abspath $(COMPACT_DIR)/work/flow) RELEASED_LEF=$(abspath $(COMPACT_DIR)/work/views/chz.lef)

sat-start: compact-tree
	@$(MAKE) --no-print-directory -C $(COMPACT_TREE) gds views

# make sat-TARGET makes TARGET in the change's tree, for example sat-cell-eco-layout
sat-%: sat-tree
	@$(MAKE) --no-print-directory -C $(SATURATION_TREE) $* $(SATURATION_START)

sat-signoff: sat-tree sat-start
	@$(MAKE) --no-print-directory -C $(SATURATION_TREE) saturation-signoff $(SATURATION_START)

sat-function: sat-tree
	@$(MAKE) --no-print-directory -C $(SATURATION_TREE) derivative-function

.PHONY: rf-tree rf-signoff rf-function
rf-tree:
	@python3 scripts/derivative_tree.py --root . $(addprefix --patch ,$(REGFILE_PATCHES)) --lanes $(REGFILE_LANES) \
	  --name $(REGFILE_NAME) --tree $(REGFILE_TREE)

# make rf-TARGET makes TARGET in the register-file derivative's tree, for example rf-place
rf-%: rf-tree
	@$(MAKE) --no-print-directory -C $(REGFILE_TREE) $*

rf-signoff: rf-tree
	@$(MAKE) --no-print-directory -C $(REGFILE_TREE) derivative-signoff

rf-function: rf-tree
	@$(MAKE) --no-print-directory -C $(REGFILE_TREE) derivative-function

else

# the derivative's tree
DERIVATIVE_MARK := $(shell cat derivative.txt)
VIEWS_COMMIT = $(word 3,$(DERIVATIVE_MARK))
ifeq ($(word 1,$(DERIVATIVE_MARK)),$(LOWPOWER_NAME))
DERIVATIVE_NAME := $(LOWPOWER_NAME)
VIEWS_TITLE = release $(LOWPOWER_RELEASE), the low-power layout $(LOWPOWER_NAME) of the 14-lane block
else ifeq ($(word 1,$(DERIVATIVE_MARK)),$(FAST_NAME))
DERIVATIVE_NAME := $(FAST_NAME)
VIEWS_TITLE = release $(FAST_RELEASE), the 1.2 GHz speed grade $(FAST_NAME) of the 14-lane block
export VIEW_DSP_PERIOD := 833
else ifeq ($(word 1,$(DERIVATIVE_MARK)),$(COMPACT_NAME))
DERIVATIVE_NAME := $(COMPACT_NAME)
VIEWS_TITLE = release $(COMPACT_RELEASE), the cost-reduced outline $(COMPACT_NAME) of the 14-lane block
else ifeq ($(word 1,$(DERIVATIVE_MARK)),$(REGFILE_NAME))
DERIVATIVE_NAME := $(REGFILE_NAME)
VIEWS_TITLE = release $(REGFILE_RELEASE), the 14-lane block $(REGFILE_NAME) on two-port register files
else ifeq ($(word 1,$(DERIVATIVE_MARK)),$(SATURATION_NAME))
DERIVATIVE_NAME := $(SATURATION_NAME)
VIEWS_TITLE = release $(SATURATION_RELEASE), the saturation status register on the layout of release $(COMPACT_RELEASE)
else
VIEWS_TITLE = release $(DERIVATIVE_RELEASE), the $(word 2,$(DERIVATIVE_MARK))-lane derivative $(word 1,$(DERIVATIVE_MARK))
endif

# scan_out is held low in functional mode from the first layout, so the functional models carry
# no arc on it
VIEW_CONSTANT_OUTPUTS = scan_out*

.PHONY: derivative-function derivative-signoff scan-ends

# chain ends at their pins: the first and last flop of every clk_dsp chain within the limit of
# its placed scan_in and scan_out pins
SCAN_ENDS_DEF ?= $(CHECK_LAYOUT)/chz.def
SCAN_ENDS_LIMIT ?= 10

scan-ends: $(SCAN_ENDS_DEF) $(SCAN_CHAINS) FORCE
	@python3 scripts/scan_ends.py --def $(SCAN_ENDS_DEF) --chains $(SCAN_CHAINS) \
	  --floorplan $(FLOW_PLAN)/floorplan.tcl --limit $(SCAN_ENDS_LIMIT)

# function checks in CI
derivative-function:
	@mkdir -p build/logs
	@signoff run signoff/$(DERIVATIVE_NAME).toml --only design,bench -j $(CI_CORES) \
	  --out build/signoff/$(DERIVATIVE_NAME)-ci > build/logs/function.log 2>&1; \
	status=$$?; cat build/logs/function.log; \
	[ $$status -eq 0 ] && grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' build/logs/function.log

# whole sign-off: layout and views, the sign-off command, then the project's own checks on the
# routed layout. every step runs, and the target fails if any failed. the locked bench drives no
# short bursts and no address of the absent third channel, so replay and channel-regs cover them.
ifneq ($(filter $(DERIVATIVE_NAME),$(LOWPOWER_NAME) $(FAST_NAME)),)
DERIVATIVE_CHECK_STEPS := place-check slice-report clock-report checks scan-out-low scan-ends drop-in
else ifneq ($(filter $(DERIVATIVE_NAME),$(COMPACT_NAME) $(REGFILE_NAME)),)
DERIVATIVE_CHECK_STEPS := place-check slice-report clock-report checks scan-out-low scan-ends
else
DERIVATIVE_CHECK_STEPS := place-check slice-report clock-report checks scan-out-low scan-ends channel-regs replay
endif

# outline, signal pins and supply straps against release 1.0's routed layout, which the root's
# make names
DROP_IN_DEF ?=

.PHONY: drop-in
drop-in: $(CHECK_LAYOUT)/chz.def FORCE
	@python3 scripts/drop_in.py --reference "$(DROP_IN_DEF)" --def $(CHECK_LAYOUT)/chz.def

# release 1.6's tree: the change's layout is made from release 1.5's routed results, and its
# views and checks read the change's results. the flow's makefile runs alone on them, with every
# result of release 1.5 and the change taken as old, so that it never reaches back into a layout
# of the patched RTL.
ifeq ($(DERIVATIVE_NAME),$(SATURATION_NAME))
SATURATION_PLAN := $(abspath build/start/floorplan)
# the views have a folder of their own, for which the top make has no rules
SATURATION_VIEWS := $(FLOW_ROOT)/build/saturation/views
SATURATION_FINAL = $(addprefix $(CELL_ECO_RESULTS)/6_final.,odb def v spef gds) $(CELL_ECO_RESULTS)/scan_chains.txt
SATURATION_OLD = $(SATURATION_FINAL) $(addprefix $(SATURATION_PLAN)/,floorplan.mk floorplan.tcl floorplan.json slice.csv)
SATURATION_FLOW = FLOW_VARIANT=$(CELL_ECO_VARIANT) $(MAKE) --no-print-directory -f tools/tools.mk -f flow/flow.mk \
  --eval=.DELETE_ON_ERROR: --eval=FORCE: SHELL=$(SHELL) FLOW_RESULTS=$(CELL_ECO_RESULTS) FLOW_LOGS=$(CELL_ECO_LOGS) \
  FLOW_REPORTS=$(CELL_ECO_REPORTS) FLOW_PLAN=$(SATURATION_PLAN) FLOORPLAN_DIR=$(SATURATION_PLAN) \
  $(addprefix -o ,$(SATURATION_OLD))

.PHONY: saturation-views saturation-slice-report saturation-clock-report saturation-equiv saturation-signoff
.PHONY: lef-compare

# the abstract against release 1.5's, whose footprint the change keeps
RELEASED_LEF ?=

lef-compare: FORCE
	@python3 scripts/lef_compare.py --reference "$(RELEASED_LEF)" --lef $(SATURATION_VIEWS)/chz.lef

# views of the changed layout, cleared first when the layout is newer than their manifest
saturation-views: $(SATURATION_FINAL)
	@if [ ! -f $(SATURATION_VIEWS)/manifest.txt ] || [ -n "$$(find $(SATURATION_FINAL) -newer $(SATURATION_VIEWS)/manifest.txt)" ]; then \
	  rm -rf $(SATURATION_VIEWS) $(addprefix $(CELL_ECO_RESULTS)/6_final_,slow.spef fast.spef); \
	fi
	@$(SATURATION_FLOW) VIEWS=$(SATURATION_VIEWS) VIEWS_TITLE='$(VIEWS_TITLE)' VIEWS_COMMIT=$(VIEWS_COMMIT) views

saturation-slice-report: $(CELL_ECO_RESULTS)/6_final.def
	python3 flow/slice_report.py --sites $(SATURATION_PLAN)/slice.csv --def $<

saturation-clock-report: $(SATURATION_FINAL)
	@$(SATURATION_FLOW) clock-report

# the routed netlist of the change against the patched RTL, with the stages of its synthesis
saturation-equiv: $(CELL_ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_DIR=build/equiv_saturation

# the own checks of release 1.5 on the changed layout, and its outline, signal pins and supply
# straps against release 1.5's routed layout, which it replaces at the top
SATURATION_CHECK_ARGS = CHECK_STAGE=cells FLOW_PLAN=$(SATURATION_PLAN) DROP_IN_DEF=$(abspath build/start/6_final.def) \
  $(foreach view,LEF=chz.lef LIB_SLOW=chz_ss.lib LIB_FAST=chz_ff.lib CLOCKS_SLOW=chz_ss_clocks.txt \
    CLOCKS_FAST=chz_ff_clocks.txt PORTS_SLOW=chz_ss_ports.txt PORTS_FAST=chz_ff_ports.txt,\
    VIEW_$(subst =,=$(SATURATION_VIEWS)/,$(view))) VIEW_CHECK_DIR=build/checks/views_saturation
SATURATION_CHECK_STEPS := saturation-slice-report saturation-clock-report checks scan-out-low scan-ends drop-in \
  lef-compare saturation-equiv

saturation-signoff: $(SATURATION_FINAL) saturation-views
	@mkdir -p build/logs; failed=0; \
	signoff run signoff/$(DERIVATIVE_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/logs/signoff.log; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' build/logs/signoff.log || failed=$$((failed + 1)); \
	for step in $(SATURATION_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SATURATION_CHECK_ARGS) > build/logs/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step, log build/logs/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endif

derivative-signoff: gds views
	@mkdir -p build/logs; failed=0; \
	signoff run signoff/$(DERIVATIVE_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/logs/signoff.log; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' build/logs/signoff.log || failed=$$((failed + 1)); \
	for step in $(DERIVATIVE_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step CHECK_STAGE=route > build/logs/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step, log build/logs/$$step.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

endif
