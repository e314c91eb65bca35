# =============================================================================
# top_merge.mk  Top GDS streamed again with the present copy
# =============================================================================

# The copy's final GDS for every stream of the top. This file is included
# ahead of top.mk, whose default names the copy's GDS before part-sram, so
# that the top's own stage hashes, which cover top.mk, stay as they were.
TOP_PART_GDS ?= $(abspath $(BUILD))/flow_part/results/asap7/skc_part/sram/6_final.gds

# The top's GDS holds the copy's layout as it was when the top was streamed.
# When only the copy's GDS changes (a threshold swap in part-sram keeps its
# abstract and timing view), the top's GDS is streamed again from its own
# DEF with the copy's present GDS, and nothing else of the top is redone.
TOP_MERGE_INPUTS = $(TOP_BUILD)/eco2.stamp $(TOP_PART_GDS) $(abspath $(ROOT))/flow/top_merge.mk

.PHONY: top-merge

top-merge: top-eco2
	@$(call top_stage_hash,$(TOP_MERGE_INPUTS),$(TOP_BUILD)/merge.stamp,$(TOP_ECO2_GDS)); \
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-gds && \
	test -s $(TOP_ECO2_GDS) && \
	klayout -zz -rd gds=$(TOP_ECO2_GDS) -rd png=$(TOP_BUILD)/skc_top_routed.png \
	  -r $(TOP_FLOW)/picture_routed.py && \
	echo $$hash > $(TOP_BUILD)/merge.stamp
