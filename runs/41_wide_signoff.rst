.. ----------------------------------------------------------------------
.. 41_wide_signoff.rst
.. Wide-bank derivative, first whole sign-off
.. ----------------------------------------------------------------------

===============================================
41 Wide-bank derivative, first whole sign-off
===============================================

``make VARIANT=wide signoff SIGNOFF_FLAGS=--record`` ran on run 40's
layout. It first extracted the layout alone (``--only parasitics``) and
wrote the hand-off views from that extraction, whose copies had been
committed in ``handoff/wide/``, then ran the whole sign-off and the
project's own checks. The sign-off passed every check::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  bench        15 of 15 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 1450 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 197 s
    SIGNOFF PASS kenitra_bvh_wide: 30 passed; not applicable: frozen, antenna, levels, record

Both faults of the configuration failed as planned: the queue
controller's first number of 16 failed bench run ``mbist_fault`` at its
first staging fault, and a spare cell left unfixed failed the layout
check (``are FIXED: 1 not``). Mutants: 30 of 30 caught, and 19 of 20 of
the control draw. The survivor, 102, inverts a bit of the ingest's root
timer, the change that survives in the power-recovery derivative (100)
and release 1.3 (101) and that the ingest's unit test catches.

The project's clock report failed. Three staging macros' clocks led
their channel registers by less than the 45 ps that the specification
asks at FF (section Clock, reset and test)::

    u_node_asm.g_slice[0].u_ram.u_macro       wclk            83      77.2      44.0
    u_node_asm.g_slice[1].u_ram.u_macro       rclk            18      73.9      44.5
    u_node_asm.g_slice[1].u_ram.u_macro       wclk            83      72.9      41.9
    u_node_asm.g_slice[2].u_ram.u_macro       wclk            83      76.6      44.3
    FAIL  u_node_asm.g_slice[1].u_ram.u_macro/wclk: clock 41.9 ps before its registers at fast

The tree step had kept all three on tree points 15 to 38 um away with
leads of 35.8 to 37.7 ps on the flow's values (17.3 to 19.2 ps under the
50 to 85 ps range), since in floorplan B the staging macros stand under
the bank row and no earlier point of the tree lay within the tap's reach
of 80 um. The sign-off's hold check passed at these pins. The
derivative's settings now let a macro tap reach 120 um
(``MACRO_CLOCK_REACH``), and the layout was made again (run 42).

The scan shift simulation and the four-state reset simulation of the
netlist failed too, at compile time, on every bank macro (``no module
... is named fakeram_256x128``): they read the frozen bench's model list,
which has no 256x128 model. This was seen only in the release run's log
(run 43), and the netlist simulations now read the model list of the
derivative's copy (``MODELS_ROOT``), with which both passed on this
layout's successor (run 42): 16 chains of 19,472 flops shifted, and no
control output unknown after reset. The other own checks passed: the
memory test map (14 macros), the pin order against the abstract, the
layout check on the placed and routed design, the falling-edge write,
the threshold share and the routed netlist's proof against the
derivative's RTL.

Figures of this layout (later replaced by run 42's):

==============================  ==================  ==================
Figure                          Limit               Run 41
==============================  ==================  ==================
Setup, SS (func, mbist)         >= 0                +59.1 ps
Hold, FF, SS, every mode        >= +10 ps           +12.7 ps, +33.1 ps
Workload power, TT              70.1 mW             66.62 mW (est.)
Leakage                         .                   1.83 mW
Static IR drop                  3%                  1.47% (est.)
Placed cells, utilization       .                   76,904, 68.4%
Routed wire                     .                   671,572 um
Memory test, cycles             6,000               2,568
==============================  ==================  ==================

The figures were written to ``runs/signoff.csv`` by ``--record``.
