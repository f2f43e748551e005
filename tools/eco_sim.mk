# ---------------------------------------------------------------------------
# eco_sim.mk : bench runs in poppy on a copy of the RTL
# ---------------------------------------------------------------------------
# Also run alone with make -f, so it sets what it needs itself.

BUILD        ?= build
ECO_SIM_RTL  ?= rtl
ECO_SIM_OUT  ?= $(BUILD)/eco_sim
ECO_SIM_TEST ?= +test=full_range
ECO_SIM_LOG  ?= bench
ECO_SIM_NS   ?= 9.434

# One bench run on the RTL in ECO_SIM_RTL, e.g.
# make -f tools/eco_sim.mk eco-sim ECO_SIM_RTL=build/copy/rtl ECO_SIM_TEST="+test=range_ends"
# The option file names every design file in that folder, or the run stops.
eco-sim:
	mkdir -p $(ECO_SIM_OUT)
	python3 scripts/sim_filelist.py | sed 's|^/.*/rtl/|$(abspath $(ECO_SIM_RTL))/|' > $(ECO_SIM_OUT)/bench.f
	test "$$(grep -c '^$(abspath $(ECO_SIM_RTL))/' $(ECO_SIM_OUT)/bench.f)" -eq \
	  "$$(python3 -c 'import json; print(len(json.load(open("design.json"))["files"]))')"
	poppy sim -f $(ECO_SIM_OUT)/bench.f --top seabreeze_tmo_tb --seed 1 --threads 4 --build-threads 4 $(ECO_SIM_TEST) \
	  +period_ns=$(ECO_SIM_NS) > $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log 2>&1 || \
	  (grep -m 3 "BENCH FAIL" $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log; false)
	! grep -q "BENCH FAIL" $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log
	grep -q "^BENCH PASS" $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log
	grep "^range ends\|^BENCH PASS" $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log

.PHONY: eco-sim

# ---------------------------------------------------------------------------
# Output range setting at frame captures
# ---------------------------------------------------------------------------
# Run in the patched copy, whose output stage has the full_range input. The
# checker is bound into that stage and shows that the setting never changed
# at the edge before a frame capture, which the two-cycle setup exception on
# the path from the decoder relies on.
SETTING_CHECK_OUT ?= $(BUILD)/setting_check
SETTING_CHECK_SIM  = poppy sim -f $(SETTING_CHECK_OUT)/setting.f $(1) --top seabreeze_tmo_tb $(2) \
                     --seed 1 --threads 4 --build-threads 4 +period_ns=$(ECO_SIM_NS)

$(SETTING_CHECK_OUT)/setting.f: design.json scripts/sim_filelist.py tests/full_range_setting_check.sv
	mkdir -p $(@D)
	python3 scripts/sim_filelist.py > $@
	echo $(abspath tests/full_range_setting_check.sv) >> $@

# every bench run of the design description, with the checker
eco-setting-check: $(SETTING_CHECK_OUT)/setting.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SETTING_CHECK_OUT)/runs.txt
	test -s $(SETTING_CHECK_OUT)/runs.txt
	rm -f $(SETTING_CHECK_OUT)/run_*.log
	run=0; missed=0; \
	while read -r args; do \
	  run=$$((run + 1)); \
	  log=$(SETTING_CHECK_OUT)/run_$$run.log; \
	  start=$$(date +%s); \
	  $(call SETTING_CHECK_SIM,,$$args) < /dev/null > $$log 2>&1; status=$$?; \
	  echo "$$args: $$(grep '^SETTING CHECK' $$log | tail -1), $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || ! grep -q "^SETTING CHECK PASS" $$log; then \
	    grep -m 3 -i "fail\|error" $$log; \
	    missed=$$((missed + 1)); \
	  fi; \
	done < $(SETTING_CHECK_OUT)/runs.txt; \
	echo "setting check: $$run runs, $$missed failed"; \
	test $$missed -eq 0

# The same check with the setting flipped for the cycle before one frame
# capture, which must fail.
eco-setting-check-bad: $(SETTING_CHECK_OUT)/setting.f
	! $(call SETTING_CHECK_SIM,$(abspath tests/full_range_setting_bad.sv),--top full_range_setting_bad $(ECO_SIM_TEST)) \
	  > $(SETTING_CHECK_OUT)/bad.log 2>&1
	grep "^SETTING" $(SETTING_CHECK_OUT)/bad.log
	grep -q "^SETTING CHECK FAIL [0-9.]* ns" $(SETTING_CHECK_OUT)/bad.log

.PHONY: eco-setting-check eco-setting-check-bad
