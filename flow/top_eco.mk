# =============================================================================
# top_eco.mk  Timing ECO on the routed top
# =============================================================================

# Kept apart from top.mk, whose content is an input of every top stage, so
# that the ECO can change without the flow running again from synthesis.

# The ECO's margins and the router's last iteration are part of its inputs.
# Sign-off's own hold uncertainty (8 ps) stands in the SDC, so the hold
# margin covers only the change from the repair's estimate of the rerouted
# nets to their extraction. The router ends as the flow's does.
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 DETAILED_ROUTE_END_ITERATION=20
TOP_ECO_RESULTS  := $(TOP_BUILD)/results/asap7/skc_top/eco
TOP_ECO_ODB      := $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_GDS      := $(TOP_ECO_RESULTS)/6_final.gds
# Pins on which the ECO's router stopped (DRT-1231), and its log.
TOP_ECO_ACCESS   := $(TOP_ECO_RESULTS)/5_eco_access_pins.txt
TOP_ECO_LOG      := $(TOP_BUILD)/logs/asap7/skc_top/eco/5_eco.log
TOP_ECO_INPUTS    = $(TOP_BUILD)/final.stamp $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/join_regions.tcl \
                    $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/picture_routed.py \
                    $(TOP_BUILD)/eco.settings $(abspath $(ROOT))/flow/top_eco.mk

.PHONY: top-eco

# Setup and hold are repaired once more on the routed database with its
# extracted parasitics; the result goes through the flow's final report and
# GDS as the eco variant, which sign-off reads, and its SDC (with the port
# budgets' register named on the extracted parasitics) is the final one. The router can stop with
# DRT-1231 on an untouched pin whose access a rerouted wire took ('signoff
# help closing', asap7); the stage then runs again with that pin's net
# rerouted too, up to four attempts, and fails on a repeated pin.
top-eco: top-final
	@echo "$(TOP_ECO_SETTINGS)" > $(TOP_BUILD)/eco.settings.new; \
	cmp -s $(TOP_BUILD)/eco.settings.new $(TOP_BUILD)/eco.settings || mv $(TOP_BUILD)/eco.settings.new $(TOP_BUILD)/eco.settings; \
	rm -f $(TOP_BUILD)/eco.settings.new; \
	$(call top_stage_hash,$(TOP_ECO_INPUTS),$(TOP_BUILD)/eco.stamp,$(TOP_ECO_GDS)); \
	mkdir -p $(TOP_ECO_RESULTS) && rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_ODB) $(TOP_ECO_GDS) && \
	cp $(TOP_FINAL_ODB) $(TOP_ECO_RESULTS)/5_eco_in.odb && cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_eco_in.sdc && \
	rm -f $(TOP_ECO_ACCESS) && \
	for attempt in 1 2 3 4; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco $(TOP_ECO_SETTINGS) ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	    ECO_ROUTE_DRC=$(TOP_BUILD)/reports/asap7/skc_top/base/5_route_drc.rpt ECO_ACCESS_PINS=$(TOP_ECO_ACCESS) \
	    run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_ECO_LOG) | head -n 1); \
	  test -n "$$pin" && ! grep -qxF "$$pin" $(TOP_ECO_ACCESS) 2>/dev/null || { echo "$@: ECO failed, see $(TOP_ECO_LOG)"; exit 1; }; \
	  echo "$@: attempt $$attempt stopped at DRT-1231 on $$pin; its net is rerouted in the next"; \
	  printf "%s\n" "$$pin" >> $(TOP_ECO_ACCESS); \
	done && \
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	test -s $(TOP_ECO_ODB) && test -s $(TOP_ECO_GDS) && \
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl RUN_LOG_NAME_STEM=6_report_tree \
	  TOP_TREE_ODB=$(TOP_ECO_ODB) TOP_TREE_REPORT=$(TOP_BUILD)/reports/asap7/skc_top/eco/6_tree.rpt && \
	klayout -zz -rd gds=$(TOP_ECO_GDS) -rd png=$(TOP_BUILD)/skc_top_routed.png \
	  -r $(TOP_FLOW)/picture_routed.py && \
	echo $$hash > $(TOP_BUILD)/eco.stamp
