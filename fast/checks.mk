# OWN SCRIPTS ON THE GRADE
# The native build's checks on the grade's synthesis, floorplan and final layout, with the scaled
# rules wherever they extract and the grade's RTL wherever RTL is read.
FAST_FINAL = $(FAST_DIR)/6_final
FAST_MEASURE_DIR = $(FAST_DIR)/checks
FAST_HANDOFF_DIR = $(BUILD_DIR)/handoff_fast
FAST_SCRIPTS = fast-banned fast-check-floorplan-placed fast-check-floorplan fast-scan-flush fast-clock-tree-report \
               fast-dout-load fast-xprop-rtl fast-xprop fast-equivalence fast-preprocess fast-lockstep fast-handoff \
               fast-clock-tree-paths
FAST_NEGATIVES = fast-banned-negative fast-clock-tree-report-negative fast-preprocess-negative fast-lockstep-negative \
                 fast-power-pins-negative

.PHONY: fast-checks fast-negatives $(FAST_SCRIPTS) $(FAST_NEGATIVES)

fast-checks:
	status=0; for step in $(FAST_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

fast-negatives:
	status=0; for step in $(FAST_NEGATIVES); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

# BANNED CELLS AT EVERY STAGE
FAST_STAGE_NETLISTS = $(FAST_SYNTH_DIR)/bormio_cmp.v $(FAST_DIR)/2_floorplan.def $(FAST_DIR)/3_place.v \
                      $(FAST_DIR)/4_cts.v $(FAST_DIR)/5_route.v $(FAST_MEASURE_DIR)/5_eco.v $(FAST_MEASURE_DIR)/5_fix.v \
                      $(FAST_MEASURE_DIR)/5_fix_eco.v $(FAST_FINAL).v

fast-banned: $(FAST_FINAL).gds $(FAST_MEASURE_DIR)/5_eco.v $(FAST_MEASURE_DIR)/5_fix.v $(FAST_MEASURE_DIR)/5_fix_eco.v
	status=0; for netlist in $(FAST_STAGE_NETLISTS); do \
	  python3 eco/banned_count.py $$netlist --banned $(KIT_ECO_BANNED) || status=1; \
	done; exit $$status

$(FAST_MEASURE_DIR)/5_eco.v: $(FAST_DIR)/5_eco.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(call layout,/dev/stdin,$(FAST_MEASURE_DIR)/5_eco_netlist.log)

$(FAST_MEASURE_DIR)/5_fix.v: $(FAST_FIX_DIR)/5_route.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(call layout,/dev/stdin,$(FAST_MEASURE_DIR)/5_fix_netlist.log)

$(FAST_MEASURE_DIR)/5_fix_eco.v: $(FAST_FIX_DIR)/5_eco.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(call layout,/dev/stdin,$(FAST_MEASURE_DIR)/5_fix_eco_netlist.log)

# The count must fail on the frozen layout's components.
fast-banned-negative: $(FLOW_DIR)/6_final.gds $(KIT_ECO_DIR)/manifest.txt
	mkdir -p $(FAST_MEASURE_DIR)
	! python3 eco/banned_count.py $(FLOW_DIR)/6_final.def --banned $(KIT_ECO_BANNED) > $(FAST_MEASURE_DIR)/banned_frozen.log
	grep '^FAIL [1-9][0-9]* banned instances$$' $(FAST_MEASURE_DIR)/banned_frozen.log

# FLOORPLAN AND SCAN
fast-check-floorplan-placed: $(FAST_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(FAST_DIR)/3_place.def \
	  --floorplan $(FAST_DIR)/2_floorplan.def --netlist $(FAST_SYNTH_DIR)/bormio_cmp.v

fast-check-floorplan: $(FAST_FINAL).gds
	openroad -python -exit scripts/check_floorplan.py $(FAST_FINAL).def \
	  --floorplan $(FAST_DIR)/2_floorplan.def --netlist $(FAST_SYNTH_DIR)/bormio_cmp.v

fast-scan-flush: $(FAST_FINAL).gds
	$(call simulate_scan,$(FAST_FINAL).v,$(SCAN_DIR)/fast)

# CLOCK TREE
# The grade's own limits: sink slew at every corner, register clock-pin slew under 150 ps at tt, port
# registers within 0.5 ns of the mean arrival, and the latest arrival and skew of clk at ss within
# 0.3 ns of the written estimate.
FAST_TREE_ESTIMATE = 8.6 1.3
FAST_CLOCK_TREE_LIMITS = $(CLOCK_TREE_LIMITS) --max-register-slew-typical 0.150 --max-port-spread 0.5 \
                         --estimate $(FAST_TREE_ESTIMATE) --estimate-tolerance 0.3

fast-clock-tree-report: $(FAST_FINAL).gds
	mkdir -p $(FAST_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) SDC_FUNC=$(FAST_SDC_FUNC) $(MEASURE) scripts/clock_tree.py $(FAST_FINAL).def \
	  --report $(FAST_MEASURE_DIR)/clock_tree.rpt $(FAST_CLOCK_TREE_LIMITS)

# The report must fail on the same layout against an estimate 1 ns early, on both figures.
fast-clock-tree-report-negative: $(FAST_FINAL).gds
	mkdir -p $(FAST_MEASURE_DIR)/negative
	! $(KIT_ECO_RULES_ENV) SDC_FUNC=$(FAST_SDC_FUNC) $(MEASURE) scripts/clock_tree.py $(FAST_FINAL).def \
	  --report $(FAST_MEASURE_DIR)/negative/clock_tree.rpt --corners slow $(CLOCK_TREE_LIMITS) \
	  --estimate 7.6 0.3 > $(FAST_MEASURE_DIR)/negative/clock_tree.log 2>&1
	grep '^FAIL clk in func_slow latest arrival .* from the estimate of 7.6 ns$$' $(FAST_MEASURE_DIR)/negative/clock_tree.rpt
	grep '^FAIL clk in func_slow skew .* from the estimate of 0.3 ns$$' $(FAST_MEASURE_DIR)/negative/clock_tree.rpt

# READ-DATA LOAD
fast-dout-load: $(FAST_FINAL).gds
	mkdir -p $(FAST_MEASURE_DIR)
	$(MEASURE) scripts/dout_load.py $(FAST_FINAL).def --rc-rules $(KIT_ECO_RCX_MAX) --report $(FAST_MEASURE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(filter-out --margin 12,$(DOUT_LIMITS)) --margin 0

# FOUR-STATE RESET
fast-xprop-rtl:
	$(call simulate_xprop,$(FAST_DEFINES:%=-D%) $(RTL_FILES),$(XPROP_DIR)/rtl_fast)

fast-xprop: $(FAST_FINAL).gds
	$(call simulate_xprop,$(FAST_FINAL).v,$(XPROP_DIR)/fast)

# ROUTED EQUIVALENCE
# The routed netlist against the RTL with both defines, reading the grade's own synthesis stages.
fast-equivalence: $(FAST_FINAL).gds
	$(MAKE) --no-print-directory equivalence NETLIST=$(FAST_FINAL).v SCAN=1 EQUIVALENCE_DEFINES="$(FAST_DEFINES)" \
	  STAGES=$(FAST_SYNTH_DIR)/stages EQUIVALENCE_DIR=$(BUILD_DIR)/eqv/fast

# HAND-OFF VIEWS
# The pin list must equal release 1.0's byte for byte, and so must the power pins' shapes, which are
# the met5 strap ends where the chip grid joins the block.
fast-handoff: $(FAST_HANDOFF_DIR)/bormio_cmp.lef $(BUILD_DIR)/handoff/bormio_cmp.lef
	cmp $(FAST_HANDOFF_DIR)/bormio_cmp_pins.csv $(HANDOFF_DIR)/bormio_cmp_pins.csv
	$(call power_pins,$(FAST_HANDOFF_DIR)/bormio_cmp.lef,$(FAST_HANDOFF_DIR)/power_pins.lef)
	$(call power_pins,$(HANDOFF_DIR)/bormio_cmp.lef,$(FAST_HANDOFF_DIR)/power_pins_release_1_0.lef)
	cmp $(FAST_HANDOFF_DIR)/power_pins.lef $(FAST_HANDOFF_DIR)/power_pins_release_1_0.lef
	grep -c 'RECT' $(FAST_HANDOFF_DIR)/power_pins.lef

# $(call power_pins,abstract,output): the VDD and VSS pins of an abstract, or a failure if it has none
define power_pins
	awk '/^  PIN (VDD|VSS)$$/ { keep = 1 } keep { print } /^  END (VDD|VSS)$$/ { keep = 0 }' $(1) > $(2)
	test "$$(grep -c '^  PIN' $(2))" = 2
endef

# The comparison must fail on a copy of release 1.0's abstract whose first VDD strap is moved by one
# track.
fast-power-pins-negative: $(BUILD_DIR)/handoff/bormio_cmp.lef
	mkdir -p $(FAST_MEASURE_DIR)/negative
	$(call power_pins,$(HANDOFF_DIR)/bormio_cmp.lef,$(FAST_MEASURE_DIR)/negative/power_pins_release_1_0.lef)
	awk '/^  PIN VDD$$/ { moved = 0 } /RECT/ && !moved { $$3 += 0.34; $$5 += 0.34; moved = 1 } { print }' \
	  $(HANDOFF_DIR)/bormio_cmp.lef > $(FAST_MEASURE_DIR)/negative/moved_strap.lef
	$(call power_pins,$(FAST_MEASURE_DIR)/negative/moved_strap.lef,$(FAST_MEASURE_DIR)/negative/power_pins.lef)
	! cmp $(FAST_MEASURE_DIR)/negative/power_pins.lef $(FAST_MEASURE_DIR)/negative/power_pins_release_1_0.lef

$(FAST_HANDOFF_DIR)/bormio_cmp.lef: $(FAST_FINAL).gds flow/handoff.tcl flow/settings/handoff.mk $(FAST_SDC_FILES)
	$(call handoff_views,$(FAST_FINAL),$(FAST_HANDOFF_DIR),$(KIT_ECO_RULES_ENV) HANDOFF_SDC_FUNC=$(FAST_SDC_FUNC))

# CLOCK FIGURES
# Insertion and skew at every mode and corner beside the hand-off timing models, for the integration
# notes.
fast-clock-tree-paths: $(FAST_FINAL).gds $(FAST_HANDOFF_DIR)/bormio_cmp.lef
	$(KIT_ECO_RULES_ENV) SDC_FUNC=$(FAST_SDC_FUNC) $(MEASURE) scripts/clock_tree_paths.py $(FAST_FINAL).def \
	  --report-dir $(FAST_DIR)/clocktree --handoff $(FAST_HANDOFF_DIR)

# PICTURE
# The grade at 5 um a pixel, with met2 and met3 shown.
runs/bormio_cmp_fast_layout.png: $(FAST_FINAL).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_FINAL).def PICTURE_PNG=$(FAST_DIR)/6_final.png \
	  PICTURE_RESOLUTION=5 PICTURE_HIDDEN_LAYERS="li1 met1 met4 met5" openroad -no_splash -exit flow/picture.tcl > $(FAST_DIR)/picture.log 2>&1
	cp $(FAST_DIR)/6_final.png $@
