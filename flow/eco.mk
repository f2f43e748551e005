# ---------------------------------------------------------------------------
# eco.mk : ECO stage on the routed database
# ---------------------------------------------------------------------------

include tools/eco.mk

.PHONY: eco eco-bad

# ---------------------------------------------------------------------------
# Parasitics and corners
# ---------------------------------------------------------------------------
# The stage starts from the SPEF files, one a corner, that the sign-off
# parasitics check writes for 6_final. They need an output folder of their
# own, because a later sign-off run of 7_eco empties its folder and writes
# the parasitics of 7_eco there.
ECO_CONFIG     ?= $(CONFIG)
ECO_SIGNOFF    ?= $(BUILD)/signoff/final_parasitics
ECO_PARASITICS ?= $(ECO_SIGNOFF)/parasitics
ECO_CORNERS     = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_SPEFS       = $(foreach corner,$(ECO_CORNERS),$(ECO_PARASITICS)/$(corner).spef)

# Later rounds extract the layout as sign-off does, in openroad, with the
# kit's rules and cut resistances (ohms). The router's own extraction read
# a median of 20% more capacitance a net than sign-off's on run 8.
KIT_RC_RULES       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_RC_RULES       = ss_100C_1v60 $(KIT_RC_RULES).max.calibre \
                     tt_025C_1v80 $(KIT_RC_RULES).nom.calibre \
                     ff_n40C_1v95 $(KIT_RC_RULES).min.calibre
ECO_VIA_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
ECO_EXTRACT        = openroad -no_init -no_splash -threads 1 -exit $(abspath flow/eco_parasitics.tcl)

ECO_ENVIRONMENT = \
  ECO_CORNERS="$(ECO_CORNERS)" \
  ECO_SETUP_CORNER=ss_100C_1v60 \
  ECO_HOLD_CORNER=ff_n40C_1v95 \
  ECO_CELL_LIBS=$(KIT_LIBS)/sky130_fd_sc_hd/lib \
  ECO_SDC=$(abspath $(FUNC_SDC)) \
  ECO_LEFS="$(abspath $(LAYOUT_LEFS))" \
  ECO_RC_RULES="$(ECO_RC_RULES)" \
  ECO_VIA_RESISTANCE="$(ECO_VIA_RESISTANCE)" \
  ECO_EXTRACT="$(ECO_EXTRACT)"

ECO_SCRIPTS = flow/eco.tcl flow/eco_targets.tcl flow/eco_parasitics.tcl \
              flow/global_route_prepare.tcl flow/cell_padding.tcl flow/gds_pins.py

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
# Arguments: layout folder, parasitics folder. Without targets the stage
# copies 6_final to 7_eco, and the GDS is copied with it.
define eco_stage
	ECO_INPUT_PARASITICS=$(abspath $(2)) $(ECO_ENVIRONMENT) $(call eco_session,$(1),flow/eco.tcl,7_eco)
	if cmp -s $(1)/results/7_eco.def $(1)/results/6_final.def; then \
	  cp -p $(1)/results/6_final.gds $(1)/results/7_eco.gds; \
	else \
	  $(call merge_gds,$(1)/results/7_eco.def,$(1)/results/7_eco_merged.gds) && \
	  klayout -zz -rd in_gds=$(1)/results/7_eco_merged.gds -rd out_gds=$(1)/results/7_eco.gds \
	    -r flow/gds_pins.py > $(1)/results/7_eco.gds.log 2>&1 || (cat $(1)/results/7_eco.gds.log; false); \
	fi
endef

$(ECO_SPEFS) &: $(FLOW_WORK)/final.done
	signoff run $(ECO_CONFIG) --only parasitics -D work=$(FLOW_WORK) -D stage=6_final -j $(JOBS) --out $(ECO_SIGNOFF)

$(FLOW_WORK)/eco.inputs: $(FLOW_WORK)/final.done $(ECO_SPEFS) FORCE
	$(call content_stamp,$(FLOW_RESULTS)/6_final.odb $(FUNC_SDC) tools/flow.mk tools/eco.mk flow/config.mk flow/eco.mk $(ECO_SCRIPTS) $(ECO_SPEFS))

eco: $(FLOW_WORK)/eco.done

$(FLOW_WORK)/eco.done: $(FLOW_WORK)/eco.inputs
	$(call eco_stage,$(FLOW_WORK),$(ECO_PARASITICS))
	$(call stage_excerpt,7_eco,7_eco); true
	touch $@

# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------
# The copy gets three long nets with drivers cut to the smallest size, a
# setup miss from one smaller cell and a dangling detour of about 1 mm
# (tests/cases/eco_plant.tcl). It is extracted as sign-off does, and the
# stage must find exactly the planted targets and end with none left.
ECO_BAD_WORK = $(FLOW_WORK)_bad

eco-bad: $(FLOW_WORK)/final.done
	rm -rf $(ECO_BAD_WORK)
	mkdir -p $(ECO_BAD_WORK)/results $(ECO_BAD_WORK)/objects $(ECO_BAD_WORK)/logs $(ECO_BAD_WORK)/parasitics
	cp -rp $(MACRO_VIEWS) $(FLOW_WORK)/floorplan_size.mk $(ECO_BAD_WORK)/
	cp -p $(FLOW_WORK)/objects/klayout* $(ECO_BAD_WORK)/objects/
	cp -p $(FLOW_RESULTS)/6_final.sdc $(ECO_BAD_WORK)/results/
	ECO_SOURCE=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_INPUT_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	  $(ECO_ENVIRONMENT) $(call eco_session,$(ECO_BAD_WORK),tests/cases/eco_plant.tcl,eco_plant)
	ECO_DEF=$(abspath $(ECO_BAD_WORK))/results/6_final.def ECO_SPEF_DIR=$(abspath $(ECO_BAD_WORK))/parasitics \
	  $(ECO_ENVIRONMENT) $(ECO_EXTRACT) > $(ECO_BAD_WORK)/logs/parasitics.log 2>&1
	$(call eco_stage,$(ECO_BAD_WORK),$(ECO_BAD_WORK)/parasitics)
	for class in limits setup detour; do grep -q "^$$class " $(ECO_BAD_WORK)/planted.txt || exit 1; done
	awk '$$1 == "ECO" && $$2 == "before" { \
	       if ($$3 ~ /^(slew|capacitance|fanout)$$/ && $$5 == "net") print "limits", $$6; \
	       if ($$3 ~ /^(setup|hold)$$/ && $$5 == "slack") print $$3, $$4; \
	       if ($$3 == "detour" && $$NF == "target") print "detour", $$4 }' \
	  $(ECO_BAD_WORK)/logs/7_eco.log | sort -u > $(ECO_BAD_WORK)/found.txt
	sort -u $(ECO_BAD_WORK)/planted.txt | diff - $(ECO_BAD_WORK)/found.txt
	cat $(ECO_BAD_WORK)/found.txt
	awk '/^STAGE FIGURES 7_eco/, /^STAGE FIGURES END/' $(ECO_BAD_WORK)/logs/7_eco.log
