Revision A with the SRAMs scaled to each corner
===============================================

Runs: ``signoff run signoff/biarritz_swi.toml`` (whole, 8 threads, about
21 minutes each) on two layouts that ``make gds`` built with the SRAM corner
derates of the specification (section Budgets) in both modes, and the
project's own checks of each. The RTL is the one frozen at commit 8824247.

* full-3, at commit fd17c3c: every sign-off check passed but record (the
  recorded cell area and wire length of full-2 had moved), and the
  project's clock check failed: pix_clk insertion 3.513 ns at ss, over the
  specification's 3.5 ns.
* full-4, at commit 2c4c452 (clock tree aimed at 0.18 ns of slew): every
  check passed but record, on cell area and wire length again; the figures
  were then recorded (``--record`` on the checks that give them), and the
  project's checks all pass. This layout is the one that the clean run of
  ``make signoff`` rebuilds.

Why the layout was rebuilt
--------------------------

The SRAMs have typical views only, and run full-2 derated them by 10% at
every corner. Timed again on full-2's layout with the delays scaled by the
standard cells' own corner ratios, nothing failed: the worst SRAM read at ss
kept 2.49 ns, the worst setup into an SRAM 6.65 ns, and the worst hold into
an SRAM at ff 0.178 ns, against 0.112 ns for the whole design. The layout
was rebuilt anyway, because the flow's constraints changed with them.

Two things failed on the way:

* The first derates scaled both sides at each corner (1.87 early at ss,
  0.67 late at ff). Sign-off's constraint check failed them, since a
  derate that shrinks a late delay or grows an early one below the corner's
  own view counts as one that helps:

  .. code-block:: text

     FAIL  sdc  21 of 23 items passed
       fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_delay,
       ...: the derate helps, by 87.2%; ...

  Each corner now scales only the side that binds there, and keeps 1.10 and
  0.90 on the other.

* The rebuilt layout left two pins of one repair buffer pair at 0.518 ns of
  slew at ss, over the 0.5 ns limit, after extraction. The repair after
  global routing had seen them under the limit. It now works with a 10%
  slew margin, which cost 3.3% of cell area (528,409 to 545,596 um2) and
  2.4% of wire length, and the electrical check passes.

Results
-------

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, bench, placement
   PASS  coverage, parasitics, electrical (19 of 19), corners, slack (45 of 45)
   PASS  antenna, power, clocks, constrained, exceptions, sdc (23 of 23)
   PASS  routing, grid, macros, gatesim, ir, mutants, rtl, lvs, drc, goals
   FAIL  record  fail cell_area_um2: 5.456e+05, recorded as 5.2841e+05
                 fail wire_length_um: 2.4835e+06, recorded as 2.4257e+06
   figures: setup_slack_ns=0.40553 hold_slack_ns=0.12537 power_mw=105.23
            synth_cells=28102 die_area_um2=5.6497e+06 cell_area_um2=5.456e+05

============================  ==========  ==========
Figure                        full-2      full-3
============================  ==========  ==========
Setup slack, func, ss (ns)    +0.360      +0.406
Hold slack, func, ff (ns)     +0.112      +0.125
Clock check insertion (ns)    3.238 [1]_  3.513
Clock check skew (ns)         0.443 [1]_  0.394
Power, workload, tt (mW)      104.8       105.2
IR drop VPWR / VGND           0.23/0.19%  0.23/0.19%
Cell area (um2)               528,409     545,596
Synthesized cells             28,317      28,102
DRC, LVS, antennas            clean       clean
============================  ==========  ==========

.. [1] On the router's own parasitics; on the hand-off parasitics, which
   sign-off's extraction matches, full-2 gives 3.349 and 0.461 ns (run
   handoff-1).

These are full-3's first layout. Its second layout, with the clock tree at
0.18 ns of slew, gives setup +0.458 ns, hold +0.121 ns, insertion 3.268 ns
and skew 0.340 ns, and is the one signed off in run release-1.0.

Paths through the SRAMs, the power (the SRAMs at the specification's macro
powers) and the IR drop rest on the SRAMs' typical views and are estimates.

Worst paths
-----------

From ``make worst-paths`` on the database and parasitics of full-3's first
layout (scripts/worst_paths.tcl). Those of the final layout are in run
release-1.0. Five worst setup endpoints of func at ss:

=======  ====================================  ========================================  ==========================
Slack    Startpoint                            Endpoint                                  Largest stages (ns)
=======  ====================================  ========================================  ==========================
0.406    u_remap.radius_p1[3]                  u_remap.g_lane[2].u_lane.offset_q[11]     1.18, 1.16, 1.11 (adders)
0.459    u_stitch.sad_phase[1]                 u_stitch.pair_sums[16]                    1.09, 0.89, 0.79 (carries)
0.471    u_tracker.first[0][0]                 u_tracker.filter_radius_step[0][12]       0.95, 0.92, 0.91 (carries)
0.472    u_stitch.sad_phase[1]                 u_stitch.pair_sums[17]                    1.09, 0.89, 0.79 (carries)
0.499    u_stitch.pair_sums[20]                u_stitch.seam_sum[10]                     1.26, 1.09, 1.00 (adders)
=======  ====================================  ========================================  ==========================

Five worst hold endpoints of func at ff, each a flop feeding the next flop
directly (clock to Q about 0.2 ns against 0.13 ns of clock skew and the
hold time):

=======  ==========================================  ==========================================
Slack    Startpoint                                  Endpoint
=======  ==========================================  ==========================================
0.125    u_cluster.g_bitmap[1].fail_bits[506]        u_cluster.g_bitmap[0].fail_bits[483] (SCD)
0.128    u_cluster.g_bitmap[1].fail_bits[442]        u_cluster.g_bitmap[1].fail_bits[438]
0.132    u_cluster.g_cluster[12].last_in_row[2]      u_cluster.last_last[12][2]
0.132    u_remap.g_lane[0].u_lane.pixel_low[2][1]    u_remap.g_lane[0].u_lane.pixel_low[3][1]
0.133    u_cluster.g_bitmap[1].fail_bits[483]        u_cluster.g_bitmap[0].fail_bits[497] (SCD)
=======  ==========================================  ==========================================

Worst slack of each class (ns), setup at ss and hold at ff, func mode
except for scan shift:

==========================  ==========  =========  ==========================================
Class                       Setup, ss   Hold, ff   Worst setup path
==========================  ==========  =========  ==========================================
SRAM read (half cycle)      2.159       6.742      u_model_map_3 dout0[31] to p0_rdata[31]
SRAM write side             5.840       0.204      u_regs.access_wdata[28] to u_model_map_3 din0
Tracker loop across rows    0.976       0.199      filter_center_step[1] to center[1][12]
Stream inputs               3.915       0.240      m_def_tready to the record skid buffer
Stream outputs              6.245       0.255      record skid buffer to m_def_tdata[3]
APB inputs                  9.224       0.338      apb_psel to u_apb.bus_select
APB outputs                 8.090       0.329      u_apb.apb_pready to apb_pready
Crossing pclk to pix_clk    10.662      untimed    bound of one pix_clk period, no hold check
Crossing pix_clk to pclk    10.669      untimed    as above
Scan shift (shift mode)     27.551      0.125      u_compare.mm_p1_addr[7] to scan_out[0]
==========================  ==========  =========  ==========================================

What limits the design is arithmetic in the pixel pipeline: the remap
lanes' offset adders, the stitcher's sums of absolute differences and the
tracker's filter, each a chain of full adders whose carries take about
0.9 to 1.2 ns apiece at ss. The SRAM classes keep more than 2 ns even with
the scaled views. If margin were needed, the next step would be a faster
adder map in synthesis for those three units (a carry-lookahead map or the
delay-driven mapping), which costs area; the lanes' offset sum could also
take one more pipeline stage, since the remap has slack in its line budget.
Hold is set by flop-to-flop shifts in the clusterer's bitmaps and by scan
stitching, which the flow pads to the 0.15 ns margin it is given.
