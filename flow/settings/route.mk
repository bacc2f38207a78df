# GLOBAL ROUTE
export ROUTING_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1

# REPAIR ON GLOBAL ROUTES
# The global routes' estimate reads slew lower than the extracted layout on long nets, so the
# margin is wider than the placement's.
export ROUTE_SLEW_MARGIN = 25
export ROUTE_CAP_MARGIN = 20

# FILL
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
