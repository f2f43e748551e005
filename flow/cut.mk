# ---------------------------------------------------------------------------
# cut.mk : routing demand across the floorplan cuts
# ---------------------------------------------------------------------------

CUT_DIR      = $(BUILD)/cuts
CUT_DEF     ?= $(FLOW_RESULTS)/$(FINAL_STAGE).def
CUT_GUIDE   ?=
CUT_NAME    ?= $(basename $(notdir $(CUT_DEF)))$(if $(CUT_GUIDE),_guide)
CUT_REGIONS ?= --region lanes=u_lane0,u_lane1 --region expand=u_expand

# The layer adjustments are read from the global route hook, so that the
# supply is judged as the router sees it.
CUT_ADJUST = $(shell awk '$$1 == "set_global_routing_layer_adjustment" { printf "--adjust %s=%s ", $$2, $$3 }' \
  flow/global_route_prepare.tcl)

cut_check = python3 flow/cut_analysis.py --lef $(LAYOUT_LEFS) --def $(1) $(if $(2),--guide $(2)) \
  $(CUT_REGIONS) $(CUT_ADJUST) --csv $(3).csv > $(3).txt 2>&1

.PHONY: cut-analysis cut-analysis-bad

# The DEF is the prerequisite, not the stage stamp, so that the analysis
# can read a finished layout folder without touching it.
cut-analysis: $(CUT_DEF) $(CUT_GUIDE)
	test -n "$(CUT_ADJUST)"
	mkdir -p $(CUT_DIR)
	$(call cut_check,$(CUT_DEF),$(CUT_GUIDE),$(CUT_DIR)/$(CUT_NAME)) || (cat $(CUT_DIR)/$(CUT_NAME).txt; false)
	cat $(CUT_DIR)/$(CUT_NAME).txt

# The broken copy moves lb5 83.4 um west, which closes its gap to lb4 from
# 87.4 um to 4 um. The routed wires stay where they were, so the nets that
# pass the west end of the old gap now cross a gap of a few tracks.
cut-analysis-bad: $(CUT_DEF)
	test -n "$(CUT_ADJUST)"
	mkdir -p $(CUT_DIR)
	awk '$$1 == "-" && $$2 ~ /\.u_lb5\.u_macro$$/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	       split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	       sub(/\( -?[0-9]+ -?[0-9]+ \)/, sprintf("( %d %d )", place[1] - 83400, place[2])); moved = 1 } \
	     { print } \
	     END { exit !moved }' \
	  $(CUT_DEF) > $(CUT_DIR)/moved.def
	! $(call cut_check,$(CUT_DIR)/moved.def,,$(CUT_DIR)/moved)
	cat $(CUT_DIR)/moved.txt
	grep -q "^gap lb4|lb5 .* OVER$$" $(CUT_DIR)/moved.txt
	grep -q "^CUTS FAIL: [0-9]* cuts over their tracks$$" $(CUT_DIR)/moved.txt
