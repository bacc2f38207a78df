# RELEASE 1.3: THE 111 MHZ GRADE
# The metal revision's RTL with CMP_FAST_GRADE, synthesized and laid out on the updated kit with clk
# at 9.0 ns, in the slot of the 100 MHz block: its outline, pins, macros' columns and grid. The stages
# are the native build's, with the grade's constraints and its own folder.
include fast/settings.mk fast/fix.mk

FAST_DIR = $(BUILD_DIR)/fast
FAST_SYNTH_DIR = $(FAST_DIR)/synth
# The grade's defines are those of its design file.
FAST_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_fast.json"))["defines"]))')
FAST_SDC_FUNC = constraints/fast/bormio_cmp_fast_func.sdc
FAST_SDC_FLOW = constraints/fast/bormio_cmp_fast_flow.sdc
FAST_SDC_FILES = $(FAST_SDC_FUNC) $(FAST_SDC_FLOW) $(FAST_SDC_PLACE) $(SDC_FILES)
FAST_SETTINGS = fast/settings.mk native/settings.mk $(KIT_ECO_DIR)/manifest.txt

# Every layout stage of the grade reads these: the native build's kit values with the grade's folder
# and constraints.
FAST_ENV = $(subst FLOW_DIR=$(NATIVE_DIR),FLOW_DIR=$(FAST_DIR),$(NATIVE_ENV)) \
  SDC_FLOW=$(FAST_SDC_FLOW) SDC_FUNC=$(FAST_SDC_FUNC) $(FAST_STAGE_ENV)

.PHONY: fast fast-synth fast-floorplan fast-place fast-cts fast-route fast-eco fast-fix

fast: $(FAST_DIR)/6_final.gds

# SYNTHESIS
fast-synth: $(FAST_SYNTH_DIR)/bormio_cmp.v

$(FAST_SYNTH_DIR)/inputs.sha: $(KIT_ECO_DIR)/manifest.txt FORCE
	$(call stamp,$(RTL_FILES) $(FAST_SDC_FILES) design_fast.json tools/synth.tcl flow/settings/platform.mk native/settings.mk $(KIT_ECO_DIR)/manifest.txt $(KIT_ECO_DONT_USE) $(KIT_ECO_SETRC))

$(FAST_SYNTH_DIR)/bormio_cmp.v: $(FAST_SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(FAST_SYNTH_DIR)/rtl.f
	SYNTH_DEFINES="$(FAST_DEFINES)" SYNTH_DONT_USE="$$(cat $(KIT_ECO_DONT_USE)) $(NATIVE_EXTRA_DONT_USE)" SYNTH_WIRE_RC=$(KIT_ECO_SETRC) \
	  $(call synthesize,$(FAST_SYNTH_DIR)/rtl.f,$(FAST_SDC_FUNC),$(FAST_SYNTH_DIR))

FAST_LAYOUT_INPUTS = $(LAYOUT_INPUTS) $(FAST_SDC_FILES) $(FAST_SETTINGS) $(NATIVE_PLATFORM)/setRC.tcl

# FLOORPLAN
# The floorplan of the 100 MHz builds, from the grade's netlist.
fast-floorplan: $(FAST_DIR)/2_floorplan.odb

$(FAST_DIR)/floorplan.sha: $(FAST_SYNTH_DIR)/bormio_cmp.v $(NATIVE_PLATFORM)/setRC.tcl FORCE
	$(call stamp,$(subst $(SYNTH_DIR)/,$(FAST_SYNTH_DIR)/,$(FLOORPLAN_INPUTS)) $(FAST_LAYOUT_INPUTS))

$(FAST_DIR)/2_floorplan.odb: $(FAST_DIR)/floorplan.sha $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	openroad -python -exit -threads $(THREADS) flow/floorplan.py $(FAST_SYNTH_DIR)/bormio_cmp.v $(FAST_DIR) > $(FAST_DIR)/2_floorplan_plan.log 2>&1
	grep '^floorplan:' $(FAST_DIR)/2_floorplan_plan.log
	SYNTH_NETLIST=$(FAST_SYNTH_DIR)/bormio_cmp.v $(FAST_ENV) $(call layout,flow/floorplan.tcl,$(FAST_DIR)/2_floorplan.log)

# PLACEMENT
fast-place: $(FAST_DIR)/3_place.odb

$(FAST_DIR)/place.sha: $(FAST_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FAST_DIR)/2_floorplan.odb $(FAST_PLACE_SCRIPT) flow/scan_stitch.tcl flow/ties.tcl flow/settings/place.mk $(FAST_LAYOUT_INPUTS))

$(FAST_DIR)/3_place.odb: $(FAST_DIR)/place.sha
	$(FAST_ENV) SDC_FLOW=$(FAST_SDC_PLACE) $(call layout,$(FAST_PLACE_SCRIPT),$(FAST_DIR)/3_place.log)

# CLOCK TREE
fast-cts: $(FAST_DIR)/4_cts.odb

$(FAST_DIR)/cts.sha: $(FAST_DIR)/3_place.odb FORCE
	$(call stamp,$(FAST_DIR)/3_place.odb $(FAST_CTS_SCRIPT) native/clock_tree.tcl native/trim.tcl native/cts.mk $(FAST_LAYOUT_INPUTS))

$(FAST_DIR)/4_cts.odb: $(FAST_DIR)/cts.sha
	$(FAST_ENV) $(call layout,$(FAST_CTS_SCRIPT),$(FAST_DIR)/4_cts.log)

# ROUTING
fast-route: $(FAST_DIR)/5_route.odb

$(FAST_DIR)/route.sha: $(FAST_DIR)/4_cts.odb FORCE
	$(call stamp,$(FAST_DIR)/4_cts.odb native/route.tcl native/trim.tcl native/cts.mk flow/settings/cts.mk flow/settings/route.mk $(FAST_LAYOUT_INPUTS))

$(FAST_DIR)/5_route.odb: $(FAST_DIR)/route.sha
	$(FAST_ENV) HOLD_SLACK_MARGIN=$(NATIVE_ROUTE_HOLD_MARGIN) $(call layout,native/route.tcl,$(FAST_DIR)/5_route.log)

# ROUTED ECO
fast-eco: $(FAST_DIR)/5_eco.odb

$(FAST_DIR)/eco.sha: $(FAST_DIR)/5_route.odb FORCE
	$(call stamp,$(FAST_DIR)/5_route.odb native/eco.tcl native/recover.tcl flow/settings/eco.mk flow/settings/route.mk $(FAST_LAYOUT_INPUTS))

$(FAST_DIR)/5_eco.odb: $(FAST_DIR)/eco.sha
	$(FAST_ENV) $(call layout,native/eco.tcl,$(FAST_DIR)/5_eco.log)

# DELAYED MACRO CLOCKS AND THE LAST ROUTED ECO
# A scripted stage on the routed database: the listed macro clock pins get their delay chains, and
# the native build's routed ECO runs once more on the result in a folder of its own.
FAST_FIX_DIR = $(FAST_DIR)/fix
FAST_FIX_ENV = FAST_FIX_DIR=$(FAST_FIX_DIR) FAST_DELAYED_CLOCK_PINS="$(FAST_DELAYED_CLOCK_PINS)" \
  FAST_DELAY_BUFFER=$(FAST_DELAY_BUFFER) FAST_DELAY_STAGES=$(FAST_DELAY_STAGES)

fast-fix: $(FAST_FIX_DIR)/5_eco.odb

$(FAST_FIX_DIR)/fix.sha: $(FAST_DIR)/5_eco.odb FORCE
	$(call stamp,$(FAST_DIR)/5_eco.odb fast/clock_delay.tcl fast/fix.mk native/eco.tcl native/recover.tcl flow/eco.tcl $(FAST_LAYOUT_INPUTS))

$(FAST_FIX_DIR)/5_route.odb: $(FAST_FIX_DIR)/fix.sha
	$(FAST_ENV) $(FAST_FIX_ENV) $(call layout,fast/clock_delay.tcl,$(FAST_FIX_DIR)/clock_delay.log)

$(FAST_FIX_DIR)/5_eco.odb: $(FAST_FIX_DIR)/5_route.odb
	$(subst FLOW_DIR=$(FAST_DIR),FLOW_DIR=$(FAST_FIX_DIR),$(FAST_ENV)) $(call layout,native/eco.tcl,$(FAST_FIX_DIR)/5_eco.log)

# DELAYED INPUT
# A scripted stage on the last routed database: the listed register pins get one buffer, and only
# its nets are routed again.
FAST_INPUT_ENV = FAST_FIX_DIR=$(FAST_FIX_DIR) FAST_DELAYED_INPUT_PINS="$(FAST_DELAYED_INPUT_PINS)" \
  FAST_INPUT_DELAY_BUFFER=$(FAST_INPUT_DELAY_BUFFER)

$(FAST_FIX_DIR)/input.sha: $(FAST_FIX_DIR)/5_eco.odb FORCE
	$(call stamp,$(FAST_FIX_DIR)/5_eco.odb fast/input_delay.tcl fast/fix.mk $(FAST_LAYOUT_INPUTS))

$(FAST_FIX_DIR)/5_input.odb: $(FAST_FIX_DIR)/input.sha
	$(FAST_ENV) $(FAST_INPUT_ENV) $(call layout,fast/input_delay.tcl,$(FAST_FIX_DIR)/input_delay.log)

# FINAL VIEWS AND GDS
$(FAST_DIR)/6_final.odb: $(FAST_FIX_DIR)/5_input.odb flow/final.tcl
	$(FAST_ENV) FINAL_START=$(FAST_FIX_DIR)/5_input.odb $(call layout,flow/final.tcl,$(FAST_DIR)/6_final.log)

$(FAST_DIR)/6_final.gds: $(FAST_DIR)/6_final.odb flow/gds.py
	GDS_DEF=$(FAST_DIR)/6_final.def GDS_OUT=$@ python3 flow/gds.py > $(FAST_DIR)/6_final_gds.log 2>&1

# TRIAL CLASSES
# Failing endpoints after the clock tree at ss, with propagated clocks, the derates, the uncertainty
# and the port budgets' reference pins, grouped from unit and stage to unit and stage.
FAST_TRIAL_DIR = $(FAST_DIR)/trial

FAST_CLASS_FLAGS = --slack-max 0.45

fast-classes: $(FAST_DIR)/4_cts.odb fast/classes.py
	mkdir -p $(FAST_TRIAL_DIR)
	$(FAST_ENV) $(MEASURE) fast/classes.py $(FAST_DIR)/4_cts.def --sdc $(FAST_SDC_FUNC) \
	  --report $(FAST_TRIAL_DIR)/classes.rpt $(FAST_CLASS_FLAGS) > $(FAST_TRIAL_DIR)/classes.log 2>&1 || { tail -3 $(FAST_TRIAL_DIR)/classes.log; exit 1; }
	tail -1 $(FAST_TRIAL_DIR)/classes.log

.PHONY: fast-classes

# TREE ESTIMATE
# The level-by-level estimate of the native build's hub tree on the grade's placed registers.
fast-tree-estimate: $(FAST_DIR)/3_place.odb
	mkdir -p $(FAST_TRIAL_DIR)
	python3 native/tree_estimate.py $(FAST_DIR)/3_place.def --lef $(SRAM_FLOW_LEFS) | tee $(FAST_TRIAL_DIR)/tree_estimate.rpt

.PHONY: fast-tree-estimate

# PORT PATHS
# The worst path of each port group after the tree, with the clock arrivals at its two ends, the
# budget, the buffering and the wire from the pin.
fast-ports: $(FAST_DIR)/4_cts.odb fast/ports.py
	mkdir -p $(FAST_TRIAL_DIR)
	$(FAST_ENV) $(MEASURE) fast/ports.py $(FAST_DIR)/4_cts.def --sdc $(FAST_SDC_FUNC) \
	  --report $(FAST_TRIAL_DIR)/ports.rpt > $(FAST_TRIAL_DIR)/ports.log 2>&1 || { tail -3 $(FAST_TRIAL_DIR)/ports.log; exit 1; }
	tail -1 $(FAST_TRIAL_DIR)/ports.log

.PHONY: fast-ports
