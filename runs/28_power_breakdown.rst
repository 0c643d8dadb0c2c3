.. ----------------------------------------------------------------------
.. 28_power_breakdown.rst
.. Release 1.3: where the workload power goes
.. ----------------------------------------------------------------------

=============================================
28 Release 1.3: where the workload power goes
=============================================

The power-recovery derivative starts from release 1.3's compact layout.
Its workload power was broken down from run 27's whole sign-off (the
clean-checkout release run of commit 456ce1d): the power check's figures,
its instance table (``power/instances.tsv``), the activity that the
power was computed with, and the routed netlist for the clock structure.
``make power-breakdown`` (``scripts/power_breakdown.py``) wrote the
tables. The full output, with every clock gate and macro, is
``runs/power/release_1_3.rst``. Nothing was built or run for this record
beyond that script.

1 Breakdown
===========

The sign-off reads 130.7 mW on the workload at TT. Its own split is
given first.

=====================  ========  =======
Sign-off figure        mW        Share
=====================  ========  =======
internal               94.76     72.5%
switching              9.11      7.0%
leakage                2.86      2.2%
clock network          6.14      4.7%
sequential             11.28     8.6%
combinational          6.17      4.7%
macros                 107.14    82.0%
=====================  ========  =======

The instance table sums to 106.7 mW. The remaining 24.0 mW is the fixed
macro figure of the limits (1.2 mW for each 256x64 and 0.8 mW for each
1R1W macro), which the sign-off adds to the macros' Liberty power and
which no change of the design can reach. The table splits by cell class
as follows.

=================================  ======  ========  ============  =======
Class                              Cells   mW        Leakage mW    Share
=================================  ======  ========  ============  =======
macros, Liberty                    22      83.14     2.836         63.6%
macros, fixed figure               .       24.00     .             18.4%
flip-flops                         19,617  11.28     0.006         8.6%
clock tree buffers                 1,307   6.08      0.001         4.6%
other buffers and inverters        19,552  3.73      0.006         2.9%
other logic                        30,602  1.86      0.010         1.4%
hold buffers                       5,360   0.58      0.001         0.4%
clock gates                        120     0.06      0.000         0.0%
=================================  ======  ========  ============  =======

By unit, the node staging macros and their unit take 24.6 mW, the task
queue 12.3 mW, each bank unit 6.3 mW (50.6 mW for eight), the clock tree
at the top with the macros' clock taps and buffers 6.1 mW, the merge
tree 3.5 mW and the emitter 3.1 mW; no other unit reaches 1.1 mW. The
macros' share of each unit is almost all of it.

The kit's macro views charge 1.345 pJ at every rising and every falling
edge of each clock pin, whatever the enables hold, and 13 fJ for a
change of any other pin. A 256x64 macro thus draws 2.86 mW and a 1R1W
macro, with a read and a write clock, 5.71 mW at 943 ps, and 80.1 mW of
the macros' 83.1 mW is internal power at their clock pins. On the
workload the bank macros are enabled in 40.2% of the cycles (writes
5.8%), the staging macros read and write in 46.5%, and the two queue
macros in 1.0% and 0.9%.

The clock network splits as follows. The flip-flops' clock pins are an
estimate: each flop cell's energy a cycle is taken from free-running
flops of that cell whose data stays still, and applied to every flop's
clock edges.

============================================  ========
Part                                          mW
============================================  ========
tree buffers, macro clock taps and buffers    6.08
clock gates                                   0.06
flip-flop clock pins (estimate)               8.09
macro clock pins (macros' internal power)     80.05
============================================  ========

Of the 19,617 flops, 15,152 sit behind one of the 120 clock gates and
draw 5.04 mW; the other 4,465 are on the free-running tree and draw
6.24 mW. Of the free-running flops, 1,408 are the collars' read
registers (2.1 mW), 1,127 are in the emitter's item queue, walk and
node registers (1.6 mW), and 142 are the task queue's write address and
data registers, which load every cycle (0.17 mW). Of the 120 gates, 102
pass fewer than 10% of the clock edges (9,897 flops), 11 pass 10 to 30%,
4 pass 30 to 60% and 3 pass more than 60% (1,011 flops).

Leakage at TT is 2.86 mW, of which 2.84 mW is the macros'. The 20,558
LVT cells leak 13.2 uW and the 145,939 RVT cells 10.1 uW, so moving LVT
cells back to RVT can gain at most about 0.01 mW at the power corner.
The hold buffers draw 0.58 mW.

2 Contributors and changes
==========================

The three largest contributors that a change of the design can reach,
and the change aimed at each, are given below with the gain expected
before the layout was made. The estimates take each group's power from
the table above and scale it by the fraction of cycles that the new
gate passes, from the enables' duty on the workload.

===  ======================================  ========  =========================================================  ===========
No.  Contributor                             mW        Change                                                     Expected
===  ======================================  ========  =========================================================  ===========
1    macro clock pins                        80.1      each macro clock behind a clock gate on its access         -50.9 mW
                                                       enable: one on ce for a 256x64 macro, one on ren and
                                                       one on wen for a 1R1W macro
2    flip-flops on the free-running tree     6.24      the collars' read registers behind a gate on their         -1.5 mW
                                                       load enable, and the queue's write address and data
                                                       behind a gate on the write
3    clock tree buffers                      6.08      the macro gate takes the place of the macro's clock        -0.7 mW
                                                       buffer (22 BUFx12f, 0.37 mW), and the leaf buffers of
                                                       the newly gated registers stop with their gates
===  ======================================  ========  =========================================================  ===========

The first estimate is 16 x 2.863 mW x (1 - 0.402) for the bank macros,
4 x 5.708 mW x (1 - 0.465) for the staging macros and 2 x 5.706 mW x
(1 - 0.010) for the queue macros. The second is 1.55 mW x (1 - 0.345)
for the bank collars, whose registers load on reads only, 0.37 mW x
(1 - 0.465) for the staging collars and 0.33 mW x 0.99 for the queue's
collars and write registers. The three together were expected to bring
the workload to about 77.6 mW, well under the goal of 117.6 mW.

The emitter's free-running registers (1.6 mW) were left out: they load
in most cycles of emission, which sets the job's pace, and their enables
are the emitter's deepest logic, which a clock gate's earlier clock
would shorten further. LVT to RVT swaps were left out, since they can
gain about 0.01 mW at TT.
