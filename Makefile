# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of seabreeze_tmo
# ---------------------------------------------------------------------------

BUILD   := build
CONFIG  := signoff/seabreeze_tmo.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 4

# The layout extractor of LVS stops without a home folder, so a run with
# HOME unset or empty gets one in the build folder.
ifeq ($(strip $(HOME)),)
export HOME := $(abspath $(BUILD))/home
$(shell mkdir -p $(HOME))
endif

# A whole sign-off run takes most of the memory, so each one waits for the
# one before it to end, whichever make call started it.
WHOLE_SIGNOFF = flock $(BUILD)/signoff.lock signoff run

include tools/sim.mk
include flow/flow.mk
include flow/checks.mk
include flow/eco.mk
include flow/cut.mk
include flow/revision_checks.mk
include flow/views.mk
include flow/revb.mk
include flow/handoff.mk
include eco/eco.mk
include eco/eco_checks.mk
include eco/flag.mk
include eco/flag_stage.mk
include eco/flag_checks.mk
include eco/mask_checks.mk
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/reset_release.mk
include tests/mutants.mk
include tools/mutants.mk

.DEFAULT_GOAL := test

# ---------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ---------------------------------------------------------------------------
function: $(FLAG_DESIGN)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

bench: $(FLAG_DESIGN)
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

# ---------------------------------------------------------------------------
# Constraints and taps on the placed design
# ---------------------------------------------------------------------------
early: $(FLOW_WORK)/place.done
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def -j $(JOBS) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------------------
# Routed design: constraints, macros, supplies, routing and slack
# ---------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro, an unconnected supply, an open net, a router violation or
# negative slack that signoff/pending does not list.
routed: $(FLOW_WORK)/flag.done
	$(SIGNOFF) --only sdc,constrained,exceptions,placement,macros,grid,routing,antenna,slack -j $(JOBS) --out $(BUILD)/signoff/routed

# ---------------------------------------------------------------------------
# Landing test: what CI runs
# ---------------------------------------------------------------------------
# The SRAM slew is read on the parasitics that the routed check extracted,
# which the test list runs first.
routed-sram-slew:
	$(MAKE) --no-print-directory sram-slew sram-slew-bad SLEW_PARASITICS=$(BUILD)/signoff/routed/parasitics

# The patched sources are made first; then three lanes run side by side:
# the synthesis of release 1.3 and the checks of the RTL and bench; rev A's
# flow up to its metal-only stage, which then branches into rev A's routed
# checks and the equivalence runs, and into rev B's flow. Targets that
# share a build folder stay in one lane; release 1.3's netlist is made in
# the first lane long before the second lane's metal-only stage reads it.
test:
	scripts/run_tests.sh eco-src flag-src --lanes \
	  "flag-synth function flag-latency latency-bad flag-xcheck xcheck-bad \
	   flag-sync-depth flag-sync-depth-bad flag-mutants flag-mutants-bad mutant-proofs mutant-proofs-bad" \
	  "place check-floorplan check-regions check-regions-bad pin-report pin-report-bad early final patch flag \
	   | routed routed-sram-slew spare-coverage spare-coverage-bad cut-analysis cut-analysis-bad \
	     scan-sim scan-sim-broken reset-release reset-release-bad eco-cells eco-cells-bad \
	     flag-diff-bad mask-compare mask-compare-bad equiv-synth eco-equiv equiv-bad \
	   | revb-final revb-patch revb-flag revb-compare-pins compare-pins-selftest compare-pins-bad revb-spare-coverage \
	     revb-netlist revb-scan-sim revb-mask-compare"

# ---------------------------------------------------------------------------
# Whole sign-off, outside CI
# ---------------------------------------------------------------------------
# Both revisions, each by the sign-off command and the own checks. The
# sign-off runs write their figures to runs/signoff.csv, which a release
# run then compares with.
signoff:
	scripts/run_tests.sh final patch flag signoff-run flag-latency flag-xcheck flag-mutants flag-sync-depth scan-sim \
	  reset-release eco-equiv check-floorplan check-regions pin-report cut-analysis sram-slew spare-coverage revb-final \
	  revb-patch revb-flag revb-signoff-run revb-netlist revb-check-floorplan revb-check-regions revb-compare-pins \
	  revb-sram-slew revb-cut-analysis revb-scan-sim revb-spare-coverage eco-cells revb-eco-cells clock-pin-slew \
	  revb-clock-pin-slew mask-compare revb-mask-compare flag-route-change revb-flag-route-change flag-paths \
	  revb-flag-paths flag-image revb-flag-image

signoff-run: $(FLOW_WORK)/flag.done $(FLAG_NETLIST)
	$(WHOLE_SIGNOFF) $(CONFIG) -j 8 --record

# The release bars on both revisions, after make signoff
release:
	scripts/run_tests.sh release-reva release-revb

release-reva: $(FLOW_WORK)/flag.done $(FLAG_NETLIST)
	$(WHOLE_SIGNOFF) $(CONFIG) --release -j 8 --out $(BUILD)/signoff/release_reva

release-revb: $(FLAG_NETLIST)
	$(WHOLE_SIGNOFF) $(REVB_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_revb

.PHONY: function bench early routed routed-sram-slew test signoff signoff-run release release-reva release-revb
