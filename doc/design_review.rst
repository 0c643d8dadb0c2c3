.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their cover
.. ----------------------------------------------------------------------

==========================
Kenitra-BVH design review
==========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by working
concrete cases through it: small jobs and equal keys through the split rules,
register and reset handshakes cycle by cycle, the job-time and split-latency
budgets recomputed, the memory test over macros of different depth, and the
clock offsets of the macros at both corners. A second review of the plan added
cases S1 to S3. Each finding below is fixed in the specification, and the
last column names the test or run that covers it.

2 Findings
==========

The findings are listed in the following table. Severity is high where the
block would build a wrong tree, hang or miss a limit, and medium where it
would lose data or misreport.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three records with keys 0x00000000, 0x0C000000, 0x20000000 differ in bit 29, so the root was binned on arrival and split {0},{1,2} instead of {0,1},{2}
     - high
     - Jobs of 64 records or fewer are finished by the emitter alone; only larger roots are binned on arrival
     - bench run ``small`` (jobs of 1, 2, 3, 20, 64, 65 and 100 records against the model)
   * - R2
     - The block samples a held ``reg_req`` again in the cycle after ``reg_ack``, so START runs twice and sets the busy error
     - medium
     - Four-phase handshake: a new request is taken only after ``reg_req`` was sampled low following an acknowledge
     - bench run ``regs`` (requester drops ``reg_req`` one cycle after ``reg_ack``)
   * - R3
     - A 64-record range whose first 63 keys are equal needs the run's length before it can place the midpoint, so a one-pass stack overflows
     - high
     - A run of equal keys is one stack entry in the main pass; the run is re-read to emit its midpoint subtree with a stack of 7
     - bench runs ``equal`` and ``generated`` (runs of 2, 3, 63 and 64 at the start, middle and end, all-equal jobs)
   * - R4
     - SAH splits are not exact halves, so a cycle model of 2,048 uniform keys gave 4,537 to 4,737 cycles against 4,600
     - high
     - Bin snapshot, emitter first at the banks with prefetch, one-gap look-ahead in the emitter; job time re-derived in the specification
     - bench run ``workload`` (``FIGURE job_cycles``, locked goal); model estimate for every case
   * - R5
     - ``rst_n`` falls mid-traffic and the two-stage pipeline clears the logic two cycles later, while the ports keep transferring
     - medium
     - Ports follow ``rst_n`` with a stated latency; the minimum reset length is derived from it
     - bench run ``reset`` (every cycle offset of a beat and an access, minimum length, first access after reset)
   * - R6
     - ``out_ready`` held low fills staging and the linear FIFO, so a decision waits without limit
     - medium
     - A range is read only with two FIFO, two stack and one staging entries reserved
     - bench run ``stall`` with ``FIGURE split_cycles``; split unit assertion
   * - R7
     - ``scan_en`` and the collar selects were constant in every mode, so their loads and every gated register went untimed
     - high
     - ``shift`` leaves ``scan_en`` free; ``mbist`` leaves the collar selects free; the repair constraints leave both free
     - early sign-off in every mode in CI; routed sign-off in all three modes
   * - R8
     - 100 records with record 0 above the rest: bins close out of order, no boundary is valid and the job hangs
     - medium
     - The ingest clamps a key below its predecessor to it and sets the order flag
     - bench run ``order`` (one key out of order at the start, middle, end; reversed job)
   * - R9
     - The kit's models OR writes, so March C- fails every macro and a second job reads merged data
     - high
     - Own models for all three macro types with a plain overwrite, named in the sign-off configuration
     - bench runs ``small`` (jobs back to back) and ``mbist`` on fault-free models
   * - R10
     - The queue controller sweeps 128 addresses, and address 64 aliases word 0 of a 64-word macro
     - medium
     - Each collar knows its depth and blocks enables and compare beyond it
     - bench runs ``mbist`` and ``mbist_fault`` (faults in all 22 macros, at the last word of a 64-word, a 128-word and a 256-word macro among them)
   * - R11
     - A macro clock 50 ps early at SS is about 30 ps early at FF, against a flat 50 ps macro hold
     - medium
     - The offset is set at FF, at least 45 ps
     - the clock report script at SS and FF; hold at FF in every mode at sign-off
   * - R12
     - The merge tree had three stages in one table and two in another, and the count started at the macro's edge
     - low
     - The latency is counted from the issue of the last row and the table recounted
     - split unit counter and assertion, ``FIGURE split_cycles``
   * - S1
     - Ranges of 72 records in 9 rows back to back: the second range's bins complete while the first decision still needs the snapshot
     - high
     - A range's last row issues only when the snapshot will be free as it reaches the bins, one last row in flight
     - split unit assertion on a snapshot taken while busy; binned unit test with back-to-back short ranges; bench run ``stall``
   * - S2
     - ``mbist_start`` during a job overwrites records; START during a test raises ``in_ready`` and the beats' writes are lost
     - medium
     - A test start is held pending until the job's last node; START while a test is pending or running is refused with the busy error
     - bench run ``mbist``
   * - S3
     - A one-record job has no encoding for the missing right child, and a zero field points at the root
     - medium
     - An internal reference to node 0 means no child, since the root is never a child; the right box is 0
     - bench run ``small`` (one-record job)

3 Child counts (revision 0x02)
==============================

The change of section 11 of the specification was reviewed twice by readers
who had no part in it. The first review took the whole change: the
emitter's pop, direct and single nodes, runs of equal keys and their
midpoint pass, the split unit's binned children, the staging FIFO and the
output skid under long stalls, the one-record job, children of 2,047
records, the ``ID`` register and the rebuild of the released netlists. It
ran unit benches of the emitter and the node assembler and a top-level
bench that rebuilds every node's ranges from the node indices alone, with
count mutants that each failed them. The second review took the later
narrowing of the emitter's differences to seven bits, with directed tasks
that cross multiples of 128 and 1,024 and every split position of
64-record tasks. Neither found a wrong node. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``NODE_COUNTS=1 make synth`` after a default build did nothing, because the synthesis stamp hashed files only and the switch came from the environment; the released netlist was reused
     - medium
     - The stamp hashes a parameters file written from the environment. Since release 1.2.1 the change is a patch on a copy of the sources, and the stamp hashes the copy's content
     - ``make ECO=counts final`` leaves the base netlist byte-identical to release 1.0's (runs 18 and 21)
   * - C2
     - A revision 0x02 netlist was proved against a reference built without the define, and the proof ended NOT-EQUIVALENT
     - medium
     - The equivalence job built its reference with the build's switch. Since release 1.2.1 it reads the ECO's patched copy of the sources
     - ``make equiv-final`` in ``make ECO=counts signoff`` (runs 18 and 19)
   * - C3
     - The first form of the seven-bit differences was evaluated at the count's width, so a left count of 1 read 1,921 (job ``workload_2048``, node 1023)
     - high
     - Each difference goes into a seven-bit signal before it is widened; found by the bench before the change was committed
     - bench runs ``workload`` and ``generated`` of the counts configurations
   * - C4
     - An 11-bit subtract on the emit path of the count register missed the grade's 833 ps by 43.5 ps in the first ECO layout (item queue to the emitter's count register, bit 21)
     - medium
     - The differences are taken on seven index bits, since a linear range holds at most 64 records
     - runs 18 and 19 (setup at SS in ``func`` and ``mbist``)
   * - C5
     - A 65-record task, outside the contract, raised the width assertion only where its root left by a direct close, and never checked a popped node's left child
     - low
     - A second assertion holds the distance from the open node's first record to the current subtree within 64 records
     - emitter assertions in every bench run

The frozen bench, cases and model are release 1.1's (commit cdb76ca),
with the memory-test additions of section 4. The counts' checks, the three
cases and the model's second format are held in ``eco/counts/`` and
applied to the counts configurations' copy of the sources. Besides the
checks that it adds, the patch ``2_bench.patch`` changes five lines of the
bench, as given in the following table.

=================================  ============================================  ============================================
Check                              Frozen bench (revision 0x01)                  ``2_bench.patch`` (revision 0x02)
=================================  ============================================  ============================================
Node bits 255:198                  zero on every node                            counts checked, bits 255:220 zero
``ID`` in ``workload``             0x4B42_01xx                                   0x4B42_02xx (``ID_BASE``)
``ID`` after reset, ``regs``       bits 31:8 read 0x4B4201                       bits 31:8 read 0x4B4202
``ID`` after a write, ``regs``     0x4B4201 and the lane count                   0x4B4202 and the lane count
``ID`` in the first cycle after    0x4B42_01xx                                   0x4B42_02xx
a reset, ``reset``
=================================  ============================================  ============================================

4 Memory test
=============

A later reading of the verification against the specification's March C-
found that the tests could not tell March C- from a weaker march. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A controller with one element's address order reversed, or with an element dropped, passed every test, because the models knew only stuck-at faults, which any march that writes and reads both values finds
     - medium
     - The memory models take transition, idempotent coupling (aggressor below and above, both transitions, both forced values) and address decoder faults, several at once
     - ``unit-mbist`` (each class at the 256, 128 and 64-word depths, with the expected address and element); run 22 lists which reduced controllers it fails against
   * - M2
     - The bench faulted 3 of the 22 macros, one at a time, so the report of the lower macro number for two faults found in one cycle, and of the first of two found in different cycles, was not seen at the ports
     - medium
     - Bench run ``mbist_fault`` puts faults in all 22 macros and runs pairs found in the same cycle (one controller and both) and in different cycles
     - bench run ``mbist_fault`` on RTL and on both netlists (run 22)

5 Compact derivative
====================

The derivative's plan (specification, section Compact derivative) had
no review of its own before its first layout. The following faults of
the plan were found by its layouts and sign-off runs (runs 24 to 26),
and each is fixed in the plan and its scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The south gap shrinks to 24.6 um, so its 113 pins stand 0.18 um apart, closer than an M5 strap with its clearance is wide (0.43 um). Moving an M5 pin off a strap to the nearest track either way put ``reg_wdata[18]`` east of ``reg_wdata[19]``
     - medium
     - An M5 pin moves only to a free track east of the pin before it
     - ``make check-pins`` on the placed layout in CI and on the routed layout and abstract (runs 26, 27)
   * - D2
     - The same macro power on 80% of the area: the staging macros, reached by one or two M5 straps per net, dropped 3.05% and 3.08%
     - high
     - M5 straps at 1.35 um over every macro
     - sign-off ``ir`` (2.58% and 2.76%, runs 25 to 27)
   * - D3
     - A hold aim on the flow's estimate or its own extraction leaves less at the sign-off: +10.0 ps with a 10 ps aim after the tree, +9.9 ps with a 13 ps aim on the extracted wires, since the sign-off's extraction read up to 5.0 ps lower
     - high
     - A last repair on the extracted wires with a 16 ps aim, the spread measured against the sign-off's extraction
     - sign-off ``slack`` and ``goals`` (``hold_slack_ns`` at least 0.010), runs 25 to 27
   * - D4
     - A macro clock placed for a 50 ps lead on the flow's estimate led its channel registers by 43.0 ps at FF after extraction, under the 45 ps of R11
     - medium
     - The derivative's lead aim starts at 55 ps
     - ``make clock-report`` on the sign-off's extraction (58.2 ps or more, runs 26, 27)

6 Power-recovery derivative
===========================

The derivative's plan (specification, section Power-recovery
derivative) adds clock gates to release 1.0's design and had no review
of its own before its first layout. The following faults were found by
its first layout, its tests and its proof (runs 29 and 30), and each is
fixed in the plan and its scripts or stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A macro's clock behind the netlist's ICGx1: the gate takes about 60 ps at FF into the 25 fF clock pin, so no tap point within reach, root net included, gave the macro 45 ps of lead over its channel registers (33 to 42 ps)
     - high
     - The layout sizes each macro gate up to ICGx8DC, which stands where the macro's clock buffer stood
     - ``make clock-report`` on the sign-off's extraction (48.4 ps or more, runs 29, 30)
   * - P2
     - The queue's write address and data registers, which loaded every cycle, hold an older value between writes, so they no longer equal release 1.0's and the proof against release 1.0 cannot match them
     - medium
     - The specification states that the macro writes from them only in the cycle after a load; the proof leaves their 142 macro pins out and lists them
     - ``make lp-gates`` (compared with release 1.0's registers at every macro write) and its wrong-enable run ``stack_write``; ``make equiv-release`` (runs 29, 30)
   * - P3
     - A macro clock gate held open, or one whose enable is wider than the macro's access, changes no value at the ports, so the bench cannot see that the power is lost; a gate narrower than its register's loads shows at the ports only when the dropped load's data differ
     - medium
     - Checkers of every gate kind against release 1.0's load condition, with a wrong-enable patch for each that must fail
     - ``make lp-gate-faults`` (6 of 6 caught, runs 29, 30)
   * - P4
     - The hold spread check, first written over all endpoints, failed on 70 output ports that the sign-off read up to 6.6 ps below the flow, beyond the 6 ps between the routed repair's margin and the target; the repair never buffers ports
     - low
     - Register pins are held to the margin's room, ports to the target on the sign-off's extraction (19.6 ps or more)
     - ``make hold-spread`` (runs 29, 30)

7 Spare cells and metal revision 1
==================================

The spare-cell plan, the revision field and the metal ECO flow
(specification, section Spare cells and metal revisions, and the
interface document) were reviewed before the base's layout, from those
two documents alone. The faults that the review showed, and those that
writing the testbenches from the documents showed, are listed in the
following table with their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO reconnects a dont-touch spare on a dont-touch tie net: the database refuses the connection (ODB-0369, ODB-0372), so the first pin of the patch fails
     - high
     - The ECO stage lifts the mark from the cells and nets that the patch reconnects and sets it again after
     - ``flow/eco_metal.tcl`` on the base's routed database (run 34)
   * - E2
     - The floorplan's dead logic removal deletes the open tie cell of a revision pair, and its tie fanout repair replaces the other by a new tie beside each load, so no pair is left to move a bit between
     - high
     - Both cells of each pair and the bit's net are marked dont-touch ahead of the floorplan (``flow/revision_keep.tcl``) and fixed side by side after the grid
     - layout check ``revision`` on the placed and routed base (runs 32, 33)
   * - E3
     - A channel beside a macro narrower than a cluster's 6.7 um holds no cluster, and a register in it can lie more than 15 um from any cluster
     - medium
     - A tile without a run of the cluster's length takes the cluster in two halves; the layout check holds every register within 15 um and reports the worst
     - layout check ``reach`` (worst 10.6 um, three split clusters, runs 32, 33)
   * - E4
     - A revision that uses a spare flop changes a clock net and a chain, so a frozen clock tree fails by construction; the router also rips up neighbours, and antenna repair would add diodes
     - medium
     - Metal revision 1 uses no spare flop; the ECO stage runs no antenna repair and holds every other net's wires while it routes the patch; the frozen check holds every cell in place and every layer above the patch's plan (M4 to M9, V3 to V8, run 37), and ``make metal-diff`` lists every net and layer that changed
     - ``frozen`` of ``kenitra_bvh_lp_metal`` and ``make metal-diff`` (run 35)
   * - E5
     - The patch is built on nets of a repaired, renamed netlist found by their values over random patterns, which prove nothing
     - medium
     - The revision's routed netlist is proved equal to its patched RTL, and its bench and gate-level simulation run on it
     - sign-off ``equiv``, ``rtl``, ``gatesim`` and ``make equiv-final`` of ``kenitra_bvh_lp_metal`` (run 35)
   * - E6
     - The interface said a write of 1 to ``DONE`` leaves every other bit, while each bit of a ``STATUS`` write acts alone, so one write of 0x12 had two outcomes
     - medium
     - The meeting row now says that the error bits follow their own bits of the write
     - bench run ``done_write`` (0x32 clears ``DONE``, ``ERR_COUNT`` and ``ERR_BUSY`` together) and the unit test of the register block
   * - E7
     - A spare flop never clocked stays unknown in a four-state simulation, against the reset statement of the interface
     - low
     - The specification says why it is allowed and that the reset statement covers the RTL's registers
     - ``make reset-sim-netlist`` on both routed netlists (runs 33, 35)
   * - E8
     - The mux spare was AO22x1 although the kit has an AO22x2, against the plan's own sizing rule
     - low
     - AO22x2 in the mix
     - layout check ``mix`` (runs 32, 33)
   * - E9
     - The node format table gave revision 0x01 to releases 1.0 and 1.1 only, while every derivative on release 1.0's RTL reads 0x4B42_0104; a read of a read-only register's write was not defined
     - low
     - Both are stated in the interface document
     - bench run ``regs`` of both revisions

8 Wide-bank derivative
======================

The wide-bank derivative's specification section, the interface's memory
test section with the derivative's macro numbers and the floorplan plan
were reviewed before the layout, from those texts and the kit's macro
sizes alone. The faults that the review showed are listed in the
following table with their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Floorplan B stacked four staging macros below the bank row, 4 x 28.0 = 112 um in a band of 73.7 um
     - medium
     - B places the staging macros as two facing pairs side by side under unit 3, one grid step below the row, as the floorplan script does
     - layout check ``macros`` and ``channels`` on B's placed design (runs 39, 40)
   * - W2
     - A start sampled during a job waits for the job's last node, up to 4,600 cycles, so the 6,000 cycles counted from the sampling edge could not hold
     - medium
     - The interface counts the 6,000 cycles from the job's last node for a start held pending
     - bench runs ``mbist`` and ``mbist_fault`` (``bench_max_mbist_cycles``, sign-off goal)
   * - W3
     - The plan gave no access time for the 256x128, and one collar compares 128 bits into one fail bit
     - medium
     - Its view gives the same 218 ps access as the 256x64; the compare runs from the collar's read register to its fail register in one cycle, with no stage added on either controller, so the equal path to the report holds
     - sign-off ``slack`` in mbist mode; bench run ``mbist_fault`` (same-cycle pairs across both controllers)
   * - W4
     - A report of macro 5 means bank 2's bits 127:64 in a 22-memory configuration and bank 5 here, and ``ID`` and ``REVISION`` read the same in both
     - medium
     - None in the register map, which the derivative keeps unchanged. The integration notes state that the top knows which configuration it instantiates and which numbering applies
     - integration notes, section Wide-bank derivative
   * - W5
     - The macro area was given as the view's 1,375.9 um2, while the outline is 16.72 x 84.0 = 1,404.5 um2
     - low
     - Both figures are stated; eight 256x128 outlines equal sixteen 256x64 outlines
     - specification, section Wide-bank derivative
   * - W6
     - The leakage saving assumed the 256x64's 0.129 mW without stating it, and 8 x 2.853 x 0.402 is 9.17, not 9.18 mW
     - low
     - The view's leakage (0.129 mW, the same as the 256x64) is stated and the sum corrected
     - sign-off ``power`` and the power breakdown (run 41)
   * - W7
     - The floorplan plan named three criteria without an order, so a split outcome had no decision
     - low
     - Overflow first, then setup after placement, then wire length
     - runs 38 and 39
   * - W8
     - The unit width is 53.44 um, so the gap is 24.92 um, and B's row, snapped down to the macro grid, leaves a sliver at the north edge
     - low
     - The figures are restated; the sliver is a seam under 14 um, which the floorplan blocks
     - layout check ``channels`` (runs 39, 40)
   * - W9
     - Eight collars' registers and eight gates leave the netlist, so release 1.0's chain order cannot stand and the chains' balance is unmeasured
     - low
     - The chains are stitched again on the new layout and their lengths reported
     - layout check ``chains`` (16 chains of 1,217 flops, run 39) and the scan shift simulation (run 41)
   * - W10
     - A case copied from the 22-memory bench for macro 2b+1 bit j checks bank 2b+1 instead of bank b at bit 64+j, and no case covered bits 64 to 127 of one compare
     - low
     - The bench's copy numbers every case by the new map and faults bits in both halves of a bank word, bit 127 among them
     - bench runs ``mbist_fault`` on the patched bench, and the memory test's unit bench on the copy

9 Scan test
===========

The specification's scan test section was reviewed before the first full
generation run, from that section alone. The faults that the review
showed are listed in the following table with their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A buffer that drives only an output port has no path to a compared register, so it was UU (left out) although the section counts port faults against the coverage; a trace that stops at a macro's pins made every fault before a macro UU as well
     - high
     - The compared bits are the chain registers' values and the chain test's bits at ``scan_out``; paths pass through a macro from its inputs to its read data; a fault seen at an unobserved port alone is AU; the classes are given in a stated order
     - specification, section Fault model and classes; the generator's test ``test_output_port_alone``
   * - S2
     - A clock pin stuck at 0 leaves its register at an unknown value, so a chain test compared only on known bits never shows it, while a clock gate's test enable stuck at 0 with ENA from an X input would be claimed from an X
     - high
     - DI needs a known bit of the chain test that differs in three-valued simulation, which holds for every X value; a register that no longer clocks is shown to differ for both of its values
     - the generator's tests ``test_logic_scan_path_and_capture`` and ``test_gated_classes``
   * - S3
     - A register behind a clock gate whose ENA is X was neither held nor captured in the model, and 'holds the loaded value' was wrong for the second and third pulse
     - high
     - An X enable keeps a known value only where it equals the next state; a register behind a closed gate holds its current value
     - the generator's test ``test_gated_response``; patterns in the netlist simulation (run 46)
   * - S4
     - A read of a word written at an earlier pulse was taken as known although a write with an X enable or address, a partly X word or an X read enable can change it
     - high
     - The memory model's rules are given in full (known read only with enable, clock and address known and a word written with known enable, clock, address and mask; X otherwise), as the simulator holds them
     - patterns in the netlist simulation with the project's memory models (run 46)
   * - S5
     - A retry 'with every port and X source free' over one pulse proves a fault before a macro redundant although three pulses detect it, and a three-valued unsatisfiable miter proves no redundancy
     - high
     - RE needs a two-valued proof with every load, port and X source free, and only for a fault that reaches no macro; a fault before a macro that no pattern detects is ND
     - specification, section Fault model and classes; the generator's tests ``test_redundant_proved`` and ``test_redundant_not_detected``
   * - S6
     - A wrong DI, UU, TI or BL claim raises the coverage and passes every check, since only DT faults are forced in the netlist simulation
     - high
     - None in this release: DI rests on the generator's chain test simulation and UU, TI and BL on its structural trace. The specification says so, and the generator's tests hold each class on small circuits
     - listed open in the README
   * - S7
     - 100 faults drawn uniformly pass a tool whose DT claims are 1% wrong with a chance of 37%, mostly miss the solver's and the memory patterns, and forcing an input port forces the whole net
     - medium
     - 100 uniform draws and 100 more from the solver's patterns and from input pins; an input pin is forced on a wire of its own in a copy of the netlist
     - detected faults forced (runs 46, 47)
   * - S8
     - A sample of 64 spread patterns need hold no chain test and no three-pulse pattern, patterns can be loaded by deposit, and a compare that passes an X hides the model's optimism
     - medium
     - The sample holds the chain test's loads, 64 spread patterns and every forced fault's pattern, loaded and unloaded through the ports; an X where a known bit is expected is a mismatch
     - patterns in the netlist simulation (runs 46, 47)
   * - S9
     - One planted change shows little when it is on a path that the sample happens to observe, and the small circuits have no macro and no shorter chain
     - medium
     - None beyond the one planted change, chosen where the sample's patterns observe it
     - listed open in the README
   * - S10
     - A half adder's input held at 0 fixes CON but changes SN, so taking it as CON's fault loses a testable fault; a macro pin on a net with one logic load was not counted as a load
     - medium
     - The cell rule applies to one-output combinational cells alone, and macro pins and ports count as loads
     - the generator's collapsing (specification, section Fault model and classes)
   * - S11
     - Every clock gate is open in shift, so the macros are clocked 1,227 times a load, and nothing stated keeps their enables off
     - medium
     - Each collar gates ``ce``, ``ren`` and ``wen`` with ``scan_en`` (section Memories and memory test), which the specification now cites; the memories hold no defined contents after the test
     - scan shift simulation (macro enables held off while ``scan_en`` is high)
   * - S12
     - A Liberty function with a consensus term gives a known value where a kit model written without it gives X
     - medium
     - None in the generator; the netlist simulation of the sample shows any such case as a mismatch
     - patterns in the netlist simulation (run 46)
   * - S13
     - The section spoke of three held inputs and named two, and gave no strobe point, clock waveform, chain lengths or memory state after the test
     - medium
     - Two held inputs; changes of ``scan_en`` and the compare midway between rising edges as in the interface's shift protocol; chain lengths in the pattern file; no defined memory contents after the test
     - specification, section Test protocol; integration notes, section Scan test
   * - S14
     - A register clocked through an odd number of inverters or a latch outside a clock gate would be given the wrong frame
     - low
     - The generator stops on either, and on a combinational loop
     - the generator's model (``CircuitError``), none found in the routed netlists
   * - S15
     - The tester time counted (P + 1) loads with two stated, and the chain test's compare was not placed
     - low
     - (P + 4) x L shifts for the three chain test loads and the last unload, plus the capture pulses; each chain test load is compared at the unload that overlaps the next load
     - specification, section Targets
