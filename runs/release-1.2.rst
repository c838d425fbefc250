Release 1.2: spare cells in revision A, revision A1 as a metal-only ECO
=======================================================================

Run: ``git clone`` of commit b17c091 into a new folder, then ``make signoff``
with nothing built, on 8 threads for the layouts and 5 threads for each of
the three sign-off runs side by side. It took 46 minutes 22 seconds. All sixteen steps passed. Its steps:

.. code-block:: text

   === layouts                 revision A to GDS, revision B and revision A1 by their ECOs
   === signoff-runs            SIGNOFF OPEN biarritz_swi: 28 passed; open: goals
                               SIGNOFF PASS biarritz_swi_revb: 30 passed
                               SIGNOFF OPEN biarritz_swi_reva1: 29 passed; open: electrical
                               (not applicable: lock, rebuilt, levels, faults; frozen for A)
   === worst-paths             passed
   === check-final             pix_clk: insertion delay 3.279 ns, skew 0.353 ns
                               scan shift: pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === check-floorplan         6 passed, 0 failed (spares: 75 groups, farthest 140.4 um)
   === check-floorplan-fails   FAIL outline, FAIL spares without the groups, as they must
   === spare-report            75 groups, 1,125 cells, 7,788.7 um2, 1.60%, 4.04 nW
   === apb-cross               APBX PASS
   === apb-cross-fails         APBX FAIL on hs_write, as it must
   === reva1-counters          COUNT PASS on revision A1's RTL and on revision A's
   === reva1-counters-fails    COUNT FAIL 27 of 81 cases, as it must
   === revb-check              limits file, m_def pins, clock, scan shift and reset pass
   === reva1-eco-fails         cone script and unheld route refused, as they must
   === handoff                 views of all three revisions
   === handoff-check           PASS every figure within 10 ps of sign-off (18 mode-corners)
   === handoff-check-fails     FAIL on the unresolved budget, as it must
   signoff: 16 passed, 0 failed

Revision A ends in SIGNOFF OPEN, not PASS: every check passes but the goals,
where the two missed targets of release 1.1 stand on signoff/pending with
the spare cells counted apart. Revision B ends in SIGNOFF PASS. Revision A1
ends in SIGNOFF OPEN: every check passes, its frozen table included, but
electrical, where slew at the slow corner on 19 pins stands on
signoff/pending (run record reva1-1). The final DEFs of the three
revisions have the same hashes as the project's own builds of the same
settings, whose figures run records spares-1 and reva1-1 give.

A first release run, of commit 054f582, stopped its scan shift simulations:
the 75 spare flops, which join no chain, made the netlist's flop count
differ from the chains'. The simulation now leaves out flops clocked from a
tie cell (commit b17c091), and this run was made again from the start.

Targets of this release
-----------------------

===========================================  ==================  ======================  =======
Target                                       Bound               Result                  Met
===========================================  ==================  ======================  =======
Survivors 10, 11 and 97 caught               caught              30 of 30, 20 of 20      yes
Spare cells, every register within           about 150 um        140.4 um                yes
Spare cells, share of the cell area          at most 2%          1.60%                   yes
Revision A setup, func, ss                   at least +0.30 ns   +0.308 ns               yes
Revision A standard-cell power, tt           at most 28.5 mW     22.99 mW                yes
Revision A placed_cells (release 1.1)        36,000              38,045 (1,125 spare)    no
Revision A cell_area_um2 (release 1.1)       470,000 um2         485,877 um2 (7,789)     no
Revision B cells touched                     at most 4%          0.60%                   yes
Revision B clock network                     revision A's        unchanged               yes
Revision A1 base layers, via3 to met5        unchanged           0 changes               yes
Revision A1 equivalence, patched RTL         proved              8,784 registers         yes
Revision A1 sign-off                         SIGNOFF PASS        OPEN (slew at ss)       no
===========================================  ==================  ======================  =======

Worst paths
-----------

``make worst-paths``, func setup at ss, worst slack of each class:

.. code-block:: text

   SRAM read                     2.223  u_model_map_3.u_macro/dout0[21] -> u_model_map_3.p0_rdata[21]
   SRAM write side               5.509  u_stitch.state[1] -> u_row_buf_1.u_macro/csb1
   tracker loop across rows      1.263  u_tracker.filter_center_step[1][7] -> u_tracker.center[1][12]
   stream inputs                 3.718  m_row_tready -> u_row_out.u_skid.out_data[2]
   stream outputs                5.581  u_row_out.u_skid.out_data[9] -> m_row_tdata[9]
   APB inputs                    9.167  apb_psel -> u_apb.bus_select
   APB outputs                   8.216  u_apb.apb_prdata[7] -> apb_prdata[7]
   all paths                     0.308  u_compare.k_local[3] -> u_compare.limit[3][13]

The comparator's limit path is the worst; in release 1.1 it came second,
behind the enable of a tracker clock gate.

Revision A1
-----------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 19 pins over; worst spare_042_mux2/A1 0.8973 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 19 pins over; worst spare_042_mux2/A1 0.8973 ns (at most 0.5)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58

Setup +0.308 ns and hold +0.094 ns, as revision A; mutants 30 of 30 and 20
of 20 on the patched RTL; DRC, LVS and antennas clean.

Hand-off views
--------------

Plain OpenSTA on each revision's views against its sign-off run, every
worst slack and port path in both modes at all three corners: revision A
within 0.47 ps, revision B within 0.42 ps (0.41 ps on the worst setup slack
at ss), revision A1 within 0.43 ps.

Not checked
-----------

* Metal density: the DRC deck ran without it.
* The SRAMs inside: DRC and LVS read them as the kit's black boxes.
* 145 of 26,953 compare points of revision A's RTL check rest on 20,000
  random cycles, not on a proof (148 of 8,776 registers in revision A1's).
* The SRAMs' timing and power are estimates from their typical views.
* The timing models were not read back by a top-level session.
* Revision A1's netlist was not shifted in simulation; its chains are
  revision A's.
