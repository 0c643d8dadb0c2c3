# ----------------------------------------------------------------------
# wide.mk
# Wide-bank derivative kenitra_bvh_wide
# ----------------------------------------------------------------------

# The spare-cell base's sources with each record bank on one 256x128
# macro. The bench, its models and the memory test map are patched too,
# so the copy holds the tests as well.
VARIANT_PATCHES      := $(sort $(wildcard variant/lp/*.patch)) $(sort $(wildcard variant/lp_spare/*.patch)) \
                        $(sort $(wildcard variant/wide/*.patch))
VARIANT_SOURCES      := rtl tb tests
VARIANT_LAYOUT_FILES := flow/config_compact.mk flow/config_lp.mk flow/config_lp_spare.mk flow/spare_cells.tcl \
                        flow/revision_keep.tcl
VARIANT_VIEWS_BASE   := build/lp_spare/handoff

MACRO_NAMES          := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# The layout picture marks the spare clusters
LAYOUT_HIGHLIGHT     := spare_*
BIST_EXPECTED        := build/wide/src/tests/cases/bist_map.txt

# The sign-off compares the committed hand-off views with fresh ones, so
# they are built before it from an extraction of its own
VIEWS_BEFORE_SIGNOFF := 1
COMMITTED_VIEWS_DIR  := handoff/wide

# The scan test meets its target here, so it is one of the own checks
SCAN_TEST_SIGNOFF    := 1

# The netlist simulations take the 256x128 model from the copy
MODELS_ROOT          := build/wide/src
