# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export PLACE_SETUP_MARGIN = 0.0

# SCAN CHAINS
export SCAN_CHAINS = 8
export SCAN_SNAKE_BIN = 20
export LOCKUP_LATCH = sky130_fd_sc_hd__dlxtn_1
