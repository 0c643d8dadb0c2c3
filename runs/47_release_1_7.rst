.. ----------------------------------------------------------------------
.. 47_release_1_7.rst
.. Release 1.7 from a clean checkout
.. ----------------------------------------------------------------------

====================================
47 Release 1.7 from a clean checkout
====================================

Commit 7960c81 was cloned beside the project folder, so that the
sign-off's lock check applies, into a checkout with an empty build folder
and an empty ``HOME``. The nine released configurations were built to
GDS two at a time at eight threads (06:32 to 06:44), the scan tests of
release 1.0 and the wide-bank derivative ran side by side at seven
threads (06:44 to 07:12), then metal revision 1's sign-off and CI.

Layouts
-------

Every routed DEF equals its run byte for byte::

    e32c8da9 build/flow/final/kenitra_bvh.def
    d8c1515c build/1g2/flow/final/kenitra_bvh.def
    fe1dd0ca build/eco_counts/flow/final/kenitra_bvh.def
    6d2ed72b build/1g2/eco_counts/flow/final/kenitra_bvh.def
    19c938bd build/compact/flow/final/kenitra_bvh.def
    76940311 build/lp/flow/final/kenitra_bvh.def
    62acd2c1 build/lp_spare/flow/final/kenitra_bvh.def
    048eee4a build/lp_spare/eco_metal/flow/final/kenitra_bvh.def
    f31483d9 build/wide/flow/final/kenitra_bvh.def

Scan tests
----------

``make handoff-scan scan-test`` passed for both configurations, every
step of it, in 28 min 5 s (release 1.0) and 25 min 42 s (wide), at
1.3 GB of memory each::

    SCAN PATTERNS PASS: 222 patterns, 4076979 bits compared, 0 mismatches
    SCAN FAULTS PASS: 200 of 200 caught
    SCAN PATTERNS FAIL: 222 patterns, 4076979 bits compared, 375 mismatches
    SCAN PLANTED PASS: the harness fails on the changed netlist
    SCAN COVERAGE PASS: test coverage 98.78% of collapsed faults against 98.0%, 9213 patterns

    SCAN PATTERNS PASS: 222 patterns, 4049413 bits compared, 0 mismatches
    SCAN FAULTS PASS: 200 of 200 caught
    SCAN PATTERNS FAIL: 222 patterns, 4049413 bits compared, 152 mismatches
    SCAN PLANTED PASS: the harness fails on the changed netlist
    SCAN COVERAGE PASS: test coverage 98.91% of collapsed faults against 98.0%, 9245 patterns

Both samples held the three chain test loads, 64 spread patterns, the
forced faults' patterns and 32 memory patterns (313 and 303 capture
pulses). Both planted changes made an AND2 an OR2 where more than 100
of the sample's patterns observe it (release 1.0: ``u_mbist_queue._285_``,
unload bit 232 of chain 9). The classes are given in the following
table.

===============  ========  =======  =====  ===  ===  ======  ======  =====  ========  ========
Configuration    DT        DI       UU     TI   BL   RE      AU      ND     test      fault
===============  ========  =======  =====  ===  ===  ======  ======  =====  ========  ========
1.0, collapsed   320,787   137,330  22     439  0    28,195  2,693   2,975  98.78%    93.03%
1.0, all         442,361   179,093  22     494  0    28,337  10,411  3,366  97.83%    93.58%
wide, collapsed  308,053   134,456  7,036  449  0    24,416  2,626   2,231  98.91%    92.33%
wide, all        433,581   145,685  8,736  505  0    24,526  11,440  2,825  97.60%    92.34%
===============  ========  =======  =====  ===  ===  ======  ======  =====  ========  ========

The generation took 24.6 min (release 1.0) and 20.5 min (wide) of
that, with 9,213 and 9,245 patterns (875 and 430 of three pulses), 56.6
and 56.3 ms at 200 MHz, and 278 to 5,043 and 87 to 4,772 masked bits a
pattern. The unit table of release 1.0 shows where the misses lie: the
node assembler (956 ND) and the queue (416 ND), which hold the staging
and queue macros whose address and enable faults a write and a read of
one word cannot show, every bank (160 to 231 ND), and the ingest and the
register block (687 and 208 AU), which face the ports::

    unit                  DT      DI      UU      TI      BL      RE      AU      ND
    u_bank0             3485    1856       0       0       0     278       5     160
    u_ingest            7862    5194       0       2       0     803     687       0
    u_node_asm         12830    6071       2     255       0    1388      47     956
    u_queue             8239    3048       0     176       0     782       7     416
    u_regs              1961     862       0       0       0     145     208       0

Metal revision 1 from the empty build folder
--------------------------------------------

``make VARIANT=lp_spare ECO=metal signoff SIGNOFF_FLAGS=--release`` ran in
the release checkout, whose build folder had started empty and held no
sign-off of the base, in 28 min 35 s. It ended **SIGNOFF PASS**, 30
checks passed (lock 2 of 2, frozen 17 of 17, record 17 of 17), and every
own check passed. The base-side path report made the base's extraction
first, by the rule of run 44, and gave release 1.6's figures::

    signoff run signoff/kenitra_bvh_lp_spare.toml --only parasitics --out build/lp_spare/signoff-parasitics
    PASS  parasitics   3 of 3 items passed, 264 s
    eco paths: func slow setup block +63.4 ps at u_split.cost_q[46]$_DFF_P_/D, patch +210.3 ps at u_regs.job_done_flag$_DFFE_PP_/D, ...
    eco paths: func fast hold block +12.2 ps at u_ingest.beat[140]$_DFF_P_/D, patch +44.5 ps at u_regs.job_done_flag$_DFFE_PP_/D, ...

The revision's own patch paths read +133.6 ps setup at SS and +60.3 ps
hold at FF, and its metal difference is M1 to M3 with V1 and V2, as in
release 1.6.

CI
--

``.ci/run`` on the same checkout ended ``69 passed, 0 failed`` in about
11 minutes (07:41 to 07:52), with the pattern generator's 20 tests in
26 s (step ``atpg``) and the lp's proof against release 1.0 among the
steps run side by side. The whole release took 06:32 to 07:52.
