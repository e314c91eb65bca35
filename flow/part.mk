# =============================================================================
# part.mk  Partition flow from RTL to GDS and views
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

PART_WORK    := $(abspath $(ROOT)/$(BUILD))/flow_part
PART_FLOW    := $(ROOT)/flow/skc_part
PART_RESULTS := $(PART_WORK)/results/asap7/skc_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/skc_part/base
PART_STAMPS  := $(PART_WORK)/stamps
PART_THREADS := 8

PART_SYNTH_ODB := $(PART_RESULTS)/1_synth.odb
PART_GPL_ODB   := $(PART_RESULTS)/3_3_place_gp.odb
PART_PLACE_ODB := $(PART_RESULTS)/3_place.odb
PART_CTS_ODB   := $(PART_RESULTS)/4_cts.odb
PART_GRT_ODB   := $(PART_RESULTS)/5_1_grt.odb
PART_ROUTE_ODB := $(PART_RESULTS)/5_route.odb
PART_FINAL_ODB := $(PART_RESULTS)/6_final.odb
PART_FINAL_GDS := $(PART_RESULTS)/6_final.gds
PART_VIEWS     := $(PART_WORK)/views

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, and the SLVT and LVT cells are kept out of
# synthesis so that only repair brings them in.
PART_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*
PART_SYNTH_DONT_USE := $(PART_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

PART_ORFS = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_FLOW)/config.mk WORK_HOME=$(PART_WORK) \
            FLOW_VARIANT=base NUM_CORES=$(PART_THREADS)

PART_OPENROAD = openroad -no_splash -threads $(PART_THREADS) -exit

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs when the hash of its inputs differs from its stamp, or when its
# result is missing; dates are never looked at. The hash covers the input
# files and the stage's settings from this file. Each stamp holds its hash, so
# a later stage that lists it sees every earlier change.
# $(1) stage, $(2) input files, $(3) settings, $(4) result, $(5) command
define part_stage
	@mkdir -p $(PART_STAMPS)
	@sums=$$(cd $(ROOT) && sha256sum $(2)) || exit 1; \
	hash=$$( (echo "$$sums"; echo "$(3)") | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(PART_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "part: $(1) is up to date"; \
	else \
	  rm -f $(PART_STAMPS)/$(1); \
	  echo "part: $(1)"; \
	  ( $(5) ) || exit 1; \
	  echo $$hash > $(PART_STAMPS)/$(1); \
	fi
endef

# The design file also holds the bench's run list, which is no input of the
# flow, so only the sources it names are hashed.
PART_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/skc_part.json'))['files']))")
PART_SETUP   := flow/skc_part/config.mk constraints/skc_part.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
.PHONY: part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-final part-eco part-sram part-views FORCE

part-synth: $(PART_STAMPS)/synth

$(PART_STAMPS)/synth: FORCE
	$(call part_stage,synth,$(PART_RTL) $(PART_SETUP),$(PART_SYNTH_DONT_USE),$(PART_SYNTH_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

# -----------------------------------------------------------------------------
# Floorplan: outline, pins, SRAMs, scan flops, taps, grid, clock gates
# -----------------------------------------------------------------------------
PART_FLOORPLAN_INPUTS := $(PART_SETUP) \
                         flow/skc_part/floorplan.py flow/skc_part/pins.tcl flow/skc_part/scan_swap.tcl \
                         flow/skc_part/macros.tcl flow/skc_part/pdn.tcl flow/skc_part/clock_gates.tcl

part-floorplan: $(PART_STAMPS)/floorplan

$(PART_STAMPS)/floorplan: $(PART_STAMPS)/synth FORCE
	$(call part_stage,floorplan,$(PART_STAMPS)/synth $(PART_FLOORPLAN_INPUTS),$(PART_DONT_USE),$(PART_RESULTS)/2_floorplan.odb,\
	  python3 $(PART_FLOW)/floorplan.py --stat $(PART_WORK)/reports/asap7/skc_part/base/synth_stat.txt \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $(PART_WORK)/floorplan && \
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-floorplan)

# -----------------------------------------------------------------------------
# Global placement, spares and chains, then the flow's checks
# -----------------------------------------------------------------------------
PART_GPL_INPUTS := $(PART_SETUP) flow/skc_part/spares_and_chains.tcl flow/skc_part/chains.tcl flow/skc_part/supplies.tcl \
                   flow/skc_part/spares.tcl \
                   flow/skc_part/check.tcl flow/skc_part/slow_libs.tcl constraints/skc_part.func.sdc \
                   constraints/skc_part.shift.sdc

part-gpl: $(PART_STAMPS)/gpl

$(PART_STAMPS)/gpl: $(PART_STAMPS)/floorplan FORCE
	$(call part_stage,gpl,$(PART_STAMPS)/floorplan $(PART_GPL_INPUTS),$(PART_DONT_USE),$(PART_GPL_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(call part_check,$(PART_GPL_ODB),gpl))

# Each mode's SDC and the flow's own are read afresh on the placed database,
# and any STA-0xxx warning that a name was not found fails the stage. The
# physical checks run once, with the functional mode.
# $(1) database, $(2) stage
define part_check
	for sdc in func:skc_part.func.sdc:1 flow:skc_part.sdc:0 shift:skc_part.shift.sdc:0; do \
	  mode=$${sdc%%:*}; rest=$${sdc#*:}; file=$${rest%%:*}; physical=$${rest#*:}; \
	  log=$(PART_LOGS)/check_$(2)_$$mode.log; \
	  CHECK_ODB=$(1) CHECK_SDC=$(ROOT)/constraints/$$file CHECK_MODE=$$mode CHECK_STAGE=$(2) \
	    CHECK_PHYSICAL=$$physical CHECK_DEF=$(PART_WORK)/$(2).def PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    PART_FLOW_DIR=$(PART_FLOW) $(PART_OPENROAD) $(PART_FLOW)/check.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  if grep -E 'STA-0[0-9]+.*not found' $$log; then echo "part: SDC names that match nothing ($$log)"; exit 1; fi; \
	  grep '^check:' $$log | sed "s/^check:/check $$mode:/"; \
	done
endef

# -----------------------------------------------------------------------------
# Repair and detailed placement, checks, report and picture
# -----------------------------------------------------------------------------
PART_PLACE_INPUTS := $(PART_SETUP) flow/skc_part/check.tcl flow/skc_part/report.tcl flow/skc_part/picture.py \
                     flow/skc_part/slow_libs.tcl flow/skc_part/supplies.tcl \
                     constraints/skc_part.func.sdc

part-place: $(PART_STAMPS)/place

$(PART_STAMPS)/place: $(PART_STAMPS)/gpl FORCE
	$(call part_stage,place,$(PART_STAMPS)/gpl $(PART_PLACE_INPUTS),$(PART_DONT_USE),$(PART_PLACE_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call part_check,$(PART_PLACE_ODB),place) && \
	  REPORT_ODB=$(PART_PLACE_ODB) REPORT_SDC=$(ROOT)/constraints/skc_part.func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PART_FLOW_DIR=$(PART_FLOW) \
	    $(PART_OPENROAD) $(PART_FLOW)/report.tcl > $(PART_WORK)/place_report.txt 2>&1 && \
	  klayout -zz -rd layout=$(PART_WORK)/place.def -rd png=$(PART_WORK)/skc_part_placed.png \
	    -rd lefs="$(PART_LEFS)" -r $(PART_FLOW)/picture.py)

PART_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

FORCE:

# -----------------------------------------------------------------------------
# Later stages on the placement as it stands
# -----------------------------------------------------------------------------
# With PART_UPSTREAM=0 the stages below start from the saved databases and
# leave synthesis and placement alone, for example while the RTL is being
# edited. The hash still covers the stamp of the stage before.
PART_UPSTREAM ?= 1

ifeq ($(PART_UPSTREAM),1)
$(PART_STAMPS)/cts: $(PART_STAMPS)/place
$(PART_STAMPS)/grt: $(PART_STAMPS)/cts
$(PART_STAMPS)/route: $(PART_STAMPS)/grt
$(PART_STAMPS)/final: $(PART_STAMPS)/route
$(PART_STAMPS)/views: $(PART_STAMPS)/sram
endif

# -----------------------------------------------------------------------------
# Clock tree, SRAM clocks and repair at both corners
# -----------------------------------------------------------------------------
PART_ALLOW      := flow/skc_part/allow_margin.tcl flow/skc_part/eco_b_nets.py
PART_CTS_INPUTS := $(PART_SETUP) flow/skc_part/clock_tree.tcl flow/skc_part/post_cts.tcl $(PART_ALLOW)

part-cts: $(PART_STAMPS)/cts

$(PART_STAMPS)/cts: FORCE
	$(call part_stage,cts,$(PART_STAMPS)/place $(PART_CTS_INPUTS),$(PART_DONT_USE),$(PART_CTS_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-4_1_cts do-4_cts && \
	  $(call part_check,$(PART_CTS_ODB),cts))

# -----------------------------------------------------------------------------
# Global route with repair, then detailed route and fill cells
# -----------------------------------------------------------------------------
PART_GRT_INPUTS := $(PART_SETUP) flow/skc_part/supplies.tcl

part-grt: $(PART_STAMPS)/grt

$(PART_STAMPS)/grt: FORCE
	$(call part_stage,grt,$(PART_STAMPS)/cts $(PART_GRT_INPUTS),$(PART_DONT_USE),$(PART_GRT_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-5_1_grt)

part-route: $(PART_STAMPS)/route

$(PART_STAMPS)/route: FORCE
	$(call part_stage,route,$(PART_STAMPS)/grt $(PART_GRT_INPUTS),$(PART_DONT_USE),$(PART_ROUTE_ODB),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# -----------------------------------------------------------------------------
# Final database, GDS and picture
# -----------------------------------------------------------------------------
part-final: $(PART_STAMPS)/final

$(PART_STAMPS)/final: FORCE
	$(call part_stage,final,$(PART_STAMPS)/route $(PART_SETUP) flow/skc_part/picture.py,$(PART_DONT_USE),$(PART_FINAL_GDS),\
	  $(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  klayout -zz -rd layout=$(PART_RESULTS)/6_final.def -rd png=$(PART_WORK)/skc_part_routed.png -rd routed=1 \
	    -rd lefs="$(PART_LEFS)" -r $(PART_FLOW)/picture.py)

# -----------------------------------------------------------------------------
# Timing ECO on the routed database
# -----------------------------------------------------------------------------
# The last setup and hold misses are repaired on the routed copy with its
# extracted parasitics. New and resized cells are legalized around locked
# ones, only the touched nets are routed again, and the result goes through
# the flow's final report and GDS as the eco variant.
PART_ECO_RESULTS := $(PART_WORK)/results/asap7/skc_part/eco
PART_ECO_ODB     := $(PART_ECO_RESULTS)/6_final.odb
PART_ECO_GDS     := $(PART_ECO_RESULTS)/6_final.gds
PART_ECO_MARGINS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_SPARE_SHARE=0.022

ifeq ($(PART_UPSTREAM),1)
$(PART_STAMPS)/eco: $(PART_STAMPS)/final
endif

part-eco: $(PART_STAMPS)/eco

$(PART_STAMPS)/eco: FORCE
	$(call part_stage,eco,$(PART_STAMPS)/final $(PART_SETUP) flow/skc_part/eco.tcl $(PART_ALLOW) flow/skc_part/picture.py,$(PART_DONT_USE) $(PART_ECO_MARGINS),$(PART_ECO_GDS),\
	  mkdir -p $(PART_ECO_RESULTS) && rm -f $(PART_ECO_RESULTS)/6_1_fill.odb $(PART_ECO_ODB) $(PART_ECO_GDS) && \
	  cp $(PART_FINAL_ODB) $(PART_ECO_RESULTS)/5_eco_in.odb && cp $(PART_RESULTS)/6_final.sdc $(PART_ECO_RESULTS)/5_eco_in.sdc && \
	  $(PART_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(PART_DONT_USE)" $(PART_ECO_MARGINS) ECO_SPEF=$(PART_RESULTS)/6_final.spef \
	    run RUN_SCRIPT=$(PART_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco && \
	  test -s $(PART_ECO_RESULTS)/6_1_fill.odb && \
	  $(PART_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(PART_DONT_USE)" do-6_report do-gds && \
	  klayout -zz -rd layout=$(PART_ECO_RESULTS)/6_final.def -rd png=$(PART_WORK)/skc_part_routed.png -rd routed=1 \
	    -rd lefs="$(PART_LEFS)" -r $(PART_FLOW)/picture.py)

# -----------------------------------------------------------------------------
# SRAM input margin on the routed database
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only. Gates on the paths into them take the LVT
# cell of the same footprint until those paths meet the setup check scaled to
# the slow corner, as the SRAM margin estimate scales it, with
# PART_SRAM_TARGET to spare. Gates on the copy's boundary paths are left out,
# so that its timing view stays as it was. Placement and wires stand, and the
# flow's final report and GDS follow as the sram variant, which is the copy's
# final result.
PART_SRAM_RESULTS := $(PART_WORK)/results/asap7/skc_part/sram
PART_SRAM_ODB     := $(PART_SRAM_RESULTS)/6_final.odb
PART_SRAM_GDS     := $(PART_SRAM_RESULTS)/6_final.gds
PART_SRAM_TARGET  := 5

ifeq ($(PART_UPSTREAM),1)
$(PART_STAMPS)/sram: $(PART_STAMPS)/eco
endif

part-sram: $(PART_STAMPS)/sram

$(PART_STAMPS)/sram: FORCE
	$(call part_stage,sram,$(PART_STAMPS)/eco $(PART_SETUP) flow/skc_part/sram_inputs.tcl $(PART_ALLOW) \
	    scripts/targets/sram_margin.py scripts/targets/kit.py flow/skc_part/picture.py,$(PART_DONT_USE) SRAM_TARGET=$(PART_SRAM_TARGET),$(PART_SRAM_GDS),\
	  mkdir -p $(PART_SRAM_RESULTS) && rm -f $(PART_SRAM_RESULTS)/6_1_fill.odb $(PART_SRAM_ODB) $(PART_SRAM_GDS) && \
	  cp $(PART_ECO_ODB) $(PART_SRAM_RESULTS)/5_sram_in.odb && cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_SRAM_RESULTS)/5_sram_in.sdc && \
	  late=$$(python3 $(ROOT)/scripts/targets/sram_margin.py --print-factors | sed -n 's/^late //p') && test -n "$$late" && \
	  $(PART_ORFS) FLOW_VARIANT=sram DONT_USE_CELLS="$(PART_DONT_USE)" SRAM_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	    SRAM_LATE=$$late SRAM_TARGET=$(PART_SRAM_TARGET) run RUN_SCRIPT=$(PART_FLOW)/sram_inputs.tcl RUN_LOG_NAME_STEM=5_sram && \
	  test -s $(PART_SRAM_RESULTS)/6_1_fill.odb && \
	  $(PART_ORFS) FLOW_VARIANT=sram DONT_USE_CELLS="$(PART_DONT_USE)" do-6_report do-gds && \
	  klayout -zz -rd layout=$(PART_SRAM_RESULTS)/6_final.def -rd png=$(PART_WORK)/skc_part_routed.png -rd routed=1 \
	    -rd lefs="$(PART_LEFS)" -r $(PART_FLOW)/picture.py)

# -----------------------------------------------------------------------------
# Abstract and timing views for the top
# -----------------------------------------------------------------------------
# One session a corner: with several loaded, every view would get the slow
# corner's clock to output.
PART_VIEWS_INPUTS := constraints/skc_part.sdc flow/skc_part/views.tcl

part-views: $(PART_STAMPS)/views

$(PART_STAMPS)/views: FORCE
	$(call part_stage,views,$(PART_STAMPS)/sram $(PART_VIEWS_INPUTS),SS TT FF,$(PART_VIEWS)/skc_part_FF.lib,\
	  mkdir -p $(PART_VIEWS) && \
	  for corner in SS TT FF; do \
	    VIEWS_CORNER=$$corner VIEWS_ODB=$(PART_SRAM_ODB) VIEWS_SPEF=$(PART_SRAM_RESULTS)/6_final.spef \
	      VIEWS_SDC=$(ROOT)/constraints/skc_part.sdc VIEWS_DIR=$(PART_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	      $(PART_OPENROAD) $(PART_FLOW)/views.tcl > $(PART_LOGS)/views_$$corner.log 2>&1 || { tail -n 30 $(PART_LOGS)/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(PART_LOGS)/views_$$corner.log; \
	  done && \
	  cp $(PART_VIEWS)/skc_part.lef $(PART_SRAM_RESULTS)/skc_part.lef)
