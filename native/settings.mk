# UPDATED KIT FROM SYNTHESIS ON
# The kit set-up of the ECO gives the banned cells, the clkdlybuf4s family and the scaled rules.
# o21ai_0 is barred as well, because o21ai_1 has the same area and twice its drive.
export NATIVE_DIR = $(BUILD_DIR)/native
NATIVE_EXTRA_DONT_USE = sky130_fd_sc_hd__o21ai_0

# REPAIR MARGINS
# The scaled rules already carry the kit's added capacitance, so slew and capacitance keep only
# 5% in hand at placement and after the tree, as in the ECO. Global routes read slew low on long
# nets, so their repair keeps a wider margin. Hold is repaired to the constraints' own margin. A
# margin just under zero keeps the repair from padding every end that meets hold narrowly, which
# took 2,000 buffers in the routed ECO. The routed ECO keeps 10% of the slew limit in hand, since
# sign-off read a few routed nets up to a tenth slower.
NATIVE_SLEW_MARGIN = 5
NATIVE_CAP_MARGIN = 5
NATIVE_ROUTE_SLEW_MARGIN = 15
NATIVE_ROUTE_CAP_MARGIN = 10
NATIVE_HOLD_SLACK_MARGIN = -0.001
NATIVE_ROUTE_HOLD_MARGIN = -0.001
NATIVE_ECO_SLEW_MARGIN = 10
NATIVE_ECO_CAP_MARGIN = 5
NATIVE_ECO_HOLD_MARGIN = -0.001
NATIVE_ECO_SETUP_MARGIN = 0.1
NATIVE_ECO_ROUNDS = 3

# ROUTED TOUCH-UP
# A leaf-tree cell over the clock slew level is copied, and each end under the hold slack gets a
# buf_1. Sign-off read the first build's clock pins up to 1.23 times slower than the router's
# extraction, and its clock-run pins 1.09 times at the median.
export NATIVE_HOLD_BUFFER = sky130_fd_sc_hd__buf_1
export NATIVE_CLOCK_SLEW_LIMIT = 0.40
export NATIVE_GUARD_BUFFER = sky130_fd_sc_hd__buf_4
export NATIVE_HOLD_TOUCH_SLACK = 0.05

# ROUTED AREA RECOVERY
# A cell steps down in size, and a repair buffer is taken out, only where every path through it
# keeps this much setup slack at ss.
export NATIVE_RECOVER_SETUP_MARGIN = 0.3
