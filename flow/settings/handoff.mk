# HAND-OFF VIEWS
export LIB_TYPICAL = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export RCX_RULES_NOM = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export HANDOFF_CORNERS = slow typical fast
