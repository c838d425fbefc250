90 MHz grade: closure
=====================

This record follows the grade from the trial (run record grade90-trial) to
its released layout. Every layout was built with ``make grade90-...`` or
with the grade's settings in a folder of its own, from the grade's netlist
of the commit named. Slacks are setup in the func mode at the slow corner,
from scripts/path_classes.tcl: on placement wires before routing, and on
the hand-off extraction (sign-off's) after it.

RTL changes and the synthesis margin
------------------------------------

=====  ==========================================  =================  ==================  ==================================================
Run    Netlist                                     Placed, ideal      After the tree      Worst path after the tree
=====  ==========================================  =================  ==================  ==================================================
trial  revision A1's RTL (commit 244978c)          -0.597 ns          -0.935 ns           tracker wall-store gate enable
r1     patches 01 to 06 (commit ec77449)           -0.578 ns          -0.682 ns           odd beat to u_compare.limit_low (10.1 ns of data)
r2     patches 01 to 07, 02 with both halves       -1.132 ns          -1.368 ns           odd beat to u_compare.limit_low (10.7 ns)
r3     r2 with the synthesis derate (f8bf462)      +0.313 ns          +0.037 ns           u_stitch.u_search.group to lane_key_q (9.1 ns)
=====  ==========================================  =================  ==================  ==================================================

Patches 01 to 06 mended the classes they aimed at: after the tree the
tracker's gate enables went from -0.935 to +5.661 ns, the remap lanes from
-0.521 to +0.072 ns and the comparator's distance no longer appeared. The
limit's partial products then led, still behind the odd-beat select:
synthesis kept one product per bin and put the select in front of it. Taking
the products of both model halves side by side (patch 02 as committed) did
not change that in r2, and patch 07 moved the stitcher's worst end from
level_1 to the new lane_key_q register without shortening the lane key
itself. What these paths share is synthesis's view of them: it met the
period by its own estimate with 0.03 to 0.16 ns to spare, and built the
adders of ripple cells, while placement added 0.6 to 0.9 ns. The grade's
synthesis now takes paths between registers 10% longer in its estimate
(tools/synth.mk). In r3 every class cleared after the tree, for 1,670 um2 more synthesized
area than r2 (29,503 cells against 28,981).

Flow constraints
----------------

The first routed layout of r3's netlist repaired 476 endpoints in the layout
flow's own mode for a path that sign-off never times: test_mode, timed from
pclk with 8 ns of input delay, into pix_clk's clock gates and resets under
the 11.111 ns crossing bound. The grade's flow constraints
(constraints/grade90/flow.sdc) start no setup path at the test pins; their
hold paths stay timed, so the scan shift paths still get hold repair.

Capture flops and the repair after routing
------------------------------------------

The next layout, r4, met timing on global routes (+0.434 ns, no overflow),
but the slew rounds after detailed routing diverged: 34 pins over the
0.5 ns limit in the first round, 25 in the third, and setup from +0.446 to
-7.195 ns, at the register file's read of the model maps (access_addr to
hs_rdata, 16.7 ns of data through some 40 buffers). The pins over the limit
were buffers at x = 10 to 110 um, at the west ends of the channels between
the model maps, joined by nets of 1,900 to 2,000 um that run round model
map 1, which lies flush with the west edge:

.. code-block:: text

   net24053 -> load_slew24062: 2 pins, box 10..47 x 1434..1943, routed 1965 um
   load_slew23909 <- ... <- u_model_map_1.u_macro dout0 (125, 1496)
       loads u_model_map_1.p0_rdata[16] at (44, 1927), on the far face of the macro

The cause was where the placer put the model maps' port-0 capture flops:
the register file's read multiplexer pulled them up to 1,000 um from their
data-out pins, to the far face of their macro or beside another map. The
same held in revision A (map 3's port-0 flops sit by map 2), where 13.333 ns
left room for it. The repair on global routes buffered those nets across
the macro, the router took them round it, and each slew round added a
buffer chain where the last one ended.

The grade now holds every SRAM's capture flops in a region along the face
that carries their data-out pins, 20 um deep beyond the macro halo
(flow/sram_capture.tcl, 544 flops in 17 regions). On the same netlist
(layout r5): +0.704 ns placed, +0.671 ns after the tree, +0.533 ns on global
routes with 0.4% of the die over routing capacity (1.6% in r4), and 4 pins
over the slew limit after detailed routing, mended in two rounds with 56
cells. Every capture flop now stands within 20 um of its face.

Clock tree
----------

The grade's tap tree (run record clock-tree-3) was built on r5's netlist and
settings (layout r6). Figures are the project's clock check at the slow
corner: on placement estimates at the tree stage, and on the hand-off
extraction once routed.

======  =========================================  ======================  ======================  ==========
Layout  Tree                                       Tree stage (ns)         Routed (ns)             3.35 ns
======  =========================================  ======================  ======================  ==========
r6      taps at halves of the core, up to 3        3.406 / 0.337           3.480 / 0.488           missed
        delay cells a tap
r6a     r6 with taps of at least 20 sinks          3.424 / 1.446           not routed
r6b     taps at the median of their sinks, up to   3.114 / 0.660           not routed
        3 delay cells
r7      taps at the median, up to 6 delay cells    3.114 / 0.406           3.038 / 0.407           met
======  =========================================  ======================  ======================  ==========

Insertion and skew are given as insertion / skew. The layouts of the trial
and of r1 to r5 had revision A's tree; none of them was measured with the
clock check before its folder was reused, except that r4's launch clock at
the register file read 3.595 ns in a path report.

In r6 the halves of the core gave the taps 206 to 819 sinks each. The
balancing delays every early tap up to the latest one, so the busiest
tap's tree set the insertion delay, and once routed a delayed tap's branch
came out latest, at 3.480 ns. Keeping more of the sixteen taps (r6a) left
small taps far ahead of the rest. Cutting each region at the median of its
sinks and standing each tap at the median point of its sinks (r6b) gave 16
taps of 90 to 233 sinks and took 0.29 ns off, but the earliest tap was then
1 ns ahead, and three delay cells left it 0.58 ns short. With up to six
(r7) skew fell to 0.406 ns. r7 is the grade's setting (commit fd9249c).

The released tree (r8, below) was placed again at densities of 0.5 and 0.6
in place of 0.55, with every other setting as released, and measured at
the tree stage only:

=======  ==========================  ===========================
Density  Tree stage (ns)             Routed (ns)
=======  ==========================  ===========================
0.50     3.090 / 0.334               not routed
0.55     3.103 / 0.391 (r8)          2.956 / 0.328 (r8)
0.60     3.215 / 0.427               not routed
=======  ==========================  ===========================

The three placements spread by 0.125 ns, against 0.451 ns for revision A's
tree on the grade's netlist (run record clock-tree-3).

Spare groups
------------

The grade carries revision A's spare plan (specification, section Spare
cells). On r7 the floorplan check failed on one register of the register
file, u_regs.access_wdata[0], 32.2 um from the nearest group against the
near reach of 27 um and 5 um for legalization; the grade's own reach there,
from ``make spare-reach`` on r7, is 29.9 um. Planning the near groups at
25 um left a register-file clock gate (u_regs.g_view[2].u_window_gate)
33.4 um away and took 2.01% of the placed cell area, and 26 um left the same
gate 33.5 um away. The plan covers what the timer lists as registers, which
leaves out clock gates, while the check counts them. With the gates covered
too (SPARE_COVER_GATES, off in revision A) and the near reach at 27 um, the
placement passes: 70 full and 50 near groups, 1,450 cells, 9,334 um2 (1.99%
of the placed cell area), farthest register-file register 27.9 um from a
group. These four placements were judged at the floorplan check only.

Released layout
---------------

r8 is r7 with the spare groups covering the clock gates (commit 2d4dc39 and
its flow). Its final DEF has sha256 dff4834b9ae0...; ``make grade90-layout``
rebuilt r7 bit for bit in two folders before. Sign-off
(``signoff run signoff/biarritz_swi_90.toml``, both modes, three corners):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS biarritz_swi_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ============================================
Figure                              r8
==================================  ============================================
Setup, func, ss                     +0.661 ns (u_compare limit_low, 8.57 ns)
Hold, ff                            +0.092 ns (APB reset synchronizer)
pix_clk insertion and skew, ss      2.956 ns and 0.328 ns (project's check)
Clock-pin slew, tt                  120 ps
Setup repair after routing          76 + 3 cells new or resized, for slew;
                                    the router's extraction read +0.661 ns
                                    before it, over the 0.35 ns margin
Placed cells                        40,705 (1,450 spare)
Cell area                           510,237 um2 (9,334 um2 spare, 1.83%)
Power on the workload, tt           115.63 mW, 30.34 mW in standard cells
IR drop                             0.254% (4.57 mV), worst rail
Mutants, coverage                   29 of 30, 20 of 20; 100% lines, 99.9% branches
==================================  ============================================

The worst paths by class after routing (scripts/path_classes.tcl on the
hand-off extraction): comparator limit +0.660 ns, stitcher search lanes
+0.779 ns, tracker hits +0.811 ns, remap lanes +0.940 ns, clusterer gate
enables +1.734 ns, tracker loop +1.809 ns, stream inputs +1.539 ns, stream
outputs +3.098 ns, SRAM reads +3.366 ns, crossings +8.84 ns and more.

The mutant that survives is u_stitch.u_search.lane_key_q[41] stuck at 0,
bit 2 of lane 1's band total in patch 07's new register. It changes a
search key by 4 when that bit is set, which decides the offset only when
two candidates lie that close; the locked testbench has no such band. It
is listed as a weakness of the locked testbench and was not answered with a
test, since the testbench may not change in this release.
