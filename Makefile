# ============================================================================
# Makefile  Indigobird-SKC build, checks and hand-off
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

export TMPDIR := /tmp

.PHONY: all ci tools signoff early-part early-top check-floorplan help

all: part-place top-place

help:
	@echo "ci              landing checks (.ci/run)"
	@echo "bench           testbench runs on the RTL"
	@echo "model-check     reference model against the workload's transaction log"
	@echo "model           Murphi models of the key-change protocol (outside CI)"
	@echo "part-gpl        partition through global placement"
	@echo "part-place      partition through detailed placement"
	@echo "top-place       top through detailed placement"
	@echo "handoff         hand-off views of both levels and revisions"
	@echo "signoff         every level from a clean checkout, then signoff"

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

TOOLS_NEEDED := signoff openroad yosys verilator iverilog klayout python3

tools:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOLS_NEEDED)"

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

include tb/bench.mk
include models/model.mk
include flow/part.mk
include flow/top_merge.mk
include flow/top.mk
include flow/top_eco.mk
include flow/top_eco2.mk
include scripts/own.mk
include eco/eco.mk
include eco/eco_part.mk
include eco/eco_top.mk
include flow/handoff.mk
include flow/handoff_readback.mk
include flow/handoff_views.mk

# ----------------------------------------------------------------------------
# Constraint checks before routing
# ----------------------------------------------------------------------------

early-part: part-gpl
	signoff run signoff/skc_part.toml --early $(PART_GPL_ODB) --out $(BUILD)/signoff/early_part

early-top: top-synth
	signoff run signoff/skc_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/early_top

# CI places the partition only through global placement, so the top's
# synthesis takes the copy's stand-in views from that database
early-top-ci:
	$(MAKE) early-top TOP_PART_ODB=$(abspath $(PART_GPL_ODB))

check-floorplan: part-gpl
	python3 scripts/check_floorplan.py --odb $(PART_GPL_ODB)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# scripts/signoff_all.sh runs the rest side by side where the inputs allow
# (its header gives the order): the top through its timing ECOs (top-eco2),
# each revision B as a metal-only ECO on its level's routed revision A, the
# four sign-off runs, every own check and the hand-off views. Every step runs
# even when an earlier one fails, and the target fails when any did.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_CORES      ?= 8
SIGNOFF_PART_CORES ?= 4
SIGNOFF_FLAGS      ?=

signoff: part-views
	MAKE="$(MAKE)" BUILD="$(BUILD)" SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_PART_CORES=$(SIGNOFF_PART_CORES) \
	  SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" XCHECK_NETLISTS="$(OWN_TOP_FINAL) $(OWN_PART_FINAL)" \
	  bash scripts/signoff_all.sh
