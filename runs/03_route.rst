.. ----------------------------------------------------------------------
.. 03_route.rst
.. Routing: pin access at the task queue and macro spacing
.. ----------------------------------------------------------------------

=================================================
03 Routing, pin access and routing resources
=================================================

The clock tree database of run 02 was routed on M2 to M7, filled and
streamed. Global routing with the repair at global-route parasitics took
26 s and detailed routing 22 s on 8 threads (peak 2.0 GB).

1 Failing checks
================

The first detailed route stopped with 327 violations after four rounds,
all but two within 0.2 um of the west edge of ``u_queue.u_fifo_ram``::

    Violations left: 177 Metal Spacing on M4, 71 Short on M4,
      54 Lef58EolKeepOut on M4, 6 Lef58EolKeepOut on M5, ...
    violation type: Short
      srcs: net:u_queue._0397_ net:VSS
      bbox = (146.1180, 73.4880) - (146.1370, 73.5120) on Layer M4

The other two were M4 spacing between the obstructions of facing bank
macros (``u_bank0.u_ram_hi`` and ``u_bank1.u_ram_lo``, ``u_bank6.u_ram_hi``
and ``u_bank7.u_ram_lo``), which the floorplan leaves 20 nm apart.

Global routing also left 76 gcell edges on M4 and M6 over their
adjusted capacity (``GRT-9010``, all with free tracks), mostly over the
south row of banks.

2 Diagnosis and fix
===================

In ``fakeregfile_128x64`` the M4 supply rails start 24 nm behind each
24 nm signal stub, at the same height, so a stub can only be reached by
a via from M5, and the via's M4 end must stay off the rail. The mirrored
twin ``u_queue.u_stack_ram`` has its M5 track 14 nm inside the macro edge
and routed clean; ``u_fifo_ram`` had it 6 nm inside. ``flow/route_prepare.tcl``
(before global routing) moves each such macro along x by less than a
stub's width to put the track 14 nm inside its edge, and closes the
20 nm gaps between facing macros, moving the one whose stubs a track
still crosses. Both macros are black boxes, and their rails stay under
the grid's vias. The floorplan script should place them so in the first
place; until then the macros stand up to 20 nm off the site grid (done in
run 07: the floorplan places them so, and the hook only checks).

The same hook lowers the layer adjustment of the platform (a quarter of
each layer) to 0.16, with 0.10 on M4 and none on M6.

3 Results
=========

The following table gives the routing figures before and after.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Detailed route violations              327             0
GRT edges over adjusted capacity       76 (79 tracks)  0, then 1 after repair
Global route wire length               848,276 um      846,381 um
Detailed route wire length             .               675,304 um
Setup WNS at global route, slow        .               +21.1 ps
Hold WNS at global route               .               +10.4 ps
=====================================  ==============  ==============

The first global route is free of overflow. The incremental routes of
the repair at global route leave one M6 edge over the adjusted capacity
by one track, with free tracks, and detailed routing closes it.

The final report, with the extracted parasitics read for each corner,
gives setup +35.6 ps at the slow corner and hold +21.7 ps slow and
+6.1 ps fast, with the flow's repair constraints. Cell area is
13,563.7 um2 beside 12,734.0 um2 of macros (utilization 55.4%).
