# =============================================================================
# handoff_views.mk  Hand-off timing views against netlist timing
# =============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= build

VIEWS_HANDOFF ?= $(abspath $(BUILD))/handoff
VIEWS_OUT     ?= $(abspath $(BUILD))/own/views
VIEWS_JOBS    ?= 4

# own_expect_fail comes from the own checks' fragment, read here only when
# this fragment is used alone.
ifeq ($(origin own_expect_fail),undefined)
include $(ROOT)/scripts/own.mk
endif

.PHONY: handoff-views-check handoff-views-bad-inputs

# Both levels and revisions at SS and FF, eight sta sessions of one thread,
# four at a time.
handoff-views-check:
	cd $(ROOT) && python3 flow/handoff/compare_views.py --handoff $(VIEWS_HANDOFF) --jobs $(VIEWS_JOBS) --out $(VIEWS_OUT)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# An empty hand-off folder must stop the check before any timing, and a copy's
# view whose setup check on kcb_valid was cut, or whose early view gives
# fill_ready a late rise, must fail as optimistic. The last two cases need
# revision A's copy hand-off and take about a minute each.
handoff-views-bad-inputs:
	@mkdir -p $(VIEWS_OUT)/bad/empty
	$(call own_expect_fail,views_missing,python3 flow/handoff/compare_views.py --handoff $(VIEWS_OUT)/bad/empty \
	  --out $(VIEWS_OUT)/bad/missing,VIEWS FAIL: not run. inputs missing)
	$(call own_expect_fail,views_optimistic,python3 flow/handoff/compare_views.py --handoff $(VIEWS_HANDOFF) \
	  --revision A --level skc_part --corner SS --edit tests/cases/views_setup_cut.sed --jobs 1 \
	  --out $(VIEWS_OUT)/bad/optimistic,\
	  VIEWS FAIL: A skc_part SS: [0-9]+ arcs optimistic beyond [0-9]+ ps. worst kcb_valid setup rise)
	$(call own_expect_fail,views_early,python3 flow/handoff/compare_views.py --handoff $(VIEWS_HANDOFF) \
	  --revision A --level skc_part --corner SS --edit-early tests/cases/views_early_late.sed --jobs 1 \
	  --out $(VIEWS_OUT)/bad/early,\
	  VIEWS FAIL: A skc_part SS: [0-9]+ arcs optimistic beyond [0-9]+ ps. worst fill_ready early rise)
