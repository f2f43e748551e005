# ---------------------------------------------------------------------------
# scan.mk : scan shift simulation on the stitched netlist
# ---------------------------------------------------------------------------
# The stitch writes the chain list into the flow's results folder, next to
# the final netlist.

BUILD        ?= build
SIM          ?= poppy
SCAN_DIR     := $(BUILD)/scan
FLOW_WORK    ?= $(BUILD)/flow/seabreeze_tmo
SCAN_NETLIST ?= $(FLOW_WORK)/results/$(FINAL_STAGE).v
SCAN_CHAINS  ?= $(basename $(SCAN_NETLIST))_scan_chains.txt
SCAN_SEED    ?= 1
SCAN_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Kit cell models without timing, quiet SRAM models, netlist and bench.
# The simulator starts every flop at X.
define scan_filelist
	mkdir -p $(SCAN_DIR)
	printf '%s\n' \
	  '--timescale 1ns/1ps' \
	  '+define+FUNCTIONAL' \
	  '+define+UNIT_DELAY=' \
	  '-nospecify' \
	  '-v $(SCAN_CELLS)/primitives.v' \
	  '-v $(SCAN_CELLS)/sky130_fd_sc_hd.v' \
	  '-v $(CURDIR)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv' \
	  '-v $(CURDIR)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv' \
	  '$(abspath $(1))' \
	  '$(CURDIR)/tests/scan_shift_tb.sv' > $(2)
endef

scan_sim_command = $(SIM) sim -f $(1) --top scan_shift_tb --seed $(SCAN_SEED) --threads 4 \
	$$(python3 scripts/scan_chains.py $(SCAN_CHAINS))

# shift through every chain of the stitched netlist
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_filelist,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.f)
	$(call scan_sim_command,$(SCAN_DIR)/netlist.f) 2>&1 | tee $(SCAN_DIR)/scan_sim.log
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/scan_sim.log

# the same bench on a copy with two links swapped, which must fail
scan-sim-broken: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/broken.v | tee $(SCAN_DIR)/scan_sim_broken.log
	$(call scan_filelist,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.f)
	! $(call scan_sim_command,$(SCAN_DIR)/broken.f) >> $(SCAN_DIR)/scan_sim_broken.log 2>&1
	grep "^chain\|SCAN SHIFT" $(SCAN_DIR)/scan_sim_broken.log
	grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/scan_sim_broken.log

.PHONY: scan-sim scan-sim-broken
