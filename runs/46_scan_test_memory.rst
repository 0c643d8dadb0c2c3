.. ----------------------------------------------------------------------
.. 46_scan_test_memory.rst
.. Scan test with memory patterns, release 1.0 and the wide-bank derivative
.. ----------------------------------------------------------------------

===========================================================================
46 Scan test with memory patterns, release 1.0 and the wide-bank derivative
===========================================================================

Run 45 left the wide-bank derivative 4.5 points short, with the scan
enables stuck at 0 and the nets at the macros the two large classes of
AU. Three attempts followed, each a full generation on the routed
netlists of release 1.0 (DEF e32c8da9) and of the wide-bank derivative
(DEF f31483d9) at seed 1, two runs side by side at 6 or 7 threads.

1. Memory patterns over three pulses: for every macro the solver finds
   loads that write a word at the first pulse and read it back at the
   second, half with the word's bits chosen at random, and the macros
   are modelled as in the specification (section What the generator
   models). The chain test's second load became pseudo-random, and a
   clock gate with an unknown enable gives X (run 45's mismatches).
2. A third chain test load, the scan enable tree through inverters and
   eight rounds of memory patterns.
3. The unload of the memory pattern that leaves each macro's read data
   most known, fault simulated for the scan enables still stuck at 0:
   such a flop loads D while the response shifts out, and a collar's
   read register then loads the macro's read data, which holds while no
   macro is accessed. The first such unload showed 17,807 scan enable
   faults in a short trial without the chain test's claims.

The following table gives the collapsed figures of each attempt.

==========  ==================  ========  =======  =====  ======  ======  =====  ========  ========  =========  ========
Attempt     Configuration       DT        DI       UU     RE      AU      ND     test      fault     patterns   time
==========  ==================  ========  =======  =====  ======  ======  =====  ========  ========  =========  ========
run 45      kenitra_bvh_wide    289,006   129,471  7,036  24,416  28,874  15     93.54%    87.32%    9,243      14.4 min
1           kenitra_bvh         316,093   135,898  22     28,195  8,412   3,382  97.46%    91.79%    9,138      22.5 min
1           kenitra_bvh_wide    302,446   133,657  7,036  24,416  8,883   2,380  97.48%    90.99%    9,291      20.9 min
2           kenitra_bvh         316,364   137,330  22     28,195  6,961   3,130  97.82%    92.13%    9,200      43.7 min
2           kenitra_bvh_wide    302,598   134,456  7,036  24,415  8,082   2,231  97.69%    91.19%    9,289      35.1 min
3           kenitra_bvh         320,626   137,330  22     28,195  2,699   3,130  98.74%    93.00%    9,188      24.3 min
3           kenitra_bvh_wide    308,072   134,456  7,036  24,416  2,660   2,178  98.92%    92.33%    9,255      20.6 min
==========  ==================  ========  =======  =====  ======  ======  =====  ========  ========  =========  ========

TI is 439 (release 1.0) and 449 (wide) and BL 0 throughout. Attempt 2
ran with the chain test's fault simulation at the old lane width and
twice the candidates, which doubled its time. The memory patterns
detected 14,600 faults (wide) in their first rounds, and the chain test
showed 13,747 of 19,647 scan enable faults with one pseudo-random load
and 14,546 with two; the unloads then showed 5,426 more (wide) and the
AU left are mostly macro address and enable faults, which a write and a
read of one word cannot show, logic before the ports, and scan enables
stuck at 1 without a test.

The harness checks on attempt 1's wide patterns passed: 192 patterns
with 10 of three pulses, 3,546,906 bits compared with 0 mismatches, 200
of 200 forced faults caught, and the planted change (an AND2 made an OR2
in a copy, chosen where 103 of the sample's patterns observe it) failed
the harness. On attempt 3's wide patterns 220 patterns with 40 of three
pulses gave 0 mismatches in 4,021,304 bits::

    SCAN PATTERNS PASS: 220 patterns, 4021304 bits compared, 0 mismatches

but one of the 200 forced faults was not caught::

    fault 540695 NOT caught (pattern 8963, 18547 bits compared, 0 unknown)
    SCAN FAULTS FAIL: 199 of 200 caught

The fault was ``u_ingest.beat[147]`` with its scan enable stuck at 1,
whose D reads ``in_data`` and is X. The generator's own simulator did not
detect it on that pattern, nor on any pattern of the file, when run
afresh. The fault simulator kept its clock group marks in thread-local
arrays that outlived each call, while the marks count from 0 in every
call, so a group's faulty enable left by an earlier fault could stand
for a later one's. The marks now live in each call's scratch. Attempt
3's figures above rest on that fault, so the release run gives the
figures that stand (run 47), and the README gives those.

The coverage check was seen to fail on bad input: a summary with 5,000
detected faults added, and one without an RE count::

    SCAN COVERAGE FAIL: /tmp/bad_summary.json: collapsed classes [...] do not add up to 479267 faults
