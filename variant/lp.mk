# ----------------------------------------------------------------------
# lp.mk
# Power-recovery derivative kenitra_bvh_lp
# ----------------------------------------------------------------------

# Clock gates on the macros and on the registers that loaded every cycle,
# as patches on a copy of release 1.0's RTL. The layout starts from the
# compact derivative's settings and floorplan.
VARIANT_PATCHES      := $(sort $(wildcard variant/lp/*.patch))
VARIANT_SOURCES      := rtl
VARIANT_LAYOUT_FILES := flow/config_compact.mk flow/macros_compact.tcl
VARIANT_VIEWS_BASE   := build/compact/handoff
