# ============================================================================
# eco_part.mk  Revision B partition, synthesis and metal-only ECO
# ============================================================================

ECO_PART_START   ?= $(PART_SRAM_RESULTS)
ECO_PART_RESULTS := $(PART_WORK)/results/asap7/skc_part/revb
ECO_PART_ODB     := $(ECO_PART_RESULTS)/6_final.odb
ECO_PART_GDS     := $(ECO_PART_RESULTS)/6_final.gds
ECO_PART_SYNTH   := $(ECO_PART_RESULTS)/1_2_yosys.v
ECO_PART_SOURCES  = $(addprefix $(abspath $(ECO_TREE))/,$(filter rtl/%,$(PART_RTL)))

.PHONY: part-synth-b part-eco-b eco-b-bad-inputs

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same Yosys step and settings as revision A, on the patched tree. Its
# netlist is the reference of the equivalence check.
part-synth-b: $(PART_STAMPS)/synth_b

$(PART_STAMPS)/synth_b: $(ECO_TREE)/applied FORCE
	$(call part_stage,synth_b,$(ECO_TREE)/applied $(ECO_PART_SOURCES) $(PART_SETUP),$(PART_SYNTH_DONT_USE),$(ECO_PART_SYNTH),\
	  $(PART_ORFS) FLOW_VARIANT=revb DONT_USE_CELLS="$(PART_SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_PART_SOURCES)" \
	    do-yosys-canonicalize do-yosys)

# ----------------------------------------------------------------------------
# Spare gates on the routed revision A database
# ----------------------------------------------------------------------------
# No placement step runs, so the fill cells stay. Only the rewired nets are
# routed again, and the result goes through the flow's final report and GDS
# as the revb variant.
part-eco-b: $(PART_STAMPS)/eco_b

$(PART_STAMPS)/eco_b: FORCE
	$(call part_stage,eco_b,$(ECO_PART_START)/6_final.odb $(ECO_PART_START)/6_1_fill.sdc $(PART_SETUP) \
	    flow/skc_part/eco_b.tcl flow/skc_part/eco_b_nets.py flow/skc_part/eco_b_sim.py,$(PART_DONT_USE),$(ECO_PART_GDS),\
	  mkdir -p $(ECO_PART_RESULTS) && rm -f $(ECO_PART_RESULTS)/6_1_fill.odb $(ECO_PART_ODB) $(ECO_PART_GDS) && \
	  cp $(ECO_PART_START)/6_final.odb $(ECO_PART_RESULTS)/5_eco_b_in.odb && \
	  cp $(ECO_PART_START)/6_1_fill.sdc $(ECO_PART_RESULTS)/5_eco_b_in.sdc && \
	  $(PART_ORFS) FLOW_VARIANT=revb DONT_USE_CELLS="$(PART_DONT_USE)" \
	    run RUN_SCRIPT=$(PART_FLOW)/eco_b.tcl RUN_LOG_NAME_STEM=5_eco_b && \
	  test -s $(ECO_PART_RESULTS)/6_1_fill.odb && \
	  $(PART_ORFS) FLOW_VARIANT=revb DONT_USE_CELLS="$(PART_DONT_USE)" do-6_report do-gds && \
	  test -s $(ECO_PART_GDS))

# ----------------------------------------------------------------------------
# Net finder and simulation on bad inputs
# ----------------------------------------------------------------------------
# Run on the netlist and nets that part-eco-b wrote: two registers that swap
# names, the revision B term looked for in revision A, and two nets swapped.
ECO_PART_BAD := $(OWN_DIR)/bad/eco_b

eco-b-bad-inputs:
	mkdir -p $(ECO_PART_BAD)
	sed -f $(ROOT)/tests/cases/eco_b_swapped_registers.sed $(ECO_PART_RESULTS)/5_eco_b_in.v > $(ECO_PART_BAD)/swapped.v
	sed -f $(ROOT)/tests/cases/eco_b_swapped_nets.sed $(ECO_PART_RESULTS)/5_eco_b_nets.tcl > $(ECO_PART_BAD)/swapped_nets.tcl
	$(call own_expect_fail,eco_b_registers,python3 flow/skc_part/eco_b_nets.py --netlist $(ECO_PART_BAD)/swapped.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(ECO_PART_BAD)/swapped_nets_found.tcl,\
	  ECO_B_NETS FAIL: bank 0: no single net carries the allow term)
	$(call own_expect_fail,eco_b_revision,python3 flow/skc_part/eco_b_nets.py --revision B \
	  --netlist $(ECO_PART_RESULTS)/5_eco_b_in.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --out $(ECO_PART_BAD)/revision_b_nets.tcl,ECO_B_NETS FAIL: bank 0: no single net carries the allow term)
	$(call own_expect_fail,eco_b_sim,python3 flow/skc_part/eco_b_sim.py --netlist $(ECO_PART_RESULTS)/5_eco_b_in.v \
	  --nets $(ECO_PART_BAD)/swapped_nets.tcl --out $(ECO_PART_BAD)/sim,ECO_B_SIM FAIL: [0-9]+ nets do not follow the RTL)
