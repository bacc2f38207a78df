# FLOORPLAN AND SCAN CHECK
export CAPTURE_REACH = 90
export DENSITY_TILE = 300
# No tile of placeable area may stand more than this many points above the placed average.
export DENSITY_SPREAD = 10
