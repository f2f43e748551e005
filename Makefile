# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of seabreeze_tmo
# ---------------------------------------------------------------------------

BUILD   := build
CONFIG  := signoff/seabreeze_tmo.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 4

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
function: $(ECO_DESIGN)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

bench: $(ECO_DESIGN)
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
routed: $(FLOW_WORK)/patch.done
	$(SIGNOFF) --only sdc,constrained,exceptions,placement,macros,grid,routing,antenna,slack -j $(JOBS) --out $(BUILD)/signoff/routed

# ---------------------------------------------------------------------------
# Landing test: what CI runs
# ---------------------------------------------------------------------------
# The SRAM slew is read on the parasitics that the routed check extracted,
# which the test list runs first.
routed-sram-slew:
	$(MAKE) --no-print-directory sram-slew sram-slew-bad SLEW_PARASITICS=$(BUILD)/signoff/routed/parasitics

# The patched sources are made first; then three lanes run side by side:
# the checks of the RTL and bench; rev A's flow up to its patch, which then
# branches into rev A's routed checks and into rev B's flow and the
# equivalence runs. Targets that share a build folder stay in one lane.
test:
	scripts/run_tests.sh eco-src --lanes \
	  "function eco-latency latency-bad eco-xcheck xcheck-bad \
	   eco-sync-depth eco-sync-depth-bad eco-mutants eco-mutants-bad mutant-proofs mutant-proofs-bad" \
	  "place check-floorplan check-regions check-regions-bad pin-report pin-report-bad early final patch \
	   | routed routed-sram-slew spare-coverage spare-coverage-bad cut-analysis cut-analysis-bad \
	     scan-sim scan-sim-broken reset-release reset-release-bad eco-cells eco-cells-bad \
	     clock-pin-slew clock-pin-slew-bad \
	   | revb-final revb-patch revb-compare-pins compare-pins-selftest compare-pins-bad revb-spare-coverage \
	     revb-netlist revb-scan-sim equiv-synth eco-equiv equiv-bad"

# ---------------------------------------------------------------------------
# Whole sign-off, outside CI
# ---------------------------------------------------------------------------
# Both revisions, each by the sign-off command and the own checks. The
# sign-off runs write their figures to runs/signoff.csv, which a release
# run then compares with.
signoff:
	scripts/run_tests.sh final patch signoff-run eco-latency eco-xcheck eco-mutants eco-sync-depth scan-sim reset-release \
	  eco-equiv check-floorplan check-regions pin-report cut-analysis sram-slew spare-coverage revb-final revb-patch \
	  revb-signoff-run revb-netlist revb-check-floorplan revb-check-regions revb-compare-pins revb-sram-slew \
	  revb-cut-analysis revb-scan-sim revb-spare-coverage eco-cells revb-eco-cells clock-pin-slew revb-clock-pin-slew \
	  channel-use eco-image revb-eco-image route-change revb-route-change patch-paths revb-patch-paths

signoff-run: $(FLOW_WORK)/patch.done $(ECO_NETLIST)
	$(SIGNOFF) -j 8 --record

# The release bars on both revisions, after make signoff
release:
	scripts/run_tests.sh release-reva release-revb

release-reva: $(FLOW_WORK)/patch.done $(ECO_NETLIST)
	$(SIGNOFF) --release -j 8 --out $(BUILD)/signoff/release_reva

release-revb: $(ECO_NETLIST)
	signoff run $(REVB_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_revb

.PHONY: function bench early routed routed-sram-slew test signoff signoff-run release release-reva release-revb
