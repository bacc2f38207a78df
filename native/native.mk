# RELEASE 1.1: THE UPDATED KIT FROM SYNTHESIS ON
# The same RTL, constraints, outline, pins, macros, grid and scan chains as the frozen block, built
# again with the kit update's dont-use cells and scaled rules at every stage, and with a clock tree
# designed from the floorplan. The frozen flow's stage scripts run unchanged on the native build,
# which reads its layer values from a run-time platform folder that holds the scaled copy.
include native/settings.mk native/cts.mk

NATIVE_SYNTH_DIR = $(NATIVE_DIR)/synth
NATIVE_PLATFORM = $(NATIVE_DIR)/platform
NATIVE_SETTINGS = native/settings.mk $(KIT_ECO_DIR)/manifest.txt

# Every layout stage of the native build reads these in place of the frozen flow's values.
NATIVE_ENV = FLOW_DIR=$(NATIVE_DIR) PLATFORM_DIR=$(NATIVE_PLATFORM) \
  DONT_USE_CELLS="$(DONT_USE_CELLS) $$(cat $(KIT_ECO_DONT_USE)) $(NATIVE_EXTRA_DONT_USE)" \
  RCX_RULES=$(KIT_ECO_PATTERN_RULES) RCX_RULES_MAX=$(KIT_ECO_RCX_MAX) RCX_RULES_NOM=$(KIT_ECO_RCX_NOM) RCX_RULES_MIN=$(KIT_ECO_RCX_MIN) \
  SLEW_MARGIN=$(NATIVE_SLEW_MARGIN) CAP_MARGIN=$(NATIVE_CAP_MARGIN) \
  ROUTE_SLEW_MARGIN=$(NATIVE_ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(NATIVE_ROUTE_CAP_MARGIN) \
  HOLD_SLACK_MARGIN=$(NATIVE_HOLD_SLACK_MARGIN) \
  ECO_SLEW_MARGIN=$(NATIVE_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(NATIVE_ECO_CAP_MARGIN) \
  ECO_HOLD_MARGIN=$(NATIVE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(NATIVE_ECO_SETUP_MARGIN) ECO_ROUNDS=$(NATIVE_ECO_ROUNDS)

.PHONY: native native-synth native-floorplan native-place native-cts native-route native-eco

native: $(NATIVE_DIR)/6_final.gds

# SYNTHESIS
native-synth: $(NATIVE_SYNTH_DIR)/bormio_cmp.v

$(NATIVE_SYNTH_DIR)/inputs.sha: $(KIT_ECO_DIR)/manifest.txt FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings/platform.mk $(NATIVE_SETTINGS) $(KIT_ECO_DONT_USE) $(KIT_ECO_SETRC))

$(NATIVE_SYNTH_DIR)/bormio_cmp.v: $(NATIVE_SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(NATIVE_SYNTH_DIR)/rtl.f
	SYNTH_DONT_USE="$$(cat $(KIT_ECO_DONT_USE)) $(NATIVE_EXTRA_DONT_USE)" SYNTH_WIRE_RC=$(KIT_ECO_SETRC) \
	  $(call synthesize,$(NATIVE_SYNTH_DIR)/rtl.f,$(SDC_FUNC),$(NATIVE_SYNTH_DIR))

# RUN-TIME PLATFORM
# The frozen flow's scripts take their layer values and tracks from the platform folder. The
# native build's copy holds the scaled layer values and the kit's own tracks.
$(NATIVE_PLATFORM)/setRC.tcl: $(KIT_ECO_SETRC) $(PLATFORM_DIR)/make_tracks.tcl
	mkdir -p $(@D)
	cp $(PLATFORM_DIR)/make_tracks.tcl $(@D)/make_tracks.tcl
	cp $(KIT_ECO_SETRC) $@

NATIVE_LAYOUT_INPUTS = $(LAYOUT_INPUTS) $(NATIVE_SETTINGS) $(NATIVE_PLATFORM)/setRC.tcl

# FLOORPLAN
native-floorplan: $(NATIVE_DIR)/2_floorplan.odb

$(NATIVE_DIR)/floorplan.sha: $(NATIVE_SYNTH_DIR)/bormio_cmp.v $(NATIVE_PLATFORM)/setRC.tcl FORCE
	$(call stamp,$(subst $(SYNTH_DIR)/,$(NATIVE_SYNTH_DIR)/,$(FLOORPLAN_INPUTS)) $(NATIVE_LAYOUT_INPUTS))

$(NATIVE_DIR)/2_floorplan.odb: $(NATIVE_DIR)/floorplan.sha $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	openroad -python -exit -threads $(THREADS) flow/floorplan.py $(NATIVE_SYNTH_DIR)/bormio_cmp.v $(NATIVE_DIR) > $(NATIVE_DIR)/2_floorplan_plan.log 2>&1
	grep '^floorplan:' $(NATIVE_DIR)/2_floorplan_plan.log
	SYNTH_NETLIST=$(NATIVE_SYNTH_DIR)/bormio_cmp.v $(NATIVE_ENV) $(call layout,flow/floorplan.tcl,$(NATIVE_DIR)/2_floorplan.log)

# PLACEMENT
native-place: $(NATIVE_DIR)/3_place.odb

$(NATIVE_DIR)/place.sha: $(NATIVE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(subst flow/place.tcl,native/place.tcl,$(subst $(FLOW_DIR)/,$(NATIVE_DIR)/,$(PLACE_INPUTS))) $(NATIVE_LAYOUT_INPUTS))

$(NATIVE_DIR)/3_place.odb: $(NATIVE_DIR)/place.sha
	$(NATIVE_ENV) $(call layout,native/place.tcl,$(NATIVE_DIR)/3_place.log)

# DESIGNED CLOCK TREE
native-cts: $(NATIVE_DIR)/4_cts.odb

NATIVE_CTS_INPUTS = $(NATIVE_DIR)/3_place.odb native/cts.tcl native/clock_tree.tcl native/trim.tcl native/cts.mk $(NATIVE_LAYOUT_INPUTS)

$(NATIVE_DIR)/cts.sha: $(NATIVE_DIR)/3_place.odb FORCE
	$(call stamp,$(NATIVE_CTS_INPUTS))

$(NATIVE_DIR)/4_cts.odb: $(NATIVE_DIR)/cts.sha
	$(NATIVE_ENV) $(call layout,native/cts.tcl,$(NATIVE_DIR)/4_cts.log)

# ROUTING
# The frozen flow's routing, with the clock branches balanced again on the global routes.
native-route: $(NATIVE_DIR)/5_route.odb

$(NATIVE_DIR)/route.sha: $(NATIVE_DIR)/4_cts.odb FORCE
	$(call stamp,$(subst $(FLOW_DIR)/,$(NATIVE_DIR)/,$(ROUTE_INPUTS)) native/route.tcl native/trim.tcl native/cts.mk $(NATIVE_LAYOUT_INPUTS))

$(NATIVE_DIR)/5_route.odb: $(NATIVE_DIR)/route.sha
	$(NATIVE_ENV) HOLD_SLACK_MARGIN=$(NATIVE_ROUTE_HOLD_MARGIN) $(call layout,native/route.tcl,$(NATIVE_DIR)/5_route.log)

# ROUTED ECO
# The frozen flow's routed repair rounds, on the scaled rules of the slow and fast corners, and a
# touch-up of the few ends that the rounds leave under zero hold slack.
native-eco: $(NATIVE_DIR)/5_eco.odb

$(NATIVE_DIR)/eco.sha: $(NATIVE_DIR)/5_route.odb FORCE
	$(call stamp,$(subst $(FLOW_DIR)/,$(NATIVE_DIR)/,$(ECO_INPUTS)) native/eco.tcl native/recover.tcl $(NATIVE_LAYOUT_INPUTS))

$(NATIVE_DIR)/5_eco.odb: $(NATIVE_DIR)/eco.sha
	$(NATIVE_ENV) $(call layout,native/eco.tcl,$(NATIVE_DIR)/5_eco.log)

# FINAL VIEWS AND GDS
$(NATIVE_DIR)/6_final.odb: $(NATIVE_DIR)/5_eco.odb flow/final.tcl
	$(NATIVE_ENV) $(call layout,flow/final.tcl,$(NATIVE_DIR)/6_final.log)

$(NATIVE_DIR)/6_final.gds: $(NATIVE_DIR)/6_final.odb flow/gds.py
	GDS_DEF=$(NATIVE_DIR)/6_final.def GDS_OUT=$@ python3 flow/gds.py > $(NATIVE_DIR)/6_final_gds.log 2>&1

include native/checks.mk

# PICTURE
# The native layout at 5 um a pixel, with met2 and met3 shown, as for the README's picture.
runs/bormio_cmp_native_layout.png: $(NATIVE_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NATIVE_DIR)/6_final.def PICTURE_PNG=$(NATIVE_DIR)/6_final.png \
	  PICTURE_RESOLUTION=5 PICTURE_HIDDEN_LAYERS="li1 met1 met4 met5" openroad -no_splash -exit flow/picture.tcl > $(NATIVE_DIR)/picture.log 2>&1
	cp $(NATIVE_DIR)/6_final.png $@
