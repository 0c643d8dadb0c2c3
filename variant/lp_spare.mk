# ----------------------------------------------------------------------
# lp_spare.mk
# Spare-cell base kenitra_bvh_lp_spare of the power-recovery derivative
# ----------------------------------------------------------------------

# The power-recovery derivative's patch and the revision field, on a copy
# of release 1.0's RTL. The layout takes the power-recovery derivative's
# settings with spare cells inserted after the power grid.
VARIANT_PATCHES      := $(sort $(wildcard variant/lp/*.patch)) $(sort $(wildcard variant/lp_spare/*.patch))
VARIANT_SOURCES      := rtl
VARIANT_LAYOUT_FILES := flow/config_compact.mk flow/macros_compact.tcl flow/config_lp.mk flow/spare_cells.tcl \
                        flow/revision_keep.tcl
VARIANT_VIEWS_BASE   := build/lp/handoff

# The layout picture marks the spare clusters
LAYOUT_HIGHLIGHT     := spare_*
