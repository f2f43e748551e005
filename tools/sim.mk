# ---------------------------------------------------------------------------
# sim.mk : simulator commands for the RTL testbench and own tests
# ---------------------------------------------------------------------------
# Included by the Makefile. The simulator is poppy (four-state); sign-off
# builds the same bench in Verilator.

SIM        ?= poppy
SIM_DIR    := $(BUILD)/sim
SIM_SEED   ?= 1
TEST       ?= +test=workload
CORE_NS    := 9.434

$(SIM_DIR)/bench.f: design.json scripts/sim_filelist.py
	mkdir -p $(SIM_DIR)
	python3 scripts/sim_filelist.py > $@

$(SIM_DIR)/latency.f: design.json scripts/sim_filelist.py
	mkdir -p $(SIM_DIR)
	python3 scripts/sim_filelist.py model/tmo_model_pkg.sv tests/latency_tb.sv > $@

# one bench run, e.g. make sim TEST="+test=stalls +seed=2"
sim: $(SIM_DIR)/bench.f
	$(SIM) sim -f $< --top seabreeze_tmo_tb --seed $(SIM_SEED) $(TEST) +period_ns=$(CORE_NS)

# every run that design.json lists
sim-all: $(SIM_DIR)/bench.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r args; do \
	  echo "== $$args"; \
	  $(SIM) sim -f $< --top seabreeze_tmo_tb --seed $(SIM_SEED) $$args +period_ns=$(CORE_NS) | tail -3 || exit 1; \
	done

# latency from FIFO read to the output port register
latency: $(SIM_DIR)/latency.f
	$(SIM) sim -f $< --top latency_tb --seed $(SIM_SEED) +period_ns=$(CORE_NS) | tee $(SIM_DIR)/latency.log
	grep -q "LATENCY PASS" $(SIM_DIR)/latency.log

# the same test against a limit below the design's latency, which must fail
latency-bad: $(SIM_DIR)/latency.f
	! $(SIM) sim -f $< --top latency_tb --seed $(SIM_SEED) +period_ns=$(CORE_NS) +latency_limit=24 > $(SIM_DIR)/latency_bad.log 2>&1
	grep "LATENCY FAIL" $(SIM_DIR)/latency_bad.log

.PHONY: sim sim-all latency latency-bad
