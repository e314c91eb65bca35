# =============================================================================
# top.mk  skc_top flow from synthesis to GDS
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

TOP_FLOW    := $(abspath $(ROOT))/flow/skc_top
TOP_BUILD   := $(abspath $(BUILD))/flow_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/skc_top/base
# Runs repeat exactly only at one thread count; T4 and later run on 8.
TOP_CORES   := 8

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACE_ODB     := $(TOP_RESULTS)/3_place.odb
TOP_CTS_ODB       := $(TOP_RESULTS)/4_cts.odb
TOP_ROUTE_ODB     := $(TOP_RESULTS)/5_route.odb
TOP_FINAL_ODB     := $(TOP_RESULTS)/6_final.odb
TOP_FINAL_GDS     := $(TOP_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
TOP_RTL ?= $(addprefix $(abspath $(ROOT))/rtl/, \
             skc_top.sv ks_in.sv ks_arb.sv kc_bcast.sv kc_ack.sv kc_commit.sv \
             ahb_if.sv ahb_cdc.sv regs.sv rst_sync.sv rst_pipe.sv \
             clk_gate.sv sync_2ff.sv)
TOP_SDC ?= $(abspath $(ROOT))/constraints/skc_top.sdc

# The partition's own views are used once its LEF and both timing corners are
# written. Until then stand-ins are made here from its placed database, one
# corner a session.
TOP_PART_ODB   ?= $(abspath $(BUILD))/flow_part/results/asap7/skc_part/base/3_place.odb
TOP_PART_GDS   ?= $(abspath $(BUILD))/flow_part/results/asap7/skc_part/eco/6_final.gds
TOP_PART_REAL  := $(abspath $(BUILD))/flow_part/views
TOP_PART_REAL_FILES := $(TOP_PART_REAL)/skc_part.lef $(TOP_PART_REAL)/skc_part_SS.lib $(TOP_PART_REAL)/skc_part_FF.lib
ifeq ($(words $(wildcard $(TOP_PART_REAL_FILES))),3)
TOP_PART_SOURCE ?= partition
else
TOP_PART_SOURCE ?= standin
endif
ifeq ($(TOP_PART_SOURCE),partition)
TOP_PART_VIEWS := $(TOP_PART_REAL)
else
TOP_PART_VIEWS := $(TOP_BUILD)/part_views
endif
TOP_PART_LEF      := $(TOP_PART_VIEWS)/skc_part.lef
TOP_PART_LIB      := $(TOP_PART_VIEWS)/skc_part_SS.lib
TOP_PART_FAST_LIB := $(TOP_PART_VIEWS)/skc_part_FF.lib

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform assigns
# DONT_USE_CELLS unconditionally, so the list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Floorplan units
# -----------------------------------------------------------------------------
TOP_WEST_UNITS  ?= u_ahb_if u_ahb_cdc u_kc_commit u_regs u_core_rst_sync u_ahb_rst_sync

TOP_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# -----------------------------------------------------------------------------
# ORFS call
# -----------------------------------------------------------------------------
TOP_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
             WORK_HOME=$(TOP_BUILD) \
             NUM_CORES=$(TOP_CORES) \
             SKC_ROOT=$(abspath $(ROOT)) \
             SKC_TOP_BUILD=$(TOP_BUILD) \
             SKC_TOP_RTL="$(TOP_RTL)" \
             SKC_TOP_SDC=$(TOP_SDC) \
             SKC_PART_LEF=$(TOP_PART_LEF) \
             SKC_PART_LIB=$(TOP_PART_LIB) \
             SKC_PART_FAST_LIB=$(TOP_PART_FAST_LIB) \
             SKC_PART_GDS=$(TOP_PART_GDS) \
             SKC_PART_SOURCE=$(TOP_PART_SOURCE) \
             DONT_USE_CELLS="$(TOP_DONT_USE)"

# A stage runs again when the hash of its inputs, which include the stamp of
# the stage before, differs from its own stamp, or when its result is missing.
# $(1) inputs, $(2) stamp, $(3) result
define top_stage_hash
for file in $(1); do \
  test -f $$file || { echo "$@: missing input $$file"; exit 1; }; \
done; \
hash=$$(cat $(1) | sha1sum | cut -c1-40); \
if [ -f $(3) ] && [ "$$hash" = "$$(cat $(2) 2>/dev/null)" ]; then echo "$@: up to date"; exit 0; fi; \
rm -f $(2)
endef

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) \
                   $(TOP_FLOW)/config.mk $(abspath $(ROOT))/flow/top.mk

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.stamp $(TOP_FLOW)/floorplan.py \
                       $(TOP_FLOW)/footprint.tcl $(TOP_FLOW)/scan_swap.tcl \
                       $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
                       $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/centre_vias.tcl

TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.stamp $(TOP_FLOW)/port_buffers.tcl \
                   $(TOP_FLOW)/spares_and_chains.tcl $(TOP_FLOW)/spares.tcl \
                   $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/scan_enable.tcl \
                   $(TOP_FLOW)/join_regions.tcl \
                   $(TOP_FLOW)/pre_detail_place.tcl $(TOP_FLOW)/spread_centre.tcl \
                   $(TOP_FLOW)/report_place.tcl \
                   $(TOP_FLOW)/picture.py

TOP_VIEW_INPUTS = $(TOP_PART_ODB) $(TOP_FLOW)/part_views.tcl \
                  $(abspath $(ROOT))/constraints/skc_part.func.sdc \
                  $(abspath $(ROOT))/constraints/skc_part.sdc

TOP_CTS_INPUTS = $(TOP_BUILD)/place.stamp $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/copy_tree.tcl \
                 $(TOP_FLOW)/clock_buffers.tcl \
                 $(TOP_FLOW)/balance_leaves.tcl \
                 $(TOP_FLOW)/late_leaves.tcl $(TOP_FLOW)/copy_hold.tcl \
                 $(TOP_FLOW)/report_tree.tcl

TOP_ROUTE_INPUTS = $(TOP_BUILD)/cts.stamp $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/global_route.tcl \
                   $(TOP_FLOW)/copy_hold.tcl \
                   $(TOP_FLOW)/grt_resume.tcl

TOP_REPAIR_INPUTS = $(TOP_BUILD)/route.stamp $(TOP_FLOW)/drc_repair.tcl

TOP_FINAL_INPUTS = $(TOP_BUILD)/repair.stamp $(TOP_FLOW)/layer_rc.tcl \
                   $(TOP_FLOW)/picture_routed.py

.PHONY: top-part-views top-synth top-floorplan top-place top-cts top-route top-repair top-final

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
top-part-views:
ifeq ($(TOP_PART_SOURCE),partition)
	@for file in $(TOP_PART_REAL_FILES); do test -s $$file || { echo "$@: missing $$file"; exit 1; }; done; \
	echo "$@: partition views from $(TOP_PART_REAL)"
else
	@mkdir -p $(TOP_PART_VIEWS)
	@$(call top_stage_hash,$(TOP_VIEW_INPUTS),$(TOP_BUILD)/part_views.stamp,$(TOP_PART_FAST_LIB)); \
	for corner in SS FF; do \
	  TOP_PART_ODB=$(TOP_PART_ODB) TOP_PART_VIEWS=$(TOP_PART_VIEWS) TOP_PART_CORNER=$$corner \
	    SKC_ROOT=$(abspath $(ROOT)) \
	    openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_FLOW)/part_views.tcl \
	    > $(TOP_PART_VIEWS)/part_views_$$corner.log 2>&1 || \
	  { echo "top-part-views: failed, see $(TOP_PART_VIEWS)/part_views_$$corner.log"; exit 1; }; \
	done; \
	test -s $(TOP_PART_LEF) && test -s $(TOP_PART_LIB) && test -s $(TOP_PART_FAST_LIB) && \
	echo $$hash > $(TOP_BUILD)/part_views.stamp
endif

top-synth: top-part-views
	@$(call top_stage_hash,$(TOP_SYNTH_INPUTS),$(TOP_BUILD)/synth.stamp,$(TOP_SYNTH_NETLIST)); \
	$(TOP_ORFS) clean_synth && \
	$(TOP_ORFS) synth && \
	echo $$hash > $(TOP_BUILD)/synth.stamp

top-floorplan: top-synth
	@$(call top_stage_hash,$(TOP_FLOORPLAN_INPUTS),$(TOP_BUILD)/floorplan.stamp,$(TOP_RESULTS)/2_floorplan.odb); \
	mkdir -p $(TOP_BUILD)/floorplan && \
	python3 $(TOP_FLOW)/floorplan.py \
	  --part-lef $(TOP_PART_LEF) \
	  --cell-lefs $(TOP_CELL_LEFS) \
	  --netlist $(TOP_SYNTH_NETLIST) \
	  --west-units "$(TOP_WEST_UNITS)" \
	  --out-mk $(TOP_BUILD)/floorplan/floorplan.mk \
	  --out-tcl $(TOP_BUILD)/floorplan/floorplan.tcl \
	  --out-report $(TOP_BUILD)/floorplan/floorplan.rpt && \
	cat $(TOP_BUILD)/floorplan/floorplan.rpt && \
	$(TOP_ORFS) clean_floorplan && \
	$(TOP_ORFS) floorplan && \
	echo $$hash > $(TOP_BUILD)/floorplan.stamp

top-place: top-floorplan
	@$(call top_stage_hash,$(TOP_PLACE_INPUTS),$(TOP_BUILD)/place.stamp,$(TOP_PLACE_ODB)); \
	$(TOP_ORFS) clean_place && \
	$(TOP_ORFS) place && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_top && \
	python3 $(TOP_FLOW)/picture.py $(TOP_BUILD)/reports/asap7/skc_top/base/3_top_place.geometry \
	  $(TOP_BUILD)/skc_top_place.png && \
	echo $$hash > $(TOP_BUILD)/place.stamp

top-cts: top-place
	@$(call top_stage_hash,$(TOP_CTS_INPUTS),$(TOP_BUILD)/cts.stamp,$(TOP_CTS_ODB)); \
	$(TOP_ORFS) clean_cts && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/cts.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	test -s $(TOP_RESULTS)/4_1_cts.odb && \
	$(TOP_ORFS) do-4_cts && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl RUN_LOG_NAME_STEM=4_report_tree \
	  TOP_TREE_ODB=$(TOP_CTS_ODB) TOP_TREE_REPORT=$(TOP_BUILD)/reports/asap7/skc_top/base/4_tree.rpt && \
	echo $$hash > $(TOP_BUILD)/cts.stamp

# The route stage's result is the router's database, which the repair stage
# keeps; 5_route.odb, which the repair stage removes and writes again, made a
# failed repair start the whole route again and clean away the router's
# database (T10).
top-route: top-cts
	@$(call top_stage_hash,$(TOP_ROUTE_INPUTS),$(TOP_BUILD)/route.stamp,$(TOP_RESULTS)/5_2_route_router.odb); \
	$(TOP_ORFS) clean_route && \
	$(TOP_ORFS) do-5_1_grt && \
	test -s $(TOP_RESULTS)/5_1_grt_repaired.odb && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/grt_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume && \
	test -s $(TOP_RESULTS)/5_1_grt.odb && \
	$(TOP_ORFS) do-5_2_route && \
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_router.odb && \
	cp $(TOP_BUILD)/reports/asap7/skc_top/base/5_route_drc.rpt $(TOP_BUILD)/reports/asap7/skc_top/base/5_route_drc_router.rpt && \
	echo $$hash > $(TOP_BUILD)/route.stamp

# What the router leaves is routed again near each marker (drc_repair.tcl),
# as a stage of its own, so that a change to it does not repeat the router.
top-repair: top-route
	@$(call top_stage_hash,$(TOP_REPAIR_INPUTS),$(TOP_BUILD)/repair.stamp,$(TOP_ROUTE_ODB)); \
	rm -f $(TOP_ROUTE_ODB) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/drc_repair.tcl RUN_LOG_NAME_STEM=5_2_drc_repair && \
	test -s $(TOP_RESULTS)/5_2_route.odb && \
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	echo $$hash > $(TOP_BUILD)/repair.stamp

# The partition's GDS is merged once it exists. With the stand-in views the
# copies stay empty cells in the top's GDS.
top-final: top-repair
	@$(call top_stage_hash,$(TOP_FINAL_INPUTS),$(TOP_BUILD)/final.stamp,$(TOP_FINAL_GDS)); \
	$(TOP_ORFS) clean_finish && \
	$(TOP_ORFS) do-finish && \
	$(TOP_ORFS) do-gds && \
	test -s $(TOP_FINAL_ODB) && test -s $(TOP_FINAL_GDS) && \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl RUN_LOG_NAME_STEM=6_report_tree \
	  TOP_TREE_ODB=$(TOP_FINAL_ODB) TOP_TREE_REPORT=$(TOP_BUILD)/reports/asap7/skc_top/base/6_tree.rpt && \
	klayout -zz -rd gds=$(TOP_FINAL_GDS) -rd png=$(TOP_BUILD)/skc_top_routed.png \
	  -r $(TOP_FLOW)/picture_routed.py && \
	echo $$hash > $(TOP_BUILD)/final.stamp
