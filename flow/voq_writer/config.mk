export DESIGN_NAME = voq_writer
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export LEVEL_SDC = $(PROJECT_DIR)/constraints/voq_writer.flow.sdc
export SDC_FILE = $(LEVEL_SDC)

# the partitions come as abstracts of their own runs, an estimate until they are routed
export PARTITION_VIEWS = $(PROJECT_DIR)/build/flow/views
MACRO_LEFS = $(PARTITION_VIEWS)/voq_slice.lef $(PARTITION_VIEWS)/voq_classifier.lef
MACRO_LIBS =
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/voq_slice.gds $(PARTITION_VIEWS)/voq_classifier.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/voq_slice_slow.lib $(PARTITION_VIEWS)/voq_classifier_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/voq_slice_fast.lib $(PARTITION_VIEWS)/voq_classifier_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/voq_slice_typical.lib $(PARTITION_VIEWS)/voq_classifier_typical.lib
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/voq_slice_slow.lib $(PARTITION_VIEWS)/voq_classifier_slow.lib

# synthesis
# the partitions' sources stay out, so the front end takes them from their views
export VERILOG_FILES = $(COMMON_RTL) $(wildcard $(RTL_DIR)/writer_*.sv) $(wildcard $(RTL_DIR)/ring_*.sv) $(RTL_DIR)/voq_writer.sv

# floorplan
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
# buffers that legalization carries more than this far off their wire are moved back beside it
# (flow/scripts/detour.tcl), at global route and in the ECO
export DETOUR_LIMIT_UM = 40

# clock tree
export CLOCK_PLAN_TCL = $(FLOW_SCRIPTS)/clock_plan.tcl
