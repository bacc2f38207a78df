# RELEASE 1.2: THE METAL REVISION
# The RTL of design_metal.json (the frame event, and the re-encoder's withdrawal of requests that
# the AXI master has not taken when a job stops) is built by the frozen block's flow and the
# kit-update ECO, in a build folder of its own. Its checks are the ECO layout's, on that folder.
METAL_DIR = $(BUILD_DIR)/metal
METAL_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["defines"]))')
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_FINAL = $(METAL_DIR)/kit_eco/3_final
METAL_MAKE = SYNTH_DEFINES="$(METAL_DEFINES)" $(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) \
             SYNTH_STAMP_EXTRA=design_metal.json EQUIVALENCE_DEFINES="$(METAL_DEFINES)"

.PHONY: metal metal-checks metal-xprop-rtl metal-handoff metal-clock-tree-paths metal-banned-negative

metal:
	$(METAL_MAKE) kit-eco

# OWN SCRIPTS ON THE METAL REVISION
metal-checks: metal
	status=0; \
	$(METAL_MAKE) kit-eco-checks || status=1; \
	for step in metal-xprop-rtl metal-handoff metal-clock-tree-paths; do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

# The count must fail on the revision's layout before the ECO, which holds every banned kind.
metal-banned-negative: metal
	$(METAL_MAKE) kit-eco-banned-negative

metal-xprop-rtl:
	$(call simulate_xprop,$(METAL_DEFINES:%=-D%) $(RTL_FILES),$(XPROP_DIR)/rtl_metal)

# The pin list must equal release 1.0's byte for byte.
metal-handoff: metal $(BUILD_DIR)/handoff/bormio_cmp.lef
	$(METAL_MAKE) kit-eco-handoff
	cmp $(METAL_DIR)/handoff_kit_eco/bormio_cmp_pins.csv $(HANDOFF_DIR)/bormio_cmp_pins.csv

# Insertion and skew at every mode and corner beside the hand-off timing models, for the
# integration notes.
metal-clock-tree-paths: metal-handoff
	$(METAL_MAKE) kit-eco-clock-tree-paths

# PICTURE
runs/bormio_cmp_metal_layout.png: metal flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_HIDDEN_LAYERS="li1 met1 met4 met5" openroad -no_splash -exit flow/picture.tcl > $(METAL_DIR)/picture.log 2>&1
