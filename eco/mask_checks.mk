# ---------------------------------------------------------------------------
# mask_checks.mk : mask comparison of a metal-only ECO
# ---------------------------------------------------------------------------
# The comparison fails when a layer other than li1, metal or via differs,
# so release 1.3 must keep release 1.2's base layers.
MASK_DIR    = $(CHECKS_DIR)/masks
MASK_BEFORE ?= $(FLOW_RESULTS)/$(PATCH_STAGE).gds
MASK_AFTER  ?= $(FLOW_RESULTS)/$(FLAG_STAGE).gds
MASK_REPORT ?= $(MASK_DIR)/mask_compare.txt
MASK_MOVED  = $(MASK_DIR)/moved_cell.gds

mask-compare:
	mkdir -p $(dir $(MASK_REPORT))
	klayout -zz -r eco/mask_compare.py -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) -rd report=$(MASK_REPORT)

# One logic cell moved by one site must fail on the base layers
mask-compare-bad:
	mkdir -p $(MASK_DIR)
	klayout -zz -r eco/mask_move_cell.py -rd source=$(MASK_AFTER) -rd target=$(MASK_MOVED)
	! klayout -zz -r eco/mask_compare.py -rd before=$(MASK_AFTER) -rd after=$(MASK_MOVED) \
	  -rd report=$(MASK_DIR)/mask_compare_bad.txt > /dev/null
	grep "^FAIL: base layers differ: .*poly" $(MASK_DIR)/mask_compare_bad.txt
	tail -1 $(MASK_DIR)/mask_compare_bad.txt | grep -x "MASKS FAIL"
	rm -f $(MASK_MOVED)

.PHONY: mask-compare mask-compare-bad

revb-mask-compare:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) mask-compare MASK_DIR=$(CHECKS_DIR)/revb/masks \
	  MASK_REPORT=$(CHECKS_DIR)/revb/masks/mask_compare.txt $(REVB_KEPT)

.PHONY: revb-mask-compare
