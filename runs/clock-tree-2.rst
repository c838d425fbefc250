Clock tree 2: why pix_clk's insertion delay moved, and the fix
===============================================================

Release 1.2 laid out one netlist several times and read pix_clk's insertion
delay at 3.238, 3.279, 3.419 and 3.546 ns against the 3.5 ns limit; the
last, with spare groups within 50 um of the register file, went over it.
This run finds where that delay sits and changes the flow at that cause.
Every figure is the project's clock check (``make check-clock``) on the
routed layout, at the slow corner with the sign-off extraction, and the
breakdown is ``make clock-paths`` (scripts/clock_tree_paths.tcl), which
cuts each sink's path into trunk, tree, clock gate and gated tree.

Each layout below is a whole run of the flow to GDS from the same netlist,
in a folder of its own (``make FLOW=build/NAME ...`` with the settings
shown); the layout flow repeats exactly at its fixed thread count, so the
release 1.2 layouts were rebuilt bit for bit.

The cause
---------

The 50 um layout of release 1.2 (layout x50 below, 86 groups, 8,931.1 um2,
as then) was rebuilt and gave 3.546 ns again. Its latest sinks are the 32
read-data capture flops of model map 0's port 1:

.. code-block:: text

   u_model_map_0.p1_rdata[16]$_DFF_P_/CLK  3.546 ns  (trunk 0.700, tree 1.819, gate 0.449, gated tree 0.578)
     clock_trunk_1                            clkinv_16  (977, 1454)   0.700
     clkbuf_1_2_0_clock_trunk_1_out           inv_16     (1315, 1546)  0.892
     clkbuf_2_3_0_clock_trunk_1_out           inv_8      (1069, 2191)  1.255
     ...
     u_model_map_0.u_p1_capture_gate.u_cell   sdlclkp_4  (498, 1960)   2.968
     clkbuf_0__00675_                         buf_16     (402, 1968)   3.305
     clkbuf_leaf_1__00675_                    buf_16     (322, 1971)   3.544

The same flops are the latest of release 1.2's layout too (3.275 ns, with
0.428 ns in the gate and 0.581 ns in the tree behind it). Their gate stands
at the east end of a row of its 32 flops, x from 279 to 499 um, 132 um from
their centre, so the tree behind it needs two levels of buf_16 and a wire
back along the row: 1.0 ns from the gate's input to the flops, the deepest
branch of the whole tree. The gate-copy step of the pre-tree hook moved a
gate only when its registers spread over two 250 um squares; these 32 lie in
one, so the gate stayed where placement had put it, by its enable logic.
Other gates stood up to 225 um from their registers (line buffer 1's port-0
capture), and one copy had absorbed lone registers 611 um apart.

The tree builder pads every other branch up to the deepest. In release 1.2's
layout the way down to this gate's input took 0.746 + 1.523 ns; in the
50 um layout 0.700 + 1.819 ns, 0.25 ns more, because the first split below
the trunk came out otherwise: the branch that serves the north-west started
at a cell east of the trunk's end, (1315, 1546), and ran 650 um north-west
to its next cell. That split follows the spread of the sinks, and the 11
extra spare groups among the register file's registers, in the north-west,
had moved the cells around them. With 0.02 ns more in the gate, the whole
tree came out 0.27 ns later. So the rise sits in the upper levels of the
tree below the trunk, on the way to a gated branch that was 1.0 ns deep
only because its gate stood away from its flops.

The fix
-------

flow/clock_trunk.tcl now places every gate and every copy at the centre of
its registers, also a gate whose registers lie in one square, joins a lone
register to a copy only within 250 um, and cuts any group of more than 32
registers in two at the median of its longer side, until none is larger
(CLOCK_GATE_JOIN and CLOCK_GATE_MOST in flow/config.mk). After the first
change the latest sinks were gated flops behind gates of 130 to 240
registers, whose trees had two levels and 0.8 ns; after the cut, the
deepest gated branch is 0.65 ns below the gate's input, and the latest
sinks of the released layout are gated flops at 3.137 ns.

Layouts tried
-------------

Insertion delay and skew of every layout laid out in this job, in order.
Spare plans: "1.2" is release 1.2's (every register within 140 um of a
group, 100 um in the control modules); "50 um" puts the register file's
registers within 50 um of a full group; "near" is the plan of run record
spares-2 (near groups within 27 um of the register file's registers).

=====  ==================================  =============================  ===========  ===========
Name   Spare plan                          Clock gates                    Insertion    Skew
=====  ==================================  =============================  ===========  ===========
x0     none (release 1.1's layout)         release 1.2's step             3.419        0.376
xr     1.2 (release 1.2's layout)          release 1.2's step             3.279        0.353
x50    50 um (release 1.2's trial)         release 1.2's step             3.546        0.389
c1     1.2                                 at their registers' centre     3.083        0.407
c2     50 um                               at their registers' centre     3.264        0.432
p1     near, 9-cell mix, APB near 95 um    at their registers' centre     3.619        0.552
p2     near, full groups kept at 100 um    at their registers' centre     3.889        0.740
p3     near, 27 um, APB full at 95 um      at their registers' centre     3.380        0.413
g1     as p3                               centred, groups of at most 64  3.257        0.405
g2     50 um                               centred, groups of at most 64  3.193        0.436
m64    near, seeds over the whole reach    centred, groups of at most 64  3.396        0.370
t1     as m64, tree skew bounded, 0.25 ns  centred, groups of at most 64  3.440        0.416
t2     as m64, tree blind to data paths    centred, groups of at most 64  3.846        0.379
s1     as m64                              and groups over 100 um cut     3.248        0.641
s2     50 um, seeds over the whole reach   and groups over 100 um cut     3.377        0.442
m32    as m64                              centred, groups of at most 32  3.137        0.376
m32b   50 um, seeds over the whole reach   centred, groups of at most 32  3.420        0.419
r0-r7  as m32, rounds after routing below  centred, groups of at most 32  3.119-3.155  0.375-0.381
r4     as m32 (released)                   centred, groups of at most 32  3.144        0.380
=====  ==================================  =============================  ===========  ===========

What they show:

* Placing the gates at their registers took 0.20 ns off release 1.2's
  layout (xr to c1) and 0.28 ns off the 50 um layout (x50 to c2).
* p1 and p2 went over 3.5 ns with gates centred but not cut: their latest
  sinks were behind a gate of the stitcher's search (130 to 160 registers,
  a 0.8 ns gated tree) and behind model map 1's capture gate. After the cut
  at 64, no layout with the released tree builder settings went over 3.5 ns.
* The same settings still move by about 0.15 to 0.25 ns from one placement
  to the next (g1 against m64, m32 against m32b): the upper levels of the
  tree are the builder's, and they follow the spread of the sinks. The
  released layout (r4) has 3.144 ns: 0.206 ns in hand under 3.35 ns and
  0.356 ns under the limit.
* Two changes to the tree builder's own settings were tried on m64 and
  dropped: bounding all its skew at 0.25 ns (t1) made the tree later, and
  building it without regard to the data paths (t2) made it 0.45 ns later
  and left setup 0.27 ns short on global routes. The builder spends skew
  where the data paths gain from it, and that makes the tree shorter here,
  not longer. Cutting groups by spread
  as well (s1, s2) cost 228 more gate copies and took skew to 0.641 ns.
* The cut at 32 costs 86 gate copies over the cut at 64 (273 copies of 119
  gates, against 159 in release 1.2).

Setup and slew after routing
----------------------------

The released tree (m32) left two checks of revision A short at sign-off
(``signoff run ... --only electrical,slack``):

* slew: 2 pins over 0.5 ns at the slow corner, worst 0.5365 ns, on a
  370 um met4 net from one repair buffer to another (net24237). The flow's
  slew rounds after detailed routing read it under the limit: the router's
  own extraction gave the net 100.2 fF of wire, sign-off's 121.6 fF.
* setup: +0.262 ns against the goal of +0.30 ns. The path (read from the sign-off run's setup report of layout m32) runs from u_compare.k_local[3] through three
  repair buffers (1.05 ns, 16 loads at the end) into the comparator's limit
  adder chain of twelve full adders (9.3 ns) to u_compare.limit[3][13];
  its capture clock comes 0.08 ns before its launch clock. The same kind
  of path was the worst of release 1.2 (+0.308 ns) and of the 40 um layout
  of run record reva1-1 (+0.261 ns): its slack moves with where the
  k_local fanout's buffers and the adders land, with nothing in hand.

Changes to the ECO rounds after detailed routing (flow/route_report.tcl),
each run to GDS and read by sign-off:

====  ====================================================  ======================  =========
Name  Rounds after detailed routing                         Slew at sign-off        Setup, ss
====  ====================================================  ======================  =========
m32   slew only, router's extraction                        2 pins over, 0.5365 ns  +0.262
r0    and rounds go on while a round changed cells          2 pins over, 0.5359 ns  +0.262
r3    and wires extracted as sign-off does; few-cell setup  passes                  +0.298
      repair to 0.35 ns
r7    the same, repair by sizing only                       (same cells as r3)      --
r4    the same, setup repair not limited to few cells       passes                  +0.393
====  ====================================================  ======================  =========

The few-cell repair takes on the worst ends first, here the delay bounds of
the clock-domain crossings and of the reset releases at +0.16 ns (met, and
not part of sign-off's setup figure), which it can't improve, and it left
the adder chain alone. The full repair changed about 2,300 cells, 1,150 of
them new buffers and inverters (491,490 um2 of standard cells against
489,737 um2 for r3's layout), for +0.393 ns; it is the released setting.
Standard-cell power is 23.18 mW on the workload (goal at most 28.5 mW).
A repair setting of the tool that trades area for slack (r1, r2) did not
help: r1 came out the same as r0, and r2 worse on global routes.

Ports
-----

With propagated clocks, the port budgets count from the mean clock arrival
at the registers, so a shorter tree leaves less of the input ports' budget
for their paths. Revision B, made again by its ECO on the released layout
of release 1.3 (rebuilt from release 1.3's commit for release 1.4, final
DEF sha256 0351e7c9...), keeps m_def_tready at
+0.156 ns against its own budget in the ECO's own timing check, which
extracts with the router, and at +0.191 ns at sign-off, whose extraction
is the open OpenROAD's (+0.154 ns in release 1.2's ECO check). An earlier
version of this record gave +0.132 ns here; that figure matches neither
extraction of the released layout, and the layout it came from was not
recorded.
