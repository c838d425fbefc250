Release 1.1: recovery of cells, area and power, revision B made again
=====================================================================

Run: ``git clone`` of commit fabea93 into a new folder, then ``make signoff``
with nothing built, on 8 threads. It took 51 minutes 27 seconds. Every one of its twelve
steps passed:

.. code-block:: text

   === signoff-full            SIGNOFF OPEN biarritz_swi: 28 passed; open: goals;
                               not applicable: lock, frozen, rebuilt, levels, faults
   === worst-paths             passed
   === check-final             pix_clk: insertion delay 3.419 ns, skew 0.376 ns
                               scan shift: pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === check-floorplan         5 passed, 0 failed
   === check-floorplan-fails   FAIL outline on the wrong outline, as it must
   === apb-cross               APBX PASS (5000 handshakes)
   === apb-cross-fails         APBX FAIL on hs_write, as it must
   === revb-signoff            SIGNOFF PASS biarritz_swi_revb: 30 passed;
                               not applicable: lock, rebuilt, levels, faults
   === revb-check              limits file, m_def pins, clock (3.423 ns, 0.376 ns),
                               scan shift and reset simulations pass; each failing case fails
   === handoff                 views of both revisions
   === handoff-check           PASS every figure within 10 ps of sign-off (12 mode-corners)
   === handoff-check-fails     FAIL 37 figures on the unresolved budget, as it must
   signoff: 12 passed, 0 failed

Revision A ends in SIGNOFF OPEN, not PASS: every check passes but the goals,
where the two missed targets of this release stand on signoff/pending
(placed cells and cell area). The final DEF has the same hash as the
project's own build of the same commit, whose figures run record recovery-1
gives.

Targets of this release
-----------------------

=======================================  ============  ============  =======
Target                                   Bound         Revision A    Met
=======================================  ============  ============  =======
placed_cells                             36,000        36,970        no
cell_area_um2                            470,000       477,604       no
power_mw - macro_power_mw (tt)           28.5 mW       22.87 mW      yes
setup_slack_ns                           +0.30 ns      +0.330 ns     yes
=======================================  ============  ============  =======

Every locked limit and every other target of the README's table holds:
hold +0.088 ns, pix_clk 3.419 ns and 0.376 ns at ss, clock pins 119 ps,
static drop 0.21% and 0.17%, DRC, LVS and antennas clean.

Worst paths
-----------

``make worst-paths``, func setup at ss, worst slack of each class:

.. code-block:: text

   SRAM read                     1.931  u_model_map_3.u_macro/dout0[3] -> u_model_map_3.p0_rdata[3]
   SRAM write side               5.048  u_stitch.state[1] -> u_row_buf_1.u_macro/csb1
   tracker loop across rows      1.206  u_tracker.filter_center_step[1][7] -> u_tracker.center[1][12]
   stream inputs                 3.662  m_row_tready -> u_row_out.u_skid.out_data[31]
   stream outputs                5.462  u_row_out.u_skid.out_data[9] -> m_row_tdata[9]
   APB inputs                    9.383  apb_psel -> u_apb.bus_select
   APB outputs                   8.240  u_apb.apb_prdata[7] -> apb_prdata[7]
   all paths                     0.330  u_pix_in.lb_wdata[8] -> u_tracker.g_wall[2].u_first_gate.u_cell/GATE

The worst path now ends at the enable of a new clock gate in the tracker,
whose wall registers load only on a hit; the comparator's limit path follows
at +0.372 ns.

Revision B
----------

eco/revb.tcl ran on revision A's new routed database. It needed one change:
the new layout has an antenna diode on the m_def_tready port net, which the
walk along the old port chain counted as a second load, so diodes now go
with the chain, and a diode that the router later gives one of their names
takes a name of the ECO's own. The ECO added 188 cells and removed 42
(0.62% of revision A's cells, against 4%); the frozen logic, clock tree,
ports, outline and other pins are unchanged, and the pix_clk network equals
revision A's (3.423 ns and 0.376 ns). Revision B's worst setup slack is
+0.110 ns at ss, at m_def_tready against its 7.0 ns budget; its m_def
outputs have 2.035 ns, hold +0.088 ns.

Mutants
-------

The draw changed with the RTL. The mutants check caught 28 of 30 and 19 of
20 in control logic (bars 26 and 14). The survivors, which the locked
testbench does not reach:

* survivor 10 (all): swi_stitch_search, 'clear | done' inverted in the logic
  of u_stitch.u_search.fresh;
* survivor 11 (all): swi_tracker, one bit of u_tracker.last inverted in the
  comparison that counts walls lost;
* survivor 97 (control): swi_regs, the clearing term of counter 6's clock
  gate enable inverted. A lost clear shows only where the testbench clears
  that counter while it is not zero; this was not checked further.

Hand-off views
--------------

Plain OpenSTA on each revision's views against its sign-off run: worst
setup and hold within 0.13 ps in every mode and corner, and every port path
within 0.21 ps.

Not checked
-----------

* Metal density: the DRC deck ran without it.
* The SRAMs inside: DRC and LVS read them as the kit's black boxes.
* 148 of 26,953 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* The SRAMs' timing and power are estimates from their typical views.
* The timing models were not read back by a top-level session.
