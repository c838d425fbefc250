Release 1.3: a clock tree with margin, spare groups by reach, revision A1 signed off
====================================================================================

Run: ``git clone`` of commit 0c93db9 into a new folder, then ``make
signoff`` with nothing built, on 8 threads for the layouts, 5 threads for
each of revision A's and B's sign-off runs side by side, then 8 for
revision A1's. It took 72 minutes 6 seconds.
All nineteen steps passed. Its steps:

.. code-block:: text

   === layouts                 revision A to GDS, revision B and revision A1 by their ECOs
   === signoff-runs            SIGNOFF OPEN biarritz_swi: 28 passed; open: goals
                               SIGNOFF PASS biarritz_swi_revb: 30 passed
                               SIGNOFF PASS biarritz_swi_reva1: 30 passed
                               (not applicable: lock, rebuilt, levels, faults; frozen for A)
   === worst-paths             passed
   === check-final             pix_clk: insertion delay 3.144 ns, skew 0.380 ns
                               scan shift: pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === clock-paths             latest 20 sinks gated, 0.65 ns below their gates' inputs
   === reva1-scan-sim          revision A1's netlist: every chain flushes; cut and crossed FAIL
   === check-floorplan         6 passed (spares: 61 full and 41 near groups, 119.4 um, u_regs 27.7 um)
   === check-floorplan-fails   FAIL outline, FAIL spares without the groups and without the near ones
   === spare-report            1,243 cells, 8,027.7 um2, 1.63%, 4.25 nW
   === spare-reach             u_regs 27.6 um, u_apb 99.2 um
   === apb-cross               APBX PASS
   === apb-cross-fails         APBX FAIL on hs_write, as it must
   === reva1-counters          COUNT PASS on revision A1's RTL and on revision A's
   === reva1-counters-fails    COUNT FAIL 27 of 81 cases, as it must
   === revb-check              limits file, m_def pins, clock, scan shift and reset pass
   === reva1-eco-fails         cone script and unheld route refused, as they must
   === handoff                 views of all three revisions
   === handoff-check           PASS every figure within 10 ps of sign-off (18 mode-corners)
   === handoff-check-fails     FAIL on the unresolved budget, as it must
   signoff: 19 passed, 0 failed

Revision A ends in SIGNOFF OPEN, not PASS: every check passes but the goals,
where the two missed targets of release 1.1 stand on signoff/pending with
the spare cells counted apart. Revisions B and A1 end in SIGNOFF PASS. The
final DEFs of the three revisions have the same hashes as the project's own
builds of the same settings, whose figures run records clock-tree-2,
spares-2 and reva1-2 give.

Two earlier release runs built the same three layouts (same hashes):

* The first, of commit 8af5644, passed every step but the sign-off runs,
  where all three revisions failed the record check: runs/signoff.csv still
  held release 1.2's figures (excepted endpoints 2,706 against 2,702
  recorded, and revision B's touched share). The figures were recorded with
  the sign-off command's ``--record`` (commit 11e6850). In that run every
  other check of the three revisions passed, revision A1's slew at the slow
  corner included.
* The second, of commit 11e6850, ended with revision A in SIGNOFF OPEN (the
  two listed goals) and revision B in SIGNOFF PASS, but the machine ran out
  of its 47 GB of memory with the three sign-off runs side by side, and
  killed revision A1's (the kernel's log: a python3 process of 7.4 GB), so
  its hand-off check failed too. Revision A1's run now follows the other
  two alone (commit 0c93db9), and this run was made again from the start.

Targets of this release
-----------------------

=============================================  =================  ===========================  ===
Target                                         Bound              Result                       Met
=============================================  =================  ===========================  ===
Cause of the insertion-delay rise written      written            run record clock-tree-2      yes
pix_clk insertion, released revision A, ss     at most 3.35 ns    3.144 ns                     yes
pix_clk skew, ss                               at most 0.7 ns     0.380 ns                     yes
Clock-pin slew (sign-off)                      passes             124 ps at tt                 yes
Every layout tried in the job under 3.5 ns     under 3.5 ns       4 of 24 over (listed)        no
Spare reach measured and in the specification  given              27 um (u_regs), 99 um (APB)  yes
Spare cells, share of the cell area            at most 2%         1.63%                        yes
Floorplan check fails without near groups      fails              fails                        yes
Revision A setup, func, ss                     at least +0.30 ns  +0.393 ns                    yes
Revision A standard-cell power, tt             at most 28.5 mW    23.18 mW                     yes
Revision A placed_cells (release 1.1)          36,000             39,168 (1,243 spare)         no
Revision A cell_area_um2 (release 1.1)         470,000 um2        491,490 um2 (8,028 spare)    no
Revision B cells touched                       at most 4%         0.59%                        yes
Revision B clock network                       revision A's       unchanged                    yes
Revision B sign-off                            SIGNOFF PASS       PASS                         yes
Revision A1 frozen table                       0 changes          0 changes, 50 nets rerouted  yes
Revision A1 sign-off, slew at ss included      SIGNOFF PASS       PASS                         yes
Revision A1 netlist shifted in simulation      every chain        8 of 8 chains flush          yes
=============================================  =================  ===========================  ===

The four layouts over 3.5 ns: x50 (release 1.2's 50 um trial, rebuilt to
find the cause), p1 and p2 (the near plan before the gate groups were cut),
and t2 (the tree builder told to ignore the data paths), all in run record
clock-tree-2, none of them released. A 25th layout, r6, stopped in its
route hook on a command that the router lacks and gave no figure.

Worst paths
-----------

``make worst-paths``, func setup at ss, the five worst endpoints:

.. code-block:: text

   0.393  u_pix_in.lb_wdata[16] -> u_tracker.g_wall[1].u_first_gate.u_cell/GATE
   0.408  u_compare.k_local[3] -> u_compare.limit[3][13]
   0.410  u_stitch.sad_phase[1] -> u_stitch.pair_sums[33]
   0.418  u_pix_in.lb_wdata[24] -> u_tracker.g_wall[2].u_first_gate.u_cell/GATE
   0.457  u_remap.radius_p1[2] -> u_remap.g_lane[3].u_lane.offset_q[6]

and the worst of each class:

.. code-block:: text

   SRAM read                     2.078  u_model_map_3.u_macro/dout0[10] -> u_model_map_3.p0_rdata[10]
   SRAM write side               5.232  u_stitch.state[1] -> u_row_buf_1.u_macro/csb1
   tracker loop across rows      1.196  u_tracker.filter_center_step[1][3] -> u_tracker.center[1][12]
   stream inputs                 3.277  m_row_tready -> u_row_out.u_skid.out_data[33]
   stream outputs                5.482  u_row_out.u_skid.out_data[9] -> m_row_tdata[9]
   APB inputs                    9.191  apb_psel -> u_apb.bus_select
   APB outputs                   8.142  u_apb.apb_prdata[7] -> apb_prdata[7]
   all paths                     0.393  u_pix_in.lb_wdata[16] -> u_tracker.g_wall[1].u_first_gate.u_cell/GATE

The comparator's limit path, worst in release 1.2 (+0.308 ns) and before
the setup repair after routing in this release (+0.262 ns), is now second at
+0.408 ns. Hold: +0.088 ns at ff, in scan shift
(u_compare.stage_data[1][7] -> u_stitch.u_search.level_1[63]/SCD).

Clock
-----

.. code-block:: text

   pix_clk: insertion delay 3.144 ns, skew 0.380 ns over 8647 register and 18 macro clock pins
   means by band            sinks gated latency depth   trunk    tree    gate  gated tree (ns)
   latest 20                 20    20   3.141   8.0   0.787   1.700   0.401   0.252

The latest sinks are gated flops whose gate stands at their centre, 0.65 ns
below the gate's input (``make clock-paths``).

Revision B
----------

Made again by its ECO on the new layout: 188 cells added and 42 removed as
sign-off counts them, 0.59% of revision A's placed cells, clock network
unchanged. Its worst setup slack is +0.191 ns, at m_def_tready against its
7.0 ns input budget (+0.154 ns in release 1.2), so the shorter tree, which
takes time from the input ports' paths, left that port with more, not
less, on this layout. The mean clock arrival at the port registers is
2.922 ns at ss (sign-off's clocks check).

Revision A1
-----------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

Setup +0.393 ns and hold +0.088 ns, as revision A; mutants 30 of 30 and 20
of 20 on the patched RTL; DRC, LVS and antennas clean. ``make
reva1-scan-sim``: every chain of revision A1's routed netlist flushes, and
the simulation fails on the copies with one chain cut and with two chains
crossed.

Hand-off views
--------------

Plain OpenSTA on each revision's views against its sign-off run, every
worst slack and port path in both modes at all three corners: revision A
within 0.34 ps, revision B within 0.38 ps (0.37 ps on the worst setup slack
at ss), revision A1 within 0.43 ps.

Not checked
-----------

* Metal density: the DRC deck ran without it.
* The SRAMs inside: DRC and LVS read them as the kit's black boxes.
* 148 of 26,953 compare points of revision A's and B's RTL check (146 of
  revision A1's) rest on 20,000 random cycles, not on a proof.
* The SRAMs' timing and power are estimates from their typical views.
* The timing models were not read back by a top-level session.
