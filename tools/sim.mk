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

# ---------------------------------------------------------------------------
# Synchronizer depth
# ---------------------------------------------------------------------------
SYNC_DEPTH_DIR    := $(BUILD)/sync_depth
SYNC_DEPTH_RTL    := tmo_sync.sv tmo_reset_sync.sv tmo_reset_ctrl.sv
SYNC_DEPTH_MUTANT := tests/cases/mutants/core_reset_stream_sync.diff
SYNC_DEPTH_SIM     = $(SIM) sim --timescale 1ns/1ps --threads 1 $(1) $(abspath tests/sync_depth_tb.sv) \
                     --top sync_depth_tb --seed $(SIM_SEED)

# every synchronizer wrapper alone and each one in the reset controller
sync-depth: tests/sync_depth_tb.sv $(addprefix rtl/,$(SYNC_DEPTH_RTL))
	mkdir -p $(SYNC_DEPTH_DIR)
	$(call SYNC_DEPTH_SIM,$(addprefix $(abspath rtl)/,$(SYNC_DEPTH_RTL))) > $(SYNC_DEPTH_DIR)/sync_depth.log 2>&1 || \
	  (tail -20 $(SYNC_DEPTH_DIR)/sync_depth.log; false)
	grep " checked \|^SYNC DEPTH" $(SYNC_DEPTH_DIR)/sync_depth.log
	grep -q "^SYNC DEPTH PASS" $(SYNC_DEPTH_DIR)/sync_depth.log

# The surviving mutant with the first stage of the stream copy of the core
# reset stuck at 1 must fail on that instance.
sync-depth-bad: tests/sync_depth_tb.sv $(SYNC_DEPTH_MUTANT)
	rm -rf $(SYNC_DEPTH_DIR)/mutant
	mkdir -p $(SYNC_DEPTH_DIR)/mutant
	cp -r rtl $(SYNC_DEPTH_DIR)/mutant/
	patch -s -p1 -d $(SYNC_DEPTH_DIR)/mutant < $(SYNC_DEPTH_MUTANT)
	! cmp -s rtl/tmo_reset_ctrl.sv $(SYNC_DEPTH_DIR)/mutant/rtl/tmo_reset_ctrl.sv
	! $(call SYNC_DEPTH_SIM,$(addprefix $(abspath $(SYNC_DEPTH_DIR))/mutant/rtl/,$(SYNC_DEPTH_RTL))) \
	  > $(SYNC_DEPTH_DIR)/sync_depth_bad.log 2>&1
	grep -m 3 " ns  " $(SYNC_DEPTH_DIR)/sync_depth_bad.log
	grep " checked \|^SYNC DEPTH" $(SYNC_DEPTH_DIR)/sync_depth_bad.log
	grep -q "^SYNC DEPTH FAIL" $(SYNC_DEPTH_DIR)/sync_depth_bad.log
	grep -q "u_core_reset_stream_sync .* [1-9][0-9]* failed" $(SYNC_DEPTH_DIR)/sync_depth_bad.log

.PHONY: sim sim-all latency latency-bad sync-depth sync-depth-bad
