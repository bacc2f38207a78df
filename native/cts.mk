# DESIGNED CLOCK TREE
# clkbuf_8 on the trunk and the runs. The routed runs of the first build read 0.46 to 0.60 ns a
# 600 um stage at ss, and 750 um read 0.61 ns of slew at the far end, over the 0.5 ns limit.
# Leaves take at most 24 sinks, about 80 fF of pins and wire on a clkbuf_8 at tt, and aim at 0.21 ns
# at ss: an aim of 0.24 ns read 155 ps at the register pins at tt in sign-off, over its 150 ps.
export NATIVE_TREE_BUFFER = sky130_fd_sc_hd__clkbuf_8
export NATIVE_LEAF_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export NATIVE_REPEATER_SPACING = 600
export NATIVE_LEAF_SINKS = 24
export NATIVE_LEAF_SLEW = 0.21
# Regions: the band in 24 of about 850 registers, whose leaf trees stay three levels below a
# gate copy, the south row in four, the north row in two, and one region a channel.
export NATIVE_BAND_REGIONS = 24
export NATIVE_SOUTH_REGIONS = 4
export NATIVE_NORTH_REGIONS = 2
export NATIVE_CHANNEL_GAP = 100
# Routed distances are counted on a 10 um grid of the places clear of the SRAMs.
export NATIVE_GRID = 10
# The taps are grouped around five hubs, from a start at every fourth tap.
export NATIVE_HUBS = 5
export NATIVE_HUB_START_STEP = 4
# The free registers of a region start behind a clkbuf_4, whose delay is near a gate copy's.
export NATIVE_FREE_BUFFER = sky130_fd_sc_hd__clkbuf_4
# A gate is copied into a region that holds at least this many of its registers. Fewer join the
# nearest copy, so that no copy drives a tree too small to reach the large ones' delay.
export NATIVE_GATED_MINIMUM = 200
export NATIVE_FREE_MINIMUM = 24
export NATIVE_JOIN_REACH = 600
# The builder spends skew on timing unless it is bounded, so each leaf tree keeps within this.
export NATIVE_LEAF_SKEW = 0.15
# Leaf trees buffer their own wires at this distance.
export NATIVE_LEAF_DISTANCE = 500
# A gate copy stands at its registers' centroid, or this far from its tap toward it.
export NATIVE_GATE_REACH = 50
# A branch that ends a level early, 0.35 to 0.45 ns at ss, gets a level of clkbuf_8 at the top of
# its leaf tree, in up to four passes. Levels of clkbuf_2 grown for slew drew 4.1 mW against 8.7 mW,
# but that layout read 0.086 ns short on sense inputs in sign-off, so the list keeps clkbuf_8 alone.
# A branch then gets one trim buffer at most, where it still ends this much before the latest.
export NATIVE_LEVEL_BUFFERS = sky130_fd_sc_hd__clkbuf_8
export NATIVE_LEVEL_SLEW = 0.35
export NATIVE_LEVEL_STEP = 0.4
export NATIVE_LEVEL_PASSES = 4
export NATIVE_TRIM_BUFFERS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export NATIVE_TRIM_THRESHOLD = 0.1

# AREA RECOVERY
# Every path with slack to spare gives it to area, down to a margin of 0.3 ns for the routed wires.
export NATIVE_RECOVER_PERCENT = 100
export NATIVE_RECOVER_MARGIN = 0.3
