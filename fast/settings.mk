# STAGE SCRIPTS
# The native build's placement and designed clock tree.
FAST_PLACE_SCRIPT = native/place.tcl
FAST_CTS_SCRIPT = native/cts.tcl

# PLACEMENT
# The native builds lost 0.41 to 0.46 ns of setup from placement to sign-off, so placement repairs
# to 0.5 ns with ideal clocks. Each chain starts and ends at a flop beside its scan pins, because the
# scan ports keep their 5.0 ns budgets at 9.0 ns. Placement reads its own constraints, with the
# inputs' budgets tightened by what the trial tree took from them.
FAST_SDC_PLACE = constraints/fast/bormio_cmp_fast_place.sdc
FAST_STAGE_ENV = PLACE_SETUP_MARGIN=0.5 SCAN_PORT_ENDS=1 $(FAST_AREA_ENV) $(FAST_TOUCH_ENV)

# AREA RECOVERY
# The grade has no area goal, and the routed recovery of the first attempt took setup from +0.077 to
# -0.045 ns, so neither the tree stage nor the routed ECO sizes cells down.
FAST_AREA_ENV = NATIVE_RECOVER_PERCENT=0 NATIVE_RECOVER_AREA=0

# ROUTED TOUCH-UP
# A copy of a leaf-tree cell stands within 50 um of the cell. The first attempt's copy stood 480 um
# away at its loads' centre, and the gate copy above it read 0.79 ns of slew in sign-off.
FAST_TOUCH_ENV = NATIVE_COPY_REACH=50
