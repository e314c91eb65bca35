# ============================================================================
# bench.mk  Top testbench build, runs and reference-model check
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_OPT     ?= -O1
BENCH_RTL     ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
BENCH_MODELS  := $(ROOT)/tb/models/sram_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeram7_256x32.sv
BENCH_FILES   := $(ROOT)/tb/skc_bench_pkg.sv $(ROOT)/tb/skc_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/skc_tb

.PHONY: bench bench-build model-check

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Kit cells used in RTL have no RTL of their own, so plain models stand in.
$(BENCH_DIR)/cells.sv:
	mkdir -p $(BENCH_DIR)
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
