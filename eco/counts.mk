# ----------------------------------------------------------------------
# counts.mk
# Child record counts in the node (revision 0x02)
# ----------------------------------------------------------------------

# The sources take the change behind NODE_COUNTS, which synthesis reads
# from the environment. Its value 0 builds the released netlists.
export NODE_COUNTS := 1
