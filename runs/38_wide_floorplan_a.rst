.. ----------------------------------------------------------------------
.. 38_wide_floorplan_a.rst
.. Wide-bank derivative, floorplan A: bank row on the south edge
.. ----------------------------------------------------------------------

==================================================================
38 Wide-bank derivative, floorplan A: bank row on the south edge
==================================================================

The wide-bank derivative's sources (``variant/wide/1_rtl.patch`` after the
power-recovery and spare-cell patches) were synthesized into
``build/wide/synth`` (62,283 cells, 8 of them ``fakeram_256x128``) and laid
out to global routing at four threads with ``WIDE_FLOORPLAN=south``
(specification, section Wide-bank derivative, floorplan). The four bank
units stand flush with the south edge with the 24.92 um gap between units
1 and 2, the staging macros in the north-east corner and the queue pair in
the middle of the band above the row. Floorplan B (run 39) was laid out
side by side from the same netlist and the same settings.

The first try of both stopped at the clock tree, whose macro hook still
expected 22 macros (``cts: expected 22 macros with clock pins, found
14``). The macro count is now the setting ``MACRO_COUNT`` (22 in release
1.0's settings, 14 here), read by the hook and by the clock report.

Figures at placement and global routing are given in the following
table, beside floorplan B.

==========================================  ==================  ==================
Figure                                      A (south row)       B (north row)
==========================================  ==================  ==================
setup WNS after global placement            -51.0 ps            -152.1 ps
setup WNS after setup repair                +1.2 ps             +13.7 ps
standard cells after setup repair           73,074              70,337
placement wire length (HPWL)                643,693 um          616,332 um
global route overflow                       4 tracks, 4 edges   0
global route wire length                    875,240 um          830,508 um
die above 100% of routable capacity         4.0%                2.7%
usage at the 90th and 99th centile          88.6%, 97.1%        88.6%, 94.3%
==========================================  ==================  ==================

The worst paths after setup repair end in the split unit's cost and
product registers in both (``u_split.cost_q[54]`` at +1.2 ps here). After
global placement the worst ones in A ran from the ports to bank 6's write
data and from the read scheduler to the node assembler::

    port -> u_bank6                                  15      -51.0
    u_read_sched -> u_node_asm                        2      -39.2

The congestion map (``doc/congestion_wide_a.png``) shows the hot band
where the 1,024 lane bits and the write bus leave the channels of units 1
and 2 into the centre, and the channels beside the south gap, where the
register block and the controllers share them with the bank registers.
That is the band that the power-recovery derivative's map showed above its
south row. The overflow would have been left to detailed routing, and the
setup margin after repair was 1.2 ps, so A was not taken further.
