# change of all layers on a released routed layout, as a flow variant of its own in the change's
# tree. make is given the released layout's results folder, or the flow folder that holds it, as
# CELL_ECO_START.
CELL_ECO_START ?=
CELL_ECO_VARIANT := saturation
CELL_ECO_RESULTS := $(FLOW_WORK)/results/asap7/chz/$(CELL_ECO_VARIANT)
CELL_ECO_REPORTS := $(FLOW_WORK)/reports/asap7/chz/$(CELL_ECO_VARIANT)
CELL_ECO_LOGS := $(FLOW_WORK)/logs/asap7/chz/$(CELL_ECO_VARIANT)

# the released layout and its floorplan, copied into the tree. the flow's settings read the
# floorplan from the copy.
CELL_ECO_COPY := $(FLOW_ROOT)/build/start
CELL_ECO_FILES := 6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.v scan_chains.txt
CELL_ECO_PLAN_FILES := floorplan.mk floorplan.tcl floorplan.json slice.csv slice.tcl
CELL_ECO_RELEASED = $(abspath $(if $(wildcard $(CELL_ECO_START)/results/asap7/chz/base),\
  $(CELL_ECO_START)/results/asap7/chz/base,$(CELL_ECO_START)))
CELL_ECO_FLOORPLAN = $(abspath $(CELL_ECO_RELEASED)/../../../../floorplan)
# eight threads in every session, whatever the flow is given, so that a run gives the same layout
CELL_ECO_CORES := 8
CELL_ECO_MAKE = $(FLOW_MAKE) NUM_CORES=$(CELL_ECO_CORES) FLOW_VARIANT=$(CELL_ECO_VARIANT) \
  FLOORPLAN_DIR=$(CELL_ECO_COPY)/floorplan

.PHONY: cell-eco-start cell-eco-counts cell-eco-layout cell-eco-paths cell-eco-chains cell-eco-picture

cell-eco-start: $(CELL_ECO_COPY)/start.sha

$(CELL_ECO_COPY)/start.sha: FORCE
	@test -n "$(CELL_ECO_START)" || { echo "CELL_ECO_START must name the results folder of the released layout"; exit 1; }
	$(call stamp,$(addprefix $(CELL_ECO_RELEASED)/,$(CELL_ECO_FILES)) \
	  $(addprefix $(CELL_ECO_FLOORPLAN)/,$(CELL_ECO_PLAN_FILES)))

$(addprefix $(CELL_ECO_COPY)/,$(CELL_ECO_FILES)) &: $(CELL_ECO_COPY)/start.sha
	mkdir -p $(CELL_ECO_COPY)/floorplan
	cp $(addprefix $(CELL_ECO_RELEASED)/,$(CELL_ECO_FILES)) $(CELL_ECO_COPY)/
	cp $(addprefix $(CELL_ECO_FLOORPLAN)/,$(CELL_ECO_PLAN_FILES)) $(CELL_ECO_COPY)/floorplan/

# cones of the changed and new registers, mapped onto the released netlist. the counts of cells
# to add and remove come first, before the layout is touched.
CELL_ECO_PLAN := $(CELL_ECO_RESULTS)/cell_eco_plan.tcl
CELL_ECO_COUNTS := $(CELL_ECO_RESULTS)/cell_eco_counts.txt
CELL_ECO_CONE_INPUTS = $(CELL_ECO_COPY)/6_final.v $(SYNTH_NETLIST) $(KIT_LIBS) \
  $(addprefix $(FLOW_ROOT)/flow/,eco_cones.py eco_logic.py)

# the kit's Liberty copies are named further down the Makefile, so the list is expanded again
.SECONDEXPANSION:
$(CELL_ECO_RESULTS)/cones.sha: $$(CELL_ECO_CONE_INPUTS) FORCE
	$(call stamp,$(CELL_ECO_CONE_INPUTS))

$(CELL_ECO_PLAN) $(CELL_ECO_COUNTS) &: $(CELL_ECO_RESULTS)/cones.sha
	mkdir -p $(CELL_ECO_LOGS)
	python3 $(FLOW_ROOT)/flow/eco_cones.py --released $(CELL_ECO_COPY)/6_final.v --synthesized $(SYNTH_NETLIST) \
	  --liberty $(KIT_LIBS) --plan $(CELL_ECO_PLAN) --counts $(CELL_ECO_COUNTS) > $(CELL_ECO_LOGS)/cones.log \
	  || { cat $(CELL_ECO_LOGS)/cones.log; rm -f $(CELL_ECO_PLAN) $(CELL_ECO_COUNTS); exit 1; }
	cat $(CELL_ECO_LOGS)/cones.log

cell-eco-counts: $(CELL_ECO_COUNTS)
	@sed -n '/^#/q;p' $<

# one database after each step, so that a failed step starts again from the one before it:
# cells, scan and clock, timing in each mode, routing, slew on the extracted wires
CELL_ECO_STEPS := 6_0_cells 6_0_scan 6_0_func 6_0_shift 6_0_route 6_1_fill
CELL_ECO_SCRIPT_6_0_cells := cell_eco.tcl
CELL_ECO_SCRIPT_6_0_scan := cell_eco_scan.tcl
CELL_ECO_SCRIPT_6_0_func := cell_eco_timing.tcl
CELL_ECO_SCRIPT_6_0_shift := cell_eco_timing.tcl
CELL_ECO_SCRIPT_6_0_route := cell_eco_route.tcl
CELL_ECO_SCRIPT_6_1_fill := cell_eco_slew.tcl
CELL_ECO_FROM_6_0_cells := 5_route
CELL_ECO_FROM_6_0_scan := 6_0_cells
CELL_ECO_FROM_6_0_func := 6_0_scan
CELL_ECO_FROM_6_0_shift := 6_0_func
CELL_ECO_FROM_6_0_route := 6_0_shift
CELL_ECO_FROM_6_1_fill := 6_0_route
CELL_ECO_ARGS = CELL_ECO_PLAN=$(CELL_ECO_PLAN) CELL_ECO_CHAINS=$(CELL_ECO_COPY)/scan_chains.txt \
  CELL_ECO_EXTRACT_ARGS='$(PNR_OPEN_EXTRACT_ARGS)' \
  CELL_ECO_EXTRACT_LEFS='$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)'
CELL_ECO_INPUTS = $(CELL_ECO_RESULTS)/$(CELL_ECO_FROM_$(1)).odb $(CELL_ECO_PLAN) $(CELL_ECO_COPY)/scan_chains.txt \
  $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_ROOT)/flow/,config.mk global_route.tcl cell_eco_parasitics.tcl \
  $(CELL_ECO_SCRIPT_$(1)) $(if $(filter 6_0_route,$(1)),fill.tcl antennas.tcl) $(if $(filter 6_1_fill,$(1)),extract.tcl))

$(CELL_ECO_RESULTS)/5_route.odb $(CELL_ECO_RESULTS)/5_route.sdc &: $(CELL_ECO_COPY)/6_1_fill.odb
	mkdir -p $(CELL_ECO_RESULTS)
	cp $(CELL_ECO_COPY)/6_1_fill.odb $(CELL_ECO_RESULTS)/5_route.odb
	cp $(CELL_ECO_COPY)/6_1_fill.sdc $(CELL_ECO_RESULTS)/5_route.sdc

define CELL_ECO_STEP
$(CELL_ECO_RESULTS)/$(1).sha: $(call CELL_ECO_INPUTS,$(1)) FORCE
	$$(call stamp,$(call CELL_ECO_INPUTS,$(1)),$(PNR_OPEN_EXTRACT_ARGS))

$(CELL_ECO_RESULTS)/$(1).odb: $(CELL_ECO_RESULTS)/$(1).sha
	rm -f $$@
	$(CELL_ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(CELL_ECO_SCRIPT_$(1)) RUN_LOG_NAME_STEM=$(1) \
	  CELL_ECO_FROM=$(CELL_ECO_FROM_$(1)).odb CELL_ECO_TO=$(1).odb CELL_ECO_MODE=$(subst 6_0_,,$(1)) \
	  CELL_ECO_PATHS=$(CELL_ECO_REPORTS)/$(1)_paths.txt $(CELL_ECO_ARGS)
	test -f $$@
endef
$(foreach step,$(CELL_ECO_STEPS),$(eval $(call CELL_ECO_STEP,$(step))))

$(CELL_ECO_RESULTS)/6_1_fill.sdc: $(CELL_ECO_RESULTS)/6_1_fill.odb
	cp $(CELL_ECO_RESULTS)/5_route.sdc $@

# the scan step writes the new chain order beside its database
$(CELL_ECO_RESULTS)/scan_chains.txt: $(CELL_ECO_RESULTS)/6_0_scan.odb ;

# final database, DEF, netlist and parasitics, then the GDS merge
$(CELL_ECO_RESULTS)/6_final.odb $(CELL_ECO_RESULTS)/6_final.def $(CELL_ECO_RESULTS)/6_final.v \
    $(CELL_ECO_RESULTS)/6_final.spef &: $(CELL_ECO_RESULTS)/6_1_fill.odb $(CELL_ECO_RESULTS)/6_1_fill.sdc
	$(CELL_ECO_MAKE) do-6_final.sdc do-6_report

$(CELL_ECO_RESULTS)/6_final.gds: $(CELL_ECO_RESULTS)/6_final.def
	$(CELL_ECO_MAKE) do-gds

cell-eco-layout: $(CELL_ECO_RESULTS)/6_final.gds

# the new paths on the routed layout's parasitics, in both modes
cell-eco-paths: $(CELL_ECO_RESULTS)/6_final.odb
	$(foreach mode,func shift,$(CELL_ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cell_eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_paths_$(mode) CELL_ECO_FROM=6_final.odb CELL_ECO_MODE=$(mode) \
	  CELL_ECO_SPEF=$(CELL_ECO_RESULTS)/6_final.spef CELL_ECO_PATHS=$(CELL_ECO_REPORTS)/6_final_paths_$(mode).txt \
	  $(CELL_ECO_ARGS) > /dev/null &&) \
	cat $(CELL_ECO_REPORTS)/6_final_paths_func.txt $(CELL_ECO_REPORTS)/6_final_paths_shift.txt

# overflow of a whole global route of the final placement, for the changed layout and the one that
# it starts from
.PHONY: cell-eco-overflow
cell-eco-overflow: $(CELL_ECO_RESULTS)/6_1_fill.odb $(CELL_ECO_COPY)/6_1_fill.odb
	$(foreach layout,start:$(CELL_ECO_COPY)/6_1_fill.odb change:$(CELL_ECO_RESULTS)/6_1_fill.odb,\
	  $(CELL_ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cell_eco_overflow.tcl \
	    RUN_LOG_NAME_STEM=overflow_$(firstword $(subst :, ,$(layout))) OVERFLOW_DATABASE=$(lastword $(subst :, ,$(layout))) \
	    OVERFLOW_REPORT=$(CELL_ECO_REPORTS)/overflow_$(firstword $(subst :, ,$(layout))).rpt > /dev/null &&) true
	@for layout in start change; do \
	  echo "$$layout: $$(grep -c 'violation type' $(CELL_ECO_REPORTS)/overflow_$$layout.rpt) gcell edges over their capacity"; \
	  grep -A10 'Final congestion report' $(CELL_ECO_LOGS)/overflow_$$layout.log | grep -E '^(M[1-7]|Total) '; \
	done

# chain order with each chain's length and ports, every link traced in the routed netlist
CELL_ECO_CHAIN_VIEW := $(CELL_ECO_RESULTS)/chz_scan_chains.txt

$(CELL_ECO_CHAIN_VIEW): $(CELL_ECO_RESULTS)/6_final.v $(CELL_ECO_RESULTS)/6_0_scan.odb $(FLOW_ROOT)/scripts/scan_chains.py
	python3 $(FLOW_ROOT)/scripts/scan_chains.py --chains $(CELL_ECO_RESULTS)/scan_chains.txt \
	  --netlist $(CELL_ECO_RESULTS)/6_final.v --out $@

cell-eco-chains: $(CELL_ECO_CHAIN_VIEW)

# picture of the changed layout with its new cells marked
CELL_ECO_PICTURE := $(FLOW_WORK)/layout_cell_eco.png

$(CELL_ECO_PICTURE): $(CELL_ECO_RESULTS)/6_final.def $(CELL_ECO_PLAN) $(FLOW_ROOT)/flow/cell_eco_picture.tcl
	PICTURE_LEFS="$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_PLAN=$(CELL_ECO_PLAN) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_ROOT)/flow/cell_eco_picture.tcl > $(FLOW_WORK)/layout_cell_eco.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/layout_cell_eco.log; exit 1; }

cell-eco-picture: $(CELL_ECO_PICTURE)

# the cones must stop on a synthesized netlist whose registers are not those of the released one:
# here a copy with one register renamed
CELL_ECO_FAULT := $(FLOW_ROOT)/build/faults/cell_eco

.PHONY: cell-eco-cones-fault
cell-eco-cones-fault: $(CELL_ECO_COPY)/6_final.v $(SYNTH_NETLIST)
	mkdir -p $(CELL_ECO_FAULT)
	sed 's/^\(  *DFFHQNx1_ASAP7_75t_L \\u_regs\.command_addr\)\[3\]/\1ess[3]/' $(SYNTH_NETLIST) > $(CELL_ECO_FAULT)/renamed.v
	@if python3 $(FLOW_ROOT)/flow/eco_cones.py --released $(CELL_ECO_COPY)/6_final.v --synthesized $(CELL_ECO_FAULT)/renamed.v \
	    --liberty $(KIT_LIBS) --plan $(CELL_ECO_FAULT)/plan.tcl --counts $(CELL_ECO_FAULT)/counts.txt \
	    > $(CELL_ECO_FAULT)/cones.log; then \
	  echo "eco_cones passed a netlist with a renamed register"; exit 1; \
	fi; \
	cat $(CELL_ECO_FAULT)/cones.log; \
	grep -q 'u_regs.command_addr\[3\].* is missing from the synthesized netlist' $(CELL_ECO_FAULT)/cones.log
