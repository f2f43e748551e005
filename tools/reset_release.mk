# ---------------------------------------------------------------------------
# reset_release.mk : core reset pins when the stream reset ends first
# ---------------------------------------------------------------------------

BUILD                 ?= build
SIM                   ?= poppy
FLOW_WORK             ?= $(BUILD)/flow/seabreeze_tmo
FINAL_STAGE           ?= 9_flag
RESET_RELEASE_NETLIST ?= $(FLOW_WORK)/results/$(FINAL_STAGE).v
RESET_RELEASE_DIR     := $(BUILD)/reset_release
RESET_RELEASE_SEED    ?= 1
RESET_RELEASE_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Every flop output and clear takes one nanosecond, so that a pulse on the
# core reset shows its width against the clock edges. With no delay the
# pulse has zero width and is seen only as an edge.
RESET_RELEASE_DELAY   ?= \#1

# Kit cell models without timing checks, quiet SRAM models, netlist and
# bench. The folder also holds the pin list that the bench includes.
define reset_release_filelist
	mkdir -p $(2)
	python3 scripts/reset_release_netlist.py registers $(1) $(2)/reset_release_pins.svh
	printf '%s\n' \
	  '--timescale 1ns/1ps' \
	  '+define+FUNCTIONAL' \
	  '+define+UNIT_DELAY=$(RESET_RELEASE_DELAY)' \
	  '-nospecify' \
	  '-v $(RESET_RELEASE_CELLS)/primitives.v' \
	  '-v $(RESET_RELEASE_CELLS)/sky130_fd_sc_hd.v' \
	  '-v $(CURDIR)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv' \
	  '-v $(CURDIR)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv' \
	  '-I $(abspath $(2))' \
	  '$(abspath $(1))' \
	  '$(CURDIR)/tests/reset_release_tb.sv' > $(2)/reset_release.f
endef

reset_release_sim = $(SIM) sim -f $(1)/reset_release.f --top reset_release_tb --seed $(RESET_RELEASE_SEED) --threads 4

# ---------------------------------------------------------------------------
# Check on the netlist
# ---------------------------------------------------------------------------
reset-release: $(RESET_RELEASE_NETLIST) tests/reset_release_tb.sv scripts/reset_release_netlist.py
	$(call reset_release_filelist,$<,$(RESET_RELEASE_DIR)/netlist)
	$(call reset_release_sim,$(RESET_RELEASE_DIR)/netlist) > $(RESET_RELEASE_DIR)/reset_release.log 2>&1 || \
	  (grep -v "warning:" $(RESET_RELEASE_DIR)/reset_release.log | tail -20; false)
	grep "^  \|^RESET RELEASE" $(RESET_RELEASE_DIR)/reset_release.log
	grep -q "^RESET RELEASE PASS" $(RESET_RELEASE_DIR)/reset_release.log

# ---------------------------------------------------------------------------
# The same check on a copy without the core reset synchronizer
# ---------------------------------------------------------------------------
# The copy also keeps the core reset hold clear. It must fail, with
# registers clocked out of reset even where both resets are asserted
# together. Of the two registers whose data inputs the copy ties high, the
# one cleared again by the core reset must pass and the one moved to the
# stream reset must keep its value.
#
# A second copy keeps the synchronizer and only clears the hold. It must
# fail on early releases alone, with no register keeping a value.
reset-release-bad: $(RESET_RELEASE_NETLIST) tests/reset_release_tb.sv scripts/reset_release_netlist.py
	mkdir -p $(RESET_RELEASE_DIR)/bypass
	python3 scripts/reset_release_netlist.py bypass $< $(RESET_RELEASE_DIR)/bypass/netlist.v
	! cmp -s $< $(RESET_RELEASE_DIR)/bypass/netlist.v
	$(call reset_release_filelist,$(RESET_RELEASE_DIR)/bypass/netlist.v,$(RESET_RELEASE_DIR)/bypass)
	! $(call reset_release_sim,$(RESET_RELEASE_DIR)/bypass) > $(RESET_RELEASE_DIR)/reset_release_bad.log 2>&1
	grep "^  \|^RESET RELEASE" $(RESET_RELEASE_DIR)/reset_release_bad.log
	grep -q "^RESET RELEASE FAIL" $(RESET_RELEASE_DIR)/reset_release_bad.log
	grep -Eq "both together, stream release at its 2 T_s minimum +[0-9]+ orders +[0-9]+ early +[1-9]" $(RESET_RELEASE_DIR)/reset_release_bad.log
	grep -Eq "clocked out of reset early, 2 took a value, 1 kept it" $(RESET_RELEASE_DIR)/reset_release_bad.log
	grep -Eq "^RESET RELEASE FAIL .* 1 registers and 0 stream registers kept a value" $(RESET_RELEASE_DIR)/reset_release_bad.log

	mkdir -p $(RESET_RELEASE_DIR)/unheld
	python3 scripts/reset_release_netlist.py unheld $< $(RESET_RELEASE_DIR)/unheld/netlist.v
	! cmp -s $< $(RESET_RELEASE_DIR)/unheld/netlist.v
	$(call reset_release_filelist,$(RESET_RELEASE_DIR)/unheld/netlist.v,$(RESET_RELEASE_DIR)/unheld)
	! $(call reset_release_sim,$(RESET_RELEASE_DIR)/unheld) > $(RESET_RELEASE_DIR)/reset_release_unheld.log 2>&1
	grep "^  \|^RESET RELEASE" $(RESET_RELEASE_DIR)/reset_release_unheld.log
	grep -q "core reset hold not set at the release" $(RESET_RELEASE_DIR)/reset_release_unheld.log
	grep -Eq "clocked out of reset early, 0 took a value, 0 kept it" $(RESET_RELEASE_DIR)/reset_release_unheld.log
	grep -Eq "^RESET RELEASE FAIL .* [1-9][0-9]* orders with an early release .* 0 registers and 0 stream registers kept a value" \
	  $(RESET_RELEASE_DIR)/reset_release_unheld.log

.PHONY: reset-release reset-release-bad
