Biarritz-SWI integration notes
==============================

Biarritz-SWI is delivered as a hard block: one flat sky130hd layout of
1,943.04 x 2,907.68 um with nine SRAM macros, clocked by pix_clk at 75 MHz
and by the APB clock pclk at 50 MHz. Its stream pins face the SoC's stream
crossbar on the east edge, and pclk, the resets, APB and scan come in on the
north edge. Signals use met1 to met4 only, and met5 carries the block's
supply straps, which continue the top's. This note gives the chip team what
it needs to place, power, time and test the block. The compact derivative
has a smaller outline of its own (section Compact derivative). Ports and
registers are described in the Biarritz-SWI interface document.

The note covers six levels: revisions A, B, A1 and B1, the 90 MHz grade
and the compact derivative. Figures name the run that made them. They come
from run release-1.6, one ``make signoff`` from a clean checkout of commit
a6df800, which signed off revisions B, A1 and B1, the grade and the
derivative, passed every check of revision A but two missed targets of cell
count and cell area (listed as open), built the views of all six levels and
timed them again outside the sign-off command.

Hand-off views
--------------

``make handoff`` writes one folder for each revision, build/handoff/revA,
build/handoff/revB, build/handoff/revA1, build/handoff/revB1, and for the
90 MHz grade and the compact derivative build/handoff/grade90 and
build/handoff/compact. Every file is made from that
revision's routed layout, and every corner in a session of its own.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
biarritz_swi.gds                    Layout with fill, pin shapes on drawn metal
biarritz_swi.lef                    Abstract: pins in that revision's order, obstructions on
                                    met1 to met4, supply pins on met5
biarritz_swi.v                      Netlist of the routed block, antenna diodes included, fill and
                                    taps left out
biarritz_swi_CORNER.spef            Parasitics of the routed block at CORNER
biarritz_swi_CORNER.lib             Timing model at CORNER, functional mode
biarritz_swi_MODE_CORNER.sdc        Constraints of MODE (func or shift) at CORNER
biarritz_swi_pins.txt               Pin order, edge, layer and position of every signal pin
revb.tcl                            Revision B only: the ECO script that made it from revision A
reva1.tcl                           Revision A1 only: the ECO script that made it from revision A
==================================  ==============================================================

============  ==========  ====================  ===================
Corner        Parasitics  SRAM derates          Used for
============  ==========  ====================  ===================
ss_100C_1v60  max RC      slow (late x 2.288)   setup
tt_025C_1v80  nominal     typical (0.90, 1.10)  power, clock slew
ff_n40C_1v95  min RC      fast (early x 0.549)  hold
============  ==========  ====================  ===================

The parasitics are extracted as sign-off extracts them: the kit's RC rules
of each corner, and the kit's nominal via resistances at every corner.

Timing the block
~~~~~~~~~~~~~~~~

The SDC of each mode and corner stands alone. It needs no other file and no
variable, and its port delays are plain numbers counted from the clock's edge
at the block's pin. A plain OpenSTA session reads the netlist, the corner's
SPEF, the kit's sky130_fd_sc_hd Liberty of that corner, the kit's typical
Liberty of the two SRAMs and the SDC, as in this example at the slow corner:

.. code-block:: tcl

   read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
   read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_verilog biarritz_swi.v
   link_design biarritz_swi
   read_spef biarritz_swi_ss_100C_1v60.spef
   read_sdc biarritz_swi_func_ss_100C_1v60.sdc
   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1
   report_worst_slack -max

Sign-off also counts recovery, removal and clock-gating checks, so the two
variables must be set to reproduce its figures. Such a session reproduced
every sign-off slack of the six levels within 0.60 ps, in both modes
at all three corners, at every port path as well (run release-1.6; ``make
handoff-check`` repeats it). The table gives revision A's figures, which revision
A1 repeats. Revision B's differ only at its ports (stream budgets of 7.0 and
6.9 ns). Its worst setup slack is revision A's at ss, and 3.181 ns at tt and
4.216 ns at ff, both at m_def_tready. Its worst hold slack at ss is
0.324 ns.

======  =============  ===================  =====================
Mode    Corner         Worst setup slack    Worst hold slack
======  =============  ===================  =====================
func    ss_100C_1v60   0.533 ns             0.314 ns
func    tt_025C_1v80   4.538 ns             0.188 ns
func    ff_n40C_1v95   5.018 ns             0.090 ns
shift   ss_100C_1v60   9.115 ns             0.314 ns
shift   tt_025C_1v80   11.100 ns            0.188 ns
shift   ff_n40C_1v95   11.870 ns            0.090 ns
======  =============  ===================  =====================

The timing models are written from the functional SDC without its driving
cells, since the top's own drivers take their place. They hold the block's
paths from and to its pins with the clock insertion inside, so a top that
uses them sees the block's registers where they really are.

The SDCs are written out flat by the timer, so they carry no comments. Their
exceptions, all bounds on asynchronous paths, are these:

==========================================  ==========================================================
Exception                                   Reason
==========================================  ==========================================================
set_case_analysis on scan_en and test_mode  Both 0 in functional mode and 1 in scan shift
set_max_delay 13.333 -ignore_clock_latency  pclk and pix_clk are asynchronous. The APB handshake
between pclk and pix_clk, both ways         crosses into synchronizers, and its held address and data
                                            are read only once the synchronized request qualifies
                                            them, so each direction is bounded to one pix_clk period.
set_max_delay 13.333 -ignore_clock_latency  Both resets assert asynchronously and are released through
from pix_rst_n and presetn                  two-flop synchronizers, so they are bounded rather than
                                            timed against a clock.
set_false_path -hold on the same paths      Hold has no meaning between asynchronous clocks or on an
                                            asynchronous input.
==========================================  ==========================================================

Scan shift keeps the same bounds of 13.333 ns. Its chains never mix clocks,
but the clock gates' enables and the handshake still cross between the
domains, and the tester holds the resets off while it shifts.

Port timing
~~~~~~~~~~~

Every stream and APB port is registered at the boundary. The crossbar's
budgets are counted from the mean arrival of pix_clk at the block's
registers: stream inputs arrive 5.3 ns after that edge, and outputs must be
valid 5.0 ns before the next one (7.0 and 6.9 ns in revision B). APB has
9.0 ns each way against pclk. In the SDC each budget is resolved on the
routed layout at the register whose clock arrives nearest the mean, late
arrival for -max and early for -min. At the slow corner, for example, an
s_pix input of revision A gets 5.3 + 2.850 = 8.150 ns of -max input delay
and an m_row output 5.0 - 2.850 = 2.150 ns of -max output delay (run
release-1.6).

Pin order
---------

East-edge pins are on met3 at a 10 um pitch, north-edge pins on met2 at
about 10 um. biarritz_swi_pins.txt of each revision lists every pin with its
position, from north to south on the east edge and from west to east on the
north edge. In revision A (run release-1.6, pins unchanged since release 1.0):

=====================================================  ============  ====================
East edge, north to south                              Pins          Centres (y, um)
=====================================================  ============  ====================
m_def_tvalid, m_def_tready, m_def_tlast,               35            2,183.84 to 1,843.84
m_def_tdata[31] down to m_def_tdata[0]
empty slot
s_pix_tvalid, s_pix_tready, s_pix_tlast, s_pix_tuser,  36            1,823.84 to 1,473.84
s_pix_tdata[31] down to s_pix_tdata[0]
empty slot, pix_clk, empty slot                        1             1,453.84
m_row_tvalid, m_row_tready, m_row_tlast, m_row_tuser,  36            1,433.84 to 1,083.84
m_row_tdata[31] down to m_row_tdata[0]
=====================================================  ============  ====================

Revision B keeps every pin of revision A except the m_def group, which moves
to the south end of the east edge: m_def_tdata[0] at y = 380.00 um down to
m_def_tdata[31], then m_def_tlast, m_def_tready and m_def_tvalid at 40.00 um
from the south-east corner, at the same pitch and layer (run release-1.6,
which also checks them with ``make revb-pins``). Revision A1 keeps revision
A's pins. The north edge holds 104 pins in every revision: pclk, presetn,
pix_rst_n, APB, scan_en, test_mode, scan_in and scan_out.

Clocks
------

pix_clk enters at the middle of the east edge, goes through a two-inverter
trunk to the centre of the core and reaches 8,715 register and 18 macro
clock pins. For balancing with the crossbar's ports, the top should treat
the block's pix_clk pin as a sink whose registers clock this late:

=============  ======================  ==============  ==============
Corner         Arrival at the mean     Earliest pin    Latest pin
               register, early/late
=============  ======================  ==============  ==============
ss_100C_1v60   2.579 / 2.850 ns        2.484 ns        2.882 ns
tt_025C_1v80   1.465 / 1.619 ns
ff_n40C_1v95   0.992 / 1.096 ns
=============  ======================  ==============  ==============

The table gives revision A. At the slow corner its insertion delay is
2.882 ns and its skew 0.398 ns over all 8,733 pins, against the
specification's 3.5 and 0.7 ns. Revisions B, A1 and B1 keep revision A's
clock network. The same check gives 2.886 ns and 0.397 ns for revisions B
and B1, and revision A's figures for revision A1. These come from the
project's clock check on the hand-off parasitics (run release-1.6). The
arrivals at the mean register come from the same sessions that resolve the
port delays. pclk reaches its registers 0.735 ns after its pin on average
at the slow corner (sign-off's mean clock arrival).

Every level has a tree of this kind. At the trunk's end stand four levels
of clock inverters, 16 taps, each at the median of its sinks, and the tree
builder builds the tree below each tap (the specification, section Clock
tree). In revision A, 120 clock gates and 312 copies of them, each at the
centre of its registers, gate most of the registers behind the taps. Taps
that arrive early get buf_8 cells in front of them, and a macro clock pin
more than 0.3 ns before the latest register gets up to six clkbuf_2 cells,
so that the tree is balanced across gated registers, free registers and
macros.

Power grid
----------

The block is powered from the top's met5 straps, which run east to west
across it. Their pitch and offset are the top's: a VPWR and a VGND strap
every 60 um each, 3.2 um wide, VGND 30 um above VPWR, the first VPWR strap
centred 30 um above the core's south edge (y = 40.88 um in the block), the
last VGND strap at y = 2,890.88 um, 48 of each. The block takes its supply
only at the west and east ends of these straps, where the LEF has its VPWR
and VGND pins (1.6 x 3.2 um on met5 at each die edge). Inside, met4 straps
of 1.6 um every 30 um carry it down to the met1 rails, and the met5 straps drop
onto the SRAMs' vccd1 and vssd1 pins on met4 where they cross them.

The specification allows the block 3% of the 1.8 V supply, 54 mV, of static
drop per rail. Fed at the strap ends, run release-1.6 measured 3.82 mV on
VPWR (0.21%) and 3.14 mV on VGND (0.17%), both worst at u_line_buf_0, at
the typical corner. The block thus uses about 7% of its
allowance, and the rest is
left to the top's grid up to the strap ends.

Power
-----

On the workload of the testbench (one row every 280 cycles at 75 MHz) the
block draws 96.1 mW at the typical corner, about 53 mA at 1.8 V, of which
25.0 mW in standard cells (run release-1.6; 104.9 mW before the clock gates
of release 1.1). The nine SRAMs are counted at 4 mW for each 256x32 macro
and 5 mW for each 512x32 macro, 40 mW in all, on top of the power that
their Liberty views give, so that the macros take 71.1 mW of the total.
The block has 120 clock gates, whose enables are idle for most of a line
period; the specification lists them with their duty on the workload.

Reset and scan
--------------

pix_rst_n and presetn are active low, asserted asynchronously and released
through a two-flop synchronizer in their own domain. The top can assert them
at any time. It must hold scan_en and test_mode low in normal operation.

=====================  ===========  ==========  ============================================
Mode                   test_mode    scan_en     Effect
=====================  ===========  ==========  ============================================
Function               0            0           Normal operation
Shift                  1            1           Every scan flop takes its scan input, every
                                                clock gate is open, reset synchronizers are
                                                bypassed
Capture                1            0           Functional paths, synchronizers bypassed, so
                                                the reset pins drive the flops directly
=====================  ===========  ==========  ============================================

Scan uses mux-D scan flops in eight chains. Chains 0 to 6 run from
scan_in[0..6] to scan_out[0..6] on pix_clk, each of 1,245 flops. Chain 7
runs from scan_in[7] to scan_out[7] on pclk with 137 flops (run
release-1.6). Chains never mix clocks. Shift is timed at 40 ns
(25 MHz) on both clocks, and the reset pins must be held inactive while
shifting. Capture has no SDC of its own. Every chain was flushed in
simulation on the final netlist of every level (run release-1.6, revision
B1's and the compact derivative's in its second pass). Revisions B, A1 and
B1 have revision A's chains, and the compact derivative's chains have the
same lengths.

Spare cells
-----------

Revision A carries spare gates for fixes in the metal masks alone, in two
kinds of groups (run release-1.6): 62 full groups, each with two NAND2, two
NOR2, two inverters, an AND-OR and an OR-AND gate, a 2:1 mux, an XOR, a
buf_2 and a buf_8, a flop with an asynchronous reset and an antenna diode;
and 52 near groups in the register file, each with a 2:1 mux, an AND-OR
and an OR-AND gate, a NAND2, a NOR2, an inverter and a buf_2. All have
their inputs tied low by the group's own tie cell. In all 1,346 cells with
8,585.7 um2 (1.75% of the standard-cell area of the routed block, 1.91% of
the placed one, which the plan's 2% bound counts) and 4.56 nW of leakage at
the typical corner. Each group stands at the register from which it reaches
the most registers not yet covered. Every register of the block is within
150 um of a full group (the farthest 146.8 um). The near groups are placed
so that every register of the register file lies within 27 um of a group,
the distance over which the small cells beside its registers hold the slew
limit at the slow corner with a spare input as their load. Legalization
then moves registers, so a register of the register file that ends more
than 27 + 4 um from every group gets a near group of its own. Two of the 52
near groups were added so, and the farthest register of the register file
stands 30.3 um from a group (the specification, section Spare cells). The spare cells are instances named
spare_NNN_KIND in the netlist and the LEF's obstructions cover them. They
switch nothing, and their flops are tied in reset with the clock low, so
they are no clock sinks and join no scan chain. Revision A1 uses 12 of
them.

Revision A1
-----------

Revision A1 differs from revision A at the register file only. A write to
an RC counter (ROWS_DROPPED up to FRAMES) that meets an increment of the
same counter in the same pix_clk cycle leaves the counter at the increment,
1, up to 2 for ROWS_MALFORMED and up to 3 for WALLS_LOST, where revision A
leaves zero. A write alone still clears the counter. A clearing write keeps
only the increment of its own cycle, so events counted between a read and
the clearing write are lost. Ports, pins, timing views'
arcs, clocks, scan chains and power are revision A's.

The change is made in metal alone from revision A's spare cells. Its masks
are revision A's except mcon, met1, via, met2, via2 and met3; via3, met4,
via4 and met5, which carry the grid and the straps shared with the top, are
unchanged, and so are every cell and its place. The hand-off folder
build/handoff/revA1 has the same files as revision A's, and reva1.tcl, the
script that made it. Revision A1 is signed off like revision A, slew at the
slow corner included (run release-1.6).

Revision B keeps revision A's behaviour: a clear that meets an increment
leaves zero. Revision B1 is the stepping that carries revision A1's
behaviour on revision B.

Revision B1
-----------

Revision B1 is revision B with revision A1's counter change. A clearing
write that meets an increment of an RC counter leaves the increment, as in
revision A1, where revision B leaves zero. Everything that revision B
changed at the ports stays: the m_def pins at the south end of the east
edge in revision B's order, the stream budgets of 7.0 ns in and 6.9 ns out,
and revision B's constraints in constraints/revb. Scan chains, clocks and
power are revision B's.

The change is made in metal alone on revision B's routed database, from
the same 12 spare cells and with the same 48 rerouted nets as revision A1,
by the same script. Revision B's ECO stands in the east strip and used no
spare, so the two changes do not meet. Every cell, the clock tree, the
pins and the masks from via3 up are revision B's; only mcon, met1, via,
met2, via2 and met3 differ. The hand-off folder build/handoff/revB1 has the
same files as revision B's, with revision B's pin order, and reva1.tcl.
Use revision B1's views and constraints in place of revision B's; the
timing arcs are revision B's within the slack figures in the README.

90 MHz grade
------------

The 90 MHz grade is placed, powered and tested as revision A is: same
outline, macros, pins and pin order, grid, met5 straps, scan ports and
chains of the same kinds, and the crossbar's budgets in ns. It differs in
what follows. Its sign-off level is biarritz_swi_90 and its hand-off
folder build/handoff/grade90; ``make grade90-layout`` builds it.

Behaviour. The grade carries revision A1's counter change: a write that
clears an RC counter in the cycle of an increment leaves the increment.
The tracker takes one more cycle to update after a row's last beat, so the
first remap read of a row comes 10 cycles after its last beat is accepted rather than 9,
and a row leaves on m_row one cycle later. The row latency, from the cycle
in which s_pix accepts a row's last beat to the cycle in which m_row sends
its first beat, with m_row ready, is 197 cycles against 196 in revision A
(the testbench's bench_row_latency_cycles). The stitcher's offset search
ends one cycle later at each band end. The line period (280 cycles), throughput and every register are
revision A's. A view's load request that meets a row end takes effect one
cycle later, which software can't tell, since its writes cross into pix_clk
at no fixed cycle.

Timing. pix_clk's period is 11.111 ns, and the crossing and reset bounds
are 11.111 ns in both modes. The grade's SDCs are revision A's with those
numbers (constraints/grade90). Its sign-off figures, both modes at each
corner (run release-1.6):

======  =============  ===================  =====================
Mode    Corner         Worst setup slack    Worst hold slack
======  =============  ===================  =====================
func    ss_100C_1v60   0.451 ns             0.296 ns
func    tt_025C_1v80   3.401 ns             0.131 ns
func    ff_n40C_1v95   4.172 ns             0.073 ns
shift   ss_100C_1v60   5.370 ns             0.385 ns
shift   tt_025C_1v80   8.136 ns             0.191 ns
shift   ff_n40C_1v95   9.188 ns             0.092 ns
======  =============  ===================  =====================

The grade's pix_clk tree is built as revision A's is, the trunk and the
16 taps, on the grade's own placement and registers, so its latencies
differ from revision A's. At the slow corner the mean register
arrival is 3.041 ns, the insertion delay 3.239 ns and the skew 0.392 ns
over 9,153 clock pins (1.731 ns and 1.171 ns of mean arrival at the
typical and fast corners). pclk reaches its registers 0.742 ns after its
pin at the slow corner. The timing views (Liberty of each corner,
written in a session of its own) hold these latencies.

Power. 116.7 mW on the workload at the typical corner, 31.4 mW of it in
standard cells, with the macros taken at 4.8 mW per 256x32 and 6.0 mW per
512x32 (90/75 of revision A's figures). The static drop is 0.25% on VPWR
(4.57 mV) and 0.21% on VGND (3.78 mV).

Spare cells. 66 full and 49 near groups, 1,382 cells and 8,877.3 um2
(1.73% of the routed cell area, 1.89% of the placed). The plan is revision
A's, with the clock gates covered as registers are.

Compact derivative
------------------

The compact derivative has revision A1's function, registers and firmware
in a smaller outline, 1,679.92 x 2,513.28 um (4.222 mm2, three quarters of
revision A's die). Its sign-off level is biarritz_swi_compact, its hand-off
folder build/handoff/compact, and ``make compact-layout`` builds it. It
keeps revision A's edges, layers, pin order and pitch, with the positions
that the smaller die gives (Biarritz-SWI interface, section Outline and
pin positions): pix_clk at the middle of the east edge, y = 1,256.64 um,
the m_def group from y = 1,986.64 um down, and the 104 north pins centred
on x = 839.96 um (run release-1.6).

Power. The met5 straps keep revision A's pitch and width and their height
above the die's south edge: the first VPWR strap at y = 40.88 um, the last
at y = 2,500.88 um, 42 VPWR and 41 VGND straps, fed at their west and east
ends, x = 1.0 and 1,678.92 um (signoff/power_sources_compact.toml). They line up with the top's straps
when the top places the derivative's south edge on the same phase of its
60 um strap grid as revision A's would be.

Views and constraints. The derivative's timing differs from revision
A1's, so a top uses the views of build/handoff/compact, never revision A's
or A1's. Its constraints are revision A's files, resolved on the
derivative's own layout, so its port delays carry its own clock arrivals.
Its sign-off figures, both modes at each corner (run release-1.6):

======  =============  ===================  =====================
Mode    Corner         Worst setup slack    Worst hold slack
======  =============  ===================  =====================
func    ss_100C_1v60   0.598 ns             0.400 ns
func    tt_025C_1v80   5.127 ns             0.175 ns
func    ff_n40C_1v95   5.536 ns             0.078 ns
shift   ss_100C_1v60   6.734 ns             0.401 ns
shift   tt_025C_1v80   9.669 ns             0.175 ns
shift   ff_n40C_1v95   10.922 ns            0.078 ns
======  =============  ===================  =====================

Clock. pix_clk's tree is built as revision A's is, the trunk and the 16
taps, on the derivative's own placement. At the slow corner the mean
register arrival is 2.712 ns (1.535 ns at the typical corner and 1.045 ns
at the fast one), the insertion delay 2.873 ns and the skew 0.393 ns over
8,733 clock pins. pclk reaches its registers 0.965 ns after its pin at the
slow corner.

Power and drop. 95.86 mW on the workload at the typical corner, 24.76 mW
of it in standard cells, with the macros at 4 and 5 mW. The static drop is
0.14% on VPWR (2.59 mV) and 0.13% on VGND (2.34 mV).

Spare cells. 67 full and 40 near groups, 1,325 cells and 8,609.5 um2, one
of the near groups added after legalization: 1.94% of the placed cell area,
which the 2% bound counts, and 1.78% of the routed (run release-1.6, in its
second pass). The
plan is revision A's with the clock gates covered, as in the grade, so the
derivative takes metal-only changes as revision A does.

Estimates
---------

The kit has typical views only for the SRAMs. Their delays and checks at the
slow and fast corners are the typical ones scaled by the standard cells'
ratio: late delays and setup checks by 2.08 x 1.10 = 2.288 at the slow
corner, early delays by 0.61 x 0.90 = 0.549 at the fast corner, and 0.90 and
1.10 otherwise. Every slack through an SRAM, the timing models' arcs through
them and the clock figures at their clock pins are estimates to that extent.
The SRAMs' power is the specification's figure, not a measurement, and so
the drop figures rest on it too.
