.. ----------------------------------------------------------------------
.. 10_handoff_models.rst
.. Timing models for every mode, checked at a one-instance top
.. ----------------------------------------------------------------------

=============================================================
10 Hand-off views: one model for every mode, checked at a top
=============================================================

``make handoff`` and ``make handoff-check`` were run on run 08's final
database and the sign-off's extraction of it (``HANDOFF_FLOW`` and
``HANDOFF_SPEF_DIR`` naming that build, a separate ``HANDOFF_DIR``, 4
threads). The views took 59 s, the six model checks 79 s. The pin list,
memory test map and scan order targets were left out of these runs.

1 Models before
===============

Run 08's models were extracted in function mode (``scan_en`` held at 0,
every collar's mode bit held) without derates, from the flow's own
extraction (``6_final.spef``). ``scan_en`` had no arcs, so the top could
time neither its setup in shift nor its hold. ``scan_in`` and
``scan_out`` did have arcs, because the scan flip-flops' checks on their
scan input carry no condition on the enable.

Timed at a one-instance top against the flat block, run 08's slow model
read every input 15 to 31 ps better than the block, in setup and in hold
alike, and failed the new check in shift in 574 port checks::

    model_check: 574 port checks lack a path on one side or differ beyond the bounds:
      in_valid setup: +28.1 ps
      in_valid hold: +28.9 ps
      scan_en setup: block 3559.244, model none
      scan_en hold: block 48.086, model none

2 One model for every mode
==========================

A slow model with the function mode's case analysis was compared arc by
arc with one without it. The two differ only in that ``scan_en`` has no
setup or hold arc in the first; every other port's tables are equal to
0.001 ps, so the collars' mode bits change no port's arc. A model written
at the shift period of 5 ns was also equal to the one at 943 ps, since the
arcs hold delays and checks, not slacks.

Liberty holds one arc of a kind between two pins whatever the mode, and
the top's timer times each arc at the period of the clock in the mode it
runs. A model without the case analysis therefore serves every mode:

* in shift, the top times ``scan_en`` from its arcs, setup at 5 ns and
  hold, which no period relaxes;
* in function and memory test, the top holds ``scan_en`` at 0 as the
  block's own mode files do, and the constant removes those arcs again;
* a top that forgets that case analysis sees ``scan_en`` fail setup by
  about 470 ps at the core period, a false failure rather than a hidden
  one.

A function model beside a shift model would give the top two libraries
of one cell to swap by mode, and a top flow that reads only the function
model would repair no hold on ``scan_en``. So one model is written at each
corner, from ``flow/handoff.sdc`` without case analysis.

3 Derates in the checks
=======================

``write_timing_model`` writes the session's derates into the setup and
hold checks but writes the delay arcs without them. The top derates the
model's delay arcs as it derates its cells, but never its checks, so a
model extracted without derates lacks the block's own variation on the
clock and data paths behind each input check, about 30 ps at SS.
``flow/handoff.sdc`` now sources the block's derates and sets the clock
uncertainty to 0, because the top brings its own margins. The inputs
then agree with the flat block (section 6).

4 Parasitics at each corner
===========================

Each model reads the sign-off's extraction of its own corner,
``SS.spef`` for the slow model and ``FF.spef`` for the fast one, and both
are handed off as ``kenitra_bvh_SS.spef`` and ``kenitra_bvh_FF.spef``. The
kit has one set of extraction rules, so the two files are equal here
(138.8 MB each). The flow's ``6_final.spef`` (106.9 MB) is the router's
own extraction; against it the slow model's tables moved by
up to 9.9 ps on ``in_data``, 28.5 ps on ``out_data`` and 37.9 ps on
``scan_out``.

Each session checks that every driver with a wire has parasitics. A
missing or outdated extraction stops ``make handoff``::

    handoff: build/handoff-bad/nospef/SS.spef is missing; sign-off's extraction writes it
    handoff: build/handoff-bad/oldspef/SS.spef is older than .../build/flow/6_final.odb
    handoff: 86322 wired drivers lack parasitics, the SPEF is not of this layout: _15712_/Y ...

The last line came from the flow's extraction of a later layout, read
with run 08's database.

5 Netlists and abstract
=======================

``kenitra_bvh.v`` holds all 211,472 cells with their supply pins, 126,375
of them fill, decap and tap cells. ``kenitra_bvh_logic.v`` leaves out
every cell without a signal pin and holds 85,097 cells, the same netlist
as the flow's ``6_final.v``.

``scripts/check_abstract.py`` holds the abstract to the routed DEF::

    pins: 631 with 713 shapes in the DEF, 631 in the LEF
    obstruction M1: 1 rectangles, the whole outline
    ...
    check_abstract: every pin on the DEF's layer and centre, obstructions complete

The abstract keeps ``-bloat_occupied_layers``, which obstructs M1 to M9
over the whole outline. The default bloat factor leaves parts of M1 to
M7 open, the 2.16 um margin outside the core first, which the check
reports. On a copy of the abstract with one pin moved by 0.216 um,
``clk`` on M4 and the M4 obstruction removed, it failed::

    FAIL  clk: DEF has M5 (144.8760 0.0420), LEF has M4 (144.8760 0.0420)
    FAIL  in_data[0]: DEF has M5 (2.3640 181.3980), LEF has M5 (2.5800 181.3980)
    FAIL  obstruction on M4 leaves (136.080 0.000) open
    check_abstract: 3 faults

6 Models against the flat block
===============================

``flow/model_check.tcl`` times the block flat with the corner's sign-off
parasitics and the mode's own constraints, then the model in a top that
holds one instance of it, under the same constraints. Ports carry the
block's names, so the locked budgets (377 ps north, 470 ps south),
drivers and loads apply unchanged. Every port and check is compared; the
tables below show some of each group.

The columns are the sign-off's slack at the port (for inputs, the worst
endpoint whose worst path starts there), the router's flat slack, the
model's slack with the budgets counted from the clk pin, the same with
the top's registers clocked at the block's mean arrival (374.7 ps at SS,
195.6 ps at FF), and the residual once the top is clocked as the flat
analysis clocks its reference register, in ps. At SS:

=================  ======  ======  =========  =========  =========  =========  =========
Port               Mode    Check   Sign-off   Flat       Model      At mean    Residual
=================  ======  ======  =========  =========  =========  =========  =========
``in_data[5]``     func    setup   279.1      279.3      683.7      309.0      +1.9
                           hold    88.0       88.0       -261.4     113.3      -2.4
``out_ready``      func    setup   108.5      108.8      511.2      136.5      -0.0
                           hold    46.4       46.4       -307.9     66.8       -7.3
``out_data[5]``    func    setup   376.3      330.8      -29.2      345.5      -13.0
                           hold    119.0      73.9       468.2      93.5       -8.1
``out_valid``      func    setup   291.7      271.3      -114.1     260.6      -38.4
                           hold    154.0      134.4      503.1      128.4      -33.7
``reg_addr[0]``    func    setup   230.1      230.3      634.9      260.2      +2.1
                           hold    53.2       53.2       -296.4     78.3       -2.6
``reg_rdata[22]``  func    setup   196.6      151.2      -209.2     165.4      -13.5
                           hold    148.2      102.9      497.1      122.4      -8.2
``scan_in[0]``     shift   setup   4256.4     4256.6     4661.2     4286.5     +2.2
                           hold    70.0       70.0       -279.6     95.1       -2.7
``scan_en``        shift   setup   3563.7     3559.2     3962.0     3587.3     +0.3
                           hold    48.1       48.1       -300.2     74.5       -1.3
``scan_out[0]``    shift   setup   4323.4     4277.9     3917.8     4292.5     -13.2
                           hold    139.0      93.8       487.9      113.2      -8.3
``mbist_start``    mbist   setup   214.5      214.6      618.8      244.1      +1.8
                           hold    63.4       63.5       -285.8     88.9       -2.3
``mbist_done``     mbist   setup   200.0      154.6      -205.5     169.2      -13.1
                           hold    185.5      140.1      534.6      159.9      -8.0
=================  ======  ======  =========  =========  =========  =========  =========

At FF:

=================  ======  ======  =========  =========  =========  =========  =========
Port               Mode    Check   Sign-off   Flat       Model      At mean    Residual
=================  ======  ======  =========  =========  =========  =========  =========
``in_data[5]``     func    setup   413.2      413.4      626.1      430.5      +1.8
                           hold    28.0       28.2       -154.3     41.3       -2.2
``out_ready``      func    setup   307.8      308.0      520.3      324.7      +1.4
                           hold    25.6       25.7       -159.3     36.3       -4.7
``out_data[5]``    func    setup   461.7      435.6      248.0      443.6      -7.3
                           hold    57.0       31.1       239.2      43.6       -2.8
``out_valid``      func    setup   415.4      389.1      201.6      397.2      -7.2
                           hold    77.3       51.2       259.3      63.7       -2.8
``reg_addr[0]``    func    setup   336.0      336.3      549.1      353.5      +1.9
                           hold    17.8       17.9       -164.6     30.9       -2.3
``reg_rdata[22]``  func    setup   327.4      306.7      113.7      309.3      -12.8
                           hold    70.4       49.9       252.4      56.8       -8.4
``scan_in[0]``     shift   setup   4381.3     4381.6     4594.4     4398.8     +1.9
                           hold    23.9       23.9       -158.7     36.9       -2.3
``scan_en``        shift   setup   4020.1     4015.6     4226.9     4031.3     +0.4
                           hold    29.7       29.8       -151.1     44.5       -0.6
``scan_out[0]``    shift   setup   4423.3     4417.4     4209.5     4405.1     -27.6
                           hold    60.4       54.8       242.5      46.9       -23.2
``mbist_start``    mbist   setup   327.9      328.1      540.8      345.2      +1.7
                           hold    20.5       20.7       -161.7     33.9       -2.1
``mbist_done``     mbist   setup   330.0      309.3      116.2      311.7      -12.9
                           hold    88.9       68.3       271.0      75.4       -8.2
=================  ======  ======  =========  =========  =========  =========  =========

The differences have three causes.

* The block's budgets count from its mean clock arrival, the model's arcs
  from its ``clk`` pin. Clocking the top's registers at the mean arrival
  takes it off, and leaves the reference register's early and late clock
  (347.0 and 402.4 ps at SS, 180.3 and 210.9 ps at FF), which the flat
  analysis applies to the budget and the top applies to its own tree.
* Without that spread, inputs agree within -7.3 to +2.2 ps. Outputs read
  3 to 14 ps worse in the model, ``in_ready`` and ``out_valid`` at SS and
  ``scan_out[0]`` and ``scan_out[6]`` at FF up to 38 ps worse, because the
  flat analysis credits back the part of the tree that the launching
  register shares with the reference register (35.8 ps for ``out_valid``),
  which a model cannot know.
* The sign-off's output figures are 45 ps above the router's at SS and 20
  to 26 ps at FF, in setup and in hold. OpenROAD's timer takes the
  reference register's late clock for an output's setup and its early
  clock for its hold, the router's timer the other way round. Inputs agree
  within 0.5 ps, except ``in_valid`` hold and ``scan_en`` setup (3.4 and
  4.5 ps), whose worst paths are not the worst of the registers they end
  at, so the sign-off's figure is not theirs.

A check fails where a port has paths on one side only, where the model
reads more than 5 ps better than the block, or where it reads worse by
more than the reference register's spread plus 5 ps (-60.4 ps at SS,
-35.6 ps at FF). All six checks passed. A slow model written from the
flow's own extraction failed five port checks::

    in_data[3] hold: +5.4 ps
    in_data[7] hold: +6.6 ps

No port's worst path in any of the six checks starts, ends or passes at a
memory macro, so none of these figures rests on the typical-only memory
views.

7 Not checked
=============

The models were checked at a top without a clock tree, with one corner
loaded. No top has been routed against the abstract. The final views will
be written from the whole sign-off of the current layout; those of this
record come from run 08.
