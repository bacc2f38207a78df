# FLOORPLAN
# The outline gives the plan's 56% (floorplan.py --fit) on the synthesized RTL, and is fixed at RTL freeze.
export DIE_WIDTH = 2122.44
export DIE_ASPECT = 1.5
export CORE_MARGIN = 10
export CORE_UTILIZATION = 56
export MACRO_CHANNEL = 60
export MACRO_EDGE_CLEARANCE = 60
export MACRO_TOP_GRID = 6.9 0.8
export CAPTURE_STRIP_ROWS = 4
export CAPTURE_STRIP_GAP = 2
export CAPTURE_STRIP_MARGIN = 10
export CHANNEL_MOUTH_DEPTH = 40
export PIN_LAYER_WEST = met3
export PIN_LAYER_NORTH = met2
export PIN_EDGE_MARGIN = 40
export PIN_GROUP_GAP = 4
export MACRO_ROW_HALO = 2
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# POWER GRID
export PDN_LAYERS = met1 met4 met5
export PDN_STRAP_WIDTH = 1.6
export PDN_MET4_PITCH = 54.4
export PDN_MET5_PITCH = 27.2
