Revision B1: revision A1's counter change on revision B
========================================================

Revision B1 is made by revision A1's ECO script (eco/reva1.tcl) on a copy of
revision B's routed database, with revision A1's patched RTL and netlist
and the same cone script (``make revb1``). The script takes the base as an
input: REVA1_BASE is revB here and revA for revision A1, and a start that
is not that base is refused before any edit. The figures below come from
the trial in the development build (final DEF sha256 6831904c...), whose
sign-off run is recorded in runs/signoff.csv; the release run release-1.5
rebuilds the same layout.

Spares and nets
---------------

The cone script found the same 9 register bits on revision B's layout as
on revision A's, and wrote revision A1's plan line for line:

.. code-block:: text

   Registers: 8784 in both netlists, 0 only in the new one, 0 only in the layout; 9 with a new next state
   Spares: 11 cells, about 1401 um of new wire in all; worst use of a driver 1.00 (at most 1.00)
   [INFO FLW-1215] Revision B1: start has 188 revb_ cells and m_def_tvalid in the south half of the east edge (revB); the base is revB.
   [INFO FLW-1205] Revision B1: 11 spares used, 11 nets made, 50 nets rerouted, 0 with other held shapes, 0 cells changed, 0 router markers.

The 11 spares are revision A1's (run record reva1-2): the mux2 of near
groups 071, 074, 076, 077, 078, 079, 083 and 087, the NAND2 of group 078,
the NOR2 of group 079, and the mux2 of full group 035, all between x = 703
and 795 um and y = 2,146 and 2,358 um, beside the register file. Revision
B's cells stand in the east strip (x = 1,820 to 1,929 um), about 1,100 um
away at the nearest. ``make revb1-spares`` shows revision B with no spare
off its tie net and revision B1 with exactly revision A1's 11, and fails on
revision A1's layout when it expects none:

.. code-block:: text

   spare cells 1243, pins on nets 2364, in use 0 in 0 groups
   PASS: 0 spare cells in use
   PASS: 11 spare cells in use
   FAIL: 11 spare cells in use, expected 0

The 50 rerouted nets are the 11 new ones, the old next states that now feed
the spares, and the nets that give way over the spares' pins. None of them
is among the 242 nets that revision B's ECO rerouted. The plan is revision
A1's, but 6 of the 50 nets took another path than on revision A1, since
the router works on another database; none of them moved by more than
0.4 fF.

The tightest new net
--------------------

The slowest slew of any pin on the 50 nets at the slow corner is on the new
load of FRAMES bit 0's old next state, from the nor2_1 beside the register
(_37284_) to the A1 input of spare_035_mux2, 42 um away:

=============================================================  ==============
Extraction, session                                            Slew at ss
=============================================================  ==============
Hand-off extraction (sign-off's rules), plain timing session   0.482 ns
The router's extraction in the ECO script                      0.526 ns
Sign-off's slew check                                          no pin over
=============================================================  ==============

The limit is 0.5 ns, so the net has 18 ps in hand by the sign-off
extraction, while the router's own reads it 26 ps over and the ECO script
warns (FLW-1214). The next pin is spare_079_nor2/B at 0.446 ns. Sign-off's
report names its two worst pins, the model maps' address pins at 0.442 ns,
and not this one; the session above was run on the hand-off parasitics
with the functional SDC and the slow Liberty, outside the project's make
targets.

Sign-off
--------

``make revb1-signoff`` (biarritz_swi_revb1, revision B's limits, both
modes, at 6 threads): SIGNOFF PASS, 30 checks passed; not applicable:
rebuilt, levels, faults, record (written with --record).

=========================================  ==================================================
Figure                                     Revision B1
=========================================  ==================================================
Frozen against revision B                  0 changes on base layers, placement, clock tree,
                                           ports, pins, pin order, outline, via3, met4, via4,
                                           met5; 50 nets rerouted
Equivalence                                8,784 of 8,784 registers and 104 outputs proved
                                           equal to revision A1's synthesized netlist
RTL check                                  8,564 of 8,776 registers proved, 212 on 20,000
                                           random cycles, no difference
Setup, func, ss                            +0.191 ns, m_def_tready to the skid buffer
Output setup, func, ss                     +1.906 ns, at m_def_tvalid
Setup, shift, ss                           +8.144 ns
Hold, ff                                   +0.088 ns
Slew, capacitance, fanout                  0 pins over at every corner
Clock-pin slew, tt                         123.9 ps
Placed cells, cell area                    39,323, 492,726 um2 (revision B's)
Power on the workload, tt                  94.28 mW, 23.18 mW in standard cells
IR drop                                    VPWR 0.21% (3.78 mV), VGND 0.17% (3.12 mV)
DRC, LVS, antennas, routing                clean, 0 opens, 0 shorts
Bench, mutants, coverage                   passes on revision A1's RTL; 30 of 30, 20 of 20;
                                           100% lines, 99.9% branches
=========================================  ==================================================

The project's own checks (``make revb1-check``, ``make revb1-counters``,
``make revb1-eco-fails``):

* m_def pins: PASS, 35 pins on the east edge, met3, tdata[0] to tvalid
  north to south at 10 um, the last 40 um above the south-east corner.
* pix_clk at ss: 3.148 ns, skew 0.378 ns, the same as revision B's to the
  last digit; the clock step after the ECO gives the same.
* Scan shift on revision B1's routed netlist: every chain flushes, and the
  cut and crossed copies fail. Four-state reset on revision A1's RTL and on
  the netlist: 2 passed.
* Counter test: revision A1's expectation on revision B1's RTL and revision
  A's on revision B's pass, 81 cases each; revision A1's expectation on
  revision B's RTL fails on the 27 cases where a clear meets an increment.
* The ECO's refusals on revision B's layout: the cone script on revision
  B's own netlist ("no register has a new next state"), the ECO on revision
  A's layout (FLW-1216), a plan that also rewires a NAND2 outside the
  spares (FLW-1217) and the route that holds nothing (FLW-1208/1209). The
  same four cases on revision A's layout refuse as well.
* Hand-off views in build/handoff/revB1: worst setup slack 0.190511 ns in a
  plain session against sign-off's 0.190902 ns at ss (0.39 ps); every
  figure within 10 ps.

Revision A1, made again by the changed script on revision A's layout, has
the same final DEF as in release 1.3 (87a7f731...).

Not checked: the slew of the tightest net by sign-off's own report, which
lists only its worst pins; metal density and the SRAMs' insides, as for
every revision.
