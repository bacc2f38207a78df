# EQUIVALENCE
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 1800

# $(call prove_equivalence,netlist,folder,scan 0 or 1,stages folder of the synthesis run)
prove_equivalence = THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) EQUIVALENCE_DEFINES="$(EQUIVALENCE_DEFINES)" \
                    EQUIVALENCE_SCAN=$(3) EQUIVALENCE_STAGES=$(4) tools/equivalence.sh $(1) $(2) $(RTL_FILES)
