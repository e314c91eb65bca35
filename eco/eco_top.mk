# ============================================================================
# eco_top.mk  Revision B top, synthesis and metal-only ECO
# ============================================================================

TOP_ECO_B_START   ?= $(TOP_ECO2_RESULTS)
TOP_ECO_B_RESULTS := $(TOP_BUILD)/results/asap7/skc_top/revb
TOP_ECO_B_ODB     := $(TOP_ECO_B_RESULTS)/6_final.odb
TOP_ECO_B_GDS     := $(TOP_ECO_B_RESULTS)/6_final.gds
TOP_ECO_B_SYNTH   := $(TOP_ECO_B_RESULTS)/1_2_yosys.v
# Pins on which the ECO's router stopped (DRT-1231), and its log.
TOP_ECO_B_ACCESS  := $(TOP_ECO_B_RESULTS)/5_eco_b_access_pins.txt
TOP_ECO_B_LOG     := $(TOP_BUILD)/logs/asap7/skc_top/revb/5_eco_b.log
TOP_ECO_B_RTL      = $(patsubst $(abspath $(ROOT))/rtl/%,$(abspath $(ECO_TREE))/rtl/%,$(TOP_RTL))
TOP_ECO_B_TOOLS    = $(TOP_FLOW)/eco_b.tcl $(TOP_FLOW)/eco_b_nets.py $(TOP_FLOW)/eco_b_sim.py \
                     $(abspath $(ROOT))/flow/skc_part/eco_b_nets.py $(abspath $(ROOT))/scripts/sim/cells.py

# The copies are the partition's own revb result, and the ECO simulates its
# rewired netlist against the patched tree.
TOP_ECO_B_ORFS     = $(TOP_ORFS) FLOW_VARIANT=revb SKC_PART_GDS=$(abspath $(ECO_PART_GDS)) \
                     TOP_ECO_B_TREE=$(abspath $(ECO_TREE))

.PHONY: top-synth-b top-eco-b eco-b-top-bad-inputs

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same synthesis and settings as revision A, on the patched tree. Its
# netlist is the reference of the equivalence check.
top-synth-b: top-part-views $(ECO_TREE)/applied
	@$(call top_stage_hash,$(abspath $(ECO_TREE))/applied $(TOP_ECO_B_RTL) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) \
	    $(TOP_PART_FAST_LIB) $(TOP_FLOW)/config.mk $(abspath $(ROOT))/flow/top.mk,$(TOP_BUILD)/synth_b.stamp,$(TOP_ECO_B_SYNTH)); \
	$(TOP_ECO_B_ORFS) SKC_TOP_RTL="$(TOP_ECO_B_RTL)" clean_synth && \
	$(TOP_ECO_B_ORFS) SKC_TOP_RTL="$(TOP_ECO_B_RTL)" synth && \
	test -s $(TOP_ECO_B_SYNTH) && \
	echo $$hash > $(TOP_BUILD)/synth_b.stamp

# ----------------------------------------------------------------------------
# Spare cells on the routed revision A top
# ----------------------------------------------------------------------------
# No placement step runs, so the fill cells stay. Only the rewired nets are
# routed again, and the result goes through the flow's final report and GDS
# as the revb variant, with the copies' revision B GDS merged. The router
# can stop with DRT-1231 on an untouched pin whose access a rerouted wire
# took ('signoff help closing', asap7); the stage then runs again with that
# pin's net rerouted too, up to four attempts, and fails on a repeated pin.
top-eco-b: top-eco2 part-eco-b $(ECO_TREE)/applied
	@$(call top_stage_hash,$(TOP_BUILD)/eco2.stamp $(PART_STAMPS)/eco_b $(TOP_ECO_B_TOOLS) $(TOP_ECO_B_RTL) \
	    $(abspath $(ROOT))/eco/eco_top.mk,$(TOP_BUILD)/eco_b.stamp,$(TOP_ECO_B_GDS)); \
	mkdir -p $(TOP_ECO_B_RESULTS) && rm -f $(TOP_ECO_B_RESULTS)/6_1_fill.odb $(TOP_ECO_B_ODB) $(TOP_ECO_B_GDS) && \
	cp $(TOP_ECO_B_START)/6_final.odb $(TOP_ECO_B_RESULTS)/5_eco_b_in.odb && \
	cp $(TOP_ECO_B_START)/6_final.sdc $(TOP_ECO_B_RESULTS)/5_eco_b_in.sdc && \
	rm -f $(TOP_ECO_B_ACCESS) && \
	for attempt in 1 2 3 4; do \
	  $(TOP_ECO_B_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_b.tcl RUN_LOG_NAME_STEM=5_eco_b && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_ECO_B_LOG) | head -n 1); \
	  test -n "$$pin" && ! grep -qxF "$$pin" $(TOP_ECO_B_ACCESS) 2>/dev/null || { echo "$@: ECO failed, see $(TOP_ECO_B_LOG)"; exit 1; }; \
	  echo "$@: attempt $$attempt stopped at DRT-1231 on $$pin; its net is rerouted in the next"; \
	  printf "%s\n" "$$pin" >> $(TOP_ECO_B_ACCESS); \
	done && \
	test -s $(TOP_ECO_B_RESULTS)/6_1_fill.odb && \
	$(TOP_ECO_B_ORFS) do-6_report do-gds && \
	test -s $(TOP_ECO_B_ODB) && test -s $(TOP_ECO_B_GDS) && \
	echo $$hash > $(TOP_BUILD)/eco_b.stamp

# ----------------------------------------------------------------------------
# Net finder and simulation on bad inputs
# ----------------------------------------------------------------------------
# Run on the netlists and nets that top-eco-b wrote: two address registers
# that swap names, two flag nets swapped, and the flop's D net in place of
# its QN after the change.
TOP_ECO_B_BAD := $(OWN_DIR)/bad/eco_b_top

eco-b-top-bad-inputs:
	mkdir -p $(TOP_ECO_B_BAD)
	sed -f $(ROOT)/tests/cases/eco_b_top_swapped_registers.sed $(TOP_ECO_B_RESULTS)/5_eco_b_in.v > $(TOP_ECO_B_BAD)/swapped.v
	sed -f $(ROOT)/tests/cases/eco_b_top_swapped_nets.sed $(TOP_ECO_B_RESULTS)/5_eco_b_nets.tcl > $(TOP_ECO_B_BAD)/swapped_nets.tcl
	sed -f $(ROOT)/tests/cases/eco_b_top_wrong_kperr.sed $(TOP_ECO_B_RESULTS)/5_eco_b_wired_nets.tcl > $(TOP_ECO_B_BAD)/wrong_kperr.tcl
	$(call own_expect_fail,eco_b_top_registers,python3 flow/skc_top/eco_b_nets.py --netlist $(TOP_ECO_B_BAD)/swapped.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(TOP_ECO_B_BAD)/swapped_nets_found.tcl,\
	  ECO_B_NETS FAIL: no net carries select)
	$(call own_expect_fail,eco_b_top_sim,python3 flow/skc_top/eco_b_sim.py --netlist $(TOP_ECO_B_RESULTS)/5_eco_b_in.v \
	  --nets $(TOP_ECO_B_BAD)/swapped_nets.tcl --out $(TOP_ECO_B_BAD)/sim,ECO_B_SIM FAIL: [0-9]+ nets do not follow the RTL)
	$(call own_expect_fail,eco_b_top_wired,python3 flow/skc_top/eco_b_sim.py --revision B --rtl $(abspath $(ECO_TREE)) \
	  --netlist $(TOP_ECO_B_RESULTS)/5_eco_b_wired.v --nets $(TOP_ECO_B_BAD)/wrong_kperr.tcl --out $(TOP_ECO_B_BAD)/sim_wired,\
	  ECO_B_SIM FAIL: [0-9]+ nets do not follow the RTL)
