# ----------------------------------------------------------------------
# metal.mk
# Metal revision 1 of the spare-cell base
# ----------------------------------------------------------------------

# STATUS.DONE clears on a write of 1 and REVISION reads 1. The change is
# eco/metal/*.patch on a copy of the base's sources, laid into the base's
# routed layout by reconnecting its spare cells and revision ties alone.
ECO_VARIANT := lp_spare
ECO_KIND    := metal
ECO_CONFIG  := kenitra_bvh_lp_metal

# Signal layers asked of the patch's global route
ECO_ROUTING_LAYERS := M2-M3
