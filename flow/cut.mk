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

# The broken copy has routing tracks three times sparser on every layer, a
# track grid that cannot carry the traffic that was routed on it. The gaps
# beside u_st2, at three quarters of their tracks, then go over.
cut-analysis-bad: $(CUT_DEF)
	test -n "$(CUT_ADJUST)"
	mkdir -p $(CUT_DIR)
	awk '$$1 == "TRACKS" && $$4 == "DO" && $$6 == "STEP" { $$5 = int($$5 / 3); $$7 = 3 * $$7; thinned++ } \
	     { print } \
	     END { exit !thinned }' \
	  $(CUT_DEF) > $(CUT_DIR)/thinned.def
	! $(call cut_check,$(CUT_DIR)/thinned.def,,$(CUT_DIR)/thinned)
	cat $(CUT_DIR)/thinned.txt
	grep -q "^gap lb1|st2 .* OVER$$" $(CUT_DIR)/thinned.txt
	grep -q "^CUTS FAIL: [0-9]* cuts over their tracks$$" $(CUT_DIR)/thinned.txt
