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

# Layers planned for the patch, from M1 up: the fewest that reach the
# spares and the register. The ECO stage routes the patch within them,
# and the sign-off configuration freezes every layer above them.
ECO_ROUTING_LAYERS := M1-M3
