# =============================================================================
# config.mk  Partition settings for OpenROAD-flow-scripts
# =============================================================================

export PART_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT  := $(abspath $(PART_FLOW_DIR)/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = skc_part
export DESIGN_NICKNAME = skc_part

PART_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/skc_part.json'))['files']))")
export VERILOG_FILES       = $(addprefix $(PROJECT_ROOT)/,$(PART_SOURCES))
export SYNTH_HDL_FRONTEND  = slang

# The flow's SDC leaves scan_en and test_mode free, so that shift paths are
# timed and hold-repaired together with functional ones.
export SDC_FILE              = $(PROJECT_ROOT)/constraints/skc_part.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# RVT first: it gives the flops and clock buffers, LVT and SLVT serve repair.
export ASAP7_USE_VT = RVT LVT SLVT

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL = 0

# The kit's adder map brings in FAx1 and HAxp5, which took 280 ps of the merge
# buffer's occupancy path at placement. Without it ABC builds the adders from
# ordinary gates.
export ADDER_MAP_FILE =

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# DIE_AREA, CORE_AREA and the SRAM keep-outs (MACRO_ROWS_HALO_X and _Y) come
# from the floorplan generator, and the hooks read its macro slots and pins.
-include $(WORK_HOME)/floorplan/floorplan.mk
export FLOORPLAN_SETTINGS = $(WORK_HOME)/floorplan/floorplan.tcl

export FOOTPRINT_TCL       = $(PART_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PART_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(PART_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PART_FLOW_DIR)/clock_gates.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/spares_and_chains.tcl
export POST_RESIZE_TCL       = $(PART_FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/supplies.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Repair after the tree runs in POST_CTS_TCL, once the SDC has been read again
# with the tree built. SDC_FILE is unset by then, so the path is passed on.
export PART_SDC               = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PART_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(PART_FLOW_DIR)/post_cts.tcl

# The SRAM inputs need about 50 ps of hold at every corner. The margin below
# covers the few ps that sign-off reads worse than the flow.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(PART_FLOW_DIR)/supplies.tcl
