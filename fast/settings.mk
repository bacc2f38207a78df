# STAGE SCRIPTS
# The native build's placement and designed clock tree.
FAST_PLACE_SCRIPT = native/place.tcl
FAST_CTS_SCRIPT = native/cts.tcl

# PLACEMENT
# The native builds lost 0.41 to 0.46 ns of setup from placement to sign-off, so placement repairs
# to 0.5 ns with ideal clocks. Each chain starts and ends at a flop beside its scan pins, because the
# scan ports keep their 5.0 ns budgets at 9.0 ns.
FAST_STAGE_ENV = PLACE_SETUP_MARGIN=0.5 SCAN_PORT_ENDS=1
