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

=====  =================================================  ========  =======================================================  ===============================================
ID     Failing case                                       Severity  Fix                                                      Covered by
=====  =================================================  ========  =======================================================  ===============================================
R1     Three records with keys 0x00000000, 0x0C000000,    high      Jobs of 64 records or fewer are finished by the          bench run ``small`` (jobs of 1, 2, 3, 20, 64, 65
       0x20000000 differ in bit 29, so the root was                 emitter alone; only larger roots are binned on           and 100 records against the model)
       binned on arrival and split {0},{1,2} instead of             arrival
       {0,1},{2}
R2     The block samples a held ``reg_req`` again in      medium    Four-phase handshake: a new request is taken only after  bench run ``regs`` (requester drops ``reg_req``
       the cycle after ``reg_ack``, so START runs twice             ``reg_req`` was sampled low following an acknowledge      one cycle after ``reg_ack``)
       and sets the busy error
R3     A 64-record range whose first 63 keys are equal    high      A run of equal keys is one stack entry in the main       bench run ``runs`` (runs of 2, 3, 63 and 64 at
       needs the run's length before it can place the               pass; the run is re-read to emit its midpoint subtree     the start, middle and end, all-equal jobs)
       midpoint, so a one-pass stack overflows                      with a stack of 7
R4     SAH splits are not exact halves, so a cycle        high      Bin snapshot, emitter first at the banks with            bench run ``workload`` (``FIGURE job_cycles``,
       model of 2,048 uniform keys gave 4,537 to 4,737              prefetch, one-gap look-ahead in the emitter; job time     locked goal); model estimate for every case
       cycles against 4,600                                         re-derived in the specification
R5     ``rst_n`` falls mid-traffic and the two-stage      medium    Ports follow ``rst_n`` with a stated latency; the         bench run ``reset`` (every cycle offset of a
       pipeline clears the logic two cycles later,                  minimum reset length is derived from it                   beat and an access, minimum length, first
       while the ports keep transferring                                                                                      access after reset)
R6     ``out_ready`` held low fills staging and the       medium    A range is read only with two FIFO, two stack and one     bench run ``backpressure`` with
       linear FIFO, so a decision waits without limit               staging entries reserved                                  ``FIGURE split_cycles``; split unit assertion
R7     ``scan_en`` and the collar selects were constant   high      ``shift`` leaves ``scan_en`` free; ``mbist`` leaves the    early sign-off in every mode in CI; routed
       in every mode, so their loads and every gated                collar selects free; the repair constraints leave both    sign-off in all three modes
       register went untimed                                        free
R8     100 records with record 0 above the rest: bins     medium    The ingest clamps a key below its predecessor to it       bench run ``order`` (one key out of order at
       close out of order, no boundary is valid and the             and sets the order flag                                   the start, middle, end; reversed job)
       job hangs
R9     The kit's models OR writes, so March C- fails      high      Own models for all three macro types with a plain         bench runs ``small`` (jobs back to back) and
       every macro and a second job reads merged data               overwrite, named in the sign-off configuration            ``mbist`` on fault-free models
R10    The queue controller sweeps 128 addresses, and     medium    Each collar knows its depth and blocks enables and        bench runs ``mbist`` and ``mbist_fault``
       address 64 aliases word 0 of a 64-word macro                 compare beyond it                                         (faults at the last word of a 64-word and a
                                                                                                                              256-word macro)
R11    A macro clock 50 ps early at SS is about 30 ps     medium    The offset is set at FF, at least 45 ps                   the clock report script at SS and FF; hold
       early at FF, against a flat 50 ps macro hold                                                                           at FF in every mode at sign-off
R12    The merge tree had three stages in one table and   low       The latency is counted from the issue of the last row     split unit counter and assertion,
       two in another, and the count started at the                 and the table recounted                                   ``FIGURE split_cycles``
       macro's edge
S1     Ranges of 72 records in 9 rows back to back: the   high      A range's last row issues only when the snapshot will     split unit assertion on a snapshot taken
       second range's bins complete while the first                 be free as it reaches the bins, one last row in flight    while busy; binned unit test with
       decision still needs the snapshot                                                                                      back-to-back short ranges; bench run
                                                                                                                              ``backpressure``
S2     ``mbist_start`` during a job overwrites records;   medium    A test start is held pending until the job's last node;   bench run ``mbist``
       START during a test raises ``in_ready`` and the              START while a test is pending or running is refused
       beats' writes are lost                                       with the busy error
S3     A one-record job has no encoding for the missing   medium    An internal reference to node 0 means no child, since     bench run ``small`` (one-record job)
       right child, and a zero field points at the root             the root is never a child; the right box is 0
=====  =================================================  ========  =======================================================  ===============================================
