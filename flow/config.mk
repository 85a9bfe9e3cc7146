export PLATFORM = asap7
export DESIGN_NAME = chz
export DESIGN_NICKNAME = chz

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/chz.v
export SDC_FILE = $(PROJECT_DIR)/constraints/chz_func.sdc
export LAYOUT_SDC_FILE = $(SDC_FILE)

# libraries
# LVT comes first, so flops, clock buffers and hold buffers are LVT.
# DONT_USE_CELLS is given on make's command line, because the platform sets it after this file.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_REGIONS = $(FLOORPLAN_DIR)/floorplan.tcl
# wire estimates before routing start at M2, as the stock platform's do. the routers take
# their layers from flow/global_route.tcl, which leaves M1 to reach pins only.
export MIN_ROUTING_LAYER = M2
# vias onto M1 pins stay inside the pin. otherwise the router crossed a cell's M1 stub with
# a wire between two vias beside it, which breaks the deck's rule V0.M1.AUX.3.
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1
export MAX_ROUTING_LAYER = M7

# scan flops
# reset and handshake synchronizers stay plain flops and stay out of the chains.
export SYNCHRONIZER_PATTERNS = u_reset_dsp.* u_reset_cfg.* u_regs.request_sync.* u_regs.acknowledge_sync.*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOORPLAN_DIR)/slice.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spare cells go in after the main global placement, fixed, so that detailed placement and
# every repair build around them
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.62

# timing repair, in ps
export HOLD_SLACK_MARGIN = 10

# clock tree
# port budgets count from the tree's arrival, so timing is repaired after the tree is built,
# with the constraints read again. SDC_FILE is gone by then, so the hook reads them from a
# variable of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/chz_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/chz_shift.sdc

# the whole tree is built of one strong buffer, which keeps it to few levels and its
# insertion delay short at the slow corner. leaves are sized by the tree builder's own slew
# aim, which packs at most 64 register clock pins of one clock gate, so no cluster size or
# span is set. a given size of 64 fills every leaf to it regardless of span, which cost
# 23 ps of setup at the tree stage.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# each memory clock pin gets a leaf buffer of its own in the hook
export CTS_MEMORY_BUF = BUFx12f_ASAP7_75t_L

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
# the hook repairs antennas, so the flow's own loop after routing stays off
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
