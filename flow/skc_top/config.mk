# =============================================================================
# config.mk  ORFS settings for the skc_top level
# =============================================================================

export DESIGN_NAME             = skc_top
export DESIGN_NICKNAME         = skc_top
export PLATFORM                = asap7

export TOP_FLOW_DIR           := $(SKC_ROOT)/flow/skc_top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(SKC_TOP_RTL)
export SDC_FILE                = $(SKC_TOP_SDC)
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT

# Hierarchy is kept so that every cell carries its unit's name, which the
# placement regions select by.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The partition is a hardened macro here: its abstract and timing view stand
# in for its RTL, which is therefore left out of VERILOG_FILES.
export ADDITIONAL_LEFS         = $(SKC_PART_LEF)
export ADDITIONAL_LIBS         = $(SKC_PART_LIB)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(SKC_PART_LIB)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SKC_PART_FAST_LIB)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
-include $(SKC_TOP_BUILD)/floorplan/floorplan.mk

export TOP_FLOORPLAN_TCL       = $(SKC_TOP_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL           = $(TOP_FLOW_DIR)/footprint.tcl

# Keep-outs around the copies: no rows within 1.08 um (20 sites) of a copy's
# side or 0.54 um (2 rows) of its edges with pins.
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 0.54

# Every top flop but the synchronizers becomes a scan flop here, and the
# chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL      = $(TOP_FLOW_DIR)/scan_swap.tcl

export PDN_TCL                 = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(TOP_FLOW_DIR)/post_pdn.tcl
export TOP_BUMP_FILE           = $(SKC_TOP_BUILD)/floorplan/bumps.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.55
export DONT_BUFFER_PORTS       = 1
export PRE_GLOBAL_PLACE_TCL    = $(TOP_FLOW_DIR)/port_buffers.tcl
# Spare groups go in first, so that their flops join the chains.
export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/spares_and_chains.tcl
export GPL_TIMING_DRIVEN       = 0

# The congestion estimate counts the copies as tiles with no room below M7,
# so two thirds of the die reads overflowed whatever the placement. Inflating
# cells against it only keeps the regions from converging.
export GPL_ROUTABILITY_DRIVEN  = 0

# Repair buffers dropped over a copy join the nearest region before they are
# legalized, and may then move up to half a copy's height (46.7 um). The
# centre region's cells are spread evenly along it first.
export PRE_DETAIL_PLACE_TCL    = $(TOP_FLOW_DIR)/pre_detail_place.tcl
export DETAIL_PLACEMENT_ARGS   = -max_displacement {50 50}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The step runs from the top's own script (cts.tcl), which reads the SDC again
# under this name once the tree is built.
export TOP_SDC_FILE            = $(SKC_TOP_SDC)
export HOLD_SLACK_MARGIN       = 15
# Setup fell from the global-route estimate to sign-off by 20 ps in T10
# (+1.3 to -18.7 ps) and by more on the long key-set paths to the arbiter in
# T11 (-36.3 ps at SS, g_ks_in[4] request_valid to u_ks_arb's outstanding
# count), so the repairs aim 20 ps above zero.
export SETUP_SLACK_MARGIN      = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
# The floorplan stores the layer adjustments in the database, so they are
# set again right before global routing.
export FASTROUTE_TCL           = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/global_route.tcl

# In T3 the router's count fell from 7,081 to 292 over its first eight
# iterations, which took 66 minutes on 12 threads, and most of what was left
# lay where the die grid met the edge pins. The route stops after 20; what
# is left goes to the ECO stage (eco.tcl).
export DETAILED_ROUTE_END_ITERATION = 20

# -----------------------------------------------------------------------------
# Final and GDS
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(TOP_FLOW_DIR)/layer_rc.tcl

# With the stand-in views there is no partition GDS yet, and the copies stay
# empty cells of the top's GDS.
ifeq ($(SKC_PART_SOURCE),partition)
export ADDITIONAL_GDS          = $(SKC_PART_GDS)
else
export GDS_ALLOW_EMPTY         = skc_part
endif
