# DESIGNED CLOCK TREE
# clkbuf_8 on trunk, H-tree and taps, and a repeater where a run of wire reaches the spacing. The
# estimate gives 0.28 ns of far-end slew at ss on met4 for 600 um, and the routed runs read up to
# 0.6 ns at 750 um, over the 0.5 ns limit.
# Leaves take at most 24 sinks, about 80 fF of pins and wire on a clkbuf_8 at tt, and aim at 0.21 ns
# at ss: an aim of 0.24 ns read 155 ps at the register pins at tt in sign-off, over its 150 ps.
export NATIVE_TREE_BUFFER = sky130_fd_sc_hd__clkbuf_8
export NATIVE_LEAF_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export NATIVE_REPEATER_SPACING = 600
export NATIVE_LEAF_SINKS = 24
export NATIVE_LEAF_SLEW = 0.21
# Regions: the band in twelve, the south row in four, the north row in two, and each macro column
# in its strips, which lie at least a macro's height apart.
export NATIVE_BAND_REGIONS = 12
export NATIVE_SOUTH_REGIONS = 4
export NATIVE_NORTH_REGIONS = 2
export NATIVE_COLUMN_GAP = 100
# The free registers of a region start behind a clkbuf_4, whose delay is near the gate's.
export NATIVE_FREE_BUFFER = sky130_fd_sc_hd__clkbuf_4
# Every gate gets one copy in each region that holds some of its registers, since even the smaller
# ones spread their registers over the band and the columns.
export NATIVE_CLONED_GATES = *
# The builder spends skew on timing unless it is bounded, so each leaf tree keeps within this.
export NATIVE_LEAF_SKEW = 0.15
# Leaf trees buffer their own wires at this distance.
export NATIVE_LEAF_DISTANCE = 500
# Branches that end early get a clkbuf_4 for each step, about its delay at ss behind one pin.
# A gate copy stands at its registers' centroid, or this far from its tap toward it.
export NATIVE_GATE_REACH = 50
export NATIVE_BALANCE_BUFFER = sky130_fd_sc_hd__clkbuf_4
export NATIVE_BALANCE_STEP = 0.2

# AREA RECOVERY
# Every path with slack to spare gives it to area, down to a margin of 0.3 ns for the routed wires.
export NATIVE_RECOVER_PERCENT = 100
export NATIVE_RECOVER_MARGIN = 0.3
