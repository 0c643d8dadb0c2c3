.. ----------------------------------------------------------------------
.. 45_scan_test_first.rst
.. Scan test, first full generation on the wide-bank derivative
.. ----------------------------------------------------------------------

===============================================================
45 Scan test, first full generation on the wide-bank derivative
===============================================================

The pattern generator's first full run took the wide-bank derivative's
routed netlist (DEF f31483d9) and its hand-off chain order, at eight
threads and seed 1. It had the chain test of two 0011 loads, one-pulse
random patterns and the solver, with every macro's read data X (no
memory patterns yet). It took 14 min 23 s (64.5 CPU minutes), 4 of them
in the chain test's fault simulation of the scan enable faults.

================  =======  =======  =====  ===  ===  ======  ======  ===  ========  ========
Faults            DT       DI       UU     TI   BL   RE      AU      ND   test      fault
================  =======  =======  =====  ===  ===  ======  ======  ===  ========  ========
collapsed         289,006  129,471  7,036  449  0    24,416  28,874  15   93.54%    87.32%
uncollapsed       395,730  139,845  8,736  505  0    24,526  57,941  15   90.24%    85.38%
================  =======  =======  =====  ===  ===  ======  ======  ===  ========  ========

It wrote 9,243 patterns (56.4 ms at 200 MHz) with 135 to 1,711 masked
bits a pattern. The solver took 33,728 faults: 10,220 tests, all
confirmed by the fault simulator, and 18,423 without a test, of which
1,322 were proved redundant; 23,094 faults on cells with one net on two
inputs (synthesis maps an AO22 onto an AO32 with A2 and A3 tied, say)
were proved redundant cell by cell. The table fell 4.5 points short of
the target. Its AU faults were, by cause:

=======================================================  ============
AU cause (collapsed)                                     faults
=======================================================  ============
scan enable of a flop stuck at 0, not shown by the       9,963
chain test
reaches a macro, no test over one pulse                  about 11,600
scan enable stuck at 1, solver without a test            1,664
buffers and inverters before ports or X sources          about 3,000
seen at an unobserved output port alone                  426
=======================================================  ============

The chain test's two 0011 loads left D and SI of 2,959 of the flops
with an unshown scan enable equal in every known frame, since their
chains follow shift structures such as the emitter's stack entries;
1,673 had D unknown throughout. The second load is now a fixed
pseudo-random sequence for each chain, and a third was added (run 46).
The macros' faults called for memory patterns over three pulses.

Netlist simulation of the sample
--------------------------------

The harness ran 188 of these patterns on the routed netlist and found
6,139 mismatches in 69 patterns, all of one kind::

    pattern 2 chain 10 bit 173: scan_out[10] is x, 1 expected
    SCAN PATTERNS FAIL: 188 patterns, 3492897 bits compared, 6139 mismatches

They were the node assembler's output and skid registers behind clock
gates whose enable reads ``out_ready``, an X input in capture. The
generator kept a register whose D equalled Q under an X enable. The kit's
flop model does so at the clock's step to X, but turns X when D moves
while the gated clock stands at X, as the skid register's D did in the
same cycle. Every one of the 6,139 bits was among the 8,082 that the
rule "X enable, known next state" predicts. The generator now takes an
X clock enable as giving X (``next_state`` in ``tools/atpg/fsim.c``, and
the solver's miters alike), and the next runs' samples gave no mismatch
(run 46).
