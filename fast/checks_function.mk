# RELEASE 1.3: FUNCTION CHECKS OF THE GRADE
# The grade may change only the display datapath and the re-encoder, behind CMP_FAST_GRADE. These
# checks hold the rest of the block to the metal revision.
FAST_FUNCTION_DIR = $(BUILD_DIR)/fast_function

# $(call json_files,design file) and the like
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
json_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["defines"]))')
json_bench_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["defines"]))')

.PHONY: fast-preprocess fast-preprocess-negative fast-lockstep fast-lockstep-negative

# PREPROCESSING
# The fetcher, AXI master, registers, APB bridge, sense buffer, wrappers and top must preprocess to
# the same text under both design files' defines.
fast-preprocess:
	python3 scripts/preprocess_check.py --reference design_metal.json --candidate design_fast.json

# The check must fail on a copy of rtl/ whose fetcher takes another burst budget under CMP_FAST_GRADE,
# and name the fetcher alone.
PREPROCESS_NEGATIVE_DIR = $(FAST_FUNCTION_DIR)/preprocess_negative

fast-preprocess-negative:
	rm -rf $(PREPROCESS_NEGATIVE_DIR)
	mkdir -p $(PREPROCESS_NEGATIVE_DIR)
	cp -r rtl $(PREPROCESS_NEGATIVE_DIR)/rtl
	sed -i -f tests/cases/preprocess_fetch_budget.sed $(PREPROCESS_NEGATIVE_DIR)/rtl/cmp_strip_fetch.sv
	grep -q '^`ifdef CMP_FAST_GRADE' $(PREPROCESS_NEGATIVE_DIR)/rtl/cmp_strip_fetch.sv
	! python3 scripts/preprocess_check.py --reference design_metal.json --candidate design_fast.json \
	  --rtl-dir $(PREPROCESS_NEGATIVE_DIR)/rtl > $(PREPROCESS_NEGATIVE_DIR)/preprocess.log 2>&1
	grep '^DIFFERENT rtl/cmp_strip_fetch.sv' $(PREPROCESS_NEGATIVE_DIR)/preprocess.log
	test "$$(grep -c '^DIFFERENT' $(PREPROCESS_NEGATIVE_DIR)/preprocess.log)" = 1
	grep -q '^PREPROCESS FAIL$$' $(PREPROCESS_NEGATIVE_DIR)/preprocess.log

# LOCKSTEP SIMULATION
# Both design files' RTL run the same stimulus, each built with its own defines, at the same clock
# periods. The comparer's rules are at the head of scripts/lockstep_compare.py.
LOCKSTEP_DIR = $(FAST_FUNCTION_DIR)/lockstep
LOCKSTEP_TOP = bormio_cmp_lockstep_tb
LOCKSTEP_BENCH = tests/lockstep/bormio_cmp_lockstep_tb.sv
LOCKSTEP_INPUTS = $(RTL_FILES) $(wildcard tb/models/*.v) $(LOCKSTEP_BENCH) design_metal.json design_fast.json \
                  fast/checks_function.mk tools/lockstep.mk
LOCKSTEP_METAL_DEFINES = $(call json_defines,design_metal.json)
LOCKSTEP_FAST_DEFINES = $(call json_defines,design_fast.json)

# $(call lockstep_run,design file,design files,folder)
define lockstep_run
	rm -f $(3)/cycles.log $(3)/axi.log
	$(call lockstep_simulate,$(2),$(call json_defines,$(1)),$(LOCKSTEP_BENCH),$(call json_bench_defines,$(1)),$(LOCKSTEP_TOP),+cycle_log=$(3)/cycles.log +axi_log=$(3)/axi.log,$(3))
	grep '^lockstep run:' $(3)/simulation.log
endef

# $(call lockstep_compare,metal folder,fast folder,log)
lockstep_compare = python3 scripts/lockstep_compare.py $(1)/cycles.log $(1)/axi.log $(2)/cycles.log $(2)/axi.log \
  --defines-a "$(LOCKSTEP_METAL_DEFINES)" --defines-b "$(LOCKSTEP_FAST_DEFINES)" > $(3) 2>&1

$(LOCKSTEP_DIR)/metal/cycles.log: $(LOCKSTEP_INPUTS)
	$(call lockstep_run,design_metal.json,$(call json_files,design_metal.json),$(@D))

$(LOCKSTEP_DIR)/fast/cycles.log: $(LOCKSTEP_INPUTS)
	$(call lockstep_run,design_fast.json,$(call json_files,design_fast.json),$(@D))

fast-lockstep: $(LOCKSTEP_DIR)/metal/cycles.log $(LOCKSTEP_DIR)/fast/cycles.log
	$(call lockstep_compare,$(LOCKSTEP_DIR)/metal,$(LOCKSTEP_DIR)/fast,$(LOCKSTEP_DIR)/compare.log) \
	  || { cat $(LOCKSTEP_DIR)/compare.log; exit 1; }
	cat $(LOCKSTEP_DIR)/compare.log

# The comparison must fail when the fast side's fetcher raises each load's first request one edge
# late, which shifts the whole fetch schedule.
LOCKSTEP_SHIFTED_DIR = $(LOCKSTEP_DIR)/shifted

$(LOCKSTEP_SHIFTED_DIR)/cycles.log: $(LOCKSTEP_INPUTS) tests/cases/lockstep_fetch_late.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < tests/cases/lockstep_fetch_late.patch
	$(call lockstep_run,design_fast.json,$(patsubst rtl/%,$(@D)/rtl/%,$(call json_files,design_fast.json)),$(@D))

fast-lockstep-negative: $(LOCKSTEP_DIR)/metal/cycles.log $(LOCKSTEP_SHIFTED_DIR)/cycles.log
	! $(call lockstep_compare,$(LOCKSTEP_DIR)/metal,$(LOCKSTEP_SHIFTED_DIR),$(LOCKSTEP_SHIFTED_DIR)/compare.log)
	grep -m 5 '^MISMATCH' $(LOCKSTEP_SHIFTED_DIR)/compare.log
	grep -q '^LOCKSTEP FAIL$$' $(LOCKSTEP_SHIFTED_DIR)/compare.log
	! grep -q '^ERROR' $(LOCKSTEP_SHIFTED_DIR)/compare.log
