.. ----------------------------------------------------------------------
.. 30_lp_signoff.rst
.. Power-recovery derivative: whole sign-off, views and own checks
.. ----------------------------------------------------------------------

==================================================================
30 Power-recovery derivative: whole sign-off, views and own checks
==================================================================

Run 29's layout went through ``make VARIANT=lp signoff
SIGNOFF_FLAGS=--record``: the whole sign-off, the hand-off views, their
model check and the project's own checks. The build inputs are those of
commit 1444610. The clock gate test with its wrong-enable runs, the proof
against release 1.0's RTL and the hold spread joined the own checks of
this configuration only after the run had started, so they were run by
hand on the same layout and netlist once it ended (section 2).
Everything passed at the first run.

1 Sign-off
==========

The sign-off ended::

    SIGNOFF PASS kenitra_bvh_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    goals power_mw 77.845 (at most 117.6)
    goals hold_slack_ns 0.014511 (at least 0.01)
    goals die_area_um2 39366 (at most 40000)

and ``--record`` wrote the derivative's 15 rows of ``runs/signoff.csv``.
The worst setup path, at SS in ``func`` and ``mbist``::

    Startpoint: u_split.area_q[50]$_DFF_P_
    Endpoint: u_split.cost_q[102]$_DFF_P_
                        0.0371    0.0019    0.4317 ^ u_split.area_q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0230    0.0001    1.2524 ^ u_split.cost_q[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0316    0.0011    1.3112 ^ u_split.cost_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0280    1.2832   clock uncertainty
                                 -0.0313    1.3073   library setup time
                                            0.0549   slack (MET)

The worst hold path, at FF in every mode, runs between two gated
branches of the ingest's write pipeline that the clock reaches 35 ps
apart::

    Startpoint: u_ingest.wr1_data[195]$_DFF_P_
    Endpoint: u_ingest.wr_data[195]$_DFF_P_
                        0.0145    0.0011    0.1948 ^ u_ingest.wr1_data[195]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0112    0.0002    0.2425 v u_ingest.wr_data[195]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0197    0.0024    0.2299 ^ u_ingest.wr_data[195]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2379   clock uncertainty
                                  0.0061    0.2280   library hold time
                                            0.0145   slack (MET)

Power and drop, from the power and IR checks::

    PASS  power        3 of 3 items passed
    total: 77.8 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
    drop/VDD: 1.3846 % (at most 3), 9.69 mV at u_node_asm.g_slice[3].u_ram.u_macro (236.65, 145.68)
    drop/VSS: 1.4933 % (at most 3), 10.5 mV at u_node_asm.g_slice[3].u_ram.u_macro (236.65, 145.68)

Mutants: 30 of 30 of the whole draw and 19 of 20 of the control draw
were caught. The survivor, number 100 of this draw, inverts bit 1 of the
ingest's root timer decrement; it is the same change as release 1.3's
survivor 101, which the unit test ``unit-bvh_ingest`` catches and the
bench does not. Coverage is 99.7% of lines and 99.4% of branches.

2 Own checks
============

Every own check passed: the scan shift simulation through all 16 chains
(19,617 flops), the four-state reset simulation of the routed netlist,
the clock report (every macro 48.4 ps or more ahead of its channel
registers at FF, port registers within 12.6 ps of the mean at SS), the
SLVT share (0%), the placed and routed layout checks (utilization 64.3%
at the floorplan and 67.9% routed, 637 links between clock branches in
the chains), the pins against the order file and the abstract, the
memory test map, the falling-edge write check (-116.1 ps in ``func``,
-276.5 ps in ``mbist``), the routed netlist's proof against the lp RTL,
and the model check of the views in every mode at both corners. Run
after it on the same inputs, the clock gate test (``make lp-gates``) and
its six wrong-enable runs (``make lp-gate-faults``) passed, as did the
hold spread on this run's extraction (-4.4 to +3.8 ps at register
endpoints, as in run 29).

The proof against release 1.0's RTL (``make equiv-release``), also run
after it, passed on
2,551 compare points: every output, 1,898 macro pin bits and the inputs
of release 1.0's 120 clock gates. It leaves out, in both designs, the 28
macro clock pins and the 142 write address and data pins of the stack
and FIFO macros, which differ by design, and its report lists them by
unit, in the following table.

==========================  ======  ====================================================
Points left out             Bits    Reason
==========================  ======  ====================================================
u_bank0 to u_bank7, clock   16      macro clock gated by ``ce``; release 1.0 clocks
                                    the macro every cycle
u_node_asm, clock           8       read and write clocks gated by ``ren`` and ``wen``
u_queue, clock              4       read and write clocks gated by ``ren`` and ``wen``
u_queue, write              142     ``stk_waddr_q``, ``stk_wdata_q``, ``fifo_waddr_q``,
                                    ``fifo_wdata_q`` load only on a write; release 1.0
                                    loads them every cycle
==========================  ======  ====================================================

Those 142 register bits are the only registers that the checker cannot
match with release 1.0's; the 52 new clock gates have no partner, and
the collars' gated read registers match release 1.0's enabled ones. A
fault put into the stack's read address made the proof fail; a fault in
the stack's write data passed, since those pins are left out, so the
queue's write registers rest on the clock gate test alone, which compares
them with release 1.0's at every macro write.

3 Views
=======

``make handoff`` wrote the views to ``build/lp/handoff``, and ``make
compare-views VARIANT=lp`` compared them with release 1.3's. The models
have the same 629 pins and 1,058 arcs. Hold at an input now reaches 282
to 377 ps at SS (release 1.3: 316 to 389 ps) and 171 to 204 ps at FF;
clock to output at the smallest load is 446 to 652 ps at SS (480 to
700 ps) and 246 to 350 ps at FF. The mode constraints hold the same
commands, with the port budgets counted from
``u_emit.g_slot[1].row[349]``, the register nearest this layout's mean
arrival. The picture of the routed block is ``doc/layout_lp.png``.

4 Build
=======

Two make calls that reach one synthesis folder now take its stamps under
a lock, each with a file of its own. Three pairs of ``make synth`` and
``make VARIANT=compact synth`` started together all ended with status 0
on the up-to-date folder; the clean release run starts a released layout
and the compact derivative together from an empty folder. The patched
source copy, which a derivative and an ECO make, is now written to a
folder named by the make call's process and swapped in under a lock, so
that the CI steps of the derivative that make it side by side cannot
meet in one folder.

5 Not checked
=============

The bench, coverage and mutants ran on the lp RTL only; release 1.0's
RTL was not run again, since it did not change. The proof against
release 1.0 does not see the stack and FIFO write pins (section 2).
