# KIT-UPDATE ECO
# The late kit update is taken on the signed-off frozen layout. eco/plan.py decides what replaces
# each banned instance and writes an edit list, which the replace stage applies to the frozen
# database. Repair rounds at the scaled extraction follow, then the final views and the GDS.
include eco/settings.mk

KIT_ECO_STAGE_INPUTS = $(KIT_ECO_DIR)/manifest.txt eco/settings.mk $(LAYOUT_INPUTS)

.PHONY: kit-eco kit-eco-plan kit-eco-replace kit-eco-clock kit-eco-balance kit-eco-repair

kit-eco: $(KIT_ECO_DIR)/3_final.gds

# PLAN
kit-eco-plan: $(KIT_ECO_DIR)/1_plan.tcl

$(KIT_ECO_DIR)/plan.sha: $(FLOW_DIR)/6_final.odb $(KIT_ECO_DIR)/manifest.txt FORCE
	$(call stamp,$(FLOW_DIR)/6_final.def eco/plan.py scripts/openroad_session.py $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/1_plan.tcl: $(KIT_ECO_DIR)/plan.sha
	openroad -python -exit -no_splash -threads $(THREADS) eco/plan.py $(FLOW_DIR)/6_final.def --banned $(KIT_ECO_BANNED) \
	  --rules $(KIT_ECO_RCX_MAX) --edits $@ --table $(KIT_ECO_DIR)/1_plan.csv > $(KIT_ECO_DIR)/1_plan.log 2>&1 || \
	  { tail -5 $(KIT_ECO_DIR)/1_plan.log; rm -f $@; exit 1; }
	grep -v '^\[' $(KIT_ECO_DIR)/1_plan.log | tail -20

# REPLACEMENT OF THE BANNED INSTANCES
kit-eco-replace: $(KIT_ECO_DIR)/1_replace.odb

$(KIT_ECO_DIR)/replace.sha: $(KIT_ECO_DIR)/1_plan.tcl FORCE
	$(call stamp,$(FLOW_DIR)/6_final.odb $(KIT_ECO_DIR)/1_plan.tcl eco/replace.tcl $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/1_replace.odb: $(KIT_ECO_DIR)/replace.sha
	ECO_START=$(FLOW_DIR)/6_final.odb KIT_ECO_STAGE=1_replace KIT_ECO_EDITS=$(KIT_ECO_DIR)/1_plan.tcl \
	  $(call layout,eco/replace.tcl,$(KIT_ECO_DIR)/1_replace.log)

# CLOCK SLEW
# Clock nets that the swaps left over their slew aims get a repeater on the trunk or a copy of
# their driver. A second pass takes the nets that the first one left over, and a third the nets of
# the balance below.
kit-eco-clock: $(KIT_ECO_DIR)/1_clock2.odb

$(KIT_ECO_DIR)/1_clock1.sha: $(KIT_ECO_DIR)/1_replace.odb FORCE
	$(call stamp,$(KIT_ECO_DIR)/1_replace.odb eco/plan.py eco/replace.tcl $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/1_clock2.sha: $(KIT_ECO_DIR)/1_clock1.odb FORCE
	$(call stamp,$(KIT_ECO_DIR)/1_clock1.odb eco/plan.py eco/replace.tcl $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/1_clock3.sha: $(KIT_ECO_DIR)/1_balance.odb FORCE
	$(call stamp,$(KIT_ECO_DIR)/1_balance.odb eco/plan.py eco/replace.tcl $(KIT_ECO_STAGE_INPUTS))

KIT_ECO_CLOCK_START_1 = 1_replace
KIT_ECO_CLOCK_START_2 = 1_clock1
KIT_ECO_CLOCK_START_3 = 1_balance

$(KIT_ECO_DIR)/1_clock%.odb: $(KIT_ECO_DIR)/1_clock%.sha
	openroad -python -exit -no_splash -threads $(THREADS) eco/plan.py $(KIT_ECO_DIR)/$(KIT_ECO_CLOCK_START_$*).def --clock-slew --prefix eco_pass$* \
	  --banned $(KIT_ECO_BANNED) --rules $(KIT_ECO_RCX_MAX) --edits $(KIT_ECO_DIR)/1_clock$*_plan.tcl \
	  --table $(KIT_ECO_DIR)/1_clock$*_plan.csv > $(KIT_ECO_DIR)/1_clock$*_plan.log 2>&1 || { tail -5 $(KIT_ECO_DIR)/1_clock$*_plan.log; exit 1; }
	grep -v '^\[' $(KIT_ECO_DIR)/1_clock$*_plan.log | tail -40
	ECO_START=$(KIT_ECO_DIR)/$(KIT_ECO_CLOCK_START_$*).odb KIT_ECO_STAGE=1_clock$* KIT_ECO_EDITS=$(KIT_ECO_DIR)/1_clock$*_plan.tcl \
	  $(call layout,eco/replace.tcl,$(KIT_ECO_DIR)/1_clock$*.log)

.PRECIOUS: $(KIT_ECO_DIR)/1_clock%.odb $(KIT_ECO_DIR)/1_clock%.sha

# BRANCH BALANCE
# The frozen layout's clock arrivals at the scaled extraction are the reference, and each branch
# that the tree work left early is padded back to the tree's common shift.
kit-eco-balance: $(KIT_ECO_DIR)/1_balance.odb

$(KIT_ECO_DIR)/frozen_arrivals.json: $(KIT_ECO_DIR)/plan.sha
	openroad -python -exit -no_splash -threads $(THREADS) eco/plan.py $(FLOW_DIR)/6_final.def --arrivals $@ \
	  --banned $(KIT_ECO_BANNED) --rules $(KIT_ECO_RCX_MAX) --edits $(KIT_ECO_DIR)/frozen_arrivals.tcl \
	  --table $(KIT_ECO_DIR)/frozen_arrivals.csv > $(KIT_ECO_DIR)/frozen_arrivals.log 2>&1 || { tail -5 $(KIT_ECO_DIR)/frozen_arrivals.log; rm -f $@; exit 1; }

$(KIT_ECO_DIR)/balance.sha: $(KIT_ECO_DIR)/1_clock2.odb $(KIT_ECO_DIR)/frozen_arrivals.json FORCE
	$(call stamp,$(KIT_ECO_DIR)/1_clock2.odb $(KIT_ECO_DIR)/frozen_arrivals.json eco/plan.py eco/replace.tcl $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/1_balance.odb: $(KIT_ECO_DIR)/balance.sha
	openroad -python -exit -no_splash -threads $(THREADS) eco/plan.py $(KIT_ECO_DIR)/1_clock2.def --balance $(KIT_ECO_DIR)/frozen_arrivals.json \
	  --prefix eco_balance --banned $(KIT_ECO_BANNED) --rules $(KIT_ECO_RCX_MAX) --edits $(KIT_ECO_DIR)/1_balance_plan.tcl \
	  --table $(KIT_ECO_DIR)/1_balance_plan.csv > $(KIT_ECO_DIR)/1_balance_plan.log 2>&1 || { tail -5 $(KIT_ECO_DIR)/1_balance_plan.log; exit 1; }
	grep -v '^\[' $(KIT_ECO_DIR)/1_balance_plan.log | tail -5
	ECO_START=$(KIT_ECO_DIR)/1_clock2.odb KIT_ECO_STAGE=1_balance KIT_ECO_EDITS=$(KIT_ECO_DIR)/1_balance_plan.tcl \
	  $(call layout,eco/replace.tcl,$(KIT_ECO_DIR)/1_balance.log)

# REPAIR AT THE NEW CAPACITANCE
kit-eco-repair: $(KIT_ECO_DIR)/2_repair.odb

$(KIT_ECO_DIR)/repair.sha: $(KIT_ECO_DIR)/1_clock3.odb FORCE
	$(call stamp,$(KIT_ECO_DIR)/1_clock3.odb eco/repair.tcl $(KIT_ECO_STAGE_INPUTS))

$(KIT_ECO_DIR)/2_repair.odb: $(KIT_ECO_DIR)/repair.sha
	$(call layout,eco/repair.tcl,$(KIT_ECO_DIR)/2_repair.log)

# FINAL VIEWS AND GDS
$(KIT_ECO_DIR)/3_final.odb: $(KIT_ECO_DIR)/2_repair.odb eco/final.tcl
	$(call layout,eco/final.tcl,$(KIT_ECO_DIR)/3_final.log)

$(KIT_ECO_DIR)/3_final.gds: $(KIT_ECO_DIR)/3_final.odb flow/gds.py
	GDS_DEF=$(KIT_ECO_DIR)/3_final.def GDS_OUT=$@ python3 flow/gds.py > $(KIT_ECO_DIR)/3_final_gds.log 2>&1

# OWN SCRIPTS ON THE ECO LAYOUT
# The same checks as on the frozen layout, on the ECO's final netlist and layout, and with the
# scaled rules wherever they extract. The read-data load needs no margin there, since the scaled
# rules already carry the added capacitance.
KIT_ECO_FINAL = $(KIT_ECO_DIR)/3_final
KIT_ECO_MEASURE_DIR = $(KIT_ECO_DIR)/checks
KIT_ECO_SCRIPTS = kit-eco-banned kit-eco-check-floorplan kit-eco-scan-flush kit-eco-clock-tree-report \
                  kit-eco-dout-load kit-eco-xprop kit-eco-equivalence
KIT_ECO_RULES_ENV = RCX_RULES_MAX=$(KIT_ECO_RCX_MAX) RCX_RULES_NOM=$(KIT_ECO_RCX_NOM) RCX_RULES_MIN=$(KIT_ECO_RCX_MIN)

.PHONY: kit-eco-checks kit-eco-banned-negative $(KIT_ECO_SCRIPTS)

kit-eco-checks:
	status=0; for step in $(KIT_ECO_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

kit-eco-banned: $(KIT_ECO_FINAL).gds
	python3 eco/banned_count.py $(KIT_ECO_FINAL).v --banned $(KIT_ECO_BANNED)

# The count must fail on the frozen netlist, which holds every banned kind.
kit-eco-banned-negative: $(FLOW_DIR)/6_final.gds $(KIT_ECO_DIR)/manifest.txt
	mkdir -p $(KIT_ECO_MEASURE_DIR)
	! python3 eco/banned_count.py $(FLOW_DIR)/6_final.v --banned $(KIT_ECO_BANNED) > $(KIT_ECO_MEASURE_DIR)/banned_frozen.log
	grep '^FAIL [1-9][0-9]* banned instances$$' $(KIT_ECO_MEASURE_DIR)/banned_frozen.log

kit-eco-check-floorplan: $(KIT_ECO_FINAL).gds
	openroad -python -exit scripts/check_floorplan.py $(KIT_ECO_FINAL).def \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --netlist $(SYNTH_DIR)/bormio_cmp.v

kit-eco-scan-flush: $(KIT_ECO_FINAL).gds
	$(MAKE) --no-print-directory scan-flush NETLIST=$(KIT_ECO_FINAL).v

kit-eco-clock-tree-report: $(KIT_ECO_FINAL).gds
	mkdir -p $(KIT_ECO_MEASURE_DIR)
	$(KIT_ECO_RULES_ENV) $(MEASURE) scripts/clock_tree.py $(KIT_ECO_FINAL).def \
	  --report $(KIT_ECO_MEASURE_DIR)/clock_tree.rpt $(CLOCK_TREE_LIMITS)

kit-eco-dout-load: $(KIT_ECO_FINAL).gds
	mkdir -p $(KIT_ECO_MEASURE_DIR)
	$(MEASURE) scripts/dout_load.py $(KIT_ECO_FINAL).def --rc-rules $(KIT_ECO_RCX_MAX) --report $(KIT_ECO_MEASURE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(filter-out --margin 12,$(DOUT_LIMITS)) --margin 0

kit-eco-xprop: $(KIT_ECO_FINAL).gds
	$(call simulate_xprop,$(KIT_ECO_FINAL).v,$(XPROP_DIR)/kit_eco)

kit-eco-equivalence: $(KIT_ECO_FINAL).gds
	$(MAKE) --no-print-directory equivalence NETLIST=$(KIT_ECO_FINAL).v SCAN=1

# MARGINS AND CLOCK TREE OF THE ECO LAYOUT
# The frozen layout's census and clock-tree paths again, on the ECO layout at the scaled rules.
.PHONY: kit-eco-margins kit-eco-clock-tree-paths

kit-eco-margins: $(KIT_ECO_FINAL).gds
	$(MAKE) --no-print-directory frozen-margins MEASURE_DEF=$(KIT_ECO_FINAL).def CENSUS_NETLIST=$(KIT_ECO_FINAL).v \
	  CENSUS_DIR=$(KIT_ECO_DIR)/census $(KIT_ECO_RULES_ENV)

kit-eco-clock-tree-paths: $(KIT_ECO_FINAL).gds
	$(MAKE) --no-print-directory clock-tree-paths MEASURE_DEF=$(KIT_ECO_FINAL).def \
	  CLOCK_TREE_PATHS_DIR=$(KIT_ECO_DIR)/clocktree HANDOFF_DIR=$(KIT_ECO_HANDOFF_DIR) $(KIT_ECO_RULES_ENV)

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The same views as the frozen block's, with parasitics and timing models from the scaled rules.
KIT_ECO_HANDOFF_DIR = $(BUILD_DIR)/handoff_kit_eco

.PHONY: kit-eco-handoff

kit-eco-handoff: $(KIT_ECO_HANDOFF_DIR)/bormio_cmp.lef

$(KIT_ECO_HANDOFF_DIR)/bormio_cmp.lef: $(KIT_ECO_FINAL).gds flow/handoff.tcl flow/settings/handoff.mk $(SDC_FILES)
	$(call handoff_views,$(KIT_ECO_FINAL),$(KIT_ECO_HANDOFF_DIR),$(KIT_ECO_RULES_ENV))
