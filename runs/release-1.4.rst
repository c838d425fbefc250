Release 1.4: the 90 MHz grade, with revisions A, B and A1 as released
======================================================================

Run: ``git clone`` of commit 2d4dc39 into a new folder, then ``make
signoff`` with nothing built, on 8 threads for the layouts and 5 threads
for each sign-off run, two side by side: revisions A and B, then revision
A1 and the 90 MHz grade. It took 161 minutes 37 seconds. All 25 steps passed. Its steps:

.. code-block:: text

   === layouts                 revisions A to GDS, B and A1 by their ECOs, the 90 MHz grade to GDS
   === signoff-runs            SIGNOFF OPEN biarritz_swi: 28 passed; open: goals
                               SIGNOFF PASS biarritz_swi_revb: 30 passed
                               SIGNOFF PASS biarritz_swi_reva1: 30 passed
                               SIGNOFF PASS biarritz_swi_90: 29 passed
                               (not applicable: lock, rebuilt, levels, faults; frozen for A and the grade)
   === worst-paths ... reva1-eco-fails   passed, as in release 1.3
   === grade90-sdc             constraints/grade90 match their generator
   === grade90-design          design_90.json matches design.json at 11.111 ns
   === grade90-check-final     pix_clk: insertion delay 2.956 ns, skew 0.328 ns (bound 3.35 ns)
                               scan shift: pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === grade90-checks          worst paths, clock paths, floorplan (spares: 70 full, 50 near,
                               u_regs 27.9 um) with its three failing cases, spare report, reach
   === grade90-counters        COUNT PASS, the grade's RTL against revision A1
   === grade90-equiv           placed netlist EQUIVALENT to the grade's RTL
   === handoff                 views of all four
   === handoff-check           PASS every figure within 10 ps of sign-off; grade at most 0.36 ps
   === handoff-check-fails     FAIL on the unresolved budget, as it must
   signoff: 25 passed, 0 failed

Revisions A, B and A1 were built again with the same final DEFs as
release 1.3's layouts, which were rebuilt from release 1.3's commit in this
job (sha256 0351e7c9... for A, faf84599... for B, 87a7f731... for A1), and
end as in release 1.3: revisions B and A1 in SIGNOFF PASS, revision A in
SIGNOFF OPEN on the two listed release 1.1 goals alone. The grade's final
DEF is the one of run record grade90-closure's layout r8 (dff4834b...),
and its figures equal that record's.

Targets of this release
-----------------------

==============================================  ============================  ==============================  ===
Target                                          Bound                         Result                          Met
==============================================  ============================  ==============================  ===
Grade: sign-off on its locked limits            SIGNOFF PASS                  PASS, 29 checks                 yes
Grade: placed setup, slow corner (RTL changes)  no worse than -0.55 ns        +0.712 ns (r8)                  yes
Grade: testbench at 11.111 ns                   passes, 280 cycles, no stall  passes, 280, 0                  yes
Grade: mutants, control mutants                 26 of 30, 14 of 20            29 of 30, 20 of 20              yes
Grade: coverage, lines and branches             90%                           100%, 99.9%                     yes
Grade: netlists equal to the RTL                proved                        equiv and rtl pass (1)          yes
Grade: counter test, revision A1's expectation  passes                        81 cases pass                   yes
Grade: pix_clk insertion, ss                    at most 3.35 ns               2.956 ns                        yes
Grade: pix_clk skew, ss                         at most 0.7 ns                0.328 ns                        yes
Grade: clock-pin slew (sign-off)                passes                        120 ps at tt                    yes
Grade: spare cells, share of the cell area      at most 2%                    1.83% (1.99% placed)            yes
Grade: setup repair after routing               a few cells, counted          79 cells, for slew              yes
Grade: static IR drop                           at most 3% a rail             0.25% VPWR, 0.21% VGND          yes
Grade: every layout's insertion and skew        recorded                      not for the trial and r1 to r5  no
Revisions A, B and A1: final DEFs               release 1.3's                 same hashes                     yes
Revisions A, B and A1: verdicts                 as release 1.3                OPEN (goals), PASS, PASS        yes
CI, all of it                                   about 20 minutes              14 min 24 s                     yes
==============================================  ============================  ==============================  ===

(1) The rtl check's 302 of 28,213 compare points rest on 20,000 random
cycles rather than a proof.

The grade's sign-off figures in this run equal those of its run in run
record grade90-closure in every figure but the simulation's run time. The
machine's memory held the two sign-off runs of each pair side by side.

Not run or not met: the clock check was not run on the grade's trial and
first five closure layouts, whose folders were reused; metal density and
the SRAMs' insides are unchecked, as in every release.
