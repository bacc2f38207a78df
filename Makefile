THREADS ?= 8
BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export THREADS

SYNTH_DIR = $(BUILD_DIR)/synth
FLOW_DIR = $(BUILD_DIR)/flow
SDC_FILES = $(wildcard constraints/*.sdc)

include tools/tools.mk
include $(wildcard flow/settings/*.mk)
include eco/kit_setup.mk eco/kit_eco.mk
include native/native.mk fast/fast.mk fast/checks.mk
include fast/checks_function.mk tools/lockstep.mk
include metal/metal.mk
include tests/bench_revision.mk
include tests/bench_withdraw.mk

.PHONY: all synth floorplan place cts route eco gds handoff check-floorplan picture clean FORCE
.DELETE_ON_ERROR:

all: gds

# A stage is redone only when the content of its inputs changes. Each stamp holds the hashes of
# the stage's inputs and is rewritten only when they differ, so its date moves with the content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/bormio_cmp.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings/platform.mk $(SYNTH_STAMP_EXTRA))

$(SYNTH_DIR)/bormio_cmp.v: $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(call synthesize,$(SYNTH_DIR)/rtl.f,$(SDC_FUNC),$(SYNTH_DIR))

# SRAM VIEWS
# The layout reads the SRAM Liberty without its 0.04 ns pin slew limit, which stops repair at the slow corner.
$(BUILD_DIR)/views/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM LEF has no antenna figures, so nets into the macros could break the rule unseen. The layout reads
# a copy that gives each input pin a gate area, and antenna repair then protects them.
$(BUILD_DIR)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

LAYOUT_INPUTS = flow/read_design.tcl flow/keepouts.tcl flow/settings/platform.mk flow/settings/layout.mk $(SDC_FILES)

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(SYNTH_DIR)/bormio_cmp.v flow/floorplan.py flow/pins.py flow/floorplan.tcl flow/scan_replace.tcl \
                   flow/cut_rows.tcl flow/capture_place.tcl flow/pdn.tcl flow/settings/floorplan.mk $(LAYOUT_INPUTS)

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/bormio_cmp.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
	openroad -python -exit -threads $(THREADS) flow/floorplan.py $(SYNTH_DIR)/bormio_cmp.v $(FLOW_DIR) > $(FLOW_DIR)/2_floorplan_plan.log 2>&1
	SYNTH_NETLIST=$(SYNTH_DIR)/bormio_cmp.v FLOW_DIR=$(FLOW_DIR) $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

# PLACEMENT
place: $(FLOW_DIR)/3_place.odb

PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/settings/place.mk $(LAYOUT_INPUTS)

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	FLOW_DIR=$(FLOW_DIR) $(call layout,flow/place.tcl,$(FLOW_DIR)/3_place.log)

# CLOCK TREE
cts: $(FLOW_DIR)/4_cts.odb

CTS_INPUTS = $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/settings/cts.mk $(LAYOUT_INPUTS)

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha
	FLOW_DIR=$(FLOW_DIR) $(call layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

# ROUTING
route: $(FLOW_DIR)/5_route.odb

ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/settings/cts.mk flow/settings/route.mk $(LAYOUT_INPUTS)

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha
	FLOW_DIR=$(FLOW_DIR) $(call layout,flow/route.tcl,$(FLOW_DIR)/5_route.log)

# ROUTED ECO
# Slew, capacitance and setup are repaired once more on the routed layout, with the extraction
# rules that sign-off reads, and the touched nets are routed again.
eco: $(FLOW_DIR)/5_eco.odb

ECO_INPUTS = $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/settings/eco.mk flow/settings/route.mk $(LAYOUT_INPUTS)

$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.sha
	FLOW_DIR=$(FLOW_DIR) $(call layout,flow/eco.tcl,$(FLOW_DIR)/5_eco.log)

# FINAL VIEWS AND GDS
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_eco.odb flow/final.tcl
	FLOW_DIR=$(FLOW_DIR) $(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	GDS_DEF=$(FLOW_DIR)/6_final.def GDS_OUT=$@ python3 flow/gds.py > $(FLOW_DIR)/6_final_gds.log 2>&1

# HAND-OFF VIEWS
# GDS, netlist, DEF, abstract, pin list, constraints of both modes with their values resolved, and a
# timing model with its parasitics at each corner, every corner in a session of its own.
HANDOFF_DIR = $(BUILD_DIR)/handoff

handoff: $(HANDOFF_DIR)/bormio_cmp.lef

# $(call handoff_views,layout without extension,folder,environment)
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1).gds $(2)/bormio_cmp.gds
	cp $(1).v $(2)/bormio_cmp.v
	cp $(1).def $(2)/bormio_cmp.def
	for mode in func shift; do \
	  $(3) HANDOFF_MODE=$$mode HANDOFF_CORNER=slow HANDOFF_DIR=$(2) HANDOFF_DB=$(1).odb \
	    $(call layout,flow/handoff.tcl,$(2)/handoff_$$mode.log) || exit 1; \
	done
	sed '/^set_driving_cell/d' $(2)/bormio_cmp_func.sdc > $(2)/bormio_cmp_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(3) HANDOFF_MODE=model HANDOFF_CORNER=$$corner HANDOFF_DIR=$(2) HANDOFF_DB=$(1).odb \
	    $(call layout,flow/handoff.tcl,$(2)/handoff_$$corner.log) || exit 1; \
	done
	ls -l $(2)
endef

$(HANDOFF_DIR)/bormio_cmp.lef: $(FLOW_DIR)/6_final.gds flow/handoff.tcl flow/settings/handoff.mk $(SDC_FILES)
	$(call handoff_views,$(FLOW_DIR)/6_final,$(HANDOFF_DIR),)

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_DIR)/3_place.def \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --netlist $(SYNTH_DIR)/bormio_cmp.v

# The check must fail on a copy of the placement with every cell pushed into the west quarter of
# the die, a band packed far above the average while the channels stay empty, and on the kept
# floorplan whose macros break their clearances.
FLOORPLAN_NEGATIVE_DIR = $(BUILD_DIR)/floorplan_negative

check-floorplan-negative: $(FLOW_DIR)/3_place.odb
	mkdir -p $(FLOORPLAN_NEGATIVE_DIR)
	python3 tests/cases/packed_band.py $(FLOW_DIR)/3_place.def $(FLOORPLAN_NEGATIVE_DIR)/packed_band.def
	! openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_NEGATIVE_DIR)/packed_band.def \
	  --floorplan $(FLOW_DIR)/2_floorplan.def --netlist $(SYNTH_DIR)/bormio_cmp.v > $(FLOORPLAN_NEGATIVE_DIR)/packed_band.log 2>&1
	grep '^FAIL region density .* points above the average' $(FLOORPLAN_NEGATIVE_DIR)/packed_band.log
	! openroad -python -exit scripts/check_floorplan.py tests/cases/bad_floorplan.def \
	  --netlist tests/cases/bad_floorplan.v > $(FLOORPLAN_NEGATIVE_DIR)/bad_floorplan.log 2>&1
	grep '^FAIL' $(FLOORPLAN_NEGATIVE_DIR)/bad_floorplan.log

# PICTURE
PICTURE_STAGE ?= 3_place
PICTURE_RESOLUTION ?= 3
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_DIR)/$(PICTURE_STAGE).png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HIDDEN_LAYERS="li1 met1 met4 met5" openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The README's picture: the final layout at 5 um a pixel, with met2 and met3 shown.
runs/bormio_cmp_layout.png: $(FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory picture PICTURE_STAGE=6_final PICTURE_RESOLUTION=5
	cp $(FLOW_DIR)/6_final.png $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD_DIR)/views

FORCE:

# FLOW CHECK
# Negative slack, router markers, global-route overflow or an incomplete timing set-up fail unless
# signoff/pending lists them.
# The reset ports are bounded by set_max_delay in place of an input delay, and apb_paddr[1:0] are
# ignored by the bridge, so check_setup may name exactly these.
CHECK_SETUP_EXPECTED = rst_n presetn apb_paddr[0] apb_paddr[1]

check-flow: $(FLOW_DIR)/5_eco.odb
	$(call route_overflow,$(FLOW_DIR)/reports/5_eco_overflow.rpt,$(FLOW_DIR)/5_route.log $(FLOW_DIR)/5_eco.log)
	python3 scripts/check_flow.py $(FLOW_DIR)/reports --expected $(CHECK_SETUP_EXPECTED)

# The check must fail on the kept report with a negative setup slack.
check-flow-negative:
	! python3 scripts/check_flow.py tests/cases/check_flow_negative --pending /dev/null

# CLOCK TREE AND READ-DATA LOAD
MEASURE_DEF ?= $(FLOW_DIR)/6_final.def
MEASURE_DIR = $(BUILD_DIR)/clockcheck
MEASURE = openroad -python -exit -no_splash -threads 4

# Every clock pin is held to the SDC's set_max_transition of 0.5 ns. Latency and skew have no limit,
# so they are only reported.
CLOCK_TREE_LIMITS = --max-slew 0.5

clock-tree-report: $(MEASURE_DEF)
	$(MEASURE) scripts/clock_tree.py $(MEASURE_DEF) --report $(MEASURE_DIR)/clock_tree.rpt $(CLOCK_TREE_LIMITS)

# The SRAM Liberty limits each dout pin to 27.56 fF, and every net keeps a 12% capacitance margin in
# the frozen run. Capture flops within 90 um of their pins keep each net under 22 fF of wire.
DOUT_MACROS = u_strip_store_*.u_macro u_base_grid_*.u_macro u_sense_buf.u_sense_buffer_*.u_macro
DOUT_LIMITS = --expected-pins 768 --max-wire 22 --max-load 27.56 --margin 12

dout-load: $(MEASURE_DEF)
	$(MEASURE) scripts/dout_load.py $(MEASURE_DEF) --report $(MEASURE_DIR)/dout_load.rpt --macros $(patsubst %,'%',$(DOUT_MACROS)) $(DOUT_LIMITS)

# Each check must fail on a copy of the layout with one connection taken off, the pclk port from its
# root buffer and a dout pin from its capture flop.
NEGATIVE_DIR = $(MEASURE_DIR)/negative

clock-tree-report-negative: $(MEASURE_DEF)
	mkdir -p $(NEGATIVE_DIR)
	sed -E 's/^(    - pclk \( PIN pclk \)) [^+]*/\1 /' $(MEASURE_DEF) > $(NEGATIVE_DIR)/pclk_open.def
	grep -q '^    - pclk ( PIN pclk ) + USE CLOCK' $(NEGATIVE_DIR)/pclk_open.def
	! $(MEASURE) scripts/clock_tree.py $(NEGATIVE_DIR)/pclk_open.def --report $(NEGATIVE_DIR)/clock_tree.rpt \
	  --corners slow $(CLOCK_TREE_LIMITS) > $(NEGATIVE_DIR)/clock_tree.log 2>&1
	grep '^FAIL pclk has no sinks in func_slow$$' $(NEGATIVE_DIR)/clock_tree.rpt

dout-load-negative: $(MEASURE_DEF)
	mkdir -p $(NEGATIVE_DIR)
	sed 's/ ( u_strip_store_0.u_macro dout1\[5\] )//' $(MEASURE_DEF) > $(NEGATIVE_DIR)/dout_open.def
	! grep -q 'u_strip_store_0.u_macro dout1\[5\]' $(NEGATIVE_DIR)/dout_open.def
	! $(MEASURE) scripts/dout_load.py $(NEGATIVE_DIR)/dout_open.def --report $(NEGATIVE_DIR)/dout_load.rpt \
	  --macros $(patsubst %,'%',$(DOUT_MACROS)) $(DOUT_LIMITS) > $(NEGATIVE_DIR)/dout_load.log 2>&1
	grep '^FAIL u_strip_store_0.u_macro/dout1\[5\] has no net$$' $(NEGATIVE_DIR)/dout_load.rpt

# CLOCK TREE PATHS
# Tree cells by kind and level, the paths at ss with the delay of every level, and insertion and skew
# at every mode and corner beside the hand-off timing models.
CLOCK_TREE_PATHS_DIR = $(BUILD_DIR)/clocktree

clock-tree-paths: $(MEASURE_DEF)
	$(MEASURE) scripts/clock_tree_paths.py $(MEASURE_DEF) --report-dir $(CLOCK_TREE_PATHS_DIR) --handoff $(HANDOFF_DIR)

# The report must fail on a copy of the layout with the pclk port taken off its root buffer.
clock-tree-paths-negative: $(MEASURE_DEF)
	mkdir -p $(CLOCK_TREE_PATHS_DIR)/negative
	sed -E 's/^(    - pclk \( PIN pclk \)) [^+]*/\1 /' $(MEASURE_DEF) > $(CLOCK_TREE_PATHS_DIR)/negative/pclk_open.def
	grep -q '^    - pclk ( PIN pclk ) + USE CLOCK' $(CLOCK_TREE_PATHS_DIR)/negative/pclk_open.def
	! $(MEASURE) scripts/clock_tree_paths.py $(CLOCK_TREE_PATHS_DIR)/negative/pclk_open.def \
	  --report-dir $(CLOCK_TREE_PATHS_DIR)/negative --corners slow > $(CLOCK_TREE_PATHS_DIR)/negative/clock_tree_paths.log 2>&1
	grep '^FAIL pclk reaches no sink$$' $(CLOCK_TREE_PATHS_DIR)/negative/cells.rpt

.PHONY: clock-tree-paths clock-tree-paths-negative

# ECO CENSUS OF THE FROZEN LAYOUT
# Each scene is timed in a session of its own on its own extraction, and the report joins them. A scene
# that fails still leaves its record, so the report names what failed, and a crash leaves none, which
# fails the report.
CENSUS_DIR = $(BUILD_DIR)/census
CENSUS_SCENES = func_slow func_typical func_fast shift_fast
CENSUS_NETLIST ?= $(FLOW_DIR)/6_final.v
CENSUS_STAGES = synth=$(SYNTH_DIR)/bormio_cmp.v place=$(FLOW_DIR)/3_place.def cts=$(FLOW_DIR)/4_cts.def \
                route=$(FLOW_DIR)/5_route.def

frozen-margins: $(CENSUS_SCENES:%=$(CENSUS_DIR)/%.json)
	$(MEASURE) scripts/frozen_margins.py report --out $(CENSUS_DIR) --report $(CENSUS_DIR)/frozen_margins.rpt \
	  --def-file $(MEASURE_DEF)

$(CENSUS_DIR)/%.json: $(MEASURE_DEF) scripts/frozen_margins.py
	@mkdir -p $(CENSUS_DIR)
	rm -f $@
	-$(MEASURE) scripts/frozen_margins.py measure $(MEASURE_DEF) --scene $* --out $(CENSUS_DIR) \
	  --stages $(CENSUS_STAGES) --netlist $(CENSUS_NETLIST) > $(CENSUS_DIR)/$*.log 2>&1

# The census must fail on a copy of the layout whose clk port drives nothing.
CENSUS_NEGATIVE_DIR = $(CENSUS_DIR)/negative

frozen-margins-negative: $(MEASURE_DEF)
	mkdir -p $(CENSUS_NEGATIVE_DIR)
	sed -E 's/^(    - clk \( PIN clk \)) [^+]*/\1 /' $(MEASURE_DEF) > $(CENSUS_NEGATIVE_DIR)/clk_open.def
	grep -q '^    - clk ( PIN clk ) + USE CLOCK' $(CENSUS_NEGATIVE_DIR)/clk_open.def
	! $(MEASURE) scripts/frozen_margins.py measure $(CENSUS_NEGATIVE_DIR)/clk_open.def --scene func_slow \
	  --sections banned --out $(CENSUS_NEGATIVE_DIR) > $(CENSUS_NEGATIVE_DIR)/census.log 2>&1
	grep '^FAIL clock port clk reaches no register$$' $(CENSUS_NEGATIVE_DIR)/func_slow.rpt

.PHONY: frozen-margins frozen-margins-negative

# EQUIVALENCE
NETLIST ?= $(SYNTH_DIR)/bormio_cmp.v
SCAN ?= 0
STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_DIR ?= $(BUILD_DIR)/eqv/$(notdir $(basename $(NETLIST)))

equivalence: $(NETLIST)
	$(call prove_equivalence,$(NETLIST),$(EQUIVALENCE_DIR),$(SCAN),$(STAGES))

equivalence-routed: $(FLOW_DIR)/6_final.gds
	$(MAKE) equivalence NETLIST=$(FLOW_DIR)/6_final.v SCAN=1

# FOUR-STATE RESET SIMULATION
XPROP_DIR = $(BUILD_DIR)/xsim
XPROP_BUG_DIR = $(XPROP_DIR)/bug

xprop:
	$(call simulate_xprop,$(RTL_FILES),$(XPROP_DIR)/rtl)

# The bench must catch the deliberate fault kept in tests/xprop.
xprop-bug:
	rm -rf $(XPROP_BUG_DIR)
	mkdir -p $(XPROP_BUG_DIR)/rtl
	cp $(RTL_FILES) $(XPROP_BUG_DIR)/rtl/
	patch -s -d $(XPROP_BUG_DIR) -p1 < tests/xprop/pslverr_reset_removed.patch
	$(call expect_xprop_failure,$(addprefix $(XPROP_BUG_DIR)/rtl/,$(notdir $(RTL_FILES))),$(XPROP_BUG_DIR),apb_pslverr)

# SCAN SHIFT SIMULATION
SCAN_DIR = $(BUILD_DIR)/scanflush
SCAN_BUG_DIR = $(SCAN_DIR)/bug

scan-flush: NETLIST = $(FLOW_DIR)/6_final.v
scan-flush:
	$(call simulate_scan,$(NETLIST),$(SCAN_DIR)/$(notdir $(basename $(NETLIST))))

# The bench must catch chain 0 made inverting, by a lockup latch that drives the chain from its
# complement output. Its length is unchanged, so only the data compare can find it.
scan-flush-bug: NETLIST = $(FLOW_DIR)/6_final.v
scan-flush-bug:
	rm -rf $(SCAN_BUG_DIR)
	mkdir -p $(SCAN_BUG_DIR)
	sed -f tests/scan/lockup_inverted.sed $(NETLIST) > $(SCAN_BUG_DIR)/broken.v
	$(call expect_scan_failure,$(SCAN_BUG_DIR)/broken.v,$(SCAN_BUG_DIR),0)
	grep -q '^chain 0: .*, inverting$$' $(SCAN_BUG_DIR)/chains.log

# SIGN-OFF
SIGNOFF_CONFIG = signoff/bormio_cmp.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/function

# The metal revision's design file, whose RTL and bench have the frame event. Its configuration names
# the scaled rules of each corner, which must exist even for the function checks.
signoff-function-metal: $(KIT_ECO_DIR)/manifest.txt
	signoff run signoff/bormio_cmp_metal.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/function_metal

# The grade's design file, with the same set-up as the metal revision's.
signoff-function-fast: $(KIT_ECO_DIR)/manifest.txt
	signoff run signoff/bormio_cmp_fast.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/function_fast

# The three design files' function checks side by side, four cores each.
signoff-functions: $(KIT_ECO_DIR)/manifest.txt
	$(MAKE) --no-print-directory -j 3 signoff-function signoff-function-metal signoff-function-fast SIGNOFF_CORES=4

signoff-early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/early

# The whole sign-off: the command on the five configurations, the frozen block, the kit-update
# ECO, the native build of the updated kit, the metal revision and the 111 MHz grade, then the
# project's own scripts on each layout. Every step runs, and the target fails if any of them
# failed. SIGNOFF_LAYOUTS can narrow it to some layouts.
SIGNOFF_SCRIPTS = check-floorplan scan-flush clock-tree-report dout-load xprop
SIGNOFF_ECO_CONFIG = signoff/bormio_cmp_eco.toml
SIGNOFF_ECO_SCRIPTS = kit-rcx-check kit-rcx-check-negative kit-eco-banned-negative kit-eco-checks
SIGNOFF_NATIVE_CONFIG = signoff/bormio_cmp_native.toml
SIGNOFF_NATIVE_SCRIPTS = native-banned-negative native-handoff native-checks
SIGNOFF_METAL_CONFIG = signoff/bormio_cmp_metal.toml
SIGNOFF_METAL_SCRIPTS = bench-revision-negative bench-withdraw-negative metal-banned-negative metal-checks
SIGNOFF_FAST_CONFIG = signoff/bormio_cmp_fast.toml
SIGNOFF_FAST_SCRIPTS = fast-negatives fast-checks
SIGNOFF_LAYOUTS ?= frozen eco native metal fast

signoff: $(FLOW_DIR)/6_final.gds $(if $(filter eco,$(SIGNOFF_LAYOUTS)),$(KIT_ECO_DIR)/3_final.gds) \
         $(if $(filter native,$(SIGNOFF_LAYOUTS)),$(NATIVE_DIR)/6_final.gds) \
         $(if $(filter metal,$(SIGNOFF_LAYOUTS)),metal $(KIT_ECO_DIR)/manifest.txt) \
         $(if $(filter fast,$(SIGNOFF_LAYOUTS)),$(FAST_DIR)/6_final.gds)
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def signoff/bormio_cmp.power.toml
	status=0; \
	if [ -n "$(filter frozen,$(SIGNOFF_LAYOUTS))" ]; then \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full || status=1; \
	  for step in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	fi; \
	if [ -n "$(filter eco,$(SIGNOFF_LAYOUTS))" ]; then \
	  signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/eco || status=1; \
	  for step in $(SIGNOFF_ECO_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	fi; \
	if [ -n "$(filter native,$(SIGNOFF_LAYOUTS))" ]; then \
	  signoff run $(SIGNOFF_NATIVE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/native || status=1; \
	  for step in $(SIGNOFF_NATIVE_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	fi; \
	if [ -n "$(filter metal,$(SIGNOFF_LAYOUTS))" ]; then \
	  signoff run $(SIGNOFF_METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/metal || status=1; \
	  for step in $(SIGNOFF_METAL_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	fi; \
	if [ -n "$(filter fast,$(SIGNOFF_LAYOUTS))" ]; then \
	  signoff run $(SIGNOFF_FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/fast || status=1; \
	  for step in $(SIGNOFF_FAST_SCRIPTS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	fi; \
	exit $$status

# MODEL
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: check-floorplan-negative check-flow check-flow-negative clock-tree-report dout-load clock-tree-report-negative dout-load-negative equivalence equivalence-routed xprop xprop-bug scan-flush scan-flush-bug signoff-function signoff-function-metal signoff-function-fast signoff-functions signoff-early signoff model-test ci
