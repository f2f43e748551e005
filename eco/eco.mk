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

.PHONY: eco-src eco-synth eco-latency eco-xcheck eco-setting-check eco-setting-check-bad eco-mutants eco-mutants-bad eco-equiv patch revb-patch revb-netlist FORCE

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The copy holds the RTL, model, testbench and tests with the patch
# applied, and the scripts that its own test runs call. Sign-off reads its
# design description, whose paths lead into the copy.
eco-src: $(ECO_DESIGN)

ECO_SRC_TOOLS = tools/sim.mk tools/xcheck.mk tools/eco_sim.mk

$(ECO_DESIGN): $(ECO_PATCH) eco/design_paths.py design.json $(ECO_SRC_TOOLS) $(wildcard scripts/*) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv tests/*.sv)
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
# The latency and four-state reset tests run in the copy, on its RTL.
eco-latency eco-xcheck: eco-%: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tools/$(if $(filter latency,$*),sim,xcheck).mk BUILD=build $*

# The output range setting check on every bench run, and its bad case
eco-setting-check eco-setting-check-bad: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tools/eco_sim.mk BUILD=build $@

# The layout's netlist against the patched RTL, with the reference and the
# synthesis stages made from the copy. The inner call must not remake the
# layout, whose synthesis would read the patched RTL too.
eco-equiv: $(FLOW_WORK)/patch.done $(ECO_DESIGN)
	$(MAKE) --no-print-directory equiv-layout EQUIV_DIR=$(BUILD)/equiv_eco RTL_FILES="$(ECO_RTL)" \
	  -o $(FLOW_WORK)/patch.done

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
# The stage starts only from release 1.1's database, as its hand-off
# manifest gives it. Arguments: database, manifest.
define check_release_base
	@expected=$$(awk '$$1 == "layout/seabreeze_tmo.odb" { print $$3 }' $(2)); \
	actual=$$(sha256sum $(1) | cut -d' ' -f1); \
	echo "start $(1) sha256 $$actual, release 1.1 manifest $$expected"; \
	test -n "$$expected" && test "$$actual" = "$$expected"
endef

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
# Arguments: work folder, chain list, rev A's report for rev B or empty.
PATCH_STAGE = 8_patch

define patch_stage
	mkdir -p $(1)/logs
	PATCH_INPUT=$(1)/results/$(BASE_STAGE).odb PATCH_CHAINS_IN=$(2) PATCH_PLAN=$(3) PATCH_ROUTE=$(PATCH_ROUTE) \
	  PATCH_OUT=$(1)/results/$(PATCH_STAGE) $(PATCH_SESSION) eco/full_range.tcl > $(1)/logs/$(PATCH_STAGE).log 2>&1 || \
	  (tail -20 $(1)/logs/$(PATCH_STAGE).log; false)
	grep "^PATCH \(summary\|flop\|routed\)" $(1)/logs/$(PATCH_STAGE).log
	$(if $(filter changed,$(PATCH_ROUTE)),$(call route_changed,$(1)))
	test ! -s $(1)/results/$(PATCH_STAGE)_drc.rpt
endef

# The trial route of the changed nets alone (PATCH_ROUTE=changed): a second
# session routes them with every other net held, and a third reads the
# spliced DEF into the stage's database.
define route_changed
	PATCH_LEFS="$(LAYOUT_LEFS)" PATCH_OUT=$(1)/results/$(PATCH_STAGE) $(PATCH_SESSION) eco/trials/route_changed.tcl \
	  > $(1)/logs/$(PATCH_STAGE)_route.log 2>&1 || (tail -20 $(1)/logs/$(PATCH_STAGE)_route.log; false)
	grep "^ROUTE \|^SPLICE " $(1)/logs/$(PATCH_STAGE)_route.log
	PATCH_LEFS="$(LAYOUT_LEFS)" PATCH_OUT=$(1)/results/$(PATCH_STAGE) $(PATCH_SESSION) eco/trials/layout_db.tcl \
	  > $(1)/logs/$(PATCH_STAGE)_db.log 2>&1 || (tail -20 $(1)/logs/$(PATCH_STAGE)_db.log; false)
endef

PATCH_MANIFEST ?= doc/handoff/release_1.1/seabreeze_tmo_reva.manifest
PATCH_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
PATCH_PLAN     ?=
PATCH_ROUTE    ?= neighbours

patch: $(FLOW_WORK)/patch.done

$(FLOW_WORK)/patch.inputs: $(FLOW_WORK)/eco.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/$(BASE_STAGE).odb $(PATCH_CHAINS) $(PATCH_PLAN) eco/full_range.tcl eco/eco.mk tools/eco_patch.mk \
	  $(if $(filter changed,$(PATCH_ROUTE)),eco/trials/route_changed.tcl eco/trials/splice_def.py eco/trials/layout_db.tcl))

$(FLOW_WORK)/patch.done: $(FLOW_WORK)/patch.inputs
	$(call check_release_base,$(FLOW_RESULTS)/$(BASE_STAGE).odb,$(PATCH_MANIFEST))
	$(call patch_stage,$(FLOW_WORK),$(abspath $(PATCH_CHAINS)),$(if $(PATCH_PLAN),$(abspath $(PATCH_PLAN))))
	$(call merge_gds,$(FLOW_RESULTS)/$(PATCH_STAGE).def,$(FLOW_RESULTS)/$(PATCH_STAGE)_merged.gds)
	$(call copy_pin_shapes,$(FLOW_RESULTS)/$(PATCH_STAGE)_merged.gds,$(FLOW_RESULTS)/$(PATCH_STAGE).gds)
	cp -p $(FLOW_RESULTS)/$(BASE_STAGE).sdc $(FLOW_RESULTS)/$(PATCH_STAGE).sdc
	touch $@

# Rev B's stage runs in its own work folder on its release 1.1 database,
# from rev A's chain list, which both revisions share at release 1.1, and
# takes the spare flops that rev A's report names. Every make call in rev
# B's folder gets these settings.
REVB_SETTINGS += PATCH_MANIFEST=doc/handoff/release_1.1/seabreeze_tmo_revb.manifest \
  PATCH_CHAINS=$(REVA_WORK)/results/scan_chains.txt PATCH_PLAN=$(REVA_WORK)/results/$(PATCH_STAGE)_report.txt

revb-patch: revb-final $(REVA_WORK)/patch.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) patch $(REVB_KEPT)

# Rev B's release 1.2 netlist against rev A's: sizing and buffering alone
# may differ, and the pins keep their edges and order.
revb-netlist:
	signoff run signoff/seabreeze_tmo_revb_netlist.toml --only frozen -j 4 --out $(BUILD)/signoff/revb_netlist


# Sign-off reads the patched design description in every run, the ECO
# stage's parasitics of release 1.1 included.
$(ECO_SPEFS) revb-netlist early routed: $(ECO_DESIGN)
revb-signoff-run: $(ECO_NETLIST)
