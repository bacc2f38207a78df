# RELEASE 1.2: THE METAL REVISION
# The RTL of design_metal.json (the frame event, and the re-encoder's withdrawal of requests that
# the AXI master has not taken when a job stops) is built by the frozen block's flow and the
# kit-update ECO, in a build folder of its own. Its checks are the ECO layout's, on that folder.
METAL_DIR = $(BUILD_DIR)/metal
METAL_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal.json"))["defines"]))')
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_CHAIN_DIR = $(METAL_DIR)/final
METAL_FINAL = $(METAL_CHAIN_DIR)/4_final
METAL_MAKE = SYNTH_DEFINES="$(METAL_DEFINES)" $(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) \
             SYNTH_STAMP_EXTRA=design_metal.json EQUIVALENCE_DEFINES="$(METAL_DEFINES)" KIT_ECO_FINAL=$(METAL_FINAL)

.PHONY: metal metal-checks metal-xprop-rtl metal-handoff metal-clock-tree-paths metal-banned-negative

metal: $(KIT_ECO_DIR)/manifest.txt
	$(METAL_MAKE) kit-eco
	$(MAKE) --no-print-directory $(METAL_FINAL).gds

# CHAIN ENDS
# A scripted stage on the ECO's routed layout: a chain that the stitcher ended on a register loaded
# from a tie cell (the tie step adds that tie after stitching) takes its last two flops in the
# other order, and hold is repaired on the new scan wires.
$(METAL_CHAIN_DIR)/chain_end.sha: FORCE
	$(call stamp,$(METAL_DIR)/kit_eco/3_final.odb metal/chain_end.tcl $(LAYOUT_INPUTS))

$(METAL_FINAL).odb: $(METAL_CHAIN_DIR)/chain_end.sha
	METAL_CHAIN_START=$(METAL_DIR)/kit_eco/3_final.odb METAL_CHAIN_DIR=$(METAL_CHAIN_DIR) \
	  $(call layout,metal/chain_end.tcl,$(METAL_CHAIN_DIR)/chain_end.log)
	grep '^chain_end:' $(METAL_CHAIN_DIR)/chain_end.log

$(METAL_FINAL).gds: $(METAL_FINAL).odb flow/gds.py
	GDS_DEF=$(METAL_FINAL).def GDS_OUT=$@ python3 flow/gds.py > $(METAL_CHAIN_DIR)/4_final_gds.log 2>&1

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
