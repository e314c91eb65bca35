# =============================================================================
# handoff.mk  Hand-off views of both levels and revisions
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

HANDOFF          := $(abspath $(BUILD))/handoff
HANDOFF_ROOT     := $(abspath $(ROOT))
HANDOFF_SCRIPTS  := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_RULES    := $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_THREADS  ?= 4
HANDOFF_OPENROAD  = PLATFORM_DIR=$(HANDOFF_PLATFORM) openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       = PLATFORM_DIR=$(HANDOFF_PLATFORM) sta -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_REVISIONS := A B
HANDOFF_LEVELS    := skc_part skc_top
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift

# -----------------------------------------------------------------------------
# Routed databases
# -----------------------------------------------------------------------------
# The same databases that sign-off reads: each level after its last ECO.
HANDOFF_PART_RESULTS := $(abspath $(BUILD))/flow_part/results/asap7/skc_part
HANDOFF_TOP_RESULTS  := $(abspath $(BUILD))/flow_top/results/asap7/skc_top

HANDOFF_A_skc_part_DIR ?= $(HANDOFF_PART_RESULTS)/sram
HANDOFF_A_skc_top_DIR  ?= $(HANDOFF_TOP_RESULTS)/eco2
HANDOFF_B_skc_part_DIR ?= $(HANDOFF_PART_RESULTS)/revb
HANDOFF_B_skc_top_DIR  ?= $(HANDOFF_TOP_RESULTS)/revb

HANDOFF_A_skc_part_MAKE := make part-eco
HANDOFF_A_skc_top_MAKE  := make top-merge
HANDOFF_B_skc_part_MAKE := make part-eco-b
HANDOFF_B_skc_top_MAKE  := make top-eco-b

.PHONY: handoff handoff-bad-inputs handoff-gate-liberty

# The kit's SEQ Liberty with the clock gates' conditional arcs left out, read
# by the sessions that resolve the mode SDCs.
HANDOFF_GATE_LIBERTY := $(HANDOFF)/gate_liberty

handoff-gate-liberty:
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 $(HANDOFF_ROOT)/scripts/targets/gate_liberty.py --corner $$corner --out $(HANDOFF_GATE_LIBERTY)/$$corner | tail -n 1 || exit 1; \
	done

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))

# -----------------------------------------------------------------------------
# Steps of one level
# -----------------------------------------------------------------------------
# $(1) revision, $(2) level. Every step runs on each call, so the views always
# come from the databases as they stand. The top's timing views and SDC read
# the copy's views of the same revision.
define handoff_level
HANDOFF_$(1)_$(2) := $(HANDOFF)/$(1)/$(2)

.PHONY: handoff-$(1)-$(2) handoff-$(1)-$(2)-extract handoff-$(1)-$(2)-gds \
        $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-views-$(corner) handoff-$(1)-$(2)-early-$(corner)) \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-sdc-$(mode)-$(corner)))

handoff-$(1)-$(2): handoff-$(1)-$(2)-gds \
                   $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-views-$(corner) handoff-$(1)-$(2)-early-$(corner)) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-sdc-$(mode)-$(corner)))
	@cd $$(HANDOFF_$(1)_$(2)) && \
	{ echo "source database $$(HANDOFF_$(1)_$(2)_DIR)/6_final.odb"; \
	  echo "source layout   $$(HANDOFF_$(1)_$(2)_DIR)/6_final.gds"; \
	  echo "parasitics      $(2).spef, from $(notdir $(HANDOFF_RULES)), the kit's one RC corner, for SS, TT and FF"; \
	  sha256sum $(2).gds $(2).lef $(2).v $(2).spef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner)_early.lib) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2).$(mode)_$(corner).sdc)); } > manifest.txt
	@echo "handoff: revision $(1) $(2) in $$(HANDOFF_$(1)_$(2))"

# A missing database stops the level here, before anything is written.
handoff-$(1)-$(2)-extract:
	@for file in $$(HANDOFF_$(1)_$(2)_DIR)/6_final.odb $$(HANDOFF_$(1)_$(2)_DIR)/6_final.gds; do \
	  test -s $$$$file || { echo "HANDOFF FAIL: revision $(1) $(2): no $$$$file, which $$(HANDOFF_$(1)_$(2)_MAKE) writes"; exit 1; }; \
	done
	@rm -rf $$(HANDOFF_$(1)_$(2)) && mkdir -p $$(HANDOFF_$(1)_$(2))/logs
	@echo "handoff: revision $(1) $(2) parasitics and netlist"
	@HANDOFF_ODB=$$(HANDOFF_$(1)_$(2)_DIR)/6_final.odb HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_SPEF=$$(HANDOFF_$(1)_$(2))/$(2).spef HANDOFF_NETLIST=$$(HANDOFF_$(1)_$(2))/$(2).v \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/extract.tcl > $$(HANDOFF_$(1)_$(2))/logs/extract.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_$(2))/logs/extract.log; exit 1; }
	@test -s $$(HANDOFF_$(1)_$(2))/$(2).spef && test -s $$(HANDOFF_$(1)_$(2))/$(2).v

handoff-$(1)-$(2)-gds: handoff-$(1)-$(2)-extract
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_check.py $$(HANDOFF_$(1)_$(2)_DIR)/6_final.gds $(2)
	@cp $$(HANDOFF_$(1)_$(2)_DIR)/6_final.gds $$(HANDOFF_$(1)_$(2))/$(2).gds

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(2),$(mode),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views_$(2),$(1),$(corner)))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_early,$(1),$(2),$(corner)))
endef

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------
# The committed mode SDC is read on the routed level and written out with
# each budget's reference register resolved, so that it needs no sign-off
# helper to be read. One file a mode and corner: sign-off names the register
# nearest the mean arrival at each corner, and one register for all three
# corners read the top's setup 3.5 ps and hold 6.2 ps better than sign-off at
# SS (T13E).
# $(1) revision, $(2) level, $(3) mode, $(4) corner
define handoff_sdc
handoff-$(1)-$(2)-sdc-$(3)-$(4): handoff-gate-liberty handoff-$(1)-$(2)-extract $(if $(filter skc_top,$(2)),handoff-$(1)-skc_part-views-$(4))
	@echo "handoff: revision $(1) $(2) $(3) $(4) constraints"
	@HANDOFF_CORNER=$(4) HANDOFF_ODB=$$(HANDOFF_$(1)_$(2)_DIR)/6_final.odb HANDOFF_SPEF=$$(HANDOFF_$(1)_$(2))/$(2).spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_ROOT)/constraints/$(2).$(3).sdc HANDOFF_OUT=$$(HANDOFF_$(1)_$(2))/$(2).$(3)_$(4).sdc \
	  HANDOFF_GATE_LIBERTY=$(HANDOFF_GATE_LIBERTY) \
	  $(if $(filter skc_top,$(2)),HANDOFF_PART_VIEWS=$$(HANDOFF_$(1)_skc_part)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl > $$(HANDOFF_$(1)_$(2))/logs/sdc_$(3)_$(4).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_$(2))/logs/sdc_$(3)_$(4).log; exit 1; }
	@grep -E '^(sdc:|worst slack)' $$(HANDOFF_$(1)_$(2))/logs/sdc_$(3)_$(4).log | sed 's/^/handoff: $(1) $(2) $(3) $(4): /'
	@test -s $$(HANDOFF_$(1)_$(2))/$(2).$(3)_$(4).sdc

endef

# -----------------------------------------------------------------------------
# Abstract and timing views, one session a corner
# -----------------------------------------------------------------------------
# With several corners loaded the fast view would get the slow corner's
# delays. Both levels' views are written from the shared SDC with no driving
# cell on the ports, and both derate their input checks. The copy's come from
# its own views script. The top's are written from both levels' delivered
# netlists and parasitics timed flat, and its abstract from its database.
# $(1) revision, $(2) corner
define handoff_views_skc_part
handoff-$(1)-skc_part-views-$(2): handoff-$(1)-skc_part-extract
	@echo "handoff: revision $(1) skc_part $(2) views"
	@VIEWS_CORNER=$(2) VIEWS_ODB=$$(HANDOFF_$(1)_skc_part_DIR)/6_final.odb VIEWS_SPEF=$$(HANDOFF_$(1)_skc_part)/skc_part.spef \
	  VIEWS_SDC=$(HANDOFF_ROOT)/constraints/skc_part.sdc VIEWS_DIR=$$(HANDOFF_$(1)_skc_part) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/skc_part/views.tcl > $$(HANDOFF_$(1)_skc_part)/logs/views_$(2).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_skc_part)/logs/views_$(2).log; exit 1; }
	@grep '^views:' $$(HANDOFF_$(1)_skc_part)/logs/views_$(2).log | sed 's/^views:/handoff: $(1) skc_part/'
	@test -s $$(HANDOFF_$(1)_skc_part)/skc_part_$(2).lib $(if $(filter SS,$(2)),&& test -s $$(HANDOFF_$(1)_skc_part)/skc_part.lef)

endef

define handoff_views_skc_top
handoff-$(1)-skc_top-views-$(2): handoff-$(1)-skc_top-extract handoff-$(1)-skc_part-extract
	@echo "handoff: revision $(1) skc_top $(2) views"
	@HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/skc_top.sdc \
	  HANDOFF_PART_NETLIST=$$(HANDOFF_$(1)_skc_part)/skc_part.v HANDOFF_PART_SPEF=$$(HANDOFF_$(1)_skc_part)/skc_part.spef \
	  HANDOFF_TOP_NETLIST=$$(HANDOFF_$(1)_skc_top)/skc_top.v HANDOFF_TOP_SPEF=$$(HANDOFF_$(1)_skc_top)/skc_top.spef \
	  HANDOFF_DIR=$$(HANDOFF_$(1)_skc_top) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/top_views.tcl > $$(HANDOFF_$(1)_skc_top)/logs/views_$(2).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_skc_top)/logs/views_$(2).log; exit 1; }
	@grep '^views:' $$(HANDOFF_$(1)_skc_top)/logs/views_$(2).log | sed 's/^views:/handoff: $(1) skc_top/'
	$(if $(filter SS,$(2)),@HANDOFF_ODB=$$(HANDOFF_$(1)_skc_top_DIR)/6_final.odb HANDOFF_DIR=$$(HANDOFF_$(1)_skc_top) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_abstract.tcl > $$(HANDOFF_$(1)_skc_top)/logs/abstract.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_skc_top)/logs/abstract.log; exit 1; })
	@test -s $$(HANDOFF_$(1)_skc_top)/skc_top_$(2).lib $(if $(filter SS,$(2)),&& test -s $$(HANDOFF_$(1)_skc_top)/skc_top.lef)

endef

# -----------------------------------------------------------------------------
# Early timing views, one session a corner
# -----------------------------------------------------------------------------
# write_timing_model gives each output one clock-to-output arc per edge,
# taken from the latest path, and OpenSTA would time hold with it too. The
# early view moves each of these tables by the output's early less late
# clock-to-output, timed on the delivered netlist and SPEF of the level (the
# top flat, with the copy's of the same revision) under the view's
# conditions. The chip reads it as the min library beside the late view.
# $(1) revision, $(2) level, $(3) corner
define handoff_early
handoff-$(1)-$(2)-early-$(3): handoff-$(1)-$(2)-views-$(3) handoff-$(1)-skc_part-extract
	@echo "handoff: revision $(1) $(2) $(3) early view"
	@HANDOFF_CORNER=$(3) HANDOFF_LEVEL=$(2) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(2).sdc \
	  HANDOFF_PART_NETLIST=$$(HANDOFF_$(1)_skc_part)/skc_part.v HANDOFF_PART_SPEF=$$(HANDOFF_$(1)_skc_part)/skc_part.spef \
	  $(if $(filter skc_top,$(2)),HANDOFF_TOP_NETLIST=$$(HANDOFF_$(1)_skc_top)/skc_top.v HANDOFF_TOP_SPEF=$$(HANDOFF_$(1)_skc_top)/skc_top.spef) \
	  HANDOFF_VIEW=$$(HANDOFF_$(1)_$(2))/$(2)_$(3).lib HANDOFF_EARLY_VIEW=$$(HANDOFF_$(1)_$(2))/$(2)_$(3)_early.lib \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/early_views.tcl > $$(HANDOFF_$(1)_$(2))/logs/early_$(3).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_$(2))/logs/early_$(3).log; exit 1; }
	@grep '^early:' $$(HANDOFF_$(1)_$(2))/logs/early_$(3).log | sed 's/^early:/handoff: $(1) $(2)/'
	@test -s $$(HANDOFF_$(1)_$(2))/$(2)_$(3)_early.lib

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# An empty build folder must stop the target on its first database, a copy's
# view with a table wrapped over two lines must stop its early view, and a
# top layout whose copy was not merged must fail the layout check. The
# second case needs revision A's copy hand-off, the third its top's.
HANDOFF_BAD := $(abspath $(BUILD))/own/bad/handoff

handoff-bad-inputs:
	@mkdir -p $(HANDOFF_BAD)/empty
	$(call own_expect_fail,handoff_missing,$(MAKE) --no-print-directory handoff-A-skc_part BUILD=$(HANDOFF_BAD)/empty,\
	  HANDOFF FAIL: revision A skc_part: no .*6_final.odb)
	$(call own_expect_fail,handoff_early,sed -E -f tests/cases/handoff_early_wrapped.sed $(HANDOFF)/A/skc_part/skc_part_SS.lib \
	  > $(HANDOFF_BAD)/wrapped_SS.lib && HANDOFF_CORNER=SS HANDOFF_LEVEL=skc_part HANDOFF_VIEW=$(HANDOFF_BAD)/wrapped_SS.lib \
	  HANDOFF_EARLY_VIEW=$(HANDOFF_BAD)/wrapped_SS_early.lib $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/early_views.tcl,\
	  early: .*line [0-9]+: unparsed line)
	$(call own_expect_fail,handoff_gds,$(PYTHON_EXE) tests/cases/handoff_empty_copy.py $(HANDOFF)/A/skc_top/skc_top.gds \
	  $(HANDOFF_BAD)/empty_copy.gds && $(PYTHON_EXE) flow/handoff/gds_check.py $(HANDOFF_BAD)/empty_copy.gds skc_top,\
	  HANDOFF_GDS FAIL: .* empty cells placed in skc_top: skc_part)
