# metal-only change on the released layout, as its own flow variant
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/chz/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/chz/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/chz/$(ECO_VARIANT)

# the released layout that the change starts from
ECO_START_ODB := $(FLOW_RESULTS)/6_1_fill.odb
ECO_START_NETLIST := $(FLOW_RESULTS)/6_final.v

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

# the gates that the change needs, found by their logic in the released netlist
ECO_REVISION := 1
ECO_PLAN := $(ECO_RESULTS)/metal_eco_plan.tcl

$(ECO_PLAN): $(ECO_START_NETLIST) $(FLOW_ROOT)/flow/eco_logic.py | $(KIT_LIBS)
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/flow/eco_logic.py --netlist $(ECO_START_NETLIST) --liberty $(KIT_LIBS) \
	  --lanes $(LANES) --revision $(ECO_REVISION) --out $@

# spares rewired on the released database, the touched nets routed in a session of their own
# with every other wire held, and their wiring spliced into the rewired design
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)
ECO_LAYERS := M1-M3
ECO_INPUTS = $(ECO_START_ODB) $(ECO_START_ODB:.odb=.sdc) $(ECO_PLAN) \
  $(addprefix $(FLOW_ROOT)/flow/,config.mk metal_eco.tcl metal_eco_route.tcl eco_splice.py metal_eco_db.tcl)

$(ECO_RESULTS)/6_1_fill.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_LAYERS))

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(ECO_RESULTS)/6_1_fill.sha
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_*
	cp $(ECO_START_ODB) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_START_ODB:.odb=.sdc) $(ECO_RESULTS)/5_route.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco ECO_PLAN=$(ECO_PLAN)
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco_route.tcl RUN_LOG_NAME_STEM=6_0_metal_eco_route \
	  ECO_LEFS='$(ECO_LEFS)' ECO_LAYERS=$(ECO_LAYERS)
	python3 $(FLOW_ROOT)/flow/eco_splice.py --design $(ECO_RESULTS)/6_0_rewired.def \
	  --routed $(ECO_RESULTS)/6_0_routed.def --nets $(ECO_RESULTS)/6_0_touched.txt --out $(ECO_RESULTS)/6_0_spliced.def
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco_db.tcl RUN_LOG_NAME_STEM=6_0_metal_eco_db ECO_LEFS='$(ECO_LEFS)'
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

# final database, DEF, netlist and parasitics, then the GDS merge
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef &: \
    $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

# the paths that the change joins, before and after it, in each mode
.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/6_final.odb
	$(foreach variant,base $(ECO_VARIANT),$(foreach mode,func shift,\
	  $(FLOW_MAKE) FLOW_VARIANT=$(variant) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_paths.tcl \
	    RUN_LOG_NAME_STEM=eco_paths_$(mode) ECO_MODE=$(mode) ECO_PATHS=$(ECO_REPORTS)/paths_$(variant)_$(mode).txt > /dev/null &&)) \
	grep -h -E '^(layout|mode|read_data|scan_out)' $(ECO_REPORTS)/paths_*.txt | cut -c 1-200

# masks that the change alters, from the two GDS files layer by layer
.PHONY: eco-masks
eco-masks: $(ECO_REPORTS)/masks.txt
	@cat $<

$(ECO_REPORTS)/masks.txt: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(FLOW_ROOT)/scripts/mask_diff.py
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/scripts/mask_diff.py --before $(FLOW_RESULTS)/6_final.gds --after $(ECO_RESULTS)/6_final.gds \
	  --layers $(FLOW_KIT)/KLayout/asap7.lyp --die $(shell sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1e-3 \2e-3/p' \
	  $(ECO_RESULTS)/6_final.def) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# picture of the changed layout, with the change's nets in focus and its spares marked
$(FLOW_WORK)/layout_eco.png: $(ECO_RESULTS)/6_final.def $(FLOW_ROOT)/flow/eco_picture.tcl
	PICTURE_LEFS="$(ECO_LEFS)" PICTURE_DEF=$< PICTURE=$@ PICTURE_NETS=$(ECO_RESULTS)/6_0_touched.txt \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(FLOW_ROOT)/flow/eco_picture.tcl > $(FLOW_WORK)/layout_eco.log 2>&1 \
	  || { tail -n 20 $(FLOW_WORK)/layout_eco.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(FLOW_WORK)/layout_eco.png
