# ---------------------------------------------------------------------------
# flag.mk : release 1.3, range flag in bit 60 of the output beat
# ---------------------------------------------------------------------------
# Release 1.3's change is a second patch, applied to release 1.2's patched
# copy, and a metal-only stage on each revision's release 1.2 database.

FLAG_DIR     = $(BUILD)/flag
FLAG_SRC     = $(FLAG_DIR)/src
FLAG_PATCH   = eco/range_flag.patch
FLAG_DESIGN  = $(FLAG_DIR)/design.json
FLAG_WORK    = $(FLAG_DIR)/flow/seabreeze_tmo
FLAG_NETLIST = $(FLAG_WORK)/results/1_synth.v
FLAG_RTL     = $(shell test -f $(FLAG_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(FLAG_DESIGN)"))["files"]))')

.PHONY: flag-src flag-synth flag-latency flag-xcheck flag-sync-depth flag-sync-depth-bad flag-mutants flag-mutants-bad

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# Release 1.2's copy without its own build folder, with the second patch.
flag-src: $(FLAG_DESIGN)

$(FLAG_DESIGN): $(ECO_DESIGN) $(FLAG_PATCH)
	rm -rf $(FLAG_SRC)
	mkdir -p $(FLAG_SRC)
	tar -C $(ECO_SRC) --exclude=./build -cf - . | tar -C $(FLAG_SRC) -xf -
	patch -p1 -s -d $(FLAG_SRC) < $(FLAG_PATCH)
	python3 eco/design_paths.py $(FLAG_SRC)/design.json $(FLAG_SRC) > $@

# The synthesized release 1.3 netlist is the reference of the layout's
# equivalence check and the source of the metal-only patch.
flag-synth: $(FLAG_NETLIST)

$(FLAG_NETLIST): $(FLAG_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_WORK=$(FLAG_WORK) RTL_FILES="$(FLAG_RTL)"

# ---------------------------------------------------------------------------
# Own tests of the release 1.3 RTL
# ---------------------------------------------------------------------------
flag-latency flag-xcheck flag-sync-depth flag-sync-depth-bad: flag-%: $(FLAG_DESIGN)
	$(MAKE) --no-print-directory -C $(FLAG_SRC) -f tools/$(if $(filter xcheck,$*),xcheck,sim).mk BUILD=build $*

# ---------------------------------------------------------------------------
# Mutants of the new logic
# ---------------------------------------------------------------------------
# The range flag's mutants and release 1.2's range mutants, each on the
# release 1.3 RTL, must fail the full_range bench run. The bad case is a
# mutant that only adds a comment, which must survive and fail the target.
flag-mutants: $(FLAG_DESIGN)
	bash $(FLAG_SRC)/tests/range_flag_mutants.sh
	bash $(FLAG_SRC)/tests/full_range_mutants.sh

FLAG_MUTANT_BAD = $(FLAG_DIR)/mutants_bad/comment_only.diff

flag-mutants-bad: $(FLAG_DESIGN)
	mkdir -p $(dir $(FLAG_MUTANT_BAD))
	sed '1i // deliberate test mutant: a comment alone' $(FLAG_SRC)/rtl/seabreeze_tmo.sv > $(FLAG_DIR)/mutants_bad/seabreeze_tmo.sv
	! diff -u --label a/rtl/seabreeze_tmo.sv --label b/rtl/seabreeze_tmo.sv $(FLAG_SRC)/rtl/seabreeze_tmo.sv \
	  $(FLAG_DIR)/mutants_bad/seabreeze_tmo.sv > $(FLAG_MUTANT_BAD)
	! bash $(FLAG_SRC)/tests/range_flag_mutants.sh $(abspath $(FLAG_MUTANT_BAD)) > $(FLAG_DIR)/mutants_bad/mutants.log 2>&1
	grep "SURVIVED\|MUTANTS FAIL" $(FLAG_DIR)/mutants_bad/mutants.log

# ---------------------------------------------------------------------------
# Register difference
# ---------------------------------------------------------------------------
# The registers whose inputs release 1.3 changes, by function, from the two
# synthesized netlists. The metal-only stage patches exactly these.
FLAG_DIFF    = $(FLAG_DIR)/register_diff.txt
FLAG_LIBERTY = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

flag-diff: $(FLAG_DIFF)

# The layout form of the check on release 1.2's final netlist against the
# release 1.3 netlist, which must find the two registers.
flag-diff-bad: $(FLOW_WORK)/patch.done $(FLAG_NETLIST)
	! python3 eco/register_diff.py --layout $(FLAG_LIBERTY) $(FLAG_NETLIST) $(FLOW_RESULTS)/$(PATCH_STAGE).v \
	  > $(FLAG_DIR)/register_diff_bad.txt
	grep "^REGISTER changed" $(FLAG_DIR)/register_diff_bad.txt | cut -c1-80
	grep "^REGISTERS .* 2 differ" $(FLAG_DIR)/register_diff_bad.txt

$(FLAG_DIFF): $(ECO_NETLIST) $(FLAG_NETLIST) eco/register_diff.py
	python3 eco/register_diff.py $(FLAG_LIBERTY) $(ECO_NETLIST) $(FLAG_NETLIST) > $@.new
	mv $@.new $@
	cut -c1-160 $@

# Sign-off reads release 1.3's design description in every run, the ECO
# stage's parasitics of release 1.1 included. These lines follow the
# variables' definitions, since make expands prerequisites as it reads.
$(ECO_SPEFS) revb-netlist early routed eco-equiv: $(FLAG_DESIGN)
revb-signoff-run: $(FLAG_NETLIST)
