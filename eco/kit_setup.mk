# LATE KIT UPDATE
# The kit's delay and drive-16 cells are banned and its wire capacitance raised. The derived rules,
# layer RC and cell lists are written from the installed kit, never kept in the repository.
export KIT_ECO_DIR = $(BUILD_DIR)/kit_eco
export KIT_ECO_RCX_MIN = $(KIT_ECO_DIR)/rules.openrcx.sky130A.min.kit_eco.calibre
export KIT_ECO_RCX_NOM = $(KIT_ECO_DIR)/rules.openrcx.sky130A.nom.kit_eco.calibre
export KIT_ECO_RCX_MAX = $(KIT_ECO_DIR)/rules.openrcx.sky130A.max.kit_eco.calibre
export KIT_ECO_PATTERN_RULES = $(KIT_ECO_DIR)/rcx_patterns.kit_eco.rules
export KIT_ECO_SETRC = $(KIT_ECO_DIR)/setRC.kit_eco.tcl
export KIT_ECO_BANNED = $(KIT_ECO_DIR)/banned_cells.txt
# The dont-use cells are one name a line, a Tcl list as it stands and read by Python line by line.
# dont_use.tcl sets the same names in the Tcl variable KIT_ECO_DONT_USE.
export KIT_ECO_DONT_USE = $(KIT_ECO_DIR)/dont_use.txt

KIT_SETUP_OUTPUTS = $(KIT_ECO_RCX_MIN) $(KIT_ECO_RCX_NOM) $(KIT_ECO_RCX_MAX) $(KIT_ECO_PATTERN_RULES) $(KIT_ECO_SETRC) \
                    $(KIT_ECO_BANNED) $(KIT_ECO_DONT_USE) $(KIT_ECO_DIR)/dont_use.tcl $(KIT_ECO_DIR)/manifest.txt
KIT_SETUP_INPUTS = eco/kit_setup.py $(LIB_TYPICAL) $(LIB_SLOW) $(LIB_FAST) $(TECH_LEF) \
                   $(RCX_RULES_MIN) $(RCX_RULES_NOM) $(RCX_RULES_MAX) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl

kit-setup: $(KIT_ECO_DIR)/manifest.txt

$(KIT_ECO_DIR)/kit_setup.sha: FORCE
	$(call stamp,$(KIT_SETUP_INPUTS))

$(KIT_SETUP_OUTPUTS) &: $(KIT_ECO_DIR)/kit_setup.sha
	python3 eco/kit_setup.py $(KIT_ECO_DIR) > $(KIT_ECO_DIR)/kit_setup.log 2>&1; status=$$?; cat $(KIT_ECO_DIR)/kit_setup.log; exit $$status

# EXTRACTION CHECK
# Three nets a layer are extracted with the kit's rules and the scaled ones of the same corner.
KIT_RCX_DEF ?= $(FLOW_DIR)/6_final.def
KIT_RCX_CHECK = openroad -python -exit -no_splash -threads 4 eco/rcx_scale_check.py $(KIT_RCX_DEF)
KIT_RCX_CHECKS = kit-rcx-check-min kit-rcx-check-nom kit-rcx-check-max

kit-rcx-check-min: KIT_RCX_RULES = $(RCX_RULES_MIN) $(KIT_ECO_RCX_MIN)
kit-rcx-check-nom: KIT_RCX_RULES = $(RCX_RULES_NOM) $(KIT_ECO_RCX_NOM)
kit-rcx-check-max: KIT_RCX_RULES = $(RCX_RULES_MAX) $(KIT_ECO_RCX_MAX)

kit-rcx-check: $(KIT_RCX_CHECKS)

$(KIT_RCX_CHECKS): kit-rcx-check-%: $(KIT_ECO_DIR)/manifest.txt $(KIT_RCX_DEF)
	$(KIT_RCX_CHECK) --corner $* --original $(word 1,$(KIT_RCX_RULES)) --scaled $(word 2,$(KIT_RCX_RULES)) \
	  --report $(KIT_ECO_DIR)/rcx_check_$*.rpt > $(KIT_ECO_DIR)/rcx_check_$*.log 2>&1 || { tail -20 $(KIT_ECO_DIR)/rcx_check_$*.rpt; exit 1; }
	sed -n '/^layer  nets/,$$p' $(KIT_ECO_DIR)/rcx_check_$*.rpt

# The check must fail on an unscaled copy of the kit's maximum rules, every layer at a ratio of 1.
KIT_RCX_NEGATIVE_DIR = $(KIT_ECO_DIR)/negative
KIT_RCX_UNSCALED = $(KIT_RCX_NEGATIVE_DIR)/rules.openrcx.sky130A.max.unscaled.calibre

kit-rcx-check-negative: $(KIT_RCX_DEF)
	mkdir -p $(KIT_RCX_NEGATIVE_DIR)
	cp $(RCX_RULES_MAX) $(KIT_RCX_UNSCALED)
	! $(KIT_RCX_CHECK) --corner max --original $(RCX_RULES_MAX) --scaled $(KIT_RCX_UNSCALED) \
	  --report $(KIT_RCX_NEGATIVE_DIR)/rcx_check_max.rpt > $(KIT_RCX_NEGATIVE_DIR)/rcx_check_max.log 2>&1
	test $$(grep -cE '^FAIL met[1-5] mean ratio 1\.0000 is off its factor 1\.(12|08) by more than ' $(KIT_RCX_NEGATIVE_DIR)/rcx_check_max.rpt) -eq 5
	grep '^FAIL' $(KIT_RCX_NEGATIVE_DIR)/rcx_check_max.rpt

.PHONY: kit-setup kit-rcx-check kit-rcx-check-negative $(KIT_RCX_CHECKS)
