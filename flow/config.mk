# ORFS settings of dbf, read from the project root

export DESIGN_NAME = dbf
export DESIGN_NICKNAME = dbf
export PLATFORM = asap7

# Design
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export PLATFORM_DIR = $(WORK_HOME)/platform/asap7

DESIGN_SOURCES ?= $(PROJECT_DIR)/rtl/dbf_pkg.sv $(filter-out %/dbf_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(DESIGN_SOURCES)
export SDC_FILE = $(FLOW_DIR)/dbf.sdc
# ORFS drops SDC_FILE after synthesis; the analysis scripts read it under this name.
export DBF_SDC = $(FLOW_DIR)/dbf.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Threshold voltages: LVT first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_VT_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(word 1,$(WC_NLDM_DFF_LIB_FILE))

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Floorplan
include $(FLOW_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
# With the macro row kept free, the logic fills the 94 um below it at about 55%, so the target
# density sits a little above that.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_timing.tcl
