# =============================================================================
# part.mk  Partition flow through detailed placement
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

PART_WORK    := $(abspath $(ROOT)/$(BUILD))/flow_part
PART_FLOW    := $(ROOT)/flow/skc_part
PART_RESULTS := $(PART_WORK)/results/asap7/skc_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/skc_part/base
PART_STAMPS  := $(PART_WORK)/stamps
PART_THREADS := 4

PART_SYNTH_ODB := $(PART_RESULTS)/1_synth.odb
PART_GPL_ODB   := $(PART_RESULTS)/3_3_place_gp.odb
PART_PLACE_ODB := $(PART_RESULTS)/3_place.odb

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
	@hash=$$( (cd $(ROOT) && sha256sum $(2) && echo "$(3)") | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(PART_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "part: $(1) is up to date"; \
	else \
	  rm -f $(PART_STAMPS)/$(1); \
	  echo "part: $(1)"; \
	  ( $(5) ) || exit 1; \
	  echo $$hash > $(PART_STAMPS)/$(1); \
	fi
endef

PART_RTL     := designs/skc_part.json \
                $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/skc_part.json'))['files']))")
PART_SETUP   := flow/skc_part/config.mk constraints/skc_part.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
.PHONY: part-synth part-floorplan part-gpl part-place FORCE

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
PART_GPL_INPUTS := $(PART_SETUP) flow/part.mk flow/skc_part/spares_and_chains.tcl flow/skc_part/chains.tcl flow/skc_part/supplies.tcl \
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
PART_PLACE_INPUTS := $(PART_SETUP) flow/part.mk flow/skc_part/check.tcl flow/skc_part/report.tcl flow/skc_part/picture.py \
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
