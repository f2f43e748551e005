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
	grep "^range ends\|^range flag\|^BENCH PASS" $(ECO_SIM_OUT)/$(ECO_SIM_LOG).log

.PHONY: eco-sim
