# RELEASE 1.2: SPARE CELLS IN THE BASE LAYERS
# Islands of spare gates, buffers, scan flops, diodes and ties go onto fill sites of the ECO layout,
# which keeps every other cell where it is. spare/islands.py finds the sites, chain neighbours and
# clock leaves, and the spare stage places, ties, stitches and routes what changed.
SPARE_DIR = $(BUILD_DIR)/spare
SPARE_ACTIVITY = spare/clock_activity.csv
SPARE_STAGE_INPUTS = spare/islands.py spare/spare.tcl $(SPARE_ACTIVITY) scripts/openroad_session.py $(KIT_ECO_DIR)/manifest.txt $(LAYOUT_INPUTS)

.PHONY: spare spare-plan spare-handoff

spare: $(SPARE_DIR)/3_final.gds

# PLAN
spare-plan: $(SPARE_DIR)/islands.tcl

$(SPARE_DIR)/plan.sha: $(KIT_ECO_DIR)/3_final.gds FORCE
	$(call stamp,$(KIT_ECO_DIR)/3_final.def $(SPARE_STAGE_INPUTS))

$(SPARE_DIR)/islands.tcl: $(SPARE_DIR)/plan.sha
	$(KIT_ECO_RULES_ENV) openroad -python -exit -no_splash -threads $(THREADS) spare/islands.py $(KIT_ECO_DIR)/3_final.def \
	  --activity $(SPARE_ACTIVITY) --edits $@ --table $(SPARE_DIR)/islands.csv --timing $(SPARE_DIR)/islands_timing.json \
	  > $(SPARE_DIR)/islands.log 2>&1 || \
	  { tail -5 $(SPARE_DIR)/islands.log; rm -f $@; exit 1; }
	grep -v '^\[' $(SPARE_DIR)/islands.log | tail -8

# PLACEMENT, TIES, CHAINS AND ROUTING
$(SPARE_DIR)/3_final.odb: $(SPARE_DIR)/islands.tcl
	SPARE_START=$(KIT_ECO_DIR)/3_final.odb SPARE_DIR=$(SPARE_DIR) SPARE_EDITS=$(SPARE_DIR)/islands.tcl \
	  $(call layout,spare/spare.tcl,$(SPARE_DIR)/3_final.log)

$(SPARE_DIR)/3_final.gds: $(SPARE_DIR)/3_final.odb flow/gds.py
	GDS_DEF=$(SPARE_DIR)/3_final.def GDS_OUT=$@ python3 flow/gds.py > $(SPARE_DIR)/3_final_gds.log 2>&1

# OWN SCRIPTS ON THE SPARE BASE
# The ECO layout's checks, on the spare base at the scaled rules. The floorplan check and the scan
# flush count the spare flops among the chains' flops.
SPARE_FINAL = $(SPARE_DIR)/3_final
SPARE_MEASURE_DIR = $(SPARE_DIR)/checks
SPARE_SCRIPTS = spare-frozen-except spare-banned spare-check-floorplan spare-scan-flush spare-clock-tree-report spare-dout-load \
                spare-xprop spare-equivalence spare-handoff

.PHONY: spare-checks spare-handoff $(SPARE_SCRIPTS)

spare-checks:
	status=0; for step in $(SPARE_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

spare-frozen-except: $(SPARE_DIR)/islands.tcl
	python3 spare/frozen_except.py $(SPARE_DIR)/islands.csv signoff/bormio_cmp_spare.toml --check

spare-banned: $(SPARE_FINAL).gds
	python3 eco/banned_count.py $(SPARE_FINAL).v --banned $(KIT_ECO_BANNED)

spare-check-floorplan: $(SPARE_FINAL).gds
	openroad -python -exit scripts/check_floorplan.py $(SPARE_FINAL).def \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --netlist $(SYNTH_DIR)/bormio_cmp.v

spare-scan-flush: $(SPARE_FINAL).gds
	$(MAKE) --no-print-directory scan-flush NETLIST=$(SPARE_FINAL).v

spare-clock-tree-report: $(SPARE_FINAL).gds
	mkdir -p $(SPARE_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree.py $(SPARE_FINAL).def \
	  --report $(SPARE_MEASURE_DIR)/clock_tree.rpt $(CLOCK_TREE_LIMITS)

spare-dout-load: $(SPARE_FINAL).gds
	mkdir -p $(SPARE_MEASURE_DIR)
	$(MEASURE) scripts/dout_load.py $(SPARE_FINAL).def --rc-rules $(KIT_ECO_RCX_MAX) --report $(SPARE_MEASURE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(filter-out --margin 12,$(DOUT_LIMITS)) --margin 0

spare-xprop: $(SPARE_FINAL).gds
	$(call simulate_xprop,$(SPARE_FINAL).v,$(XPROP_DIR)/spare)

spare-equivalence: $(SPARE_FINAL).gds
	$(MAKE) --no-print-directory equivalence NETLIST=$(SPARE_FINAL).v SCAN=1

# HAND-OFF VIEWS OF THE SPARE BASE
SPARE_HANDOFF_DIR = $(BUILD_DIR)/handoff_spare

# The pin list must equal release 1.0's byte for byte.
spare-handoff: $(SPARE_HANDOFF_DIR)/bormio_cmp.lef $(BUILD_DIR)/handoff/bormio_cmp.lef
	cmp $(SPARE_HANDOFF_DIR)/bormio_cmp_pins.csv $(HANDOFF_DIR)/bormio_cmp_pins.csv

$(SPARE_HANDOFF_DIR)/bormio_cmp.lef: $(SPARE_FINAL).gds flow/handoff.tcl flow/settings/handoff.mk $(SDC_FILES)
	$(call handoff_views,$(SPARE_FINAL),$(SPARE_HANDOFF_DIR),$(KIT_ECO_RULES_ENV))
