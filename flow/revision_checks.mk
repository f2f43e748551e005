# ---------------------------------------------------------------------------
# revision_checks.mk : revision pin comparison and SRAM input slew
# ---------------------------------------------------------------------------

REVISION_DIR = $(BUILD)/revision_checks
REVISION_TCL = openroad -no_init -no_splash -threads 4 -exit

.PHONY: compare-pins compare-pins-selftest compare-pins-bad sram-slew sram-slew-bad

# ---------------------------------------------------------------------------
# Pin comparison between revisions
# ---------------------------------------------------------------------------
REVA_DEF    ?= $(FLOW_RESULTS)/$(FINAL_STAGE).def
REVB_DEF    ?=
COMPARE_DIR  = $(REVISION_DIR)/pins

compare_pins = CHECK_LEFS="$(LAYOUT_LEFS)" REVA_DEF=$(1) REVB_DEF=$(2) \
  $(REVISION_TCL) flow/compare_pins.tcl > $(3) 2>&1

compare-pins:
	mkdir -p $(COMPARE_DIR)
	$(call compare_pins,$(REVA_DEF),$(REVB_DEF),$(COMPARE_DIR)/compare.log) || ($(HIDE_INFO) $(COMPARE_DIR)/compare.log; false)
	$(HIDE_INFO) $(COMPARE_DIR)/compare.log

# The stand-in for rev B is rev A with the east edge moved west by 2.5% of
# the die width, rounded up to whole 0.46 um sites so that the strip is at
# least 2.5% and the edge stays on the row and met2 grid. Every pin shape
# that touched the old east edge moves with it.
REVB_STANDIN = $(COMPARE_DIR)/revb_standin.def

$(REVB_STANDIN): $(REVA_DEF) FORCE
	mkdir -p $(COMPARE_DIR)
	awk -v share=0.025 -v site=460 \
	    '$$1 == "DIEAREA" { if (NF != 10) exit 2; \
	       east = $$7; sites = ($$7 - $$3) * share / site; \
	       cut = (sites == int(sites) ? sites : int(sites) + 1) * site; $$7 = east - cut } \
	     $$1 == "PINS" { pins = 1 } \
	     $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	     pins && $$2 == "LAYER" { right = $$9 } \
	     pins && ($$2 == "FIXED" || $$2 == "PLACED") { if ($$7 != "N") exit 3; \
	       if ($$4 + right == east) { $$4 -= cut; moved++ } } \
	     { print } \
	     END { print "die cut by " cut ", " moved " east pin shapes moved" > "/dev/stderr"; exit !moved }' \
	  $(REVA_DEF) > $@.new
	mv $@.new $@

compare-pins-selftest: $(REVB_STANDIN)
	$(call compare_pins,$(REVA_DEF),$(REVB_STANDIN),$(COMPARE_DIR)/selftest.log) || ($(HIDE_INFO) $(COMPARE_DIR)/selftest.log; false)
	$(HIDE_INFO) $(COMPARE_DIR)/selftest.log

# Two broken stand-ins: s_axis_tvalid moved up by one track of its layer on
# the west edge, and m_axis_tdata[0] and m_axis_tdata[1] swapped in height
# on the east edge.
compare-pins-bad: $(REVB_STANDIN)
	awk -v pin=s_axis_tvalid \
	    '$$1 == "TRACKS" && $$2 == "Y" { pitch[$$9] = $$7 } \
	     $$1 == "PINS" { pins = 1 } \
	     $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	     pins && $$1 == "-" { name = $$2 } \
	     pins && name == pin && $$2 == "LAYER" { layer = $$3 } \
	     pins && name == pin && ($$2 == "FIXED" || $$2 == "PLACED") { $$5 += pitch[layer]; moved = pitch[layer] } \
	     { print } \
	     END { exit !moved }' \
	  $(REVB_STANDIN) > $(COMPARE_DIR)/west_moved.def
	! $(call compare_pins,$(REVA_DEF),$(COMPARE_DIR)/west_moved.def,$(COMPARE_DIR)/west_moved.log)
	$(HIDE_INFO) $(COMPARE_DIR)/west_moved.log
	grep -q "^PIN COMPARISON FAIL" $(COMPARE_DIR)/west_moved.log
	grep -q "^  s_axis_tvalid  *west  *position" $(COMPARE_DIR)/west_moved.log
	awk -v first='m_axis_tdata[0]' -v second='m_axis_tdata[1]' \
	    '$$1 == "PINS" { pins = 1 } \
	     $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	     pins && $$1 == "-" { name = $$2 } \
	     pins && (name == first || name == second) && ($$2 == "FIXED" || $$2 == "PLACED") { \
	       if (NR == FNR) height[name] = $$5; else { $$5 = height[name == first ? second : first]; swapped++ } } \
	     NR == FNR { next } \
	     { print } \
	     END { exit swapped != 2 }' \
	  $(REVB_STANDIN) $(REVB_STANDIN) > $(COMPARE_DIR)/east_swapped.def
	! $(call compare_pins,$(REVA_DEF),$(COMPARE_DIR)/east_swapped.def,$(COMPARE_DIR)/east_swapped.log)
	$(HIDE_INFO) $(COMPARE_DIR)/east_swapped.log
	grep -q "^PIN COMPARISON FAIL" $(COMPARE_DIR)/east_swapped.log
	grep -q "^  m_axis_tdata\[0\]  *east  *order" $(COMPARE_DIR)/east_swapped.log

# ---------------------------------------------------------------------------
# SRAM input slew
# ---------------------------------------------------------------------------
# The SRAM views are characterized up to 0.04 ns, and the layout designs the
# address and mask pins to 0.5 ns. Every SRAM input is held to that here,
# on the sign-off parasitics. SLEW_CORNER names the cell library and SPEF.
# The netlist is read from the DEF by default, because the Verilog netlist
# has no antenna diodes and their pin load would be lost. A Verilog netlist
# is also accepted.
SLEW_CORNER     ?= ss_100C_1v60
SLEW_PARASITICS ?= $(BUILD)/signoff/seabreeze_tmo/parasitics
SLEW_NETLIST    ?= $(FLOW_RESULTS)/$(FINAL_STAGE).def
SLEW_SPEF       ?= $(SLEW_PARASITICS)/$(SLEW_CORNER).spef
SLEW_SDC        ?= $(FUNC_SDC)
SLEW_LIBS       ?= $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(SLEW_CORNER).lib $(SRAM_LIBS)
SLEW_LIMIT      ?= 0.5
SLEW_DIR         = $(REVISION_DIR)/sram_slew

slew_check = SLEW_LIBS="$(SLEW_LIBS)" SLEW_LEFS="$(LAYOUT_LEFS)" SLEW_NETLIST=$(1) SLEW_SPEF=$(2) \
  SLEW_SDC=$(SLEW_SDC) SLEW_LIMIT=$(SLEW_LIMIT) $(REVISION_TCL) flow/sram_slew.tcl > $(3) 2>&1

sram-slew:
	mkdir -p $(SLEW_DIR)
	$(call slew_check,$(SLEW_NETLIST),$(SLEW_SPEF),$(SLEW_DIR)/$(SLEW_CORNER).log) || ($(HIDE_INFO) $(SLEW_DIR)/$(SLEW_CORNER).log; false)
	$(HIDE_INFO) $(SLEW_DIR)/$(SLEW_CORNER).log

# The broken copy of the SPEF has every capacitance of the net at
# u_pyramid.u_lb4.u_macro/addr0[1] multiplied by 1000, which takes that pin
# far over the limit however short its net is; a factor of 50 sufficed on
# the rows floorplan and not on the spine's.
SLEW_BAD_PIN = u_pyramid.u_lb4.u_macro/addr0[1]

sram-slew-bad:
	mkdir -p $(SLEW_DIR)
	awk -v pin='$(SLEW_BAD_PIN)' \
	    'BEGIN { split(pin, part, "/"); instance = part[1]; port = part[2] } \
	     NR == FNR && $$1 ~ /^\*[0-9]+$$/ && NF == 2 { entry = $$2; gsub(/\\/, "", entry); if (entry == instance) key = $$1 } \
	     NR == FNR && $$1 == "*D_NET" { net = $$2 } \
	     NR == FNR && $$1 == "*I" && $$2 == key ":" port { target = net } \
	     NR == FNR { next } \
	     $$1 == "*D_NET" { inside = ($$2 == target); if (inside) $$3 *= 1000 } \
	     inside && $$1 == "*CAP" { caps = 1 } \
	     inside && $$1 == "*RES" { caps = 0 } \
	     inside && caps && $$1 ~ /^[0-9]+$$/ { $$NF *= 1000; scaled++ } \
	     $$1 == "*END" { inside = 0; caps = 0 } \
	     { print } \
	     END { print scaled " capacitances of net " target " scaled" > "/dev/stderr"; exit !scaled }' \
	  $(SLEW_SPEF) $(SLEW_SPEF) > $(SLEW_DIR)/heavy.spef
	! $(call slew_check,$(SLEW_NETLIST),$(SLEW_DIR)/heavy.spef,$(SLEW_DIR)/heavy.log)
	$(HIDE_INFO) $(SLEW_DIR)/heavy.log
	grep -q "^SRAM SLEW FAIL" $(SLEW_DIR)/heavy.log
	grep -qF "FAIL  $(SLEW_BAD_PIN) " $(SLEW_DIR)/heavy.log
