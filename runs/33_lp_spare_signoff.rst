.. ----------------------------------------------------------------------
.. 33_lp_spare_signoff.rst
.. Spare-cell base: whole sign-off and its cost against release 1.4
.. ----------------------------------------------------------------------

===================================================================
33 Spare-cell base: whole sign-off and its cost against release 1.4
===================================================================

Run 32's layout was signed off twice by ``make VARIANT=lp_spare
signoff``, the second time with ``--record``, and the project's own
checks ran after each. Both runs read the same routed DEF (sha256
62acd2c1).

1 Sign-off
==========

The first run failed on the record alone, since ``runs/signoff.csv`` had
no row for the configuration::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kenitra_bvh_lp_spare (not signed off): 28 passed; failed: record

The recorded run ended::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS kenitra_bvh_lp_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks failed three times on the first run, each on a script that
had not met a spare cell before. The scan trace counted the 104 spare
flops as scan flops off every chain, and so did the scan shift
simulation (``104 scan flops of the netlist are in no chain, such as
spare_00_08_flop_0``). Both now leave out a ``spare_*`` flop whose scan
input is still on its cluster's tie net, so a spare that a revision
stitches in is counted again. The memory test map stopped on a collar's
fail register that reached its controller through a cell that repair had
added and named ``remap17777``, which carries no unit in its name; such a
cell now belongs to the unit of the net that it drives. With those fixes
every own check passed, the layout check with its spare-cell plan among
them (run 32's table).

The base's netlist was proved equal to the power-recovery derivative's
RTL (``make equiv-lp``), and the sign-off proved it equal to the base's
own RTL, so the two RTLs are equal at every compare point, the revision
field reading 0 through its tie cells::

    [eqcheck] Verdict: EQUIVALENT (exit 0)

2 Cost of the spare cells
=========================

The figures of both sign-offs are compared in the following table.
Release 1.4's are run 30's.

==========================================  ==================  ==================
Item                                        Release 1.4 (lp)    Spare-cell base
==========================================  ==================  ==================
cells, synthesized                          62,488              62,546
cells, placed                               76,670              78,567
of them spare cells and their ties          0                   1,456
hold buffers (area)                         5,898 (468.6 um2)   6,947 (554.1 um2)
cell area                                   12,814.7 um2        13,089.7 um2
of it spare cells and ties                  0                   189.5 um2
utilization, sign-off's measure             71.4%               72.2%
wire length                                 678,074 um          676,155 um
power on the workload, TT                   77.85 mW            77.93 mW
leakage                                     2.8581 mW           2.8586 mW
hold buffers' power                         0.857 mW            0.884 mW
setup, SS                                   +54.9 ps            +63.9 ps
hold, SS, TT, FF                            +26.3, +24.8,       +25.0, +24.2,
                                            +14.5 ps            +13.0 ps
static drop, VDD and VSS                    1.38%, 1.49%        1.39%, 1.49%
clock insertion, SS and FF                  405.6, 215.0 ps     374.5, 206.9 ps
clock skew at the flip-flops, SS            28.5 ps             28.3 ps
global route cells at 90% or more           5,704               6,226
global route usage, 90th and 99th centile   86.1%, 94.4%        86.1%, 94.4%
==========================================  ==================  ==================

The spare cells' own leakage is 0.11 uW at TT by the mean of the kit's
leakage states (TIELO and TIEHI under 0.1 nW), and they draw no dynamic
power, since every input is tied. The power grows by 0.09 mW, mostly in
the hold buffers and the clock tree. The congestion figures come from
``make congestion-image`` on both clock tree databases.

3 Hold buffers
==============

Release 1.4's layout took 538 more hold buffers than release 1.3's, not
traced then. The buffers of all three layouts were followed forward to
the pin that each pads (97 to 99% pad exactly one endpoint) and grouped,
and the state before the repair after the tree was rebuilt from each
``4_1_cts.odb`` at placement estimates. The tracing scripts were not
kept in the project. The following table gives the groups.

==========================================  ========  ========  ==========
Endpoints padded                            1.3       1.4 (lp)  lp_spare
==========================================  ========  ========  ==========
collar read register D                      591       1,398     1,778
flop D on the older clock gates             3,529     3,428     3,855
flop D on the free-running root             166       96        206
flop scan input                             899       749       872
macro inputs                                166       226       213
queue write registers on their new gates    0         1         23
ports                                       10        0         0
all, of them after the tree                 5,360,    5,898,    6,947,
                                            2,734     3,334     4,430
==========================================  ========  ========  ==========

Every increase comes from the repair after the tree. From release 1.3
to 1.4 it is the collars' read registers (+807). In release 1.3 each
collar register's D took the macro's read data through an AO32 enable
multiplexer; in release 1.4 the clock gate replaced the multiplexer, so
D takes the read data directly, and the path lost about 31 ps of hold at
SS (17 ps at FF). The macro clock gates did not move the collar
registers' mean arrival (216.2 and 217.0 ps at FF, 409.9 and 408.6 ps at
SS), but they spread the macros' own arrivals (7.3 against 12.8 ps of
deviation at FF), so that the macros clocked earliest lead their collars
by up to 194 ps at SS. Seven collars then missed the 10 ps margin before
repair, at SS alone (448 endpoints, worst -60.8 ps; none at FF), and each
such collar is padded across all 64 bits. After repair they hold 33 to
82 ps at SS. In the spare-cell base 18 collars are padded against 10
(+380), and the rest of its increase (+670) lies in the older gated
groups, the root and the scan inputs, all near the margin; its whole tree
is 31 ps faster at SS. Whether the fixed spare cells caused that change
of the tree was not established. Groups of unchanged logic also moved by
up to 600 buffers between the layouts, so the tracing names the collars
as the cause of release 1.4's increase and leaves the rest of the
spare-cell base's open. TT, the mbist and shift modes and the repair
after global routing, which adds about 2,000 buffers in all three
layouts, were not traced.
