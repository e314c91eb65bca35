# =============================================================================
# handoff_readback.mk  Hand-off views read back as chip integration reads them
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

READBACK_HANDOFF  ?= $(abspath $(BUILD))/handoff
READBACK_SIGNOFF  ?= $(abspath $(BUILD))/signoff
READBACK_FLOW_LEF ?= $(abspath $(BUILD))/flow_part/views/skc_part.lef
READBACK_OUT      ?= $(abspath $(BUILD))/own/handoff_readback
READBACK_JOBS     ?= 4

.PHONY: handoff-readback handoff-identity handoff-readback-bad-inputs

# -----------------------------------------------------------------------------
# Timing and identity
# -----------------------------------------------------------------------------
# Every level, revision, corner and mode in its own OpenROAD session of one
# thread, four at a time.
handoff-readback:
	cd $(ROOT) && python3 flow/handoff/readback.py --handoff $(READBACK_HANDOFF) --signoff $(READBACK_SIGNOFF) \
	  --jobs $(READBACK_JOBS) --out $(READBACK_OUT)/timing

handoff-identity:
	cd $(ROOT) && python3 flow/handoff/identity.py --handoff $(READBACK_HANDOFF) --signoff $(READBACK_SIGNOFF) \
	  --flow-lef $(READBACK_FLOW_LEF)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each case is revision A's delivered copy with one file doctored by a sed
# script of tests/cases, the other files linked.
READBACK_BAD := $(abspath $(BUILD))/own/bad/handoff_readback

# $(1) case, $(2) delivered file of the copy, $(3) sed script
define readback_doctor
	@rm -rf $(READBACK_BAD)/$(1) && mkdir -p $(READBACK_BAD)/$(1)/A/skc_part && \
	  test -s $(READBACK_HANDOFF)/A/skc_part/$(2) && \
	  ln -s $(READBACK_HANDOFF)/A/skc_part/* $(READBACK_BAD)/$(1)/A/skc_part/ && \
	  rm $(READBACK_BAD)/$(1)/A/skc_part/$(2) && \
	  sed -f $(ROOT)/tests/cases/$(3) $(READBACK_HANDOFF)/A/skc_part/$(2) > $(READBACK_BAD)/$(1)/A/skc_part/$(2) && \
	  ! cmp -s $(READBACK_HANDOFF)/A/skc_part/$(2) $(READBACK_BAD)/$(1)/A/skc_part/$(2)
endef

READBACK_ONE := --revision A --level skc_part --corner SS --signoff $(READBACK_SIGNOFF) --jobs 1

handoff-readback-bad-inputs:
	$(call readback_doctor,no_derate,skc_part.func_SS.sdc,readback_no_derate.sed)
	$(call own_expect_fail,readback_no_derate,python3 flow/handoff/readback.py $(READBACK_ONE) --mode func \
	  --handoff $(READBACK_BAD)/no_derate --out $(READBACK_BAD)/no_derate/timing,\
	  READBACK FAIL: skc_part A SS func setup: read-back .* against sign-off)
	$(call own_expect_fail,readback_gate_arcs,python3 flow/handoff/readback.py $(READBACK_ONE) --mode shift \
	  --stock-gate-arcs --handoff $(READBACK_HANDOFF) --out $(READBACK_BAD)/gate_arcs,\
	  READBACK FAIL: skc_part A SS shift: [0-9]+ of [0-9]+ register clock pins without a clock arrival)
	$(call readback_doctor,swapped_cell,skc_part.v,readback_swapped_cell.sed)
	$(call own_expect_fail,identity_netlist,python3 flow/handoff/identity.py --revision A --level skc_part \
	  --handoff $(READBACK_BAD)/swapped_cell --signoff $(READBACK_SIGNOFF) --flow-lef $(READBACK_FLOW_LEF),\
	  IDENTITY FAIL: skc_part A netlist: .*1 instance of another cell)
	$(call readback_doctor,moved_pin,skc_part.lef,readback_moved_pin.sed)
	$(call own_expect_fail,identity_lef,python3 flow/handoff/identity.py --revision A --level skc_part \
	  --handoff $(READBACK_BAD)/moved_pin --signoff $(READBACK_SIGNOFF) --flow-lef $(READBACK_FLOW_LEF),\
	  IDENTITY FAIL: skc_part A lef: against .* statement [0-9]+ differs)
