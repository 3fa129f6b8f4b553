export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
export FLOORPLAN_HOOKS ?= $(PROJECT_DIR)/flow/scripts/floorplan
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7

# libraries
# RVT comes first, so it gives the flops and clock buffers, and the ports' driving cell is always loaded.
# SLVT is loaded so that spares of every threshold can be placed
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
VOQ_PKG ?= $(RTL_DIR)/voq_pkg.sv
COMMON_RTL = $(VOQ_PKG) $(RTL_DIR)/voq_sync.sv $(RTL_DIR)/voq_reset_sync.sv $(RTL_DIR)/voq_clock_gate.sv

# floorplan
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_HOOKS)/macro_place.tcl
export PDN_TCL = $(FLOORPLAN_HOOKS)/pdn_$(DESIGN_NAME).tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export TNS_END_PERCENT = 100

# clock tree
# the port budgets follow the built tree, so the constraints are read again before timing repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
# LVT clock buffers took the classifier's mean insertion at SS from 460 to 320 ps, and leaf clusters of
# 10 sinks within 15 um cut its worst hold miss before repair from -112 to -58 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 10 -sink_clustering_max_diameter 15 \
	-obstruction_aware -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# flat timing reads hold inside a block a few ps worse than the block alone, so some margin is kept;
# at 20 ps every adjacent scan hop (33 ps clock to QN at FF) needed a buffer
export HOLD_SLACK_MARGIN = 8

# routing and reports
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# a marker that the router can't clear is left for the ECO stage rather than 64 passes: the classifier held
# its last one from pass 7 to pass 16, at one to two minutes a pass
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_REPORT_METRICS = 1
