.. ----------------------------------------------------------------------
.. 39_wide_floorplan_b.rst
.. Wide-bank derivative, floorplan B: bank row on the north edge
.. ----------------------------------------------------------------------

==================================================================
39 Wide-bank derivative, floorplan B: bank row on the north edge
==================================================================

Floorplan B (``WIDE_FLOORPLAN=north``) puts the same four bank units flush
with the north edge under the stream pins, whose M5 and M7 wires reach the
logic over the macros, with the gap between units 1 and 2. The staging
macros stand as two facing pairs under unit 3, flush with the east edge
and one grid step below the row, and the queue pair sits in the middle of
the band below it. It was laid out to global routing side by side with
floorplan A (run 38), from the same netlist and settings, at four threads
in ``build/wide/flow_b``.

Its figures stand beside A's in run 38's table. B left no overflow at
global routing, 13.7 ps of setup after repair against 1.2 ps, 2,737 fewer
cells after repair (fewer repair buffers), 5.1% less wire and the least
crowded 99th centile (94.3%, as the spare-cell base's 94.4%). Its worst
paths after global placement ran from ``scan_en`` to bank 6's write data
registers and within the merge tree (-152.1 ps), and all were repaired.
The congestion map (``doc/congestion_wide.png``, drawn again from the
chosen layout) shows a hot strip along the lower edge of the bank row,
where the lane buses turn south into the band, at most 120% over a 2.3 um
square at (92.3, 76.4) um.

The spare clusters came out at 106 clusters of 1,272 spares, three split,
and 44 tiles without a cluster under the bank macros::

    spare: 106 clusters, 1272 spare cells (183.9 um2), 2.00% of 63460 cells before placement
    spare: 3 clusters split over two runs

B was chosen by the order that the specification gives (overflow, then
setup, then wire length) and taken to the first layout (run 40).
``flow/config_wide.mk`` sets it.
