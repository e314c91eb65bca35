# =============================================================================
# top_eco2.mk  Second timing ECO on the routed top
# =============================================================================

# The first ECO (top_eco.mk) repairs on the flow's extracted parasitics and
# routes its changed nets again, and those new routes move the figures once
# more: on T16E the ECO's estimate of +15.8 ps of setup at SS read -15.3 ps
# routed, and the copies' fill_valid inputs kept hold misses of up to 7.6 ps
# at FF that its hold repair cannot mend (eco_inputs.tcl). The second ECO
# starts from the first one's routed result and SPEF: the copies' narrow
# inputs get their finer moves (eco_inputs.tcl), then eco.tcl repairs and
# routes as in the first, with the first one's router report and the new
# cells' pins as the nets to route again. Its result is the top that
# sign-off and revision B read.

TOP_ECO2_SETTINGS := ECO_INPUT_HOLD=3 ECO_SKIP_PIN_SWAP=1 $(TOP_ECO_SETTINGS)
TOP_ECO2_RESULTS  := $(TOP_BUILD)/results/asap7/skc_top/eco2
TOP_ECO2_ODB      := $(TOP_ECO2_RESULTS)/6_final.odb
TOP_ECO2_GDS      := $(TOP_ECO2_RESULTS)/6_final.gds
TOP_ECO2_PINS     := $(TOP_ECO2_RESULTS)/5_inputs_pins.txt
TOP_ECO2_ACCESS   := $(TOP_ECO2_RESULTS)/5_eco_access_pins.txt
TOP_ECO2_LOG      := $(TOP_BUILD)/logs/asap7/skc_top/eco2/5_eco.log
TOP_ECO2_INPUTS    = $(TOP_BUILD)/eco.stamp $(TOP_FLOW)/eco_inputs.tcl $(TOP_FLOW)/eco.tcl \
                     $(TOP_FLOW)/join_regions.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/layer_rc.tcl \
                     $(TOP_FLOW)/picture_routed.py $(TOP_BUILD)/eco2.settings $(abspath $(ROOT))/flow/top_eco2.mk

.PHONY: top-eco2

# As top-eco: the router can stop with DRT-1231 on an untouched pin whose
# access a rerouted wire took; the route then runs again with that pin's net
# rerouted too, up to four attempts, and fails on a repeated pin.
top-eco2: top-eco
	@echo "$(TOP_ECO2_SETTINGS)" > $(TOP_BUILD)/eco2.settings.new; \
	cmp -s $(TOP_BUILD)/eco2.settings.new $(TOP_BUILD)/eco2.settings || mv $(TOP_BUILD)/eco2.settings.new $(TOP_BUILD)/eco2.settings; \
	rm -f $(TOP_BUILD)/eco2.settings.new; \
	$(call top_stage_hash,$(TOP_ECO2_INPUTS),$(TOP_BUILD)/eco2.stamp,$(TOP_ECO2_GDS)); \
	mkdir -p $(TOP_ECO2_RESULTS) && rm -f $(TOP_ECO2_RESULTS)/6_1_fill.odb $(TOP_ECO2_ODB) $(TOP_ECO2_GDS) $(TOP_ECO2_PINS) && \
	cp $(TOP_ECO_ODB) $(TOP_ECO2_RESULTS)/5_inputs_in.odb && cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/5_inputs_in.sdc && \
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/5_eco_in.sdc && \
	$(TOP_ORFS) FLOW_VARIANT=eco2 $(TOP_ECO2_SETTINGS) ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  ECO_ACCESS_PINS=$(TOP_ECO2_PINS) run RUN_SCRIPT=$(TOP_FLOW)/eco_inputs.tcl RUN_LOG_NAME_STEM=5_inputs && \
	test -s $(TOP_ECO2_RESULTS)/5_eco_in.odb && cp $(TOP_ECO2_PINS) $(TOP_ECO2_ACCESS) && \
	for attempt in 1 2 3 4; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco2 $(TOP_ECO2_SETTINGS) ECO_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	    ECO_ROUTE_DRC=$(TOP_BUILD)/reports/asap7/skc_top/eco/5_eco_drc.rpt ECO_ACCESS_PINS=$(TOP_ECO2_ACCESS) \
	    run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_ECO2_LOG) | head -n 1); \
	  test -n "$$pin" && ! grep -qxF "$$pin" $(TOP_ECO2_ACCESS) 2>/dev/null || { echo "$@: ECO failed, see $(TOP_ECO2_LOG)"; exit 1; }; \
	  echo "$@: attempt $$attempt stopped at DRT-1231 on $$pin; its net is rerouted in the next"; \
	  printf "%s\n" "$$pin" >> $(TOP_ECO2_ACCESS); \
	done && \
	test -s $(TOP_ECO2_RESULTS)/6_1_fill.odb && \
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds && \
	test -s $(TOP_ECO2_ODB) && test -s $(TOP_ECO2_GDS) && \
	cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_final.sdc && \
	$(TOP_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(TOP_FLOW)/report_tree.tcl RUN_LOG_NAME_STEM=6_report_tree \
	  TOP_TREE_ODB=$(TOP_ECO2_ODB) TOP_TREE_REPORT=$(TOP_BUILD)/reports/asap7/skc_top/eco2/6_tree.rpt && \
	klayout -zz -rd gds=$(TOP_ECO2_GDS) -rd png=$(TOP_BUILD)/skc_top_routed.png \
	  -r $(TOP_FLOW)/picture_routed.py && \
	echo $$hash > $(TOP_BUILD)/eco2.stamp
