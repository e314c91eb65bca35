# ============================================================================
# bench.mk  Top testbench build, runs and reference-model check
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

BENCH_DIR        := $(BUILD)/bench
BENCH_THREADS    ?= 4
BENCH_OPT        ?= -O1
BENCH_RTL        ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
BENCH_MODELS     := $(ROOT)/tb/models/sram_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv
BENCH_FILES      := $(ROOT)/tb/skc_bench_pkg.sv $(ROOT)/tb/skc_tb.sv
BENCH_PROGRAM    := $(BENCH_DIR)/obj/skc_tb
BENCH_MUTANT_DIR := $(BUILD)/bench_mutants

.PHONY: bench bench-build model-check bench-mutants

# The bench build from a tree of rtl/ and tb/ given as $(1) into the object
# folder $(2), with further Verilator arguments $(3). The revision B bench and
# the RTL faults below use it; the bench above is built from the sources named
# in BENCH_RTL.
BENCH_CELLS ?= $(BENCH_DIR)/cells.sv
define bench_verilate
cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
  -CFLAGS $(BENCH_OPT) --top-module skc_tb -I$(abspath $(1)) $(3) \
  --Mdir $(abspath $(2))/obj -o skc_tb \
  $(subst $(ROOT)/,,$(BENCH_MODELS)) $(abspath $(BENCH_CELLS)) rtl/*.sv \
  $(subst $(ROOT)/,,$(BENCH_FILES)) > $(abspath $(2))/build.log 2>&1 \
  || (tail -n 30 $(abspath $(2))/build.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Kit cells used in RTL have no RTL of their own, so plain models stand in.
# The RTL faults below get a file of their own, so that their builds do not
# race the bench's when both run at once.
$(BENCH_DIR)/cells.sv $(BENCH_MUTANT_DIR)/cells.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open_latch;' \
	  '  always_latch if (!CLK) open_latch = ENA | SE;' \
	  '  assign GCLK = CLK & open_latch;' \
	  'endmodule' \
	  'module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);' \
	  '  always_ff @(posedge CLK or negedge RESETN or negedge SETN)' \
	  '    if (!RESETN) QN <= 1'"'"'b1;' \
	  '    else if (!SETN) QN <= 1'"'"'b0;' \
	  '    else QN <= ~D;' \
	  'endmodule' > $@

# rebuilt when the list of sources changes, not only their dates
BENCH_LIST := $(BENCH_DIR)/sources.txt
BENCH_LIST_NOW := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
$(shell mkdir -p $(BENCH_DIR); echo '$(BENCH_LIST_NOW)' | cmp -s - $(BENCH_LIST) || echo '$(BENCH_LIST_NOW)' > $(BENCH_LIST))

$(BENCH_PROGRAM): $(BENCH_LIST) $(BENCH_DIR)/cells.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(ROOT)/tb/skc_tb_tests.svh $(ROOT)/tb/skc_tb_revb.svh
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  -CFLAGS $(BENCH_OPT) --top-module skc_tb -I$(ROOT) --Mdir $(abspath $(BENCH_DIR))/obj -o skc_tb \
	  $(BENCH_MODELS) $(abspath $(BENCH_DIR))/cells.sv $(BENCH_RTL) $(BENCH_FILES) > $(abspath $(BENCH_DIR))/build.log 2>&1 \
	  || (tail -n 30 $(abspath $(BENCH_DIR))/build.log; exit 1)

bench-build: $(BENCH_PROGRAM)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

bench: $(BENCH_PROGRAM)
	cd $(ROOT) && python3 tb/run_bench.py $(abspath $(BENCH_PROGRAM)) tb/runs.txt $(abspath $(BENCH_DIR)) $(BENCH_THREADS)

# ----------------------------------------------------------------------------
# Reference model on the workload's transaction log
# ----------------------------------------------------------------------------

model-check: $(BENCH_PROGRAM)
	cd $(ROOT) && $(abspath $(BENCH_PROGRAM)) +test=workload +txn +period_ns=1.25 > $(abspath $(BENCH_DIR))/workload.txn.log 2>&1; \
	  tail -n 1 $(abspath $(BENCH_DIR))/workload.txn.log
	cd $(ROOT) && python3 model/skc_model.py $(abspath $(BENCH_DIR))/workload.txn.log

# the model must reject a log with one response changed
	cd $(ROOT) && if python3 model/skc_model.py tests/cases/model_doctored_retry.log > $(abspath $(BENCH_DIR))/doctored.out; then \
	  echo "model accepted the doctored log"; exit 1; else tail -n 2 $(abspath $(BENCH_DIR))/doctored.out; fi

# ----------------------------------------------------------------------------
# RTL faults outside sign-off's mutant draw
# ----------------------------------------------------------------------------

# Each fault is a patch tests/cases/mutant_NAME.patch, applied to a copy of
# rtl/ and tb/; the frozen RTL is not touched. The run MUTANT_RUN.NAME of the
# bench built from that copy must end in BENCH FAIL with an ERROR line that
# matches MUTANT_LINE.NAME, which names what the case written for the fault
# looks at.
BENCH_MUTANTS := sweep_last_set

# The sweep stops after set fe. The frames of tag 3005 in set ff of both
# banks (0000177bfe and 0000177bff), which test=reset_core brings into every
# copy before its last core reset, must show it.
MUTANT_RUN.sweep_last_set  := reset_core
MUTANT_LINE.sweep_last_set := 0000177bf[ef]

# The bad input of this target (make own-bad-inputs): a comment changed, on
# which test=reset_core passes, so the target must fail.
MUTANT_RUN.comment_only  := reset_core
MUTANT_LINE.comment_only := 0000177bf[ef]

bench-mutants: $(addprefix bench-mutant-,$(BENCH_MUTANTS))

bench-mutant-%: BENCH_CELLS := $(BENCH_MUTANT_DIR)/cells.sv
bench-mutant-%: $(ROOT)/tests/cases/mutant_%.patch $(BENCH_MUTANT_DIR)/cells.sv
	rm -rf $(BENCH_MUTANT_DIR)/$*
	mkdir -p $(BENCH_MUTANT_DIR)/$*/tree
	cp -r $(ROOT)/rtl $(ROOT)/tb $(BENCH_MUTANT_DIR)/$*/tree/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(BENCH_MUTANT_DIR)/$*/tree < $<
	$(call bench_verilate,$(BENCH_MUTANT_DIR)/$*/tree,$(BENCH_MUTANT_DIR)/$*,)
	cd $(BENCH_MUTANT_DIR)/$*/tree && ../obj/skc_tb +test=$(MUTANT_RUN.$*) +period_ns=1.25 > ../run.log 2>&1; \
	  grep -q "^BENCH FAIL" ../run.log && grep -Eq "^ERROR.*($(MUTANT_LINE.$*))" ../run.log \
	  || { echo "mutant $*: test=$(MUTANT_RUN.$*) did not fail on it as expected"; tail -n 5 ../run.log; exit 1; }
	@echo "mutant $*: test=$(MUTANT_RUN.$*) failed on it, first lines:"
	@grep -E "^ERROR.*($(MUTANT_LINE.$*))" $(BENCH_MUTANT_DIR)/$*/run.log | head -n 3
