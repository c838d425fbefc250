Clock tree 3: a tap tree below the trunk for the 90 MHz grade
===============================================================

The 90 MHz grade must hold pix_clk's insertion delay to 3.35 ns at the slow
corner on its routed layout, with at most 0.7 ns of skew and sign-off's
clock-pin slew. Laid out with revision A's clock tree, the grade's netlist
came to 3.626 ns. This run finds where that delay sits and changes the flow
of the grade at that cause; revision A's flow is unchanged.

Every layout below is the grade's netlist of commit ec77449 (patches 01 to
06, before the synthesis derate and patch 07; ``make grade90-synth``) and
constraints, laid out in a folder of its own with the settings shown. Routed
figures are the project's clock check (``make check-clock`` and
``make clock-paths`` in the grade's folder, sign-off extraction at the slow
corner). Figures at the tree stage are the same check,
scripts/clock_tree_check.tcl, run on 4_cts.def with no SPEF, that is on
placement estimates; they read 0.15 to 0.24 ns above the routed figures of
the same layout (b0 and t8).

The cause
---------

Layout b0, the grade with revision A's settings, routed: 3.626 ns, skew
0.439 ns. Its latest sinks sit behind a register-file gate copy:

.. code-block:: text

   u_regs.rows_malformed[5]$_DFF_PP0_/CLK  3.626 ns  (trunk 0.801, tree 2.441, gate 0.384)
     clock_trunk_1                      clkinv_16  (977, 1454)   0.801
     clkbuf_1_0_0_clock_trunk_1_out     buf_1      (744, 2191)   1.238
     clkbuf_2_0_0_clock_trunk_1_out     buf_2      (705, 2191)   1.552
     clkbuf_3_0_0_clock_trunk_1_out     buf_16     (719, 2186)   1.909
     ...  seven tree cells below the trunk, then the gate

The tree builder pads every branch up to its deepest, so the top of the tree
decides the insertion delay, and its first splits follow the spread of the
sinks. The same netlist placed at densities of 0.5, 0.55 and 0.6 came to
3.594, 3.862 and 3.411 ns at the tree stage: 0.45 ns from placement alone,
on one netlist and one flow.

The fix
-------

flow/clock_trunk.tcl, with CLOCK_TAP_LEVELS set, builds the top of the tree
itself. Each level halves its parent's region of the core across the longer
side; the centre of each half, moved off any macro and its clearance, is a
node's point. Four levels give sixteen points in a 4 by 4 grid. Each sink of
the trunk's tap net (gates' CLK pins, free registers and SRAM clock pins)
goes to its nearest leaf point; a leaf with fewer than CLOCK_TAP_LEAST sinks
is left out and its sinks go to the nearest kept one, which left nine taps
here. The gated trees are built first as before, and the builder then works
on the nine tap nets alone.

Each tap cell stands at its parent's point and drives the wire out to its
own point, so that it carries one branch. With each cell at its own point
driving both its branches, a clkinv_16 took 0.5 ns a stage at the slow
corner (t2, 3.877 ns; t6, 3.307 ns, on one placement).

The builder balances within each tap net, not between them. flow/clock_taps.tcl
(CLOCK_TAP_BALANCE, after the leaf sizing in the post-tree hook) puts up to
CLOCK_TAP_DELAY_MOST buf_8 cells in front of each tap that is more than
0.1 ns earlier than the latest one, keeping a cell only if that tap stays no
later than the latest. Making early tap cells smaller in place did balance
them (t7), but four taps then drove their branch on clkinv_8 and sign-off
found 26 pins up to 0.556 ns at the slow corner, over the 0.5 ns limit.

Layouts
-------

Placement density 0.55 unless shown. "Tree stage" is the check on placement
estimates; setup is the flow's own figure (func mode, slow corner) after the
tree and the repair that follows it. Placement before the tree gives
-0.578 ns (0.55), -0.313 ns (0.6) and -0.608 ns (0.5) to every layout of
that density.

=====  =================================================  ==============  ==============  =========
Name   Settings                                           Tree stage      Routed          Setup
                                                          (ins., skew)    (ins., skew)    after tree
=====  =================================================  ==============  ==============  =========
b0     revision A's tree                                  3.862, 0.425    3.626, 0.439    -0.683
b0d    as b0, density 0.6                                 3.411, 0.390    --              -0.464
b0e    as b0, density 0.5                                 3.594, 0.306    --              -0.883
t1     2 levels, cell at its own point                    3.819, 0.814    --              -1.028
t1d    as t1, density 0.6                                 3.746, 0.606    --              -0.694
t2     4 levels, cell at its own point                    3.877, 0.606    --              -0.880
t2d    as t2, density 0.6                                 3.849, 0.614    --              -0.723
t3     3 levels of clkbuf_16, own point                   4.545, 0.772    --              -1.198
t4     2 levels of clkbuf_16, own point                   4.215, 0.658    --              -0.997
t5     2 levels, cell at its parent's point               3.331, 0.759    --              -0.894
t6     4 levels, parent's point                           3.307, 0.543    stopped         -0.832
t6d    as t6, density 0.6                                 3.415, 0.835    --              -0.781
t6e    as t6, density 0.5                                 3.377, 0.651    --              -0.836
t7     as t6, early taps made smaller                     --              3.239, 0.593    -0.859
t8     as t6, early taps behind buf_8 (released setting)  3.273, 0.396    3.120, 0.444    -0.795
t8d    as t8, density 0.6                                 3.382, 0.413    --              -0.526
t8e    as t8, density 0.5                                 3.348, 0.378    --              -0.869
=====  =================================================  ==============  ==============  =========

t6's routing run was stopped from outside during global routing and was
not repeated; t7 and t8 share its tap tree. The balancing was first tried
on t6d's tree database alone: skew on estimates went from 0.835 to 0.417 ns
with buf_8; buf_1 added 0.55 ns a cell and no tap could take one; with buf_4
the earliest tap stayed at 2.927 ns against 3.004 ns with buf_8.

What they show:

* Over the three placements the tap tree spreads by 0.109 ns at the tree
  stage (3.273 to 3.382 ns), against 0.451 ns for revision A's tree.
* On the routed layout at 0.55, t8 has 3.120 ns and 0.444 ns of skew,
  0.230 ns under 3.35 ns. Its latest sinks are model map 0's port-1
  capture flops, through tap 23 with one buf_8 in front of it.
* Sign-off on t8 (``signoff run signoff/biarritz_swi_90.toml --only
  clocks,electrical``): clocks passes, 16 of 16, clock-pin slew 124.12 ps
  at the typical corner (150 ps); electrical passes, 19 of 19, no pin over
  0.5 ns at the slow, typical or fast corner. On t7 the electrical check
  failed as above.
* The tap tree leaves setup after the tree 0.11 ns worse than b0 on the
  same placement (-0.795 against -0.683 ns); on global routes t8 reads
  -1.240 ns against b0's -1.325 ns. The grade's setup is short either way.

Revision A
----------

The new steps run only when CLOCK_TAP_LEVELS and CLOCK_TAP_BALANCE are
set, and flow/config.mk sets neither. Layout b1, the grade's netlist with
flow/config.mk on this flow, gave a tree-stage database whose hash, as
the flow's log prints it, equals b0's, laid out before the change. Revision A's own netlist was not
laid out again.

Not done
--------

No layout other than t7 and t8 was routed, and only t8 had the two sign-off
groups; no whole sign-off was run. Placements other than the density
changes (other spare plans, other netlists) were not tried.
