Release 1.6: the tracker's row settings, every level laid out again, and the compact derivative
===============================================================================================

Run: ``git clone`` of commit a6df800 into a new folder, then ``make signoff
SIGNOFF_RECORD=--record`` with nothing built, on 8 threads for the layouts
and 5 threads for each sign-off run of the three pairs (revisions A and B,
revision A1 and the 90 MHz grade, revision B1 and the compact derivative).
It took 120 minutes (layouts 16, the sign-off pairs 84, the project's
checks and the hand-off views 20). Of its 34 steps 32 passed and 2 failed,
and the derivative's own checks did not run:

.. code-block:: text

   === layouts                 A, B, A1, B1, the grade and the derivative; clock step after the tree and
                               after routing in every layout's folder
   === signoff-runs FAILED     every verdict as expected (below), but the derivative's power-sources
                               step rewrote signoff/power_sources_compact.toml, which its grown die had
                               made stale, and failed
   === revb1-check FAILED      revision A1's layout holds 12 spares in use, where the check expected 11
   === handoff-check           every view's timing within 0.60 ps of sign-off
   signoff: 32 passed, 2 failed

The derivative's steps (compact-sdc to compact-equiv-synth) were missing
from the list: SIGNOFF_STEPS was expanded where the Makefile defines it,
before mk/compact.mk sets them, so they came out empty; release 1.5's list
has the same fault, but release 1.5 had no derivative. Commits 0bf6007
(the regenerated power sources and the run table), 94467f1 (the count of
12) and 8351dab (the list expanded when the target runs) fix the three.
Their steps then ran in the same folder at commit a6d5fd8, which changes
no layout input. All 12 passed in 20 minutes:

.. code-block:: text

   === revb1-check             35 m_def pins in place; revision B used no spare and B1 uses A1's 12;
                               clock 2.886 / 0.397 ns; scan shift and four-state reset on B1's netlist
   === compact-sdc ... compact-outline-fails   flow constraints and design file match; scan and reset
                               on the routed netlist; spares 1.94%; tracker loop 9 cycles; outline from
                               the netlist, failing on revision A's
   === compact-equiv, compact-equiv-synth      placed and synthesized netlists equal to the RTL
   === compact-signoff         power sources match the floorplan;
                               SIGNOFF PASS biarritz_swi_compact: 29 passed (record 18 of 18)
   signoff: 12 passed, 0 failed

The sign-off run of the derivative in the release had already read the
rewritten power sources, since the step rewrites the file before it fails
and the sign-off run does not depend on it; the run again in the same
folder, without ``--record``, compares its figures with the run table.

The tracker's row settings
--------------------------

A TRACK_THRESHOLD or VIEWv_WINDOW write that the register file applied in
mid-row changed swi_tracker's compares for the rest of that row, so a row's
first wall could be found with the old setting and its last wall with the
new one. The testbench run test=tracker_write writes TRACK_THRESHOLD (32 and
70, both ways) and the three windows (wide and narrow, both ways) at 47
points swept from 72 cycles before a row's first beat to 40 cycles after its
last, with TRACK_GAIN at 0, and accepts after each row only the old
setting's walls or the new one's. On the RTL of release 1.5 it failed on
revisions A and A1 and on the grade, in 8 or 9 of the 47 rows of each sweep
and view:

.. code-block:: text

   ERROR [tracker_write] cycle 38125: TRACK_THRESHOLD 32 to 70 written in cycles 9 to 21 of the row:
     VIEW0_STATE reads 06900910 (walls 40 and 250), neither the old setting's 08200aa0 (walls 40 and 300)
     nor the new one's 04b00af0 (walls 100 and 250)

The first beat of a row now compares with the register file's threshold and
windows and loads a copy of them behind a clock gate (u_settings_gate), and
the row's other beats compare with the copy. A write before the first beat
still applies to that row. The grade's hit stage registers hits made from the
same settings, and its patch was regenerated against the new file with its
own lines unchanged. Synthesis: 27,576 cells at L = 4 against 27,383 in
release 1.5. With the mend every run passes, test=tracker_write with no
mixed row; writes that ended by cycle 4 before the first beat applied to
the row, and those that started at cycle 0 or later did not.

What the new netlist needed in the layout
-----------------------------------------

A first release run of commit ad05348, with release 1.5's flow, stopped at
revision A's clock step after the tree, and CI on the same commit failed its
floorplan check:

.. code-block:: text

   FAIL insertion delay 3.583 ns is over 3.500 ns (u_stitch.u_search.acc_01[78]$_DFF_P_/CLK)
   FAIL spares: register u_regs.hs_rdata[30]$_DFF_P_ is 37.4 um from the nearest spare group (near reach 27 + 5 um)

The whole tree had moved later: its earliest sink at 3.191 ns against about
2.95 ns in release 1.5, with the builder's own upper levels, which the
specification already named as moving by 0.15 to 0.25 ns between
placements. The register had been moved 13 um by detailed placement, from
x = 808.2 to 794.9 um, after the spare cover had placed its group within
27 um of it. Each fix below was judged on the layouts of a development
build, each level built by its own make target at 8 threads:

==========  =====================================  ======================================================
Commit      Change                                 Result
==========  =====================================  ======================================================
c62ba19     revision A takes the grade's tap       A: tree 3.015 ns but skew 1.071 ns (line buffer 0's
            tree; a register that legalization     port-0 clock 0.943 ns before its capture flops);
            leaves more than 27 + 4 um from        spares 64 full and 56 near groups and one added
            every group gets a near group          after legalization, 2.00%, over the 2% bound; grade:
                                                   skew 1.027 ns at the same macro pin
01e3bfa     macro clock pins balanced on every     A: 64 full, 49 + 4 near, 1.97%, passes; grade: 70
            level (up to six clkbuf_2); near       full, 51 + 3 near, 2.02%, over the bound
            groups where each reaches the most
            uncovered registers
33a1fd5     full groups placed the same way        A: 62 full, 50 + 2 near, 1.91%; tree 3.006 ns, routed
                                                   2.929 ns and 0.418 ns; grade: 66 full, 48 + 1 near,
                                                   1.89%, but tree 3.362 ns, over its 3.35 ns bound
8d24519     a delayed tap stays 0.05 ns before     A: tree 3.006 / 0.355 ns, routed 2.882 / 0.398 ns;
            the latest                             grade: tree 3.341 / 0.383 ns, routed 3.239 /
                                                   0.392 ns
09fc33e     the derivative's die follows its       die 1,679.92 x 2,513.28 um (4,222,107 um2) against
            netlist                                1,679.00 x 2,510.56 um of layout r4
==========  =====================================  ======================================================

The grade's tree at 3.362 ns came from tap clock_tap_27, which balancing had
left with five buf_8 cells 13 ps before the latest tap; the repairs and the
legalization after balancing moved its tree 0.094 ns later. With a guard of
0.05 ns it keeps four. On revision A's placement the covers gave, before
the groups added after legalization, 64 full and 56 near groups seeded as
in release 1.5, 64 and 49 with the near groups placed where each reaches
the most registers, and 62 and 50 with both covers so placed. The
development build's
revision B and A1 ECOs ran on its revision A: revision A1's used 12 spares
and rerouted 48 nets, with setup 0.345 ns and hold 0.090 ns before and
after by its own timing.

Sign-off
--------

Each level was signed off on its own limits, the runs recording their
figures into runs/signoff.csv (``--record``):

=============  ================================  ===========  ==========  =========  ============
Level          Verdict                           Setup, ss    Hold, ff    Time       Peak memory
=============  ================================  ===========  ==========  =========  ============
Revision A     OPEN, 27 passed, open: goals      +0.533 ns    +0.090 ns   1,756 s    20.7 GB
Revision B     PASS, 29 passed                   +0.533 ns    +0.090 ns   1,796 s    18.6 GB
Revision A1    PASS, 29 passed                   +0.533 ns    +0.090 ns   1,631 s    20.5 GB
90 MHz grade   PASS, 28 passed                   +0.451 ns    +0.073 ns   1,696 s    16.6 GB
Revision B1    PASS, 29 passed                   +0.533 ns    +0.090 ns   1,530 s    18.7 GB
Compact        PASS, 28 passed                   +0.598 ns    +0.078 ns   1,299 s    13.9 GB
=============  ================================  ===========  ==========  =========  ============

The record item, which compares nothing while it records, was not
applicable in every run; lock, rebuilt, levels and faults were not
applicable as in release 1.5. Revision A's open goals are release 1.1's,
on the pending list: 38,784 placed cells against 36,000 and 490,702 um2
of cells against 470,000 um2.

.. code-block:: text

   SIGNOFF OPEN biarritz_swi (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS biarritz_swi_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS biarritz_swi_reva1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS biarritz_swi_90: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS biarritz_swi_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS biarritz_swi_revb1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Revision A's worst setup path now runs from a wall store to the filter's
first stage (u_tracker.g_wall[0].last_stored[0] to
filter_center_step[0][13]), and the grade's from COMPARE_K to the
comparator's limit (u_regs.k[0] to u_compare.limit_low[3][10]).

Layouts
-------

==========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                      Revision A       Revision B       Revision A1      Revision B1      Grade            Compact
==========================  ===============  ===============  ===============  ===============  ===============  ===============
Synthesized cells           27,567           27,567           27,720           27,720           29,641           27,720
Placed cells                38,784           38,941           38,784           38,941           40,673           37,853
Cell area (um2)             490,702          491,953          490,702          491,953          512,256          483,117
Tree, placement estimates   3.006 / 0.355    A's tree         A's tree         A's tree         3.341 / 0.383    2.950 / 0.319
Routed, extracted           2.882 / 0.398    2.886 / 0.397    2.882 / 0.398    2.886 / 0.397    3.239 / 0.392    2.873 / 0.393
Spare groups, full / near   62 / 52          A's              A's, 12 used     A's, 12 used     66 / 49          67 / 40
Spares, placed share        1.91%            1.91%            1.91%            1.91%            1.89%            1.94%
Power on the workload, tt   96.09 mW         96.10 mW         96.09 mW         96.10 mW         116.70 mW        95.86 mW
Static drop, VPWR           0.21%            0.21%            0.21%            0.21%            0.25%            0.14%
==========================  ===============  ===============  ===============  ===============  ===============  ===============

Clock figures are insertion delay and skew in ns at the slow corner from
the project's clock step. Revision B's ECO added 189 cells and removed 38
(0.59% of revision A's cells touched); revisions A1 and B1 took 12 spares
each, nine of them in seven near groups and three in one full group, and
rerouted 48 nets, with 0 cells changed and every mask from via3 up held.


Not checked or left open
------------------------

* Mutant 5 of every level's draw (6 in the grade's), u_remap.pack_word
  with its reset lost, survives (29 of 30 caught, over the bar of 26). The register is cleared
  at every remap start before any word is packed, so without its reset it
  differs only at the row buffer's address pins while the buffer is idle;
  sign-off's analysis did not set it aside, and no test at the ports can
  catch it.
* The derivative's tree stage came to 2.950 ns and the grade's to 3.341 ns
  on placement estimates, 9 ps under the grade's 3.35 ns bound; the tap
  guard was judged on one placement of each, and revision A's tap tree
  over no more than this one placement.
* The farthest register-file register stands 30.3 um from a spare group
  in revision A, 29.8 um in the grade and 30.8 um in the derivative:
  inside the floorplan check's 27 + 5 um, but beyond the 28.8 um reach
  that ``make spare-reach`` measured on revision A's new layout.
* Revision A1's new nets were judged by sign-off's slew check alone, whose
  worst pins in revisions A1 and B1 are model-map address pins at
  0.419 ns; the tightest new net was not measured on its own as in run
  record revb1-1.
* The derivative's routed netlist was not compared with the RTL directly
  (``make compact-equiv-routed`` is not a release step and gave no answer
  on layout r4); its placed and synthesized netlists were proved equal to
  the RTL in the second pass, and sign-off proves the routed netlist equal
  to the synthesized one.
* Since commit a6df800 the layout inputs have changed in one place, a
  comment of flow/config_compact.mk, which changes no setting; a make in
  the release folder at a later commit would still lay the derivative out
  again, since the layout steps are keyed to their inputs' content.
* Every level's sign-off figures were recorded by the run itself, so its
  record item compared nothing; the derivative's second sign-off run, with
  no ``--record``, compared its figures with those rows.
