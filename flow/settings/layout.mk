# EVERY LAYOUT STAGE
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export MIN_CLK_ROUTING_LAYER = met3
export SLEW_MARGIN = 12
export CAP_MARGIN = 12
