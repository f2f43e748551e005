# ---------------------------------------------------------------------------
# handoff.mk : hand-off package of both revisions with manifests
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/views.mk and flow/revb.mk.

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_REVISIONS  = reva revb
HANDOFF_RELEASE   ?= 1.3
HANDOFF_RECORD    ?= doc/handoff/release_$(HANDOFF_RELEASE)
HANDOFF_LOGS       = $(BUILD)/handoff_logs
HANDOFF_MANIFEST   = python3 flow/handoff_manifest.py

# Layout, parasitics and floorplan scripts by revision
handoff_title_reva   = rev A
handoff_work_reva    = $(FLOW_WORK)
handoff_spef_reva    = $(BUILD)/signoff/seabreeze_tmo/parasitics
handoff_scripts_reva = flow/floorplan.tcl flow/gap_blockages.tcl flow/pdn.tcl flow/config.mk

handoff_title_revb   = rev B
handoff_work_revb    = $(REVB_WORK)
handoff_spef_revb    = $(BUILD)/signoff/seabreeze_tmo_revb/parasitics
handoff_scripts_revb = $(handoff_scripts_reva) flow/revb_floorplan.tcl

handoff_lefs = $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEF) $(foreach master,$(SRAM_MASTERS),$(1)/macros/$(master).lef)

.PHONY: handoff handoff-record handoff-check handoff-check-bad $(HANDOFF_REVISIONS:%=handoff-%)

# ---------------------------------------------------------------------------
# Package
# ---------------------------------------------------------------------------
# The package is gathered afresh each time, so that no file of an earlier
# layout stays behind in it.
handoff: $(HANDOFF_REVISIONS:%=handoff-%)

$(HANDOFF_REVISIONS:%=handoff-%): handoff-%:
	$(MAKE) --no-print-directory views VIEWS_REVISION=$* VIEWS_WORK=$(handoff_work_$*) VIEWS_SPEF_DIR=$(handoff_spef_$*)
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/layout $(HANDOFF_DIR)/$*/views $(HANDOFF_DIR)/$*/floorplan $(HANDOFF_LOGS)

	for kind in odb def gds; do \
	  cp $(handoff_work_$*)/results/$(FINAL_STAGE).$$kind $(HANDOFF_DIR)/$*/layout/seabreeze_tmo.$$kind || exit 1; \
	done
	cp $(addprefix $(BUILD)/views/$*/,$(filter-out seabreeze_tmo.gds,$(VIEW_FILES))) $(HANDOFF_DIR)/$*/views/

	cp $(handoff_scripts_$*) $(handoff_work_$*)/floorplan_size.mk $(HANDOFF_DIR)/$*/floorplan/
	CHECK_LEFS="$(call handoff_lefs,$(handoff_work_$*))" \
	CHECK_DEF=$(handoff_work_$*)/results/$(FINAL_STAGE).def \
	PIN_REPORT=$(HANDOFF_DIR)/$*/floorplan/seabreeze_tmo.pins.txt \
	  $(VIEWS_OPENROAD) flow/pin_report.tcl > $(HANDOFF_LOGS)/pins_$*.log 2>&1 \
	  || ($(HIDE_INFO) $(HANDOFF_LOGS)/pins_$*.log; false)
	$(HIDE_INFO) $(HANDOFF_LOGS)/pins_$*.log

	cp -r runs $(HANDOFF_DIR)/$*/runs
	$(HANDOFF_MANIFEST) write $(HANDOFF_DIR)/$* \
	  --title "seabreeze_tmo $(handoff_title_$*) hand-off package, stage $(FINAL_STAGE)" \
	  --title "built at commit $(VIEWS_COMMIT)"

# ---------------------------------------------------------------------------
# Release manifests
# ---------------------------------------------------------------------------
# Run after make handoff on the release's layouts. The copies are committed.
handoff-record:
	mkdir -p $(HANDOFF_RECORD)
	for revision in $(HANDOFF_REVISIONS); do \
	  test -s $(HANDOFF_DIR)/$$revision/MANIFEST || { echo "HANDOFF FAIL $(HANDOFF_DIR)/$$revision/MANIFEST is missing"; exit 1; }; \
	  cp $(HANDOFF_DIR)/$$revision/MANIFEST $(HANDOFF_RECORD)/seabreeze_tmo_$$revision.manifest || exit 1; \
	done
	head -3 $(HANDOFF_RECORD)/*.manifest

# Every revision is checked, also after one has failed.
handoff-check:
	status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(HANDOFF_MANIFEST) check $(HANDOFF_DIR)/$$revision $(HANDOFF_RECORD)/seabreeze_tmo_$$revision.manifest || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Check on a bad package
# ---------------------------------------------------------------------------
# The copy links every file of rev A's package but one, the fast Liberty
# view, in which the middle byte has one bit flipped. The check must name
# that file and no other.
HANDOFF_BAD      = $(BUILD)/handoff_bad/reva
HANDOFF_BAD_FILE = views/seabreeze_tmo_ff_n40C_1v95.lib

handoff-check-bad:
	test -s $(HANDOFF_DIR)/reva/MANIFEST
	rm -rf $(HANDOFF_BAD) && mkdir -p $(dir $(HANDOFF_BAD)) $(HANDOFF_LOGS)
	cp -rs $(abspath $(HANDOFF_DIR)/reva) $(HANDOFF_BAD)
	cp --remove-destination $(HANDOFF_DIR)/reva/$(HANDOFF_BAD_FILE) $(HANDOFF_BAD)/$(HANDOFF_BAD_FILE)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; open(sys.argv[1], "wb").write(data)' \
	  $(HANDOFF_BAD)/$(HANDOFF_BAD_FILE)
	cmp -l $(HANDOFF_DIR)/reva/$(HANDOFF_BAD_FILE) $(HANDOFF_BAD)/$(HANDOFF_BAD_FILE) \
	  | awk '{ print "byte", $$1, "was", $$2, "now", $$3, "(octal)" } END { exit NR != 1 }'

	! $(HANDOFF_MANIFEST) check $(HANDOFF_BAD) $(HANDOFF_DIR)/reva/MANIFEST > $(HANDOFF_LOGS)/check_bad.log
	cat $(HANDOFF_LOGS)/check_bad.log
	grep -qx "HANDOFF FAIL $(HANDOFF_BAD_FILE) has another SHA-256 at the same size" $(HANDOFF_LOGS)/check_bad.log
	test $$(grep -c "^HANDOFF FAIL" $(HANDOFF_LOGS)/check_bad.log) -eq 2
