.. ----------------------------------------------------------------------
.. 42_wide_macro_clocks.rst
.. Wide-bank derivative, staging macro clocks from the root net
.. ----------------------------------------------------------------------

================================================================
42 Wide-bank derivative, staging macro clocks from the root net
================================================================

Run 41 left three staging macros 41.9 to 44.5 ps ahead of their channel
registers at FF, under the 45 ps that the specification asks. The layout
was made again from the floorplan with two settings of the derivative
changed in turn (``flow/config_wide.mk``), at eight threads.

A tap reach of 120 um alone (``MACRO_CLOCK_REACH``) was not enough. The
tree step then found only two further points for slice 1: a branch net
105.6 um away whose wire ate the lead (34.8 ps), and the root net 91.5 um
away, 119.1 ps ahead, outside the 50 to 85 ps range::

    cts: try 1 u_node_asm.g_slice\[1\].u_ram.u_macro    from clknet_1_0__f_clk        105.6 um, ... lead  34.8 ps
    cts: try 2 u_node_asm.g_slice\[1\].u_ram.u_macro    from clk                       91.5 um, ... lead 119.1 ps
    cts: kept u_node_asm.g_slice\[1\].u_ram.u_macro    on clknet_3_5__f_clk         17.1 ps outside the range

That try was stopped at the tree. With the range widened to 50 to 125 ps
(``MACRO_CLOCK_LEAD``), slices 0 to 2 took the root net and the others
kept points much like run 41's. A larger lead costs setup only on the
paths from the channel registers into the macro, which stand beside it.
The clock report on this layout, read with sign-off's extraction
(``--only parasitics``), met every limit::

    u_node_asm.g_slice[1].u_ram.u_macro       wclk            83     245.3     127.8
    u_queue.u_fifo_ram.u_macro                wclk            84      95.5      49.6
    PASS  every limit met

The smallest lead is now the FIFO's write clock, 49.6 ps at FF (run 41:
50.8 ps), and the largest a staging slice's, 136.7 ps at FF. The flow's
final report read::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             52.5          0.0         23.0          0.0
    fast            290.0          0.0         16.0          0.0

Slack, power, drop and clocks were checked on this layout with
``--only`` before the release run, which is its first whole sign-off
(run 43). The hand-off views were written again from this layout and
committed in ``handoff/wide/``.
