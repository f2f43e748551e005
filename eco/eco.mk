# ---------------------------------------------------------------------------
# eco.mk : release 1.2, output range limit on the spare cells
# ---------------------------------------------------------------------------
# Release 1.1's RTL and flow stay as they are and rebuild its databases.
# The change of release 1.2 is a patch of the RTL, model and testbench,
# applied to a copy, and a metal-only ECO stage on each revision's release
# 1.1 database.

include tools/eco_patch.mk

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCH   = eco/full_range.patch
ECO_DESIGN  = $(ECO_DIR)/design.json
ECO_WORK    = $(ECO_DIR)/flow/seabreeze_tmo
ECO_NETLIST = $(ECO_WORK)/results/1_synth.v
ECO_RTL     = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth eco-latency eco-xcheck eco-sync-depth eco-sync-depth-bad eco-mutants eco-mutants-bad eco-equiv patch revb-patch revb-netlist FORCE

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The copy holds the RTL, model, testbench and tests with the patch
# applied, and the scripts that its own test runs call. Sign-off reads its
# design description, whose paths lead into the copy. Only the scripts'
# sources count, because an import writes scripts/__pycache__, which would
# make the copy again while other lanes of the landing test read it.
eco-src: $(ECO_DESIGN)

ECO_SRC_TOOLS = tools/sim.mk tools/xcheck.mk tools/eco_sim.mk

$(ECO_DESIGN): $(ECO_PATCH) eco/design_paths.py design.json $(ECO_SRC_TOOLS) $(wildcard scripts/*.py scripts/*.sh) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv tests/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -rp rtl model tb tests design.json scripts $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tools
	cp -p $(ECO_SRC_TOOLS) $(ECO_SRC)/tools/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# The synthesized netlist of the patched RTL is the reference of the
# layout's equivalence check.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_WORK) RTL_FILES="$(ECO_RTL)"

# ---------------------------------------------------------------------------
# Own tests of the patched RTL
# ---------------------------------------------------------------------------
# The latency, four-state reset and synchronizer depth tests run in the
# copy, on its RTL.
eco-latency eco-xcheck eco-sync-depth eco-sync-depth-bad: eco-%: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tools/$(if $(filter xcheck,$*),xcheck,sim).mk BUILD=build $*

# The final layout's netlist against the release 1.3 RTL, with the
# reference and the synthesis stages made from that copy. The inner call
# must not remake the layout, whose synthesis would read the patched RTL
# too.
eco-equiv: $(FLOW_WORK)/flag.done
	$(MAKE) --no-print-directory equiv-layout EQUIV_DIR=$(BUILD)/equiv_eco RTL_FILES="$(FLAG_RTL)" \
	  -o $(FLOW_WORK)/flag.done

# ---------------------------------------------------------------------------
# Mutants of the new logic
# ---------------------------------------------------------------------------
# Each mutant of the range logic must fail the full_range bench run. The
# bad case is a mutant that only adds a comment, which must survive and
# fail the target.
eco-mutants: $(ECO_DESIGN)
	bash $(ECO_SRC)/tests/full_range_mutants.sh

ECO_MUTANT_BAD = $(ECO_DIR)/mutants_bad/comment_only.diff

eco-mutants-bad: $(ECO_DESIGN)
	mkdir -p $(dir $(ECO_MUTANT_BAD))
	sed '1i // deliberate test mutant: a comment alone' $(ECO_SRC)/rtl/tmo_output.sv > $(ECO_DIR)/mutants_bad/tmo_output.sv
	! diff -u --label a/rtl/tmo_output.sv --label b/rtl/tmo_output.sv $(ECO_SRC)/rtl/tmo_output.sv \
	  $(ECO_DIR)/mutants_bad/tmo_output.sv > $(ECO_MUTANT_BAD)
	! bash $(ECO_SRC)/tests/full_range_mutants.sh $(abspath $(ECO_MUTANT_BAD)) > $(ECO_DIR)/mutants_bad/mutants.log 2>&1
	grep "SURVIVED\|MUTANTS FAIL" $(ECO_DIR)/mutants_bad/mutants.log

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------
# An ECO stage starts only from its release's database, as that release's
# hand-off manifest gives it. Arguments: database, manifest.
define check_release_base
	@expected=$$(awk '$$1 == "layout/seabreeze_tmo.odb" { print $$3 }' $(2)); \
	actual=$$(sha256sum $(1) | cut -d' ' -f1); \
	echo "start $(1) sha256 $$actual, manifest $(2) $$expected"; \
	test -n "$$expected" && test "$$actual" = "$$expected"
endef

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
# Three steps in the layout folder given as the first argument. The first
# session adds the new cells and routes their nets (8_1_cells). Its layout
# is extracted as sign-off does, and the repair stage of release 1.1
# (flow/eco.tcl) then runs on it in a folder of its own, as on a final
# layout, and its result is 8_patch. Arguments: work folder, chain list,
# rev A's report for rev B or empty.
PATCH_STAGE = 8_patch
CELLS_STAGE = 8_1_cells

# The region budget is the flow's own setting, which rev B's make calls set
# to its 63%.
SPARE_REGION_LIMIT ?= $(shell awk '$$2 == "SPARE_REGION_LIMIT" { print $$4 }' flow/config.mk)

define patch_stage
	mkdir -p $(1)/logs $(1)/objects/$(CELLS_STAGE)_parasitics
	PATCH_INPUT=$(abspath $(1))/results/$(BASE_STAGE).odb PATCH_SYNTH=$(abspath $(ECO_NETLIST)) PATCH_CHAINS_IN=$(2) \
	  PATCH_PLAN=$(3) PATCH_OUT=$(abspath $(1))/results/$(CELLS_STAGE) PATCH_THREADS=$(PATCH_THREADS) \
	  PATCH_REGION_LIMIT=$(SPARE_REGION_LIMIT) $(ECO_ENVIRONMENT) \
	  $(call eco_session,$(1),eco/range_cells.tcl,$(CELLS_STAGE)) > $(1)/logs/$(CELLS_STAGE).out 2>&1 || \
	  (tail -20 $(1)/logs/$(CELLS_STAGE).out; false)
	grep "^PATCH \(registers\|flop\|clock_buffer\|repair\|routed\|fill\|summary\)" $(1)/logs/$(CELLS_STAGE).out
	test ! -s $(1)/results/$(CELLS_STAGE)_drc.rpt
	ECO_DEF=$(abspath $(1))/results/$(CELLS_STAGE).def ECO_SPEF_DIR=$(abspath $(1))/objects/$(CELLS_STAGE)_parasitics \
	  $(ECO_ENVIRONMENT) $(ECO_EXTRACT) > $(1)/logs/$(CELLS_STAGE)_parasitics.log 2>&1
	rm -rf $(1)_repair
	mkdir -p $(1)_repair/results $(1)_repair/objects $(1)_repair/logs $(1)_repair/reports
	cp -rp $(MACRO_VIEWS) $(1)/floorplan_size.mk $(1)_repair/
	cp -p $(1)/objects/klayout* $(1)_repair/objects/
	for extension in odb def v; do cp -p $(1)/results/$(CELLS_STAGE).$$extension $(1)_repair/results/6_final.$$extension; done
	cp -p $(1)/results/$(BASE_STAGE).sdc $(1)_repair/results/6_final.sdc
	ECO_INPUT_PARASITICS=$(abspath $(1))/objects/$(CELLS_STAGE)_parasitics $(ECO_ENVIRONMENT) \
	  $(call eco_session,$(1)_repair,flow/eco.tcl,7_eco) > $(1)/logs/$(PATCH_STAGE)_repair.out 2>&1 || \
	  (tail -20 $(1)/logs/$(PATCH_STAGE)_repair.out; false)
	awk '/^ECO: no target/ { print } /^STAGE FIGURES 7_eco/, /^STAGE FIGURES END/ { if ($$0 !~ /^ECO cell /) print }' \
	  $(1)/logs/$(PATCH_STAGE)_repair.out
	for extension in odb def v sdc; do cp -p $(1)_repair/results/7_eco.$$extension $(1)/results/$(PATCH_STAGE).$$extension; done
endef

PATCH_MANIFEST ?= doc/handoff/release_1.1/seabreeze_tmo_reva.manifest
PATCH_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
PATCH_PLAN     ?=

patch: $(FLOW_WORK)/patch.done

$(FLOW_WORK)/patch.inputs: $(FLOW_WORK)/eco.done $(ECO_NETLIST) FORCE
	$(call content_stamp,$(FLOW_RESULTS)/$(BASE_STAGE).odb $(ECO_NETLIST) $(PATCH_CHAINS) $(PATCH_PLAN) \
	  eco/range_cells.tcl eco/output_spares.tcl eco/eco.mk tools/eco_patch.mk tools/eco.mk flow/eco.tcl flow/eco_targets.tcl \
	  flow/eco_parasitics.tcl flow/global_route_prepare.tcl flow/cell_padding.tcl flow/regions.tcl $(FUNC_SDC))

$(FLOW_WORK)/patch.done: $(FLOW_WORK)/patch.inputs
	$(call check_release_base,$(FLOW_RESULTS)/$(BASE_STAGE).odb,$(PATCH_MANIFEST))
	$(call patch_stage,$(FLOW_WORK),$(abspath $(PATCH_CHAINS)),$(if $(PATCH_PLAN),$(abspath $(PATCH_PLAN))))
	cp -p $(FLOW_RESULTS)/$(CELLS_STAGE)_scan_chains.txt $(FLOW_RESULTS)/$(PATCH_STAGE)_scan_chains.txt
	cp -p $(FLOW_RESULTS)/$(CELLS_STAGE)_spare_cells.txt $(FLOW_RESULTS)/$(PATCH_STAGE)_spare_cells.txt
	$(call merge_gds,$(FLOW_RESULTS)/$(PATCH_STAGE).def,$(FLOW_RESULTS)/$(PATCH_STAGE)_merged.gds)
	$(call copy_pin_shapes,$(FLOW_RESULTS)/$(PATCH_STAGE)_merged.gds,$(FLOW_RESULTS)/$(PATCH_STAGE).gds)
	touch $@

# Rev B's stage runs in its own work folder on its release 1.1 database,
# from rev A's chain list, which both revisions share at release 1.1, and
# takes the spare flops that rev A's report names. Every make call in rev
# B's folder gets these settings.
REVB_SETTINGS += PATCH_MANIFEST=doc/handoff/release_1.1/seabreeze_tmo_revb.manifest \
  PATCH_CHAINS=$(REVA_WORK)/results/scan_chains.txt PATCH_PLAN=$(REVA_WORK)/results/$(CELLS_STAGE)_report.txt

revb-patch: revb-final $(REVA_WORK)/patch.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) patch $(REVB_KEPT)

# Rev B's release 1.2 netlist against rev A's: sizing and buffering alone
# may differ, and the pins keep their edges and order.
revb-netlist:
	signoff run signoff/seabreeze_tmo_revb_netlist.toml --only frozen -j 4 --out $(BUILD)/signoff/revb_netlist

