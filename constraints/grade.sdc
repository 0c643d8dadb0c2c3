# ----------------------------------------------------------------------
# grade.sdc
# Core period and port budgets of each speed grade
# ----------------------------------------------------------------------

# SPEED_GRADE names the grade, and without it the block is release 1.0.
# Both grades keep 40% of the period for the north stream ports and 50%
# for the south ports (specification, speed grade).
set speed_grade 1g0
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
}

switch -- $speed_grade {
  1g0 {
    set core_period  943
    set north_budget 377
    set south_budget 470
  }
  1g2 {
    set core_period  833
    set north_budget 333
    set south_budget 415
  }
  default {
    error "grade.sdc: unknown speed grade '$speed_grade'"
  }
}
