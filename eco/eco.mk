# ============================================================================
# eco.mk  Revision B tree, bench and model check from the ECO patches
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

ECO_DIR         := $(BUILD)/eco
ECO_TREE        := $(ECO_DIR)/tree_b
ECO_PATCHES     := $(ROOT)/eco/skc_part_b.patch $(ROOT)/eco/skc_top_b.patch
ECO_RUNS        := $(ROOT)/eco/runs.txt
ECO_BENCH_DIR   := $(ECO_DIR)/bench_b
ECO_PROGRAM     := $(ECO_BENCH_DIR)/obj/skc_tb
ECO_CHECK_DIR   := $(ECO_DIR)/revisions_a
ECO_MUTANT      := $(ROOT)/tests/cases/revb_mutant.patch
ECO_MUTANT_TREE := $(ECO_DIR)/tree_mutant
ECO_MUTANT_DIR  := $(ECO_DIR)/bench_mutant
ECO_BENCH_FILES := $(ROOT)/tb/skc_tb_tests.svh $(ROOT)/tb/skc_tb_revb.svh

.PHONY: eco-tree-b bench-b-build bench-b model-check-b bench-revisions-a bench-b-mutant

# The bench build of tb/bench.mk, from a tree given as $(1) into the object
# folder $(2), with SKC_REVISION_B selecting the revision cases' side.
eco_verilate = $(call bench_verilate,$(1),$(2),+define+SKC_REVISION_B)

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------

# The frozen RTL stays as it is, so the patches go onto a fresh copy of rtl/
# and tb/. A hunk that does not apply exactly stops the build.
$(ECO_TREE)/applied: $(ECO_PATCHES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(ECO_BENCH_FILES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	touch $@

eco-tree-b: $(ECO_TREE)/applied

# ----------------------------------------------------------------------------
# Revision B bench
# ----------------------------------------------------------------------------

$(ECO_PROGRAM): $(ECO_TREE)/applied $(BENCH_DIR)/cells.sv
	mkdir -p $(ECO_BENCH_DIR)
	$(call eco_verilate,$(ECO_TREE),$(ECO_BENCH_DIR))

bench-b-build: $(ECO_PROGRAM)

# every run of revision A and the revision cases, on the patched RTL
bench-b: $(ECO_PROGRAM)
	awk '!/^#/ && NF && !seen[$$0]++' $(ROOT)/tb/runs.txt $(ECO_RUNS) > $(ECO_BENCH_DIR)/runs.txt
	cd $(ECO_TREE) && python3 $(ROOT)/tb/run_bench.py $(abspath $(ECO_PROGRAM)) $(abspath $(ECO_BENCH_DIR))/runs.txt \
	  $(abspath $(ECO_BENCH_DIR)) $(BENCH_THREADS)

# The revision cases must fail on a tree whose override decodes key 11 and
# whose clear wins over a set.
bench-b-mutant: $(ECO_TREE)/applied $(BENCH_DIR)/cells.sv
	rm -rf $(ECO_MUTANT_TREE)
	cp -r $(ECO_TREE) $(ECO_MUTANT_TREE)
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_MUTANT_TREE) < $(ECO_MUTANT)
	mkdir -p $(ECO_MUTANT_DIR)
	$(call eco_verilate,$(ECO_MUTANT_TREE),$(ECO_MUTANT_DIR))
	cd $(ECO_MUTANT_TREE) && $(abspath $(ECO_MUTANT_DIR))/obj/skc_tb +test=override +period_ns=1.25 > $(abspath $(ECO_MUTANT_DIR))/override.log 2>&1; \
	  grep -q "^BENCH FAIL" $(abspath $(ECO_MUTANT_DIR))/override.log && grep -q "store with spo, key 9:" $(abspath $(ECO_MUTANT_DIR))/override.log \
	  || { echo "override case passed on the mutant"; exit 1; }
	cd $(ECO_MUTANT_TREE) && $(abspath $(ECO_MUTANT_DIR))/obj/skc_tb +test=kperr_sticky +period_ns=1.25 > $(abspath $(ECO_MUTANT_DIR))/kperr.log 2>&1; \
	  grep -q "^BENCH FAIL" $(abspath $(ECO_MUTANT_DIR))/kperr.log && grep -q "after a set and a clear in one cycle" $(abspath $(ECO_MUTANT_DIR))/kperr.log \
	  || { echo "sticky parity case passed on the mutant"; exit 1; }
	grep -h "^ERROR" $(ECO_MUTANT_DIR)/override.log $(ECO_MUTANT_DIR)/kperr.log | head -n 6

# ----------------------------------------------------------------------------
# Reference model on both revisions
# ----------------------------------------------------------------------------

# The override run must pass under its own revision and fail under the other
# one, which shows that the model's revision switch decides the verdict.
model-check-b: $(ECO_PROGRAM)
	cd $(ECO_TREE) && $(abspath $(ECO_PROGRAM)) +test=workload +txn +period_ns=1.25 > $(abspath $(ECO_BENCH_DIR))/workload.txn.log 2>&1; \
	  tail -n 1 $(abspath $(ECO_BENCH_DIR))/workload.txn.log
	python3 $(ROOT)/model/skc_model.py --revision B $(ECO_BENCH_DIR)/workload.txn.log
	cd $(ECO_TREE) && $(abspath $(ECO_PROGRAM)) +test=override +txn +period_ns=1.25 > $(abspath $(ECO_BENCH_DIR))/override.txn.log 2>&1; \
	  tail -n 1 $(abspath $(ECO_BENCH_DIR))/override.txn.log
	python3 $(ROOT)/model/skc_model.py --revision B $(ECO_BENCH_DIR)/override.txn.log
	if python3 $(ROOT)/model/skc_model.py --revision A $(ECO_BENCH_DIR)/override.txn.log > $(ECO_BENCH_DIR)/override_as_a.out; then \
	  echo "revision A model accepted the revision B override log"; exit 1; else tail -n 1 $(ECO_BENCH_DIR)/override_as_a.out; fi

# the revision cases and the same model check on the revision A bench
bench-revisions-a: $(BENCH_PROGRAM)
	mkdir -p $(ECO_CHECK_DIR)
	cd $(ROOT) && python3 tb/run_bench.py $(abspath $(BENCH_PROGRAM)) $(ECO_RUNS) $(abspath $(ECO_CHECK_DIR)) $(BENCH_THREADS)
	cd $(ROOT) && $(abspath $(BENCH_PROGRAM)) +test=override +txn +period_ns=1.25 > $(abspath $(ECO_CHECK_DIR))/override.txn.log 2>&1; \
	  tail -n 1 $(abspath $(ECO_CHECK_DIR))/override.txn.log
	python3 $(ROOT)/model/skc_model.py --revision A $(ECO_CHECK_DIR)/override.txn.log
	if python3 $(ROOT)/model/skc_model.py --revision B $(ECO_CHECK_DIR)/override.txn.log > $(ECO_CHECK_DIR)/override_as_b.out; then \
	  echo "revision B model accepted the revision A override log"; exit 1; else tail -n 1 $(ECO_CHECK_DIR)/override_as_b.out; fi
