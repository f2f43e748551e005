# ---------------------------------------------------------------------------
# xcheck.mk : four-state reset check in the simulator
# ---------------------------------------------------------------------------

BUILD      ?= build
SIM        ?= poppy
XCHECK_DIR := $(BUILD)/checks/xcheck
XCHECK_SIM  = $(SIM) sim -f $(1) --top xcheck_tb --seed 1 --threads 4

# The broken copy loses the reset of the read pointer's Gray code in the
# input FIFO.
XCHECK_BROKEN_FILE = tmo_input_fifo.sv
XCHECK_BROKEN_LINE = read_gray_q *<= '0;

$(XCHECK_DIR)/xcheck.f: design.json scripts/sim_filelist.py
	mkdir -p $(@D)
	python3 scripts/sim_filelist.py tests/xcheck_tb.sv > $@

# ---------------------------------------------------------------------------
# Check on the RTL
# ---------------------------------------------------------------------------
xcheck: $(XCHECK_DIR)/xcheck.f
	$(call XCHECK_SIM,$<) > $(XCHECK_DIR)/xcheck.log 2>&1 || (tail -20 $(XCHECK_DIR)/xcheck.log; false)
	grep "^checked\|^XCHECK" $(XCHECK_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# ---------------------------------------------------------------------------
# The same check on a broken copy, which must fail
# ---------------------------------------------------------------------------
xcheck-bad: $(XCHECK_DIR)/xcheck.f
	rm -rf $(XCHECK_DIR)/broken
	mkdir -p $(XCHECK_DIR)/broken
	cp -r rtl $(XCHECK_DIR)/broken/
	sed -i "/$(XCHECK_BROKEN_LINE)/d" $(XCHECK_DIR)/broken/rtl/$(XCHECK_BROKEN_FILE)
	! cmp -s rtl/$(XCHECK_BROKEN_FILE) $(XCHECK_DIR)/broken/rtl/$(XCHECK_BROKEN_FILE)
	sed 's|^/.*/rtl/|$(abspath $(XCHECK_DIR))/broken/rtl/|' $< > $(XCHECK_DIR)/broken.f
	grep -q "broken/rtl/$(XCHECK_BROKEN_FILE)" $(XCHECK_DIR)/broken.f
	! $(call XCHECK_SIM,$(XCHECK_DIR)/broken.f) > $(XCHECK_DIR)/xcheck_bad.log 2>&1
	grep -m 3 " ns  " $(XCHECK_DIR)/xcheck_bad.log
	grep "^checked\|^XCHECK" $(XCHECK_DIR)/xcheck_bad.log
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/xcheck_bad.log

.PHONY: xcheck xcheck-bad
