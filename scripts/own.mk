# =============================================================================
# own.mk  Project checks beside the sign-off command
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

OWN_DIR      := $(BUILD)/own
OWN_PART_DIR := $(BUILD)/flow_part/results/asap7/skc_part/base
OWN_TOP_DIR  := $(BUILD)/flow_top/results/asap7/skc_top/base
OWN_TOP_ECO  := $(BUILD)/flow_top/results/asap7/skc_top/eco2
OWN_ODB      = openroad -python -no_splash -exit
OWN_CASES    := tests/cases/targets

# the latest database of each level, final first
OWN_STAGES   := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb
OWN_PART_ODB ?= $(firstword $(wildcard $(BUILD)/flow_part/results/asap7/skc_part/sram/6_final.odb \
                  $(addprefix $(OWN_PART_DIR)/,$(OWN_STAGES))))
# the top after its timing ECO, as signoff reads it
OWN_TOP_ODB  ?= $(firstword $(wildcard $(OWN_TOP_ECO)/6_final.odb $(addprefix $(OWN_TOP_DIR)/,$(OWN_STAGES))))

# sign-off's views of the routed levels, for power and flat timing
OWN_PART_FINAL   ?= $(BUILD)/signoff/skc_part/layout/final.v
OWN_TOP_FINAL    ?= $(BUILD)/signoff/skc_top/layout/final.v
OWN_PART_SPEF_SS ?= $(BUILD)/signoff/skc_part/parasitics/SS.spef
OWN_PART_SPEF_FF ?= $(BUILD)/signoff/skc_part/parasitics/FF.spef
OWN_TOP_SPEF_SS  ?= $(BUILD)/signoff/skc_top/parasitics/SS.spef
OWN_TOP_SPEF_FF  ?= $(BUILD)/signoff/skc_top/parasitics/FF.spef

# netlists for a gate-level reset check, when wanted: top first, then the partition
XCHECK_NETLISTS ?=

.PHONY: xor-base xcheck xcheck-b scan-shift scan-shift-b scan-shift-part scan-shift-top targets-part targets-top idle-power idle-power-block flat-timing flat-timing-b gate-liberty \
        equiv-rest own-bad-inputs sram-margin sram-margin-b allow-budget gate-check gate-check-bad-inputs

# The database must exist: an absent input fails the check.
define own_need
	@if [ -z "$(1)" ] || [ ! -f "$(1)" ]; then echo "$(2) FAIL: not run, no database of $(3) in $(4)"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------
xcheck:
	cd $(ROOT) && python3 scripts/sim/xcheck --out $(OWN_DIR)/xcheck
	$(if $(XCHECK_NETLISTS),cd $(ROOT) && python3 scripts/sim/xcheck $(addprefix --netlist ,$(XCHECK_NETLISTS)) \
	  --out $(OWN_DIR)/xcheck_netlist)

scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	$(call own_need,$(OWN_PART_ODB),SCAN,skc_part,$(OWN_PART_DIR))
	cd $(ROOT) && python3 scripts/sim/scan_shift --odb $(OWN_PART_ODB) --top skc_part --chains 4 \
	  --out $(OWN_DIR)/scan_part

# The top's copies are read from the partition's netlist that the step above wrote.
scan-shift-top: scan-shift-part
	$(call own_need,$(OWN_TOP_ODB),SCAN,skc_top,$(OWN_TOP_DIR))
	cd $(ROOT) && python3 scripts/sim/scan_shift --odb $(OWN_TOP_ODB) \
	  --netlist $(OWN_DIR)/scan_part/$(basename $(notdir $(OWN_PART_ODB))).v --top skc_top --chains 37 \
	  --out $(OWN_DIR)/scan_top

# Revision B: the same flush and four-state check on its databases and
# sign-off's netlists. Every flop of revision A stays on its chain there, the
# spare flop that holds the sticky bit included, and the flush counts any flop
# off the chains.
OWN_REVB_DIR      := $(BUILD)/own/revb
OWN_REVB_PART_ODB := $(BUILD)/flow_part/results/asap7/skc_part/revb/6_final.odb
OWN_REVB_TOP_ODB  := $(BUILD)/flow_top/results/asap7/skc_top/revb/6_final.odb

scan-shift-b:
	$(MAKE) --no-print-directory scan-shift OWN_DIR=$(OWN_REVB_DIR) \
	  OWN_PART_ODB=$(OWN_REVB_PART_ODB) OWN_TOP_ODB=$(OWN_REVB_TOP_ODB)

xcheck-b:
	cd $(ROOT) && python3 scripts/sim/xcheck --netlist $(BUILD)/signoff/skc_top_b/layout/final.v \
	  --netlist $(BUILD)/signoff/skc_part_b/layout/final.v --out $(OWN_REVB_DIR)/xcheck_netlist

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The bench built again with tb/gate_watch.sv, which binds an edge count into
# every kit clock gate. Sign-off's bench must not reach inside dut, so this is
# a second program in its own folder, and test clock_gates fails without it.
GATE_CHECK_DIR     ?= $(OWN_DIR)/gate_check
GATE_CHECK_RTL_DIR ?= $(ROOT)/rtl
GATE_CHECK_RTL     := $(sort $(wildcard $(GATE_CHECK_RTL_DIR)/*.sv))
GATE_CHECK_FILES   := $(BENCH_FILES) $(ROOT)/tb/gate_watch.sv
GATE_CHECK_PROGRAM := $(GATE_CHECK_DIR)/obj/skc_tb
GATE_CHECK_SOURCES := $(BENCH_MODELS) $(GATE_CHECK_RTL) $(GATE_CHECK_FILES)

# rebuilt when the list of sources changes, not only their dates
$(GATE_CHECK_DIR)/sources.txt: FORCE
	@mkdir -p $(@D) && echo '$(GATE_CHECK_SOURCES)' | cmp -s - $@ || echo '$(GATE_CHECK_SOURCES)' > $@

$(GATE_CHECK_PROGRAM): $(GATE_CHECK_DIR)/sources.txt $(BENCH_DIR)/cells.sv $(GATE_CHECK_SOURCES) \
                       $(ROOT)/tb/skc_tb_tests.svh $(ROOT)/tb/skc_tb_revb.svh
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(OWN_THREADS) \
	  -CFLAGS $(BENCH_OPT) --top-module skc_tb -I$(ROOT) --Mdir $(abspath $(GATE_CHECK_DIR))/obj -o skc_tb \
	  $(BENCH_MODELS) $(abspath $(BENCH_DIR))/cells.sv $(GATE_CHECK_RTL) $(GATE_CHECK_FILES) \
	  > $(abspath $(GATE_CHECK_DIR))/build.log 2>&1 || (tail -n 30 $(abspath $(GATE_CHECK_DIR))/build.log; exit 1)

# As in a bench run, the run passes only when its last line is BENCH PASS.
gate-check: $(GATE_CHECK_PROGRAM)
	@cd $(ROOT) && log=$(abspath $(GATE_CHECK_DIR))/clock_gates.log; \
	timeout 300 $(abspath $(GATE_CHECK_PROGRAM)) +test=clock_gates +period_ns=1.25 > $$log 2>&1; status=$$?; \
	grep -h -E '^(ERROR|clock gates):' $$log | head -n 20; \
	last=$$(grep -v -E '^(FIGURE |- )' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%(Error|Fatal)' $$log; then \
	  echo "GATE_CHECK FAIL: exit code $$status, last line '$$last' ($$log)"; exit 1; fi; \
	echo "GATE_CHECK PASS: test clock_gates"

# -----------------------------------------------------------------------------
# Targets read from the databases
# -----------------------------------------------------------------------------
targets-part:
	$(call own_need,$(OWN_PART_ODB),TARGETS,skc_part,$(OWN_PART_DIR))
	@cd $(ROOT) && mkdir -p $(OWN_DIR) && status=0; \
	for check in "outline.py $(OWN_PART_ODB)" "threshold.py --part $(OWN_PART_ODB)" "spares.py $(OWN_PART_ODB)"; do \
	  $(OWN_ODB) scripts/targets/$$check > $(OWN_DIR)/check.log 2>&1 || status=1; \
	  grep -v -e ORD-0039 -e 'swig/python' -e '^\[INFO ODB' $(OWN_DIR)/check.log; \
	done; \
	exit $$status

targets-top:
	$(call own_need,$(OWN_TOP_ODB),TARGETS,skc_top,$(OWN_TOP_DIR))
	$(call own_need,$(OWN_PART_ODB),TARGETS,skc_part,$(OWN_PART_DIR))
	@cd $(ROOT) && mkdir -p $(OWN_DIR) && status=0; \
	for check in "channels.py $(OWN_TOP_ODB)" "threshold.py --part $(OWN_PART_ODB) --top $(OWN_TOP_ODB)" \
	             "spares.py $(OWN_TOP_ODB)"; do \
	  $(OWN_ODB) scripts/targets/$$check > $(OWN_DIR)/check.log 2>&1 || status=1; \
	  grep -v -e ORD-0039 -e 'swig/python' -e '^\[INFO ODB' $(OWN_DIR)/check.log; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Power and flat timing
# -----------------------------------------------------------------------------
# Extracted parasitics are used only with the final database, otherwise the
# placement gives an estimate that the result line marks.
idle-power:
	$(call own_need,$(OWN_PART_ODB),IDLE_POWER,skc_part,$(OWN_PART_DIR))
	cd $(ROOT) && python3 scripts/targets/idle_power.py --odb $(OWN_PART_ODB) \
	  $(if $(and $(filter %6_final.odb,$(OWN_PART_ODB)),$(wildcard $(OWN_PART_SPEF_SS))),--spef $(OWN_PART_SPEF_SS)) \
	  --out $(OWN_DIR)/idle_power

# The whole block with sign-off's netlists and parasitics, the copy built once
# as a hierarchical block for all eight instances. Builds, both windows and
# both power runs took 17 minutes on two threads with T5 and P9.
OWN_THREADS ?= 2

idle-power-block:
	cd $(ROOT) && python3 scripts/targets/idle_power.py --top-netlist $(OWN_TOP_FINAL) --part-netlist $(OWN_PART_FINAL) \
	  --top-spef $(OWN_TOP_SPEF_SS) --part-spef $(OWN_PART_SPEF_SS) --threads $(OWN_THREADS) --out $(OWN_DIR)/idle_power_block

# The clock gates' Liberty copy must pass a rising clock with the test enable
# held, at both corners (seconds, in CI).
OWN_GATE_DIR := $(OWN_DIR)/gate_liberty

gate-liberty:
	@cd $(ROOT) && for corner in SS FF; do \
	  python3 scripts/targets/gate_liberty.py --corner $$corner --out $(OWN_GATE_DIR)/$$corner | tail -n 1 || exit 1; \
	  GATE_LIBS="$$(ls $(OWN_GATE_DIR)/$$corner/*.lib)" GATE_NETLIST=tests/cases/targets/gate_shift.v \
	    sta -no_splash -exit scripts/targets/gate_clock.tcl > $(OWN_GATE_DIR)/$$corner/gate_clock.log 2>&1; \
	  grep -h '^GATE_CLOCK' $(OWN_GATE_DIR)/$$corner/gate_clock.log | sed "s/^/$$corner: /"; \
	  grep -q '^GATE_CLOCK PASS' $(OWN_GATE_DIR)/$$corner/gate_clock.log || exit 1; \
	done

# Both corners in both modes run side by side, four sessions of one thread.
flat-timing:
	cd $(ROOT) && python3 scripts/targets/flat_timing.py --top-netlist $(OWN_TOP_FINAL) --part-netlist $(OWN_PART_FINAL) \
	  --top-spef SS=$(OWN_TOP_SPEF_SS) --top-spef FF=$(OWN_TOP_SPEF_FF) \
	  --part-spef SS=$(OWN_PART_SPEF_SS) --part-spef FF=$(OWN_PART_SPEF_FF) --out $(OWN_DIR)/flat_timing

flat-timing-b:
	$(MAKE) --no-print-directory flat-timing OWN_DIR=$(OWN_REVB_DIR) \
	  OWN_TOP_FINAL=$(BUILD)/signoff/skc_top_b/layout/final.v OWN_PART_FINAL=$(BUILD)/signoff/skc_part_b/layout/final.v \
	  OWN_TOP_SPEF_SS=$(BUILD)/signoff/skc_top_b/parasitics/SS.spef OWN_TOP_SPEF_FF=$(BUILD)/signoff/skc_top_b/parasitics/FF.spef \
	  OWN_PART_SPEF_SS=$(BUILD)/signoff/skc_part_b/parasitics/SS.spef OWN_PART_SPEF_FF=$(BUILD)/signoff/skc_part_b/parasitics/FF.spef

# Sign-off's prover leaves four parity registers of revision B's copy
# undecided at its 50,000 conflicts; this runs SAT longer on the rest of its
# miter, as a stand-in while that item is open (signoff/pending).
OWN_EQUIV_REST ?= $(BUILD)/signoff/skc_part_b/equiv

equiv-rest:
	cd $(ROOT) && python3 scripts/targets/equiv_rest.py --equiv $(OWN_EQUIV_REST)

# Revision B of each level against revision A, below M1
OWN_FLOW_TOP := $(BUILD)/flow_top/results/asap7/skc_top
OWN_FLOW_PART := $(BUILD)/flow_part/results/asap7/skc_part

xor-base:
	cd $(ROOT) && $(PYTHON_EXE) scripts/eco/xor_base.py $(OWN_FLOW_PART)/sram/6_final.gds $(OWN_FLOW_PART)/revb/6_final.gds
	cd $(ROOT) && $(PYTHON_EXE) scripts/eco/xor_base.py $(OWN_TOP_ECO)/6_final.gds $(OWN_FLOW_TOP)/revb/6_final.gds

# -----------------------------------------------------------------------------
# Allow budget
# -----------------------------------------------------------------------------
# Revision B's override needs 150 ps at SS through each allow net of revision
# A (Block Specification, section 12.5), timed on sign-off's netlist and SS
# parasitics of the copy.
allow-budget:
	cd $(ROOT) && python3 scripts/targets/allow_budget.py --netlist $(OWN_PART_FINAL) --spef $(OWN_PART_SPEF_SS) \
	  --out $(OWN_DIR)/allow_budget

# -----------------------------------------------------------------------------
# SRAM margin
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only. These time their paths with that view
# scaled to SS and FF by factors taken from the kit's own cells, on the copy
# alone and on the block flat, beside the 10% derate that sign-off gives them.
sram-margin:
	cd $(ROOT) && python3 scripts/targets/sram_margin.py --part-netlist $(OWN_PART_FINAL) \
	  --part-spef SS=$(OWN_PART_SPEF_SS) --part-spef FF=$(OWN_PART_SPEF_FF) --top-netlist $(OWN_TOP_FINAL) \
	  --top-spef SS=$(OWN_TOP_SPEF_SS) --top-spef FF=$(OWN_TOP_SPEF_FF) --out $(OWN_DIR)/sram_margin

sram-margin-b:
	cd $(ROOT) && python3 scripts/targets/sram_margin.py --part-netlist $(BUILD)/signoff/skc_part_b/layout/final.v \
	  --part-spef SS=$(BUILD)/signoff/skc_part_b/parasitics/SS.spef \
	  --part-spef FF=$(BUILD)/signoff/skc_part_b/parasitics/FF.spef \
	  --top-netlist $(BUILD)/signoff/skc_top_b/layout/final.v \
	  --top-spef SS=$(BUILD)/signoff/skc_top_b/parasitics/SS.spef \
	  --top-spef FF=$(BUILD)/signoff/skc_top_b/parasitics/FF.spef --out $(OWN_REVB_DIR)/sram_margin

# -----------------------------------------------------------------------------
# Each check must fail on its bad input
# -----------------------------------------------------------------------------
# A run passes here only when the check prints its own FAIL line for the fault
# that the input holds, so a check that cannot run does not count as caught.
# $(1) name, $(2) command, $(3) expected text
define own_expect_fail
	@cd $(ROOT) && log=$(OWN_DIR)/bad/$(1).log; mkdir -p $(OWN_DIR)/bad; \
	if $(2) > $$log 2>&1; then echo "bad input $(1): check passed, expected a failure"; exit 1; fi; \
	if ! grep -q -E '$(strip $(3))' $$log; then echo "bad input $(1): failed for another reason ($$log)"; tail -n 5 $$log; exit 1; fi; \
	echo "bad input $(1): failed as expected: $$(grep -m1 -E '$(strip $(3))' $$log)"
endef

OWN_SYNTH_NETLIST ?= $(OWN_PART_DIR)/1_2_yosys.v
OWN_PART_GDS      ?= $(BUILD)/flow_part/results/asap7/skc_part/sram/6_final.gds

own-bad-inputs: gate-check-bad-inputs
	$(call own_expect_fail,bench_mutant,$(MAKE) -s --no-print-directory bench-mutant-comment_only,\
	  mutant comment_only: test=reset_core did not fail on it as expected)
	$(call own_expect_fail,xcheck,python3 scripts/sim/xcheck --patch $(OWN_CASES)/xcheck_ks_in_no_reset.patch \
	  --out $(OWN_DIR)/bad/xcheck,XCHECK FAIL: [0-9]+ unknown)
	$(call own_expect_fail,scan_shift,python3 scripts/sim/scan_shift --netlist $(OWN_CASES)/scan_small_broken.v \
	  --top scan_broken_top --chains 4 --out $(OWN_DIR)/bad/scan_shift,SCAN FAIL: [0-9]+ of [0-9]+ shifted bits wrong)
	$(call own_expect_fail,outline,$(OWN_ODB) scripts/targets/outline.py $(OWN_CASES)/outline_bad.def,\
	  OUTLINE FAIL: utilization .*aspect)
	$(call own_expect_fail,channels,$(OWN_ODB) scripts/targets/channels.py $(OWN_CASES)/channels_bad.def,\
	  CHANNELS FAIL: wider than)
	$(call own_expect_fail,threshold,$(OWN_ODB) scripts/targets/threshold.py --part $(OWN_CASES)/threshold_bad.def,\
	  THRESHOLD FAIL: skc_part SLVT)
	$(call own_expect_fail,spares,$(OWN_ODB) scripts/targets/spares.py $(OWN_CASES)/spares_bad.def,\
	  SPARES FAIL: [0-9]+ flops farther)
	$(call own_expect_fail,spares_gated,$(OWN_ODB) scripts/targets/spares.py $(OWN_CASES)/spares_gated_bad.def,\
	  SPARES FAIL: .*(free clock|gated clock))
	$(call own_expect_fail,idle_power,python3 scripts/targets/idle_power.py --netlist $(OWN_SYNTH_NETLIST) \
	  --edit $(OWN_CASES)/idle_power_gates_open.sed --out $(OWN_DIR)/bad/idle_power,IDLE_POWER FAIL: idle is)
	$(call own_expect_fail,idle_power_gate,python3 scripts/targets/idle_power.py --netlist $(OWN_SYNTH_NETLIST) \
	  --edit $(OWN_CASES)/idle_power_gate_input_open.sed --out $(OWN_DIR)/bad/idle_power_gate,\
	  IDLE_POWER FAIL: clock gate u_gate_input\.u_icg)
	$(call own_expect_fail,xor_base,$(PYTHON_EXE) tests/cases/xor_moved_cell.py $(OWN_PART_GDS) $(OWN_DIR)/bad/moved.gds && \
	  $(PYTHON_EXE) scripts/eco/xor_base.py $(OWN_PART_GDS) $(OWN_DIR)/bad/moved.gds,XOR_BASE FAIL: [0-9]+ of [0-9]+ base layers differ)
	@mkdir -p $(OWN_DIR)/bad/equiv_rest && echo "undecided registers u_case.parity" > $(OWN_DIR)/bad/equiv_rest/points.txt && \
	  yosys-abc -q "read_blif $(OWN_CASES)/equiv_rest_differs.blif; strash; write_aiger $(OWN_DIR)/bad/equiv_rest/abc.rest.aig"
	$(call own_expect_fail,equiv_rest,python3 scripts/targets/equiv_rest.py --equiv $(OWN_DIR)/bad/equiv_rest,\
	  EQUIV_REST FAIL: [0-9]+ outputs of the rest are satisfiable)
	$(call own_expect_fail,gate_clock,GATE_LIBS="$$(ls $$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)" \
	  GATE_NETLIST=tests/cases/targets/gate_shift.v sta -no_splash -exit scripts/targets/gate_clock.tcl,\
	  GATE_CLOCK FAIL: no rising clock)
	$(call own_expect_fail,flat_timing,python3 scripts/targets/flat_timing.py \
	  --top-netlist $(OWN_DIR)/bad/absent/final.v --part-netlist $(OWN_CASES)/scan_small.v \
	  --no-spef --out $(OWN_DIR)/bad/flat_timing,FLAT_TIMING FAIL: not run)
	# The routed databases at SS in functional mode, against a limit of half
	# the specification's, take about 12 minutes on one thread.
	$(call own_expect_fail,flat_timing_skew,python3 scripts/targets/flat_timing.py --top-netlist $(OWN_TOP_FINAL) \
	  --part-netlist $(OWN_PART_FINAL) --top-spef SS=$(OWN_TOP_SPEF_SS) --part-spef SS=$(OWN_PART_SPEF_SS) \
	  --corner SS --mode func --limit 50 --out $(OWN_DIR)/bad/flat_timing_skew,\
	  FLAT_TIMING FAIL: SS func: skew across the hierarchy [0-9.]+ ps over the 50 ps limit)
	# With the kit's clock gate arcs as they are, scan shift leaves every
	# register behind a gate without a clock, about 12 minutes on one thread.
	$(call own_expect_fail,flat_timing_unclocked,python3 scripts/targets/flat_timing.py --top-netlist $(OWN_TOP_FINAL) \
	  --part-netlist $(OWN_PART_FINAL) --top-spef SS=$(OWN_TOP_SPEF_SS) --part-spef SS=$(OWN_PART_SPEF_SS) \
	  --corner SS --mode shift --stock-gate-arcs --out $(OWN_DIR)/bad/flat_timing_unclocked,\
	  FLAT_TIMING FAIL: SS shift: [0-9]+ clk sinks without a clock arrival)
	# Revision A's allow nets timed on revision B's layout, where the
	# override's gates take most of the budget
	$(call own_expect_fail,allow_budget,python3 scripts/targets/allow_budget.py \
	  --netlist $(BUILD)/signoff/skc_part_b/layout/final.v --spef $(BUILD)/signoff/skc_part_b/parasitics/SS.spef \
	  --names-from $(OWN_PART_FINAL) --out $(OWN_DIR)/bad/allow_budget,ALLOW_BUDGET FAIL: bank [01]: .*under the 150 ps budget)
	# A late factor of 3 on the copy at SS, under a minute on one thread
	$(call own_expect_fail,sram_margin,python3 scripts/targets/sram_margin.py --part-netlist $(OWN_PART_FINAL) \
	  --part-spef SS=$(OWN_PART_SPEF_SS) --level copy --corner SS --factors $(OWN_CASES)/sram_margin_late_3.factors \
	  --out $(OWN_DIR)/bad/sram_margin,SRAM_MARGIN FAIL: .*copy SS setup at the R-stage registers -[0-9.]+ ps)

# The clock gate check on a copy of rtl/ in a scratch folder, patched
# $(1) patch in the cases, $(2) folder under bad/
define gate_check_patched
( rm -rf $(OWN_DIR)/bad/$(2) && mkdir -p $(OWN_DIR)/bad/$(2) && cp -r rtl $(OWN_DIR)/bad/$(2)/ && \
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(OWN_DIR)/bad/$(2) < $(OWN_CASES)/$(1) && \
  $(MAKE) --no-print-directory gate-check GATE_CHECK_DIR=$(OWN_DIR)/bad/$(2) \
    GATE_CHECK_RTL_DIR=$(abspath $(OWN_DIR)/bad/$(2)/rtl) )
endef

gate-check-bad-inputs:
	$(call own_expect_fail,gate_always_open,$(call gate_check_patched,gate_check_always_open.patch,gate_always_open),\
	  u_kc_commit\.u_return_gate\.u_icg\.u_gate_watch opened [0-9]+ times in 64 idle cycles)
	$(call own_expect_fail,gate_no_reset,$(call gate_check_patched,gate_check_no_reset.patch,gate_no_reset),\
	  u_kc_commit\.u_return_gate\.u_icg\.u_gate_watch stayed closed through a core reset)
