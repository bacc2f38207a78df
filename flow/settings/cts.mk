# CLOCK TREE
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.15
