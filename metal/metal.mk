# RELEASE 1.2: THE FRAME EVENT IN METAL ONLY
# The RTL with CMP_FRAME_EVENT is synthesized again with the frozen flow's settings, which gives
# sign-off the netlist to prove against. metal/plan.py maps the change onto free spares of the spare
# base, and the metal stage connects them and routes only the changed nets.
METAL_DIR = $(BUILD_DIR)/metal
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_DEFINES = CMP_FRAME_EVENT
SPARE_REACH = $(BUILD_DIR)/spare_reach/reach.rpt

.PHONY: metal metal-synth metal-plan spare-reach

metal: $(METAL_DIR)/3_final.gds

# SYNTHESIS OF THE CHANGED RTL
metal-synth: $(METAL_SYNTH_DIR)/bormio_cmp.v

$(METAL_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings/platform.mk metal/metal.mk)

$(METAL_SYNTH_DIR)/bormio_cmp.v: $(METAL_SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(METAL_SYNTH_DIR)/rtl.f
	SYNTH_DEFINES="$(METAL_DEFINES)" $(call synthesize,$(METAL_SYNTH_DIR)/rtl.f,$(SDC_FUNC),$(METAL_SYNTH_DIR))

# SLEW REACH OF THE SPARE KINDS
spare-reach: $(SPARE_REACH)

$(SPARE_REACH): spare/reach.py $(KIT_ECO_SETRC)
	openroad -python -exit -no_splash spare/reach.py --rc $(KIT_ECO_SETRC) --out $(@D) > $(@D).log 2>&1 || { tail -3 $(@D).log; exit 1; }

# MAPPING ONTO THE SPARES
metal-plan: $(METAL_DIR)/plan.tcl

$(METAL_DIR)/plan.sha: $(SPARE_DIR)/3_final.gds $(SPARE_REACH) FORCE
	$(call stamp,$(SPARE_DIR)/3_final.def metal/plan.py metal/metal.tcl $(SPARE_REACH) $(LAYOUT_INPUTS))

$(METAL_DIR)/plan.tcl: $(METAL_DIR)/plan.sha $(SPARE_REACH)
	openroad -python -exit -no_splash metal/plan.py $(SPARE_DIR)/3_final.def --reach $(SPARE_REACH) \
	  --edits $@ --table $(METAL_DIR)/plan.csv > $(METAL_DIR)/plan.log 2>&1 || { tail -5 $(METAL_DIR)/plan.log; rm -f $@; exit 1; }
	grep -v '^\[' $(METAL_DIR)/plan.log | head -3

# CONNECTIONS AND ROUTING
$(METAL_DIR)/3_final.odb: $(METAL_DIR)/plan.tcl
	METAL_START=$(SPARE_DIR)/3_final.odb METAL_DIR=$(METAL_DIR) METAL_EDITS=$(METAL_DIR)/plan.tcl \
	  $(call layout,metal/metal.tcl,$(METAL_DIR)/3_final.log)

$(METAL_DIR)/3_final.gds: $(METAL_DIR)/3_final.odb flow/gds.py
	GDS_DEF=$(METAL_DIR)/3_final.def GDS_OUT=$@ python3 flow/gds.py > $(METAL_DIR)/3_final_gds.log 2>&1

# OWN SCRIPTS ON THE METAL REVISION
# The spare base's checks on the metal revision, with the changed RTL wherever RTL is read.
METAL_FINAL = $(METAL_DIR)/3_final
METAL_MEASURE_DIR = $(METAL_DIR)/checks
METAL_SCRIPTS = metal-banned metal-check-floorplan metal-scan-flush metal-clock-tree-report metal-dout-load \
                metal-xprop-rtl metal-xprop metal-equivalence metal-handoff metal-clock-tree-paths metal-paths

.PHONY: metal-checks metal-paths-negative $(METAL_SCRIPTS)

metal-checks:
	status=0; for step in $(METAL_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

metal-banned: $(METAL_FINAL).gds
	python3 eco/banned_count.py $(METAL_FINAL).v --banned $(KIT_ECO_BANNED)

metal-check-floorplan: $(METAL_FINAL).gds $(METAL_SYNTH_DIR)/bormio_cmp.v
	openroad -python -exit scripts/check_floorplan.py $(METAL_FINAL).def \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --netlist $(METAL_SYNTH_DIR)/bormio_cmp.v

metal-scan-flush: $(METAL_FINAL).gds
	$(MAKE) --no-print-directory scan-flush NETLIST=$(METAL_FINAL).v

metal-clock-tree-report: $(METAL_FINAL).gds
	mkdir -p $(METAL_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree.py $(METAL_FINAL).def \
	  --report $(METAL_MEASURE_DIR)/clock_tree.rpt $(CLOCK_TREE_LIMITS)

metal-dout-load: $(METAL_FINAL).gds
	mkdir -p $(METAL_MEASURE_DIR)
	$(MEASURE) scripts/dout_load.py $(METAL_FINAL).def --rc-rules $(KIT_ECO_RCX_MAX) --report $(METAL_MEASURE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(filter-out --margin 12,$(DOUT_LIMITS)) --margin 0

metal-xprop-rtl:
	$(call simulate_xprop,$(METAL_DEFINES:%=-D%) $(RTL_FILES),$(XPROP_DIR)/rtl_metal)

metal-xprop: $(METAL_FINAL).gds
	$(call simulate_xprop,$(METAL_FINAL).v,$(XPROP_DIR)/metal)

metal-equivalence: $(METAL_FINAL).gds
	$(MAKE) --no-print-directory equivalence NETLIST=$(METAL_FINAL).v SCAN=1 EQUIVALENCE_DEFINES="$(METAL_DEFINES)" \
	  STAGES=$(METAL_SYNTH_DIR)/stages

# HAND-OFF VIEWS OF THE METAL REVISION
METAL_HANDOFF_DIR = $(BUILD_DIR)/handoff_metal

# The pin list must equal release 1.0's byte for byte.
metal-handoff: $(METAL_HANDOFF_DIR)/bormio_cmp.lef $(BUILD_DIR)/handoff/bormio_cmp.lef
	cmp $(METAL_HANDOFF_DIR)/bormio_cmp_pins.csv $(HANDOFF_DIR)/bormio_cmp_pins.csv

$(METAL_HANDOFF_DIR)/bormio_cmp.lef: $(METAL_FINAL).gds flow/handoff.tcl flow/settings/handoff.mk $(SDC_FILES)
	$(call handoff_views,$(METAL_FINAL),$(METAL_HANDOFF_DIR),$(KIT_ECO_RULES_ENV))

# CLOCK FIGURES OF THE METAL REVISION
# Insertion and skew at every mode and corner beside the hand-off timing models, for the
# integration notes.
metal-clock-tree-paths: $(METAL_FINAL).gds $(METAL_HANDOFF_DIR)/bormio_cmp.lef
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree_paths.py $(METAL_FINAL).def --report-dir $(METAL_DIR)/clocktree \
	  --handoff $(METAL_HANDOFF_DIR)

# PICTURE
# The metal revision at 5 um a pixel with met2 and met3, and a region drawn around each island.
runs/bormio_cmp_metal_layout.png: $(METAL_FINAL).gds spare/picture_regions.py flow/picture.tcl
	python3 spare/picture_regions.py $(METAL_FINAL).def --out $(METAL_DIR)/picture_islands.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_DIR)/picture_islands.def PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_HIDDEN_LAYERS="li1 met1 met4 met5" openroad -no_splash -exit flow/picture.tcl > $(METAL_DIR)/picture.log 2>&1

# NEW PATHS
# Setup and hold slack into the change's four endpoints and the worst slew on its changed nets, in
# both modes at every corner with the scaled rules.
metal-paths: $(METAL_FINAL).gds
	mkdir -p $(METAL_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) $(MEASURE) metal/paths.py $(METAL_FINAL).def --plan $(METAL_DIR)/plan.tcl \
	  --report $(METAL_MEASURE_DIR)/paths.rpt

# The report must fail on the same layout held to a slew limit that the new nets cannot meet.
metal-paths-negative: $(METAL_FINAL).gds
	mkdir -p $(METAL_MEASURE_DIR)/negative
	! $(KIT_ECO_RULES_ENV) $(MEASURE) metal/paths.py $(METAL_FINAL).def --plan $(METAL_DIR)/plan.tcl --corners slow \
	  --max-slew 0.05 --report $(METAL_MEASURE_DIR)/negative/paths.rpt > $(METAL_MEASURE_DIR)/negative/paths.log 2>&1
	grep '^FAIL .*: slew ' $(METAL_MEASURE_DIR)/negative/paths.rpt
