# STAGE SCRIPTS
# The native build's placement and designed clock tree.
FAST_PLACE_SCRIPT = native/place.tcl
FAST_CTS_SCRIPT = native/cts.tcl

# STAGE SETTINGS
# The native build's margins, given again only where the grade's differ.
FAST_STAGE_ENV =
