# SYNTHESIS
SYNTH_ENV = THREADS=$(THREADS) LIB_SLOW=$(LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS)" \
            TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)"

# $(call synthesize,file list,sdc,output folder)
synthesize = $(SYNTH_ENV) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1

# LAYOUT
# $(call layout,script,log)
layout = laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# GLOBAL-ROUTE OVERFLOW
# $(call route_overflow,report,stage logs)
route_overflow = python3 tools/route_overflow.py $(1) $(2)

# SIMULATION
# $(call simulate,file list,top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call equivalence,job file)
equivalence = eqcheck --config $(1)

# EQUIVALENCE AND FOUR-STATE SIMULATION
include tools/equivalence.mk tools/xprop.mk tools/scan.mk

# TOOL CHECK
# CI stops here, before any step, when one of the tools is not on the path.
TOOLS = signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout
tool-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools found: $(TOOLS)"

.PHONY: tool-check
