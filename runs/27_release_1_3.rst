.. ----------------------------------------------------------------------
.. 27_release_1_3.rst
.. Release 1.3: the compact derivative from one clean checkout
.. ----------------------------------------------------------------------

==============================================================
27 Release 1.3: the compact derivative from one clean checkout
==============================================================

Release 1.3 is commit 456ce1d. A fresh clone of it, beside the locked
limits (the copy changed no file), with an empty build folder (a link to
a new folder outside the checkout) and an empty ``HOME``, ran the
following at 8 layout threads, one step after another.

===================================================  =======  ========
Step                                                 Status   Time
===================================================  =======  ========
``make VARIANT=compact final``                       0        203 s
``make VARIANT=compact signoff``, release bars       0        1,682 s
``make final``                                       0        149 s
``make GRADE=1g2 final``                             0        221 s
``make ECO=counts final``                            0        113 s
``make GRADE=1g2 ECO=counts final``                  0        104 s
``.ci/run`` (``make ci``)                            0        455 s
===================================================  =======  ========

The derivative's ``make signoff`` ran its whole sign-off with the release
bars, then ``make handoff``, ``make handoff-check`` and every own check,
and ends with status 0 only if all of them pass. Its sign-off ran alone.

The first attempt ran the released layouts' ``make final`` beside the
derivative's sign-off. Both make calls reach ``build/synth``, whose
stamps every call writes afresh and compares, and the sign-off's make
stopped at once on the other's stamp file (``rm: cannot remove
'build/synth/parameters.txt.new'``). The attempt was stopped and the
whole run started again from a new clone and an empty build folder, with
the steps in sequence. The README lists the limitation.

1 Layouts
=========

The synthesized netlist and routed DEFs came out as follows::

    3ec7784f  build/synth/kenitra_bvh.v                         release 1.0's
    19c938bd  build/compact/flow/final/kenitra_bvh.def          run 26
    e32c8da9  build/flow/final/kenitra_bvh.def                  run 23 (run 13)
    d8c1515c  build/1g2/flow/final/kenitra_bvh.def              run 23 (run 17)
    fe1dd0ca  build/eco_counts/flow/final/kenitra_bvh.def       run 23
    6d2ed72b  build/1g2/eco_counts/flow/final/kenitra_bvh.def   run 23

The derivative's layout is byte-identical to run 26's, and the four
released configurations' routed DEFs are byte-identical to run 23's, so
the shared scripts that this release changed (``flow/outline.tcl``,
``flow/pins.tcl``, ``flow/scan_stitch.tcl``, the route stage's inputs)
left them unchanged and they keep their sign-offs.

2 Verdict
=========

The sign-off ended::

    PASS  slack        54 of 54 items passed, 375 s
    PASS  ir           2 of 2 items passed, 1046 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 17 of 17 against run 26's rows, and ``goals`` holds the
die area (39,366 um2, at most 40,000) and the hold margin (+14.5 ps, at
least +10 ps) besides the job, split and memory test cycles (4,361, 32,
2,568). Setup is +70.6 ps at SS in ``func`` and ``mbist`` and +3.63 ns in
``shift``; hold +28.1, +22.4 and +14.5 ps at SS, TT and FF in every mode;
the drop 2.58% (``VDD``) and 2.76% (``VSS``); power 130.7 mW (est.);
coverage 99.7% of lines and 99.4% of branches; mutants 29 of 30 and 18 of
20, with 17, 94 and 101 surviving as before.

Every own check passed. Some of their lines::

    SCAN PASS: 16 chains, 19617 flops, 3778 shifts, 2 changes of scan_en at the shift period
    RESET XCHECK PASS
    BIST MAP PASS: 22 macros, each row confirmed in build/compact/flow/final/kenitra_bvh.v and ...
    check_layout: all checks passed
    check_pins: all checks passed
    check_abstract: every pin on the DEF's layer and centre, obstructions complete
    check_vt: pass, SLVT share 0.0% (at most 25%)
    falling write: func setup slack -0.0469 ns at u_node_asm.g_slice[0].u_ram.u_macro/wdata_in[31]

The routed netlist was proved equal to the RTL (``make equiv-final``),
the clock report met every limit, and ``make handoff-check`` passed at
both corners in every mode. The views that this run wrote (both timing
models, the abstract, the three mode constraints, the pin list, the scan
order and the memory test map) are byte-identical to run 26's.

3 Continuous integration
========================

``.ci/run`` copied the checkout, installed its packages and ran the
README's test command with an empty ``HOME`` and its own empty build
folder. It ended ``34 passed, 0 failed``, the seven new steps of the
derivative among them::

    PASS  compact-place                133 s
    PASS  compact-supply                 1 s
    PASS  compact-check-pins             1 s
    PASS  compact-placed-timing         11 s
    PASS  compact-check-layout          18 s
    PASS  compact-equiv                 54 s
    PASS  compact-early                293 s

The derivative's limits file stays in the project until it is locked.
