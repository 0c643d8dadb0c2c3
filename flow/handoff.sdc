# ----------------------------------------------------------------------
# handoff.sdc
# Core clock and derates for the block's timing models
# ----------------------------------------------------------------------

# The models give the block's own arcs. The top brings its own driving
# cells, loads and margins, so none of them is set here: a driving cell
# on the clock port would be counted into every arc.
source constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]

# The block's derates go into the models' setup and hold checks, which
# hold the block's own clock and data paths and which the top's derates
# do not reach. The models' delay arcs are written without them, and the
# top derates those as it derates its cells.
source constraints/clock.sdc
set_clock_uncertainty 0 [get_clocks clk]

# No case analysis, so one model at each corner serves every mode.
# Liberty holds one arc of a kind between two pins, whatever the mode, and
# the top times each arc at its own clock's period. Held at 0 here,
# scan_en would lose its arcs, and the top would see neither its setup in
# shift nor its hold, which no period relaxes. Left free it keeps them,
# and the top removes them with the case analysis on scan_en that it sets
# in function and memory test. The collars' mode bits change no port's
# arcs, and every other port has the same arcs either way.
