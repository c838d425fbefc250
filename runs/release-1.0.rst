Release 1.0: make signoff from a clean checkout
===============================================

Run: ``git clone`` of commit 063696c into a new folder, then ``make signoff``
with nothing built (no build/ folder, no link), on 8 threads. It started at
21:03 and took 52 minutes 40 seconds. Every one of its ten steps passed:

.. code-block:: text

   === signoff-full            SIGNOFF PASS biarritz_swi: 29 passed;
                               not applicable: lock, frozen, rebuilt, levels, faults
   === worst-paths             passed
   === check-final             pix_clk: insertion delay 3.268 ns, skew 0.340 ns
                               scan shift: 8 chains pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === check-floorplan         5 passed, 0 failed
   === check-floorplan-fails   FAIL outline on the wrong outline, as it must
   === revb-signoff            SIGNOFF PASS biarritz_swi_revb: 30 passed;
                               not applicable: lock, rebuilt, levels, faults
   === revb-check              budgets, m_def pins, clock (3.271 ns, 0.340 ns),
                               scan shift and reset simulations pass; each failing case fails
   === handoff                 views of both revisions
   === handoff-check           PASS every figure within 10 ps of sign-off (12 mode-corners)
   === handoff-check-fails     FAIL 37 figures on the unresolved budget, as it must
   signoff: 10 passed, 0 failed

The lock check is not applicable in a clone outside the project's own
folder, which has no lock beside it; in the project's folder it passes
(runs full-3 and revb-1). Every figure equals those of the runs made on the
same layouts before (full-3's second layout and revb-1), since the flow
repeats exactly at its fixed thread count.

Revision A
----------

===============================  ================================
Figure                           Value
===============================  ================================
Setup slack, func: ss, tt, ff    +0.458, +4.198, +4.790 ns
Hold slack, func: ss, tt, ff     +0.298, +0.233, +0.121 ns
Setup slack, shift: ss, tt, ff   +9.227, +11.151, +11.874 ns
pix_clk insertion, skew (ss)     3.268 ns, 0.340 ns (clock check)
Clock-pin slew (tt)              119 ps
Power, workload, tt              104.9 mW (estimate: SRAMs)
IR drop VPWR, VGND               0.23% (4.09 mV), 0.19% (3.40 mV)
Cells                            28,102 synthesized, 45,238 placed
Cell area, utilization           528,367 um2, 48.2%
Mutants, control                 30 of 30, 20 of 20
Coverage                         100% lines, 99.87% branches
DRC, LVS, antennas               clean
===============================  ================================

Worst paths (``make worst-paths``). Five worst setup endpoints of func at
ss, each a chain of adders or carries of about 1 ns a stage:

=======  ================================  ==========================================
Slack    Startpoint                        Endpoint
=======  ================================  ==========================================
0.458    u_compare.k_local[2]              u_compare.limit[2][12]
0.461    u_regs.gain[2]                    u_tracker.center[0][13]
0.469    u_remap.radius_p1[3]              u_remap.g_lane[2].u_lane.offset_q[8]
0.486    u_compare.k_local[3]              u_compare.limit[1][13]
0.567    u_remap.radius_p1[3]              u_remap.g_lane[3].u_lane.offset_q[10]
=======  ================================  ==========================================

Largest stages of the worst path: a full adder's sum 1.18 ns, another
1.15 ns, a carry 0.99 ns. Five worst hold endpoints of func at ff, each a
flop feeding the next directly, mostly through a scan input:

=======  ========================================  ========================================
Slack    Startpoint                                Endpoint
=======  ========================================  ========================================
0.121    u_row_out.entry[2][16]                    u_row_out.entry[5][29] (SCD)
0.122    u_remap.g_lane[3].u_lane.pixel_a_q[5]     u_stitch.g_view[0].head[128] (SCD)
0.125    u_compare.stage_item[6][4]                u_cluster.before_row[0][0] (SCD)
0.129    u_remap.g_lane[3].u_lane.pixel_a_q[6]     u_stitch.g_view[0].head[120] (SCD)
0.130    u_compare.stage_data[3][14]               u_compare.stage_data[4][14]
=======  ========================================  ========================================

Worst slack of each class (ns):

==========================  ==========  =========  ==============================================
Class                       Setup, ss   Hold, ff   Worst setup path
==========================  ==========  =========  ==============================================
SRAM read (half cycle)      2.206       6.749      u_model_map_3 dout0[16] to p0_rdata[16]
SRAM write side             6.683       0.175      u_regs.access_wdata[8] to u_model_map_3 din0
Tracker loop across rows    1.098       0.211      filter_center_step[0] to center[0][13]
Stream inputs               3.881       0.249      m_def_tready to the record skid buffer
Stream outputs              6.313       0.267      record skid buffer to m_def_tdata[3]
APB inputs                  9.230       0.344      apb_pwdata[15] to u_apb.bus_wdata[15]
APB outputs                 8.038       0.319      u_apb.apb_pready to apb_pready
Crossing pclk to pix_clk    10.680      untimed    bounded to one pix_clk period, no hold check
Crossing pix_clk to pclk    10.703      untimed    as above
Scan shift (shift mode)     26.997      0.121      record skid buffer to scan_out[6]
==========================  ==========  =========  ==============================================

What limits revision A is arithmetic in the pixel pipeline: the
comparator's limit sums, the tracker's filter and the remap lanes' offset
adders, each a chain of full adders at about 1 ns a stage at ss. The SRAM
classes keep more than 2 ns with the scaled views, and the ports more than
3.8 ns. If margin were needed, the next step would be a faster adder
mapping in synthesis for those three units (carry-lookahead, at some
area), or one more pipeline stage in the comparator's limit, whose row
budget has room. Hold is set by flop-to-flop shifts and scan stitching,
which the flow pads to its 0.15 ns margin less what routing takes.

Revision B
----------

===============================  ================================
Figure                           Value
===============================  ================================
Setup slack, func: ss, tt, ff    +0.458, +3.124, +4.132 ns
Hold slack, func (ff)            +0.121 ns
Output setup (worst port, ss)    +2.000 ns at m_def_tdata[21]
m_def_tready setup (ss)          +0.529 ns (the ECO's own timing)
Touched cells                    189 added, 40 removed, 0 resized,
                                 0 moved: 0.51% (goal at most 4%)
Frozen keys                      logic, clock_tree, ports, outline,
                                 pins: 0 changes each
pix_clk insertion, skew (ss)     3.271 ns, 0.340 ns
Power, IR drop                   104.9 mW, 0.23% and 0.19%
DRC, LVS, antennas               clean
===============================  ================================

Mutants
-------

The mutants check caught 30 of 30 (control 20 of 20) in both revisions'
runs. The two survivors of run full-2 are caught by new tests:

* The APB half's held write flag loading outside a request fails the run
  test=apb_handshake, which clocks pclk at 50 ns and alternates reads and
  writes at changing addresses while the bus shows other values between
  transfers and moves on while the acknowledge is still high. The crossing
  rule itself (held address, data and write flag unchanged from the
  request until the acknowledge falls) is not an assertion in the bench,
  because the bench may not reach inside the design (sign-off's bench
  rule). It was not held by any committed check in this release; the APB
  crossing simulation of release 1.0.1 holds it at the slave's own ports.
* Line buffer 1's port 0 enabled in every cycle fails the workload run,
  which checks the macros' enables per row, counted by type in the SRAM
  models, against the specification's accesses per row.

Hand-off views
--------------

Plain OpenSTA on each folder against its sign-off run, in func at ss:

=========  ======================  ======================  =====================
Revision   Setup, sign-off (ns)    Setup, hand-off (ns)    Largest port path
                                                           difference (ps)
=========  ======================  ======================  =====================
A          0.457698                0.457698                +0.17
B          0.457957                0.457957                +0.17
=========  ======================  ======================  =====================

Over both modes and all three corners of both revisions, the largest
difference was 0.39 ps.

Not checked
-----------

* Metal density: the DRC deck ran without it.
* The SRAMs inside: DRC and LVS read them as the kit's black boxes.
* 147 of 26,953 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* The SRAMs' timing and power are estimates from their typical views.
* Revision B's stream budgets were held by the project's own budget check,
  not by sign-off: revision B's configuration included revision A's limits,
  whose stream entry binds first. Release 1.0.1 gives revision B its own
  limits file.
* The timing models were not read back by a top-level session.
