# ---------------------------------------------------------------------------
# checks.mk : region density and pin checks on the layout
# ---------------------------------------------------------------------------

CHECKS_DIR = $(BUILD)/checks
LAYOUT_TCL = openroad -no_init -no_splash -exit
HIDE_INFO  = grep -v '^\[INFO'

.PHONY: check-regions check-regions-bad pin-report pin-report-bad

# ---------------------------------------------------------------------------
# Region density
# ---------------------------------------------------------------------------
REGION_DEF   ?= $(FLOW_RESULTS)/3_place.def
REGION_LIMIT ?= 60
REGION_DIR    = $(CHECKS_DIR)/regions

region_check = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(1) CHECK_LIMIT=$(REGION_LIMIT) \
  $(LAYOUT_TCL) flow/check_regions.tcl > $(2) 2>&1

check-regions: $(FLOW_WORK)/place.done
	mkdir -p $(REGION_DIR)
	$(call region_check,$(REGION_DEF),$(REGION_DIR)/regions.log) || ($(HIDE_INFO) $(REGION_DIR)/regions.log; false)
	$(HIDE_INFO) $(REGION_DIR)/regions.log

# The broken copy stacks every cell of the expand and of lane 0 on the places
# of the input FIFO's cells, which pushes the region of group A over the limit.
check-regions-bad: $(FLOW_WORK)/place.done
	mkdir -p $(REGION_DIR)
	awk 'NR == FNR { if ($$1 == "-" && $$2 ~ /^u_input_fifo\./ && match($$0, /PLACED \( -?[0-9]+ -?[0-9]+ \)/)) \
	       places[count++] = substr($$0, RSTART, RLENGTH); next } \
	     $$1 == "-" && $$2 ~ /^u_(expand|lane0)\./ && count > 0 { moved += sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, places[moved % count]) } \
	     { print } \
	     END { print moved " cells of u_expand and u_lane0 moved" > "/dev/stderr"; exit !moved }' \
	  $(REGION_DEF) $(REGION_DEF) > $(REGION_DIR)/moved.def
	! $(call region_check,$(REGION_DIR)/moved.def,$(REGION_DIR)/regions_bad.log)
	$(HIDE_INFO) $(REGION_DIR)/regions_bad.log
	grep -q "^REGIONS FAIL" $(REGION_DIR)/regions_bad.log

# ---------------------------------------------------------------------------
# Pin placement
# ---------------------------------------------------------------------------
# The table is what the comparison between revisions reads. PIN_DEF may be
# the routed DEF as well.
PIN_DEF    ?= $(FLOW_RESULTS)/3_place.def
PIN_DIR     = $(CHECKS_DIR)/pins
PIN_REPORT ?= $(PIN_DIR)/$(basename $(notdir $(PIN_DEF))).pins.txt

pin_check = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(1) PIN_REPORT=$(2) \
  $(LAYOUT_TCL) flow/pin_report.tcl > $(3) 2>&1

pin-report: $(FLOW_WORK)/place.done
	mkdir -p $(PIN_DIR)
	$(call pin_check,$(PIN_DEF),$(PIN_REPORT),$(PIN_DIR)/pins.log) || ($(HIDE_INFO) $(PIN_DIR)/pins.log; false)
	$(HIDE_INFO) $(PIN_DIR)/pins.log

# The broken copy moves m_axis_tvalid to the west edge at the same height.
pin-report-bad: $(FLOW_WORK)/place.done
	mkdir -p $(PIN_DIR)
	awk '$$1 == "-" && $$2 == "m_axis_tvalid" { inside = 1 } \
	     inside && $$2 == "LAYER" { half_width = $$9 } \
	     inside && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 = half_width; inside = 0; moved = 1 } \
	     { print } \
	     END { exit !moved }' \
	  $(PIN_DEF) > $(PIN_DIR)/moved.def
	! $(call pin_check,$(PIN_DIR)/moved.def,$(PIN_DIR)/moved.pins.txt,$(PIN_DIR)/pins_bad.log)
	$(HIDE_INFO) $(PIN_DIR)/pins_bad.log
	grep -q "^PINS FAIL" $(PIN_DIR)/pins_bad.log

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The list is the one that the ECO stage wrote, with release 1.1's groups
# and those it added, and the reach is the flow's own setting.
SPARE_DEF    ?= $(FLOW_RESULTS)/$(FINAL_STAGE).def
SPARE_LIST   ?= $(FLOW_RESULTS)/$(FINAL_STAGE)_spare_cells.txt
SPARE_REACH  ?= $(shell awk '$$2 == "SPARE_REACH" { print $$4 }' flow/config.mk)
SPARE_REGION ?= centre_lower
SPARE_DIR    ?= $(CHECKS_DIR)/spares

spare_check = CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(1) SPARE_LIST=$(SPARE_LIST) SPARE_REACH=$(SPARE_REACH) \
  CHECK_LIMIT=$(REGION_LIMIT) $(LAYOUT_TCL) flow/check_spares.tcl > $(2) 2>&1

.PHONY: spare-coverage spare-coverage-bad spare-used-bad

spare-coverage: $(FLOW_WORK)/flag.done
	mkdir -p $(SPARE_DIR)
	$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/spares.log) || ($(HIDE_INFO) $(SPARE_DIR)/spares.log; false)
	$(HIDE_INFO) $(SPARE_DIR)/spares.log

# The broken copy loses every spare cell of one region.
spare-coverage-bad: $(FLOW_WORK)/flag.done
	mkdir -p $(SPARE_DIR)
	printf '%s\n' $(foreach lef,$(LAYOUT_LEFS),'read_lef $(lef)') 'read_def $(SPARE_DEF)' \
	  'source flow/regions.tcl' \
	  'set block [ord::get_db_block]' \
	  'set regions [floorplan_regions $$block]' \
	  'set dbu [$$block getDbUnitsPerMicron]' \
	  'set removed 0' \
	  'foreach inst [$$block getInsts] { if {[spare_cell $$inst]} { set box [$$inst getBBox]; if {[region_of $$regions [expr {[$$box xMin] / double($$dbu)}] [expr {[$$box yMin] / double($$dbu)}]] eq "$(SPARE_REGION)"} { odb::dbInst_destroy $$inst; incr removed } } }' \
	  'puts "$$removed spare cells of $(SPARE_REGION) removed"' \
	  'if {$$removed == 0} { exit 1 }' \
	  'write_def $(SPARE_DIR)/removed.def' > $(SPARE_DIR)/remove.tcl
	$(LAYOUT_TCL) $(SPARE_DIR)/remove.tcl > $(SPARE_DIR)/remove.log 2>&1 || ($(HIDE_INFO) $(SPARE_DIR)/remove.log; false)
	grep "spare cells of" $(SPARE_DIR)/remove.log
	! $(call spare_check,$(SPARE_DIR)/removed.def,$(SPARE_DIR)/spares_bad.log)
	$(HIDE_INFO) $(SPARE_DIR)/spares_bad.log
	grep -q "^SPARES FAIL" $(SPARE_DIR)/spares_bad.log

# The layout for this one must have spares in use by an ECO. The broken copy
# takes one input of the first used spare gate off its net, which leaves the
# gate driving its load from a floating input.
SPARE_USED_DEF ?= $(SPARE_DEF)

spare-used-bad: $(FLOW_WORK)/flag.done
	mkdir -p $(SPARE_DIR)
	awk '$$1 == "NETS" { nets = 1 } $$1 == "END" && $$2 == "NETS" { nets = 0 } \
	     nets && $$1 == "-" { net = $$2; pins = 0; output = "" } \
	     NR == FNR && nets && used == "" && ($$1 == "-" || $$1 == "(") { \
	       line = $$0; \
	       while (match(line, /\( [^ ]+ [^ ]+ \)/)) { \
	         split(substr(line, RSTART + 2, RLENGTH - 4), pin, " "); pins++; \
	         if (pin[1] ~ /^spare_g[0-9]+_(nand2|nor2|inv|a21oi|o21ai|mux2|xor2|buf)_[0-9]+$$/ && pin[2] ~ /^[XY]$$/) output = pin[1]; \
	         line = substr(line, RSTART + RLENGTH) } \
	       if (output != "" && pins > 1) used = output } \
	     NR == FNR { next } \
	     nets && !done && used != "" && ($$1 == "-" || $$1 == "(") && match($$0, "\\( " used " (A|B|S)[0-9]? \\)") { \
	       print "input " substr($$0, RSTART + length(used) + 3, RLENGTH - length(used) - 5) " of " used " taken off " net > "/dev/stderr"; \
	       $$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH); done = 1 } \
	     { print } \
	     END { if (!done) print "no spare gate in use in $(SPARE_USED_DEF)" > "/dev/stderr"; exit !done }' \
	  $(SPARE_USED_DEF) $(SPARE_USED_DEF) > $(SPARE_DIR)/unwired.def
	! $(call spare_check,$(SPARE_DIR)/unwired.def,$(SPARE_DIR)/spares_unwired.log)
	$(HIDE_INFO) $(SPARE_DIR)/spares_unwired.log
	grep -q "^FAIL .* connections of used spares" $(SPARE_DIR)/spares_unwired.log
