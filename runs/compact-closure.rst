Compact derivative: closure
===========================

This record follows the compact derivative from its trial (run record
compact-trial) to the layout that signed off. Every layout was built with
``make compact-layout`` (or to the stage named, in a folder of its own)
from revision A1's netlist at the commit named, and each routed one was
signed off with ``signoff run signoff/biarritz_swi_compact.toml --record``
on 8 threads. Figures are at the slow corner in the func mode: the tree on
placement estimates, global routes by the flow's own timer, routed
figures by the project's clock check on the hand-off extraction and by
sign-off.

Layouts
-------

=====  =========================  ==============  =========================  ========================  ===========================
Run    Change                     Tree stage      Global routes (setup,      After routing (cells      Sign-off
                                  (ins., skew)    hold, die over 100%)       changed, clock)
=====  =========================  ==============  =========================  ========================  ===========================
trial  revision A's flow           2.871, 0.438    +0.161, +0.094, 1.6%       not routed                --
       constraints (174305a)
r1     no setup paths from the    2.994, 0.904    +0.534, +0.087, 1.6%       not routed                --
       test pins                  (fail)
r2     macro clock pins behind    2.994, 0.367    +0.530, +0.087, 1.6%       84, 2.976 / 0.346 ns      PASS, +0.559 / +0.085 ns;
       delay cells (964a10e)                                                                           spares 2.15%, over the bound
r3     placement density 0.60     3.045, 0.355    +0.538, +0.094, 1.4%       91, 2.974 / 0.348 ns      FAIL on one port buffer,
       (74ec0bf)                                                                                       +0.514 / +0.094 ns
r4     output ports behind a      3.045, 0.355    +0.558, +0.095, 1.4%       78, 2.964 / 0.347 ns      PASS, 29 checks,
       buffer (f89fa29)                                                                                +0.457 / +0.094 ns
=====  =========================  ==============  =========================  ========================  ===========================

Every global route ended without overflow, and every detailed route with
no marker. The cells changed after routing are those of the slew and
setup rounds on sign-off's extraction, which repair setup on failing paths
only; in r4 the first round changed 78 cells for one pin over the slew
limit, and the second none.

r1. With the test pins' setup paths cut, the repair on global routes
worked on the func mode's own paths, and global routes went from +0.161 to
+0.534 ns. The tree, though, failed the clock step: the record FIFO's write
clock pin came at 2.089 ns, 0.904 ns before the latest register. The
builder had hung it off its tap by two buf_2 cells, while the registers of
the same tap sit behind clock gates and their trees:

.. code-block:: text

   u_record_fifo.u_macro/clk0   2.089   none   (no capture flops; write port)
   u_row_buf_0.u_macro/clk0     2.257   2.793  -0.537   32
   FAIL skew 0.904 ns is over 0.700 ns (u_record_fifo.u_macro/clk0 to u_record_ctrl.g_landing[2].stored[16]$_DFF_P_/CLK)

r2. Each macro clock pin more than 0.3 ns before the latest register now
gets up to four clkbuf_2 cells in front of it (flow/clock_macro_pins.tcl):
12 cells on 7 pins, four of them on the FIFO's write clock (22 cells on 13
pins in r4). Skew fell to 0.367 ns. r2 signed off, but its placement failed the floorplan check's
spare bound: 71 full and 53 near groups, 9,561.7 um2, 2.15% of the placed
cell area.

Spares by placement density
---------------------------

The groups cover registers by reach, so their count follows how closely
the registers stand. The same netlist and settings, placed at other
densities and measured by the floorplan check:

=======  ==================  ============  ======  ===============================================
Density  Groups              Area          Share   Result
=======  ==================  ============  ======  ===============================================
0.50     71 full, 52 near    9,520.4 um2   2.14%   over the 2% bound
0.55     71 full, 53 near    9,561.7 um2   2.15%   over the bound (r2)
0.60     64 full, 49 near    8,669.6 um2   1.96%   passes; 1.4% of the die over capacity
0.65     62 full, 39 near    8,049.0 um2   1.83%   a register-file flop 34.7 um from any group
=======  ==================  ============  ======  ===============================================

At 0.65 legalization moved u_regs.u_request_sync.first_stage beyond the
near groups' 27 um reach plus the check's 5 um. r3 and r4 place at 0.60,
which also left less of the die over routing capacity than 0.55.

r3. Sign-off failed one item: scan_out[6] met logic with no buffer
between. The stitching joins each scan output to its chain's last flop
after the flow has buffered the ports, and repair buffered most of them
for distance, but chain 6 ends on u_record_ctrl.frame_dropped[7], which
stood beside its pin and also feeds logic:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   - u_record_ctrl.frame_dropped\[7\] ( PIN scan_out[6] ) ( _35147_ A ) ( _21690_ A ) ( ...$_DFFE_PP0P_ Q )

r4. After the tree, every output port whose net has another load gets a
buffer of its own (flow/port_outputs.tcl): scan_out[0], scan_out[5] and
scan_out[6]. r4 signed off in both modes, 29 checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed    VPWR 0.144% (2.59 mV), VGND 0.13% (2.34 mV)
   PASS  goals        4 of 4 items passed    die_area_um2 4.2152e+06 (4.19e+06 to 4.265e+06)
   SIGNOFF PASS biarritz_swi_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 970 s on 8 threads with a peak of 8.4 GB; r3's took 974 s
and 8.4 GB. The same settings laid out twice, in a folder of their own
and in the derivative's, gave the same final DEF (sha256 0bf292b9...).

Congestion at global routing
----------------------------

.. figure:: ../doc/images/congestion_compact.png
   :width: 300
   :alt: Congestion map of the compact derivative at global routing

   Compact derivative, layout r4 (``make doc/images/congestion_compact.png``):
   1.26% of the gcells over their tracks. The hot gcells lie in the logic
   column beside line buffer 1 and the south half of line buffer 0, where
   the remap lanes and the tracker meet, and at the west face of row
   buffer 0. The four buffer channels and the south margin (horizontal
   bands between the right-hand macros) stay mostly under 80%, and so do
   the three model-map channels on the left. The east-edge channel, the
   150 um strip east of the buffer column that carries the stream pins,
   their port registers and skid buffers, is the lightest part of the
   core.

.. figure:: ../doc/images/congestion.png
   :width: 340
   :alt: Congestion map of revision A at global routing

   Revision A, its released layout rebuilt to global routing (``make
   doc/images/congestion.png``): 0.69% of the gcells over their tracks,
   most of them in the 60 um channel between the model-map column and the
   buffer columns and in the remap channel between the line and row
   buffers. Its east-edge channel is as light as the derivative's.

Both maps count nets per gcell from the router's guides against the
tracks of met1 and met3 (horizontal) and met2 and met4 (vertical), none
in a gcell wholly over an SRAM, and show the higher of the two shares;
blue is empty, green half full, yellow 80%, red full or over. Power
straps are not counted against capacity, so the maps read somewhat low
where the met4 straps run.

The derivative beside revision A1
---------------------------------

Revision A1's figures are those of run release-1.5 (sign-off's record) and,
for its APB ports, release-1.3, whose routed layout revision A1 keeps. The
derivative's are r4's sign-off run, with the stream and APB ports from
scripts/path_classes.tcl on the hand-off extraction (``make
compact-classes-routed``).

=======================================  ==============================  ==============================
Figure                                   Revision A1                     Compact derivative
=======================================  ==============================  ==============================
Die                                      1,943.04 x 2,907.68 um,         1,679.00 x 2,510.56 um,
                                         5.650 mm2                       4.215 mm2 (74.6%)
Core                                     5.549 mm2                       4.128 mm2
Wire length                              2,473,200 um                    2,381,095 um
Placed cells (fill and taps left out)    39,168                          38,366
Cell area                                491,490 um2                     484,493 um2
Standard-cell power, tt, workload        23.18 mW                        25.18 mW
pix_clk insertion delay and skew         3.144, 0.380 ns                 2.964, 0.347 ns
Worst setup (ss) and hold (ff)           +0.393, +0.088 ns               +0.457, +0.094 ns
Worst stream input and output slack      3.277 ns (m_row_tready),        3.313 ns (m_row_tready),
                                         5.482 ns (m_row_tdata[9])       5.911 ns (s_pix_tready)
Worst APB input and output slack         9.191, 8.142 ns                 8.992, 8.494 ns
Static IR drop, VPWR and VGND            0.21%, 0.17%                    0.14%, 0.13%
=======================================  ==============================  ==============================

The die is a quarter smaller and the wire 4% shorter. Standard-cell power
is 2.0 mW higher: the tap tree and the macro pins' delay cells add clock
power (11.27 mW of clock power against revision A1's tree). Setup gains
0.06 ns on the comparator's limit adders, now the worst path at +0.457 ns.
Drop is lower because the straps are shorter.

Tree stage over three placements
--------------------------------

r4's settings at three densities, measured by the clock step after the tree
on placement estimates (``make compact-tree-spread``):

=======  =====================  ========
Density  Insertion delay        Skew
=======  =====================  ========
0.55     2.994 ns               0.367 ns
0.60     3.045 ns (r4)          0.355 ns
0.65     2.858 ns               0.302 ns
=======  =====================  ========

The spread is 0.187 ns, against the grade's 0.125 ns over its three
placements, and every figure is at least 0.3 ns under the 3.35 ns bound.

Other levels after the flow's changes
-------------------------------------

The derivative added settings to shared flow scripts that only its own
configuration sets (the macro clock pins, the output port buffers), and
the floorplan check now follows a configuration's include. Revisions A,
B, A1 and B1 and the 90 MHz grade were rebuilt on the same machine from
commit 55bf026's flow (``make final``, ``make revb reva1 revb1``, ``make
grade90-final``) and came to release 1.5's final DEFs: sha256 0351e7c9...
(A), faf84599... (B), 87a7f731... (A1), 6831904c... (B1) and dff4834b...
(the grade). This was a development build, not the release run.

Sign-off runs side by side
--------------------------

To schedule the release's sign-off runs, every level's run was repeated
on the development build in the release's pairs, five threads each, with
``make signoff-full``, ``make revb-signoff`` and the like. The memory of a
run is the peak of its processes' summed resident memory
(scripts/run_measured.sh, sampled every 5 s); for revisions B and the
grade only the largest single process was recorded (10.1 GB each), before
that script existed. The pair's peak is the machine's memory in use,
sampled every 15 s.

=========================  ==========  ===============  =================
Run                        Time        Peak of the run  Peak of the pair
=========================  ==========  ===============  =================
Revision B                 1,854 s     --               32.9 GB
90 MHz grade               1,914 s     --
Revision A                 1,892 s     17.7 GB          29.1 GB
Revision A1                1,912 s     18.2 GB
Revision B1                1,787 s     17.6 GB          27.5 GB
Compact derivative         1,436 s     15.7 GB
=========================  ==========  ===============  =================

Verdicts: revisions B, A1 and B1 and the grade SIGNOFF PASS, revision A
SIGNOFF OPEN on its two listed goals only, the derivative SIGNOFF PASS
with its record check (30 checks). Two runs side by side take 27 to 33 GB
of the machine's 47 GB, so a third beside them would not fit; the
release keeps three pairs of about 32 minutes each. With the six layouts
(about 50 minutes on this machine) and the checks and hand-off views of
release 1.5 (about 75 minutes) plus the derivative's, the release run
comes to about four hours, by estimate.

Not run or not met
------------------

The project's equivalence check of the routed netlist against the RTL
(``make compact-equiv-routed``) ended without an answer on r2 (exit 2,
no relation found between the registers); with the resets named it had
not finished after 22 minutes when r2 was replaced, and it was stopped
then and not run again on r4. The routed netlist is
covered instead by a chain of full proofs: sign-off's equiv check proves
every register's next state, clock and reset of r4's routed netlist equal
to the synthesized netlist, and ``make compact-equiv-synth`` proves that
netlist equal to the RTL. The placed netlist is proved equal to the RTL
directly (``make compact-equiv``). The spare groups stand 0.04 points
under their bound, and one register of the register file 30.0 um from its
nearest group against 27 + 5 um.
