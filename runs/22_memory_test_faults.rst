.. ----------------------------------------------------------------------
.. 22_memory_test_faults.rst
.. Memory test: fault classes, all macros, reduced marches
.. ----------------------------------------------------------------------

==========================================================
22 Memory test: fault classes, all macros, reduced marches
==========================================================

Up to release 1.2 the memory models knew one stuck-at fault, and the bench
put it in 3 of the 22 macros. Any march that writes and reads both values
finds a stuck-at fault, so no test showed that the controllers run March
C-. A controller with one element's address order reversed, or with an
element dropped, passed every test (design review, finding M1).

1 Models
========

The memory models now take a list of faults, set from the bench through
the fault package: stuck-at, transition (a bit that cannot rise, or
cannot fall), idempotent coupling (a write transition of an aggressor bit
forces a victim bit of another word) and address decoder (an address
reaches another word). Several faults may stand at once, in one macro or
in several. A transition fault acts only from a known stored bit, and a
coupling fault fires only on a stored transition of its aggressor, so the
models hold with the random and all-ones starts of the gate-level runs.
With no fault set, each model runs its plain code.

2 Unit test
===========

``make -f tools/tools.mk unit-mbist`` runs 14 fault cases at each depth:
macro 1 (256 words), macro 16 (128 words) and macro 17 (64 words under the
128-word controller, wired as in the block). Each case checks the reported
macro and address, that the other controller stays clean, and the March
C- element that finds the fault, all worked out in the bench. The element
comes from the controller's state six cycles before the fail flag rises,
which must be a read at the reported address.

===========================================  ==========================  ==========
Fault                                        Address reported            Element
===========================================  ==========================  ==========
Stuck-at 1, stuck-at 0                       the faulty word             1, 2
Cannot rise, cannot fall                     the faulty word             2, 3
Coupling, aggressor below: up-1, down-0,     victim                      1, 2, 4, 5
up-0, down-1
Coupling, aggressor above: up-0, up-1,       victim                      2, 3, 4, 3
down-0, down-1
Decoder, alias below and above its target    the higher of the two       1
===========================================  ==========================  ==========

Cannot fall, and the coupling case down-1 with the aggressor above, are
found in element 1 instead when the word starts holding a 1; two further
cases write that 1 first through the functional pins. Three cases set
several faults at once (four macros, three faults in one macro, one read
failing in two macros, where the lower number is reported). The unit test
ends ``fault runs: 47, wrong or missed: 0`` and ``UNIT PASS`` in 0.3 s.

3 Reduced marches
=================

Each variant below edited ``mbist_ctrl.sv`` in a scratch copy of the RTL,
outside the repository, and ran the unit test against it with the
simulator. Reversing element E XORs the direction with (element = E) and
starts that element from the other end; dropping E skips it in the
sequence. Dropping element 1, 2, 3 or 4 leaves the next element reading
data never written, so a further variant keeps the writes of element E
and drops only its reads (no reads E). The three depths gave the same
result in every row.

==========================  ========  ===============================================================
Variant                     Result    Fault cases that failed
==========================  ========  ===============================================================
March C- (unchanged copy)   pass      none
Element 0 reversed          fail      every address right; one element check (coupling down-1 from a
                                      stored 1 is found in element 3 instead of 1)
Element 1 reversed          fail      missed coupling up-1 below, up-0 above; decoder faults reported
                                      at the lower address
Element 2 reversed          fail      missed coupling down-0 below, down-1 above
Element 3 reversed          fail      missed coupling up-0 below, up-1 above
Element 4 reversed          fail      missed coupling down-1 below, down-0 above
Element 5 reversed          pass      none; element 5 reads only, so its order is free
Element 0 dropped           fail      false and wrong-address reports from the previous contents
Element 1 to 4 dropped      fail      every case, the fault-free one too
Element 5 dropped           fail      missed coupling down-1 below and both last-element cases
No reads 1 to 4             fail      each misses its two coupling cases
==========================  ========  ===============================================================

Each ascending or descending element carries two of the eight coupling
cases, as March C- requires. The one variant that passes is the legal
reversal of the final read element. Element 0 is order-free too; its
reversal failed only the element check of a case that depends on the
start contents, and every reported address was right.

4 Bench
=======

Bench run ``mbist_fault`` now plants its faults through the package and
works out each expected report with a March C- model of the faulted macro
from all zeros and from all ones, which must agree. It checks
``mbist_fail``, the ``STATUS`` test bits and the ``MBIST`` register after
each test, and ends with a clean test and a check that every one of the
22 macros was reported correctly at least once.

==============================  ===========================================================
Tests                           Faults
==============================  ===========================================================
1 to 13                         one fault each in 16 macros: stuck-at 1 and 0 at the first
                                and last word of 64 and 256-word macros and between, a
                                transition fault and two decoder faults
14 to 16                        coupling at each depth: 256 words (found going down), 128
                                words (victim at the last word), 64 words (found only by
                                the final up read)
17, 18                          two macros of one controller found in the same cycle; the
                                lower number reported
19, 20                          one macro of each controller found in the same cycle; the
                                lower number reported
21                              the queue controller's fault one cycle ahead of the bank
                                controller's; the queue macro reported
22, 23                          two faults found 160 and 128 cycles apart, in one
                                controller and in both; the first kept, although its
                                number is higher
24                              clean test, report cleared
==============================  ===========================================================

Tests 20 and 21 also show that both controllers take the same number of
cycles from a read to the report. In scratch copies of the RTL, a register
block that prefers the queue controller on a tie failed test 19, a
controller that prefers the higher number failed test 17, and a register
block that keeps the last fault failed test 21. A controller that keeps
its own last fault was not caught, and cannot be seen at the ports, since
the register block keeps the first.

The run ends at cycle 61,909 (watchdog 80,000). Every bench run together
took 3.7 s of simulation on the RTL (2.7 s before), 1.8 s of it in
``mbist_fault``. The sign-off's gate-level check passed on both netlists
from three random starts and all ones in 417 s, with ``mbist_fault`` at
85 to 94 s a start on the final netlist.

The controllers missed no fault of any class, in the unit test or in the
bench, so no functional change follows.

5 Not run
=========

Faults inside a word between bits (intra-word coupling) are not modelled,
since the march writes solid backgrounds and is not meant to find them.
Neighbourhood pattern faults and retention faults are not modelled. The
reduced marches were run against the unit test only, not the bench.
