FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_PLAN := $(FLOW_WORK)/floorplan
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/chz/base
FLOW_NETLIST := build/synth/chz.v
FLOW_SDC := constraints/chz_func.sdc
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
MEMORY_MACROS ?= fakeram7_128x64 fakeram7_64x256
FLOW_LEFS := $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MEMORY_MACROS),$(FLOW_KIT)/lef/$(macro).lef)
FLOW_FLOORPLAN_HOOKS := $(addprefix $(FLOW_ROOT)/flow/,config.mk scan_swap.tcl macros.tcl pdn.tcl) \
  $(FLOW_ROOT)/tools/pnr_settings.tcl \
  $(FLOW_WORK)/settings.sha
FLOW_PLACE_HOOKS := $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl pins.tcl spares.tcl power_recovery.tcl)
LANES ?= 12
FLOW_CORES ?= 8

# the platform sets DONT_USE_CELLS after the design's settings, so only the command line
# can extend it. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_ENV)

# the dont-use list is given on make's command line, so a change to it redoes the floorplan
$(FLOW_WORK)/settings.sha: FORCE
	$(call stamp,/dev/null,$(FLOW_DONT_USE))

# floorplan regions from the netlist
$(FLOW_PLAN)/floorplan.mk $(FLOW_PLAN)/floorplan.tcl $(FLOW_PLAN)/floorplan.json &: \
    $(FLOW_NETLIST) $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/pin_order.txt \
    $(FLOW_ROOT)/flow/pin_places.txt
	python3 $(FLOW_ROOT)/flow/floorplan.py --netlist $(FLOW_NETLIST) --lanes $(LANES) \
	  --config $(FLOW_ROOT)/flow/config.mk $(addprefix --lef ,$(FLOW_LEFS)) --out $(FLOW_PLAN)


# netlist into the flow
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc | $(FLOW_PLAN)/floorplan.mk
	$(FLOW_MAKE) do-1_synth

# floorplan: outline, scan flops, macros, taps, power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_PLAN)/floorplan.tcl $(FLOW_FLOORPLAN_HOOKS)
	$(FLOW_MAKE) do-floorplan
	$(FLOW_MAKE) 2_floorplan.odb.def

# slice sites, clear of the floorplan's taps
$(FLOW_PLAN)/slice.tcl $(FLOW_PLAN)/slice.csv &: \
    $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLAN)/floorplan.json $(FLOW_ROOT)/flow/slice.py
	python3 $(FLOW_ROOT)/flow/slice.py --netlist $(FLOW_NETLIST) --floorplan $(FLOW_PLAN)/floorplan.json \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.odb.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  --tcl $(FLOW_PLAN)/slice.tcl --sites $(FLOW_PLAN)/slice.csv

# the repaired placement is handed on as 3_place.odb, which the clock tree stage reads.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLAN)/slice.tcl $(FLOW_PLACE_HOOKS)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@
	$(FLOW_MAKE) 3_3_place_gp.odb.def 3_place.odb.def

.PHONY: floorplan place place-check
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# floorplan, pin, macro and scan targets, slice sites and spare cells, on the placed design
place-check: $(FLOW_RESULTS)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_ROOT)/flow/config.mk \
	  --floorplan $(FLOW_PLAN)/floorplan.json $(addprefix --lef ,$(FLOW_LEFS)) \
	  --start-def $(FLOW_RESULTS)/2_floorplan.odb.def --placed-def $(FLOW_RESULTS)/3_place.odb.def
	python3 $(FLOW_ROOT)/flow/slice_report.py --sites $(FLOW_PLAN)/slice.csv --def $(FLOW_RESULTS)/3_place.odb.def
	python3 $(FLOW_ROOT)/scripts/spare_cells.py --def $(FLOW_RESULTS)/3_place.odb.def $(addprefix --lef ,$(FLOW_LEFS))

# later stages are redone only when the content of their inputs changes, which a hash
# file beside each database records
FLOW_CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk cts_prepare.tcl cts.tcl)
FLOW_GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk global_route.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk fill.tcl antennas.tcl)
FLOW_ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_SDC) \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk eco.tcl extract.tcl antennas.tcl) $(ECO_SPEF_FILES)
FLOW_FINISH_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk final_report.tcl)

# figures of a stage in both modes: $(call FLOW_FIGURES,stage,spef or empty)
FLOW_FIGURES = $(foreach mode,func shift,$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl \
  RUN_LOG_NAME_STEM=figures_$(1)_$(mode) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SPEF=$(2) > /dev/null &&) \
  cat $(FLOW_REPORTS)/figures_$(1)_func.txt $(FLOW_REPORTS)/figures_$(1)_shift.txt
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/chz/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/chz/base

$(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/3_place.odb ;

# clock tree, with timing repaired in the hook
$(FLOW_RESULTS)/4_cts.sha: $(FLOW_CTS_INPUTS) FORCE
	$(call stamp,$(FLOW_CTS_INPUTS))

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc &: $(FLOW_RESULTS)/4_cts.sha
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	$(call FLOW_FIGURES,4_cts)

# global route, which stops on any overflow
$(FLOW_RESULTS)/5_1_grt.sha: $(FLOW_GRT_INPUTS) FORCE
	$(call stamp,$(FLOW_GRT_INPUTS))

$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc &: $(FLOW_RESULTS)/5_1_grt.sha
	$(FLOW_MAKE) do-5_1_grt
	$(call FLOW_FIGURES,5_1_grt)

# detailed route, with the rows filled first
$(FLOW_RESULTS)/5_3_fillcell.sha: $(FLOW_ROUTE_INPUTS) FORCE
	$(call stamp,$(FLOW_ROUTE_INPUTS))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_3_fillcell.sha
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# timing repair on the routed database, with parasitics extracted in the session or, with
# ECO_SPEF_FILES, those of the last sign-off run (one file for each corner, in the order of
# CORNERS)
ECO_SPEF_FILES ?=

$(FLOW_RESULTS)/5_4_eco.sha: $(FLOW_ECO_INPUTS) FORCE
	$(call stamp,$(FLOW_ECO_INPUTS),$(PNR_ECO_REPAIR_ARGS))

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco.sha
	rm -f $@
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_FILES='$(abspath $(ECO_SPEF_FILES))' ECO_REPAIR_ARGS='$(PNR_ECO_REPAIR_ARGS)' \
	  ECO_EXTRACT_LEFS='$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)'
	test -f $@

$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_RESULTS)/5_4_eco.odb
	cp $< $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

# extraction, final database, DEF and netlist, then the GDS merge
$(FLOW_RESULTS)/6_final.sha: $(FLOW_FINISH_INPUTS) FORCE
	$(call stamp,$(FLOW_FINISH_INPUTS))

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef &: \
    $(FLOW_RESULTS)/6_final.sha
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call FLOW_FIGURES,6_final,$(FLOW_RESULTS)/6_final.spef)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

.PHONY: cts grt route eco finish gds
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
finish: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds

# figures of every stage again, in both modes
.PHONY: figures
figures: $(FLOW_RESULTS)/6_final.def
	$(call FLOW_FIGURES,3_place)
	$(call FLOW_FIGURES,4_cts)
	$(call FLOW_FIGURES,5_1_grt)
	$(call FLOW_FIGURES,6_final,$(FLOW_RESULTS)/6_final.spef)

# parasitics of each corner that sign-off times, one session a corner, from the routed DEF
# with the kit's rules and via resistances, as sign-off extracts them
$(FLOW_RESULTS)/6_final_%.spef: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/extract.tcl
	EXTRACT_CORNER=$* EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_RULES=$(FLOW_KIT)/rcx_patterns.rules \
	  EXTRACT_LEFS="$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  openroad -exit -no_splash -no_init -threads 4 $(FLOW_ROOT)/flow/extract.tcl > $(FLOW_LOGS)/extract_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/extract_$*.log; rm -f $@; exit 1; }

# hand-off views: GDS, abstract, timing models at the slow and fast corners, scan netlist
# with its chain order, parasitics of each corner, constraints, slice report and manifest
VIEWS := $(FLOW_ROOT)/build/views
VIEW_FILES := $(addprefix $(VIEWS)/,chz.gds chz.lef chz_ss.lib chz_ff.lib chz_ss_clocks.txt chz_ff_clocks.txt \
  chz_ss_ports.txt chz_ff_ports.txt \
  chz.v chz_scan_chains.txt chz_ss.spef chz_ff.spef chz_func.sdc chz_shift.sdc chz_slices.txt)

# file, corner or mode, and the step that makes it, for the manifest
VIEW_STEPS := \
  chz.gds:layout:gds \
  chz.lef:abstract:views.tcl,slow \
  chz_ss.lib:SS,func:views.tcl,slow \
  chz_ff.lib:FF,func:views.tcl,fast \
  chz_ss_clocks.txt:SS,func:views.tcl,slow \
  chz_ff_clocks.txt:FF,func:views.tcl,fast \
  chz_ss_ports.txt:SS,func:port_figures.tcl,slow \
  chz_ff_ports.txt:FF,func:port_figures.tcl,fast \
  chz.v:netlist:finish \
  chz_scan_chains.txt:shift:scan_chains.py \
  chz_ss.spef:SS,max_RC:extract.tcl,slow \
  chz_ff.spef:FF,min_RC:extract.tcl,fast \
  chz_func.sdc:func:constraints \
  chz_shift.sdc:shift:constraints \
  chz_slices.txt:layout:slice_report.py

.PHONY: views
views: $(VIEWS)/manifest.txt
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) manifest.txt

# the commit is that of the work tree when the manifest is written, since make has just
# brought every view up to date with it. a derivative's tree gives its title and the commit
# that it was laid out from.
VIEWS_TITLE ?=
VIEWS_COMMIT ?=

$(VIEWS)/manifest.txt: $(VIEW_FILES) FORCE
	@{ $(if $(VIEWS_TITLE),echo "# $(VIEWS_TITLE)";) echo "# file corner_or_mode step commit"; \
	  commit=$(VIEWS_COMMIT); \
	  if [ -z "$$commit" ]; then \
	    commit=$$(git -C $(FLOW_ROOT) rev-parse --short HEAD); \
	    git -C $(FLOW_ROOT) diff --quiet HEAD -- flow constraints scripts rtl || commit=$$commit+changes; \
	  fi; \
	  for row in $(VIEW_STEPS); do \
	    IFS=: read -r file scope step <<< "$$row"; echo "$$file $$scope $$step $$commit"; \
	  done; } > $@

$(VIEWS)/chz.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chz.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# chain order with each chain's length, clock and ports, every link traced in the netlist
$(VIEWS)/chz_scan_chains.txt: $(FLOW_RESULTS)/6_final.v $(FLOW_ROOT)/scripts/scan_chains.py
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/scripts/scan_chains.py --chains $(FLOW_RESULTS)/scan_chains.txt --netlist $< --out $@

$(VIEWS)/chz_ss.spef: $(FLOW_RESULTS)/6_final_slow.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chz_ff.spef: $(FLOW_RESULTS)/6_final_fast.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chz_%.sdc: $(FLOW_ROOT)/constraints/chz_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chz_slices.txt: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/slice_report.py
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/flow/slice_report.py --sites $(FLOW_PLAN)/slice.csv --def $< > $@

# each timing model in a session with its own corner alone, from that corner's parasitics
VIEW_MODEL_INPUTS := $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/views.tcl $(FLOW_SDC)

$(VIEWS)/chz_ss.lib $(VIEWS)/chz_ss_clocks.txt $(VIEWS)/chz.lef &: $(VIEW_MODEL_INPUTS) $(FLOW_RESULTS)/6_final_slow.spef
	mkdir -p $(@D)
	rm -f $(VIEWS)/chz_ss.lib $(VIEWS)/chz_ss_clocks.txt $(VIEWS)/chz.lef
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) > /dev/null
	test -s $(VIEWS)/chz_ss.lib -a -s $(VIEWS)/chz_ss_clocks.txt -a -s $(VIEWS)/chz.lef \
	  || { tail -n 20 $(FLOW_LOGS)/views_slow.log; exit 1; }

$(VIEWS)/chz_ff.lib $(VIEWS)/chz_ff_clocks.txt &: $(VIEW_MODEL_INPUTS) $(FLOW_RESULTS)/6_final_fast.spef
	mkdir -p $(@D)
	rm -f $(VIEWS)/chz_ff.lib $(VIEWS)/chz_ff_clocks.txt
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEWS_DIR=$(VIEWS) > /dev/null
	test -s $(VIEWS)/chz_ff.lib -a -s $(VIEWS)/chz_ff_clocks.txt || { tail -n 20 $(FLOW_LOGS)/views_fast.log; exit 1; }

# the block's own port figures under its constraints, one corner a session, beside the models
$(VIEWS)/chz_ss_ports.txt: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/port_figures.tcl $(FLOW_SDC) \
    $(FLOW_RESULTS)/6_final_slow.spef
	mkdir -p $(@D)
	rm -f $@
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port_figures.tcl RUN_LOG_NAME_STEM=ports_slow VIEW_CORNER=slow PORT_FIGURES=$@ > /dev/null
	test -s $@ || { tail -n 20 $(FLOW_LOGS)/ports_slow.log; exit 1; }

$(VIEWS)/chz_ff_ports.txt: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/port_figures.tcl $(FLOW_SDC) \
    $(FLOW_RESULTS)/6_final_fast.spef
	mkdir -p $(@D)
	rm -f $@
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port_figures.tcl RUN_LOG_NAME_STEM=ports_fast VIEW_CORNER=fast PORT_FIGURES=$@ > /dev/null
	test -s $@ || { tail -n 20 $(FLOW_LOGS)/ports_fast.log; exit 1; }

# insertion delay and skew of each clock at every sink, macros included, one corner a session
.PHONY: clock-report
clock-report: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef
	$(foreach corner,slow fast,$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(corner) CLOCK_CORNER=$(corner) CLOCK_REPORT=$(FLOW_REPORTS)/clocks_$(corner).txt > /dev/null &&) \
	  cat $(FLOW_REPORTS)/clocks_slow.txt $(FLOW_REPORTS)/clocks_fast.txt

# pin and supply strap tables of the routed design, for the integration notes
.PHONY: pin-table
pin-table: $(FLOW_RESULTS)/6_final.def
	@python3 $(FLOW_ROOT)/scripts/pin_table.py --def $<

# picture of the routed design
$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	PICTURE_LEFS="$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/layout.log; exit 1; }

# pictures of the placed design and of its congestion estimate
$(FLOW_WORK)/placement.png $(FLOW_WORK)/congestion.png &: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/placement_picture.tcl
	PICTURE_LEFS="$(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/3_place.odb.def \
	  PICTURE=$(FLOW_WORK)/placement.png PICTURE_CONGESTION=$(FLOW_WORK)/congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(FLOW_ROOT)/flow/placement_picture.tcl > $(FLOW_WORK)/placement_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/placement_picture.log; exit 1; }

.PHONY: placement-picture
placement-picture: $(FLOW_WORK)/placement.png

# cell density by band and lane strip, global-route overflow by layer and band, and the pin
# pitch along each edge, of the placed and globally routed design
.PHONY: density-report
density-report: $(FLOW_RESULTS)/5_1_grt.odb
	python3 $(FLOW_ROOT)/scripts/density_report.py --floorplan $(FLOW_PLAN)/floorplan.json \
	  --def $(FLOW_RESULTS)/3_place.odb.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  --grt-log $(FLOW_LOGS)/5_1_grt.log --congestion $(FLOW_REPORTS)/congestion.rpt

.PHONY: picture
picture: $(FLOW_WORK)/layout.png

# routed design to hand-off
.PHONY: layout
layout: gds views picture clock-report
