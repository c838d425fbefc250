Release 1.5: revision B1 and the testbench that kills the grade's last mutant
=============================================================================

Run: ``git clone`` of commit adc890e into a new folder, then ``make
signoff`` with nothing built, on 8 threads for the layouts and 5 threads
for each sign-off run of the two pairs (revisions A and B, then revision A1
and the 90 MHz grade), then 10 threads for revision B1's run alone. It took
223 minutes 54 seconds. All 33 steps passed. Its steps:

.. code-block:: text

   === layouts                 revision A to GDS, B and A1 by their ECOs, B1 by A1's ECO on B,
                               the 90 MHz grade to GDS; the clock step after the tree and after
                               routing in each layout's folder
   === signoff-runs            SIGNOFF OPEN biarritz_swi: 28 passed; open: goals
                               SIGNOFF PASS biarritz_swi_revb: 30 passed
                               SIGNOFF PASS biarritz_swi_reva1: 30 passed
                               SIGNOFF PASS biarritz_swi_90: 29 passed
                               SIGNOFF PASS biarritz_swi_revb1: 30 passed
                               (not applicable: lock, rebuilt, levels, faults; frozen for A and the grade)
   === worst-paths ... revb-check   passed, as in release 1.4
   === clock-stage-fails       FAIL insertion delay 3.301 ns is over 3.300 ns, as it must
   === spare-report(-ecos)     1.79% of the placed cell area (the bound's), 1.63% of the routed,
                               for revisions A, B, A1 and B1
   === reva1-eco-fails         the four refusals on revision A's layout
   === revb1-counters(-fails)  81 cases pass on B1's RTL; A1's expectation fails on B's RTL (27)
   === revb1-check             m_def pins, spares, clock (3.148 / 0.378 ns, as B), scan, reset
   === revb1-eco-fails         the four refusals on revision B's layout
   === tracker-loop(-fails)    9 cycles on revision A's RTL, 10 on the grade's; 9 expected: FAIL
   === grade90-...             as in release 1.4
   === handoff, handoff-check  views of all five levels, each timing figure within
                               the 10 ps bound of sign-off (B1 at most 0.39 ps)
   === handoff-check-fails     FAIL on the unresolved budget, as it must

Final DEFs (sha256): revision A 0351e7c9..., B faf84599..., A1 87a7f731...,
the grade dff4834b..., as released in release 1.4; revision B1 6831904c...,
the layout of run record revb1-1. Every layout was measured by the clock
step into its own folder:

===========  ============================  ============================
Level        After the tree (estimates)    After routing (extracted)
===========  ============================  ============================
Revision A   3.301 ns, skew 0.355 ns       3.144 ns, skew 0.380 ns
Revision B   revision A's tree             3.148 ns, skew 0.378 ns
Revision A1  revision A's tree             3.144 ns, skew 0.380 ns
Revision B1  revision A's tree             3.148 ns, skew 0.378 ns
Grade        3.124 ns, skew 0.413 ns       2.956 ns, skew 0.328 ns
===========  ============================  ============================

Testbench
---------

The stitch run now ends with a frame whose band sums give two candidate
offsets totals of 3 and 4, so that bit 2 of a lane's band total decides the
offsets, checked against the reference model on m_row and STITCH_STATE; a
guard fails the run if the band does not have that property. On a copy of
the grade's RTL with lane_key_q[41] tied low it fails with four errors
(m_row data of rows 16 and 17, STITCH_STATE twice). Bench, mutants and
coverage in the release's sign-off runs:

=============  ==================  ===============  =================  =========
Level          Bench (all runs)    Mutants          Control mutants    Coverage
=============  ==================  ===============  =================  =========
Revision A     22.4 s              30 of 30         20 of 20           100% lines, 99.9% branches
Revision A1    21.4 s              30 of 30         20 of 20           100%, 99.9%
Revision B1    27.8 s              30 of 30         20 of 20           100%, 99.9%
Grade          25.5 s              30 of 30         20 of 20           100%, 99.9%
=============  ==================  ===============  =================  =========

Ten of the twelve runs are used, all under the 40 s bound together. In a
development run on a loaded machine three mutants of revision A1 (16, 28
and 30) were caught by a hang rather than by a failing check.

Targets of this release
-----------------------

==============================================  ============================  ==============================  ===
Target                                          Bound                         Result                          Met
==============================================  ============================  ==============================  ===
B1: sign-off on revision B's limits             SIGNOFF PASS                  PASS, 30 checks                 yes
B1: frozen against revision B                   0 changes                     0 on all eleven keys            yes
B1: slew at ss on new nets                      0.5 ns                        0.482 ns at the tightest        yes
B1: counter test, A1's expectation              passes, fails on B's RTL      81 cases; 27 fail on B's RTL    yes
B1: scan shift, four-state reset                pass on the routed netlist    pass                            yes
B1: m_def pins, clock network                   B's order; as revision B      pass; 3.148 / 0.378 ns          yes
B1: hand-off views                              within 10 ps of sign-off      at most 0.39 ps                 yes
Grade: mutants, control mutants                 30 of 30, 20 of 20            30 of 30, 20 of 20              yes
F1: every layout's clock measured               in its own folder             all five, tree and routed       yes
F2: tracker-to-remap measured, one less fails   measured on both RTLs         9 (A), 10 (grade); 9 fails      yes
F3: spare shares with their denominator         both for every level          A, B, A1, B1 and the grade      yes
Revisions A, B, A1, grade: final DEFs           release 1.4's                 same hashes                     yes
Revisions A, B, A1, grade: verdicts             as release 1.4                OPEN (goals), PASS, PASS, PASS  yes
CI, all of it                                   about 20 minutes              16 min 15 s                     yes
==============================================  ============================  ==============================  ===

The tracker-to-remap figures are two cycles above the plan's 7 and 8,
which counted from the line-buffer write while the budget's cycle 0 is the
beat's acceptance; the specification now counts from the acceptance. CI
ran on a clean clone of adc890e with an empty HOME beside this run.

Not run or not met: metal density and the SRAMs' insides are unchecked,
as in every release; the tightest new net of revisions A1 and B1 holds the
slew limit with 18 ps in hand (run record revb1-1).
