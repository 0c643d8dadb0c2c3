.. ----------------------------------------------------------------------
.. 48_scan_test_others.rst
.. Scan test generation on the other signed-off configurations
.. ----------------------------------------------------------------------

==============================================================
48 Scan test generation on the other signed-off configurations
==============================================================

The generator of release 1.7 (commit 7960c81) ran on the routed netlists
of the seven other signed-off configurations, taken from release 1.6's
clean build (whose DEFs run 47 rebuilt byte for byte), with chain orders
traced through each final database by ``scripts/scan_trace.tcl``. The
runs went side by side at low priority beside the release run, so their
times are long: 1g2 and counts at four threads took 37 minutes, the
others at three or four threads 62 to 66 minutes, against 20 to 25
minutes for release 1.0 and the wide derivative at seven threads with
the machine to themselves (run 47). Only the generation ran; the netlist
simulation of a sample and the forced fault check were not run for
these seven.

==================  ========  =======  =====  ===  ======  =====  =====  ========  ========  ========
Configuration       DT        DI       UU     TI   RE      AU     ND     test      fault     patterns
==================  ========  =======  =====  ===  ======  =====  =====  ========  ========  ========
1g2                 326,616   137,893  24     439  26,686  2,916  3,291  98.68%    93.30%    9,248
counts              322,342   138,132  34     447  28,291  2,736  3,049  98.76%    93.02%    9,080
1g2_counts          328,681   138,668  30     447  26,790  2,836  2,989  98.77%    93.39%    9,431
compact             319,452   136,713  46     439  28,172  2,427  3,257  98.77%    93.00%    9,334
lp                  309,597   136,898  46     439  24,727  2,732  2,942  98.75%    93.53%    9,124
lp_spare            308,677   136,671  6,922  447  25,427  2,584  2,979  98.77%    92.07%    8,942
lp_metal            308,693   136,671  6,909  447  25,417  2,585  2,979  98.77%    92.07%    8,938
==================  ========  =======  =====  ===  ======  =====  =====  ========  ========  ========

BL is 0 in every configuration. The spare-cell base and its metal
revision carry about 6,900 UU faults on the spare cells, which the
release 1.0 line does not have. Every figure is of the collapsed faults;
the uncollapsed test coverage lies between 97.68% and 97.87%.
