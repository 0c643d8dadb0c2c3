# ----------------------------------------------------------------------
# counts.mk
# Child record counts in the node (revision 0x02)
# ----------------------------------------------------------------------

# The change is eco/counts/*.patch on a copy of the frozen sources. The
# ECO takes the grade's layout settings as they stand.
