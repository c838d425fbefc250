Spare cells in revision A
=========================

Release 1.1 had no spare cells, so any late change meant a new layout. This
run adds groups of spare gates to revision A, so that a fix can be made in
the metal masks alone, and lays revision A out again with them. The plan and
the mix of a group are in the specification, section Spare cells.

Plan
----

flow/spare_cells.tcl runs before legalization, once global placement has
settled. It takes the 8,784 placed registers by query (``all_registers``)
and covers them greedily from south to north, with a reach of 140 um, and
100 um in the APB slave, the register file, the sequencer, the tracker and
the clusterer. On release 1.1's placement the same cover gave 54 groups at
150 um everywhere, 71 with 100 um in the control modules and 89 with 75 um;
100 um keeps the spare area well under 2% while the control logic gets
about twice the density of groups. The log of the placement stage:

.. code-block:: text

   [INFO FLW-0985] Spare cells: 75 groups of 15 cells, 1125 cells, 7788.7 um2, for 8784 registers.

The floorplan check holds the placed design to the plan (``make
check-floorplan``), and fails on the same placement with the groups taken
out (``make check-floorplan-fails``):

.. code-block:: text

   PASS spares: 75 groups, 1125 cells, 7788.7 um2 (1.74% of 447399.1 um2); 8903 registers,
                farthest 140.4 um from a group
   FAIL spares: the placement holds no spare groups

The check counts clock gates as registers too (8,903 against the script's
8,784), and every one of them is within reach. On the routed design the
spare cells are 1.60% of the standard-cell area (``make spare-report``):

.. code-block:: text

   groups 75
   cells 1125
   area_um2 7788.7
   area_share_percent 1.60 (of 485877.2 um2 of standard cells, fill and taps left out)
   leakage_nw 4.04

The leakage is the kit's typical Liberty value of each master, summed. The
groups stand in the north block and in the channels between the macros, and
none in the free south end (doc/images/spares.png, the groups in green).

What failed on the way
----------------------

* The spare flops' clock pins are tied low, so the flow's constraint checks
  after placement and after the tree stopped on 75 unclocked register pins.
  They now accept an unclocked pin only where its net is driven by a tie
  cell; any other unclocked pin still stops the flow.
* A net made dont_touch before its pins were connected refused the
  connections (ODB-0373): the script now marks cells and nets once a group
  is complete.
* Revision B's placement check found a slew buffer, placed by the repair
  after detailed routing, abutting a group's tie cell (npc.2). The hook of
  that stage legalized without the tie cells' padding; it now sets it.
* Groups within 50 um and 40 um of the register file's registers were tried
  for revision A1's slew (run record reva1-1). The first raised pix_clk's
  insertion delay to 3.546 ns, over its 3.5 ns limit, and the second took
  2.10% of the cell area and left setup at +0.261 ns, so neither was kept.
* The first whole sign-off run of the new layout ran out of disk space in
  its mutants, gatesim and lvs checks. Those three were run again on their
  own and passed; the release run repeats everything.

Before and after
----------------

Both layouts come from the same netlist and flow settings; the second adds
the groups. Figures are sign-off's, at the slow corner for timing and at the
typical corner on the workload for power.

=================================  ===============  ===================
Figure                             release 1.1      with spare cells
=================================  ===============  ===================
Placed cells                       36,970           38,045 (36,920 + 1,125 spare)
Cell area (um2)                    477,604          485,877 (478,088 + 7,789 spare)
Standard-cell power (mW)           22.87            22.99
Setup slack, ss (ns)               +0.330           +0.308
Hold slack, ff (ns)                +0.088           +0.094
pix_clk insertion, skew (ns)       3.419, 0.376     3.279, 0.353
Wire length (um)                   2,439,829        2,445,829
IR drop VPWR, VGND                 0.21%, 0.17%     0.21%, 0.17%
=================================  ===============  ===================

The layout without the spares would not be the same one, since every change
moves the placement a little: the design's own 36,920 cells against 36,970
is within that noise. The goals of release 1.1 hold for setup (at least
+0.30 ns, with 8 ps to spare) and standard-cell power (at most 28.5 mW). The
two that were missed stay on signoff/pending with these figures.

Revision B was made again by its ECO on the new layout and signs off
(SIGNOFF PASS): 188 cells added and 42 removed as sign-off counts them,
0.60% of revision A's placed cells (0.62% in release 1.1), with the clock
network unchanged and setup +0.154 ns at the slow corner.
