Hand-off views and their timing outside sign-off
================================================

Run: ``make handoff-revA handoff-check-revA handoff-check-fails-revA`` on
two layouts of revision A, with 2 to 4 threads:

* the layout of run full-2 (copy in build/revA-full2), with the constraints
  that full-2 signed off (commit a3a8e00: SRAM derates 0.90 and 1.10 at
  every corner), against the sign-off run of full-2 (build/signoff-full),
  into build/handoff/full2;
* the layout of run full-3 (build/flow/results, 6_final of 17:30), with the
  working tree's constraints (SRAM derates by corner), against the whole
  sign-off run of that layout in build/signoff-full3, into build/handoff/revA.

Revision B's views were built from build/revb/results as they stood at
18:11, without GDS, into build/handoff/revB. No sign-off run of revision B
existed, so its comparison was not run.

Cause and fix
-------------

The views' parasitics came from the router's own extraction. Timed in a
plain OpenSTA session with those parasitics, the layout of full-2 gave a
worst setup slack of 0.203 ns at the slow corner against sign-off's
0.360 ns, and 0.206 ns with the kit's via resistances set. The open
OpenROAD's extraction with the kit's RC rules and nominal via resistances,
as sign-off extracts, gave 0.360140 ns, equal to sign-off's to the last
digit. The parasitics of the hand-off now come from it.

The committed SDCs source the sign-off command's helper for the port
budgets. Each hand-off SDC is now written by the timer from a session that
read the committed SDC on the routed layout and its parasitics, with the
corner's SRAM role set. Every delay given against a reference pin is then
written as a plain number: the budget plus (inputs) or minus (outputs) the
reference register's clock arrival, late for -max and early for -min, which
is how the timer counts them. Commands on single ports are grouped. The
timing models read the same SDC without driving cells.

The netlist is now written from the final DEF with fill and taps left out.
The flow's own netlist lacks the 68 antenna diodes, whose pins the SPEF
names, so a timer warned 484 times on reading the SPEF with it.

Results
-------

Plain OpenSTA on the hand-off folder (netlist, SPEF, the kit's Liberty and
the SRAMs' typical Liberty, the hand-off SDC) against the sign-off run.
Port paths are the worst path at every endpoint that starts or ends at a
port (406 to 408 of them).

.. code-block:: text

   sign-off run build/signoff-full (verdict PASS), func mode at ss_100C_1v60
   figure                              sign-off ns  hand-off ns  diff ps
   worst setup slack                      0.360140     0.360140     0.00 ok
   worst hold slack                       0.269614     0.269350    -0.26 ok
   408 port paths, largest difference -0.29 ps (max to scan_out[1])
   PASS every figure within 10 ps of sign-off

   Startpoint: u_stitch.stage_3_beat[5]$_DFF_PP0_
   Endpoint: u_stitch.out_data[6]$_DFF_P_
   Path Group: pix_clk
                              3.1973    3.1973   clock network delay (propagated)
                                       15.0480   data arrival time
                              2.8242   16.1572   clock network delay (propagated)
                              0.0833   15.8405   clock reconvergence pessimism
                                       15.4081   data required time
                                        0.3601   slack (MET)

===========  ==============  ==================  ==================  ====================
Layout       Mode, corner    Setup, sign-off     Setup, hand-off     Largest difference
                             and hand-off (ns)   hold diff (ps)      at a port path (ps)
===========  ==============  ==================  ==================  ====================
full-2       func, ss        0.360140, 0.360140  -0.26               -0.29
full-2       func, tt        4.345508, 4.345508  -0.07               +0.08
full-2       func, ff        4.892392, 4.892392  0.00                +0.11
full-2       shift, ss       9.230909, 9.230910  -0.26               +0.30
full-2       shift, tt       11.109588 (both)    0.00                +0.08
full-2       shift, ff       11.847299 (both)    0.00                +0.12
full-3       func, ss        0.405528, 0.405528  +0.13               +0.54
full-3       func, tt        4.180861, 4.180861  +0.41               +0.46
full-3       func, ff        4.760428, 4.760429  0.00                +0.25
full-3       shift, ss       8.676869, 8.676869  +0.13               +0.54
full-3       shift, tt       10.925239, ...240   +0.41               +0.46
full-3       shift, ff       11.822786, ...787   0.00                +0.25
===========  ==============  ==================  ==================  ====================

The comparison fails, as it must, on a copy of the slow functional SDC whose
s_pix -max input delay was left at the bare budget of 5.3 ns. Its worst
setup slack still equals sign-off's, since the worst path is inside the
block, and only the port paths show it:

.. code-block:: text

   worst setup slack 0.360140 ns, worst hold slack 0.269350 ns
   FAIL port path max from s_pix_tdata[0]: sign-off 6.579968 ns, hand-off 9.756320 ns, +3176.35 ps
   FAIL 37 figures differ by more than 10 ps or could not be compared

Clock arrivals that resolve the port budgets, at the reference register
(early and late, ns):

=============  =================  =================  =================  =================
Corner         pix_clk, full-2    pclk, full-2       pix_clk, full-3    pclk, full-3 
=============  =================  =================  =================  =================
ss_100C_1v60   2.874, 3.176       0.797, 0.881       3.124, 3.453       1.042, 1.152
tt_025C_1v80   1.621, 1.792       0.457, 0.505       1.740, 1.923       0.589, 0.651
ff_n40C_1v95   1.080, 1.194       0.317, 0.350       1.140, 1.260       0.392, 0.433
=============  =================  =================  =================  =================

Their midpoints equal sign-off's clock arrival figures (layout of full-3 at
ss: 3.2885 ns for pix_clk in both).

The project's clock check (scripts/clock_tree_check.tcl, slow corner, run
by hand into build/handoff) gave:

==================  ============================  ====================  ========
Layout              Parasitics                    Insertion, skew (ns)  Limits
==================  ============================  ====================  ========
full-2              router's extraction           3.238, 0.443          pass
full-2              hand-off (OpenROAD)           3.349, 0.461          pass
full-3              router's extraction           3.961, 1.576          FAIL
full-3              hand-off (OpenROAD)           3.513, 0.394          FAIL
==================  ============================  ====================  ========

The full-3 layout's latest register clock pin is
u_model_map_1.p1_rdata[24]$_DFFE_PP_/CLK at 3.513 ns, over the 3.5 ns
limit. Sign-off's skew figure for that layout, 0.395 ns, agrees with the
check on the hand-off parasitics.

Revision B (layout of 18:11): all views but the GDS were built; the m_def
pins stand from y = 380.00 um (m_def_tdata[0]) down to 40.00 um
(m_def_tvalid) on met3 at 10 um, every other pin as in revision A, and the
port delays resolve to 7.0 + 3.458 = 10.458 ns (s_pix -max) at the slow
corner.

Not checked
-----------

* Revision B's GDS view (its GDS did not exist yet) and its comparison with
  sign-off (no sign-off run of revision B).
* The timing models were built and read back by nothing; no top-level
  session used them.
* The LEF abstracts were compared with the pin tables by the m_def pins
  only.
