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
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk

.DEFAULT_GOAL := test

# ---------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ---------------------------------------------------------------------------
function:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/function

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

# ---------------------------------------------------------------------------
# Constraints and taps on the placed design
# ---------------------------------------------------------------------------
early: $(FLOW_WORK)/place.done
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def -j $(JOBS) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------------------
# Landing test: what CI runs
# ---------------------------------------------------------------------------
test:
	scripts/run_tests.sh function latency latency-bad xcheck xcheck-bad place check-floorplan check-regions check-regions-bad pin-report pin-report-bad early

# ---------------------------------------------------------------------------
# Whole sign-off, outside CI
# ---------------------------------------------------------------------------
signoff:
	$(SIGNOFF) -j $(JOBS)

.PHONY: function bench early test signoff
