export DESIGN_NAME = bohinj_lfs
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export FLOW_DIR PROJECT_DIR

# SOURCES
# The RTL list follows design.json. The clock gate is swapped for a netlist of the
# kit's ICG cell, which keeps its test enable on SE.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(patsubst rtl/lfs_clock_gate.sv,flow/lfs_clock_gate.v,$(RTL_FILES)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CELLS AND CORNERS
# LVT first, so flops, ties and clock buffers are LVT and SLVT is left to repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file, so it is overridden here.
# DFFHQx4 has no scan twin, and scan flops and clock gates stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
# The outline frozen with the RTL: 1.2 to 1 with a 2.16 um margin, 53% at the start.
export DIE_AREA = 0 0 269.46 224.64
export CORE_AREA = 2.16 2.16 267.30 222.48
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_store.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_detail.tcl

# PARASITIC ESTIMATES
# The platform's layer table with the layers set to the fit of sign-off's extraction. ORFS
# reads it from LAYER_PARASITICS_FILE in every stage that loads the design (its detailed
# placement step alone reads the platform's table). The first two full passes named it in
# SET_RC_TCL, which ORFS does not read, so they ran on the platform's table.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
-include $(FLOW_DIR)/config_backend.mk
