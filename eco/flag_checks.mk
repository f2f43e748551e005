# ---------------------------------------------------------------------------
# flag_checks.mk : records and pictures of release 1.3's metal-only stage
# ---------------------------------------------------------------------------
# Kept apart from eco/flag.mk, whose content the stage's input stamp reads,
# so that a change here does not run the stage again.

# ---------------------------------------------------------------------------
# Records of the metal-only stage
# ---------------------------------------------------------------------------
# Nets routed again by layer, and the worst setup and hold paths through
# the rewired nets on the final layout, extracted as sign-off extracts it.
FLAG_CHECKS = $(CHECKS_DIR)/flag

# The supply nets, every layer of them, must be release 1.2's.
flag-route-change: $(FLOW_WORK)/flag.done
	mkdir -p $(FLAG_CHECKS)
	python3 eco/route_change.py $(FLOW_RESULTS)/$(PATCH_STAGE).def $(FLOW_RESULTS)/$(FLAG_STAGE).def \
	  | tee $(FLAG_CHECKS)/route_change.txt
	for stage in $(PATCH_STAGE) $(FLAG_STAGE); do \
	  sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(FLOW_RESULTS)/$$stage.def > $(FLAG_CHECKS)/supply_$$stage.txt; \
	done
	test -s $(FLAG_CHECKS)/supply_$(PATCH_STAGE).txt
	cmp $(FLAG_CHECKS)/supply_$(PATCH_STAGE).txt $(FLAG_CHECKS)/supply_$(FLAG_STAGE).txt
	echo "supply nets unchanged: $$(grep -c . $(FLAG_CHECKS)/supply_$(FLAG_STAGE).txt) lines"

flag-paths: $(FLOW_WORK)/flag.done
	$(call clock_slew_extract,$(FLOW_RESULTS)/$(FLAG_STAGE).def,$(FLAG_CHECKS)/parasitics)
	$(call patch_paths_run,ss_100C_1v60,max,$(FLOW_RESULTS)/$(FLAG_STAGE).def,$(FLAG_CHECKS)/parasitics,$(FLOW_RESULTS)/$(FLAG_STAGE)_nets.txt) \
	  > $(FLAG_CHECKS)/paths_ss.txt 2>&1
	$(call patch_paths_run,ff_n40C_1v95,min,$(FLOW_RESULTS)/$(FLAG_STAGE).def,$(FLAG_CHECKS)/parasitics,$(FLOW_RESULTS)/$(FLAG_STAGE)_nets.txt) \
	  > $(FLAG_CHECKS)/paths_ff.txt 2>&1
	grep -h -A8 "^PATCH PATHS\|^Endpoint" $(FLAG_CHECKS)/paths_ss.txt $(FLAG_CHECKS)/paths_ff.txt | head -40

revb-flag-route-change revb-flag-paths: revb-%:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) $* CHECKS_DIR=$(CHECKS_DIR)/revb $(REVB_KEPT)

.PHONY: flag-route-change flag-paths revb-flag-route-change revb-flag-paths

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The routed die with the changed area marked, and a zoom on the used spare
# mux with the rewired nets, from the final layout.
FLAG_IMAGE_DIE  = $(FLOW_WORK)/seabreeze_tmo_flag_die.png
FLAG_IMAGE_ZOOM = $(FLOW_WORK)/seabreeze_tmo_flag_zoom.png

flag-image: $(FLOW_WORK)/flag.done eco/flag_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$(FLOW_RESULTS)/$(FLAG_STAGE).def \
	  IMAGE_NETS=$(FLOW_RESULTS)/$(FLAG_STAGE)_nets.txt \
	  IMAGE_SPARE="$$(awk '$$1 == "spare" || $$1 == "buffer" { print $$2 }' $(FLOW_RESULTS)/$(FLAG_STAGE)_report.txt)" \
	  IMAGE_DIE=$(FLAG_IMAGE_DIE) IMAGE_ZOOM=$(FLAG_IMAGE_ZOOM) \
	  openroad -gui -no_init -no_splash -exit eco/flag_image.tcl > $(FLOW_WORK)/flag_image.log 2>&1 || \
	  (tail -5 $(FLOW_WORK)/flag_image.log; false)
	grep "^IMAGE" $(FLOW_WORK)/flag_image.log

revb-flag-image:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) flag-image $(REVB_KEPT)

.PHONY: flag-image revb-flag-image
