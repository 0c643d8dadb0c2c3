# ----------------------------------------------------------------------
# place_repair.tcl
# Cell list for the repair after placement
# ----------------------------------------------------------------------

# The stock step reads no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
