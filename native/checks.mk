# OWN SCRIPTS ON THE NATIVE LAYOUT
# The checks of the ECO layout again, on the native build's own synthesis, floorplan and final
# layout, with the scaled rules wherever they extract.
NATIVE_FINAL = $(NATIVE_DIR)/6_final
NATIVE_MEASURE_DIR = $(NATIVE_DIR)/checks
NATIVE_HANDOFF_DIR = $(BUILD_DIR)/handoff_native
NATIVE_SCRIPTS = native-banned native-check-floorplan-placed native-check-floorplan native-scan-flush \
                 native-clock-tree-report native-dout-load native-xprop native-equivalence native-clock-tree-paths

.PHONY: native-checks native-banned-negative native-margins native-handoff native-tree-estimate $(NATIVE_SCRIPTS)

native-checks:
	status=0; for step in $(NATIVE_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

# BANNED CELLS AT EVERY STAGE
NATIVE_STAGE_NETLISTS = $(NATIVE_SYNTH_DIR)/bormio_cmp.v $(NATIVE_DIR)/2_floorplan.def $(NATIVE_DIR)/3_place.v \
                        $(NATIVE_DIR)/4_cts.v $(NATIVE_DIR)/5_route.v $(NATIVE_MEASURE_DIR)/5_eco.v $(NATIVE_FINAL).v

native-banned: $(NATIVE_FINAL).gds $(NATIVE_MEASURE_DIR)/5_eco.v
	status=0; for netlist in $(NATIVE_STAGE_NETLISTS); do \
	  python3 eco/banned_count.py $$netlist --banned $(KIT_ECO_BANNED) || status=1; \
	done; exit $$status

# The routed ECO stage keeps only its database, so the layout tool writes its netlist from a
# script given on standard input.
$(NATIVE_MEASURE_DIR)/5_eco.v: $(NATIVE_DIR)/5_eco.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(call layout,/dev/stdin,$(NATIVE_MEASURE_DIR)/5_eco_netlist.log)

# The count must fail on the frozen layout's components, as it does on its netlist.
native-banned-negative: $(FLOW_DIR)/6_final.gds $(KIT_ECO_DIR)/manifest.txt
	mkdir -p $(NATIVE_MEASURE_DIR)
	! python3 eco/banned_count.py $(FLOW_DIR)/6_final.def --banned $(KIT_ECO_BANNED) > $(NATIVE_MEASURE_DIR)/banned_frozen.log
	grep '^FAIL [1-9][0-9]* banned instances$$' $(NATIVE_MEASURE_DIR)/banned_frozen.log

# FLOORPLAN AND SCAN
native-check-floorplan-placed: $(NATIVE_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(NATIVE_DIR)/3_place.def \
	  --floorplan $(NATIVE_DIR)/2_floorplan.def --netlist $(NATIVE_SYNTH_DIR)/bormio_cmp.v

native-check-floorplan: $(NATIVE_FINAL).gds
	openroad -python -exit scripts/check_floorplan.py $(NATIVE_FINAL).def \
	  --floorplan $(NATIVE_DIR)/2_floorplan.def --netlist $(NATIVE_SYNTH_DIR)/bormio_cmp.v

native-scan-flush: $(NATIVE_FINAL).gds
	$(call simulate_scan,$(NATIVE_FINAL).v,$(SCAN_DIR)/native)

# CLOCK TREE AND READ-DATA LOAD
# The designed tree aims at 7.5 ns of insertion and 0.5 ns of skew over the registers at ss.
NATIVE_CLOCK_TREE_LIMITS = $(CLOCK_TREE_LIMITS) --max-latency 7.5 --max-skew 0.5

native-clock-tree-report: $(NATIVE_FINAL).gds
	mkdir -p $(NATIVE_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree.py $(NATIVE_FINAL).def \
	  --report $(NATIVE_MEASURE_DIR)/clock_tree.rpt $(NATIVE_CLOCK_TREE_LIMITS)

# The read-data load keeps no margin, because the scaled rules already carry the added capacitance.
native-dout-load: $(NATIVE_FINAL).gds
	mkdir -p $(NATIVE_MEASURE_DIR)
	$(MEASURE) scripts/dout_load.py $(NATIVE_FINAL).def --rc-rules $(KIT_ECO_RCX_MAX) --report $(NATIVE_MEASURE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(filter-out --margin 12,$(DOUT_LIMITS)) --margin 0

native-clock-tree-paths: $(NATIVE_FINAL).gds $(NATIVE_HANDOFF_DIR)/bormio_cmp.lef
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree_paths.py $(NATIVE_FINAL).def --report-dir $(NATIVE_DIR)/clocktree \
	  --handoff $(NATIVE_HANDOFF_DIR)

# TREE ESTIMATE
# The level-by-level estimate of the two distributions that the specification compares, from the
# placed registers and the first build's routed stage delays.
native-tree-estimate: $(NATIVE_DIR)/3_place.odb
	mkdir -p $(NATIVE_MEASURE_DIR)
	python3 native/tree_estimate.py $(NATIVE_DIR)/3_place.def --lef $(SRAM_FLOW_LEFS) | tee $(NATIVE_MEASURE_DIR)/tree_estimate.rpt

# FOUR-STATE RESET AND EQUIVALENCE
native-xprop: $(NATIVE_FINAL).gds
	$(call simulate_xprop,$(NATIVE_FINAL).v,$(XPROP_DIR)/native)

# The native netlist comes from a synthesis run of its own, so the proof reads that run's stages.
native-equivalence: $(NATIVE_FINAL).gds
	$(call prove_equivalence,$(NATIVE_FINAL).v,$(BUILD_DIR)/eqv/native,1,$(NATIVE_SYNTH_DIR)/stages)

# MARGINS
# The census runs four sessions of about five minutes each, so it stays out of native-checks.
NATIVE_CENSUS_STAGES = synth=$(NATIVE_SYNTH_DIR)/bormio_cmp.v place=$(NATIVE_DIR)/3_place.def \
                       cts=$(NATIVE_DIR)/4_cts.def route=$(NATIVE_DIR)/5_route.def

native-margins: $(NATIVE_FINAL).gds
	$(MAKE) --no-print-directory frozen-margins MEASURE_DEF=$(NATIVE_FINAL).def CENSUS_NETLIST=$(NATIVE_FINAL).v \
	  CENSUS_DIR=$(NATIVE_DIR)/census CENSUS_STAGES="$(NATIVE_CENSUS_STAGES)" $(KIT_ECO_RULES_ENV)

# HAND-OFF VIEWS
# The pin list must equal release 1.0's byte for byte.
native-handoff: $(NATIVE_HANDOFF_DIR)/bormio_cmp.lef $(BUILD_DIR)/handoff/bormio_cmp.lef
	cmp $(NATIVE_HANDOFF_DIR)/bormio_cmp_pins.csv $(HANDOFF_DIR)/bormio_cmp_pins.csv

$(NATIVE_HANDOFF_DIR)/bormio_cmp.lef: $(NATIVE_FINAL).gds flow/handoff.tcl flow/settings/handoff.mk $(SDC_FILES)
	$(call handoff_views,$(NATIVE_FINAL),$(NATIVE_HANDOFF_DIR),$(KIT_ECO_RULES_ENV))
