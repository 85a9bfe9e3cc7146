FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_PLAN := $(FLOW_WORK)/floorplan
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/chz/base
FLOW_NETLIST := build/synth/chz.v
FLOW_SDC := constraints/chz_func.sdc
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(FLOW_KIT)/lef/fakeram7_128x64.lef $(FLOW_KIT)/lef/fakeram7_64x256.lef
FLOW_FLOORPLAN_HOOKS := $(addprefix $(FLOW_ROOT)/flow/,config.mk scan_swap.tcl macros.tcl pdn.tcl)
FLOW_PLACE_HOOKS := $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl pins.tcl)
LANES ?= 12
FLOW_CORES ?= 8

# the platform sets DONT_USE_CELLS after the design's settings, so only the command line
# can extend it. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_ENV)

# floorplan regions from the netlist
$(FLOW_PLAN)/floorplan.mk $(FLOW_PLAN)/floorplan.tcl $(FLOW_PLAN)/floorplan.json &: \
    $(FLOW_NETLIST) $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/config.mk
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

# floorplan, pin, macro and scan targets, and slice sites, on the placed design
place-check: $(FLOW_RESULTS)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_ROOT)/flow/config.mk \
	  --floorplan $(FLOW_PLAN)/floorplan.json $(addprefix --lef ,$(FLOW_LEFS)) \
	  --start-def $(FLOW_RESULTS)/2_floorplan.odb.def --placed-def $(FLOW_RESULTS)/3_place.odb.def
	python3 $(FLOW_ROOT)/flow/slice_report.py --sites $(FLOW_PLAN)/slice.csv --def $(FLOW_RESULTS)/3_place.odb.def
