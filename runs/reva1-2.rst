Revision A1 again: the counter change from near spare groups
============================================================

Revision A1 is made again on release 1.3's revision A, whose register file
has near spare groups within 27 um of every register (run record
spares-2), by the same patch (eco/reva1_rtl.patch), the same cone script
(scripts/eco_cone.py) and the same scripted ECO (eco/reva1.tcl) as in run
record reva1-1, none of them changed. The [frozen] table of its sign-off
configuration is unchanged too.

Cone
----

The nine register bits with a new next state are the same as in release
1.2: bit 0 of ROWS_DROPPED, ROWS_DISCARDED, RECORDS_DROPPED, CLUSTERS_LOST
and FRAMES, and bits 0 and 1 of ROWS_MALFORMED and WALLS_LOST. The cone
script found a form for each, all of them a mux2 (two with a NAND2 or a
NOR2 ahead of it):

.. code-block:: text

   Registers: 8784 in both netlists, 0 only in the new one, 0 only in the layout; 9 with a new next state
   Spares: 11 cells, about 1401 um of new wire in all; worst use of a driver 1.00 (at most 1.00)

Spares used
-----------

==================  ======================  =================  ==========  =================
Register bit        Spare                   Place (um)         Group kind  From the register
==================  ======================  =================  ==========  =================
clusters_lost[0]    spare_087_mux2          (739.68, 2358.24)  near        29.4 um
frames[0]           spare_035_mux2          (777.40, 2189.60)  full        47.9 um
records_dropped[0]  spare_083_mux2          (711.16, 2301.12)  near        13.7 um
rows_discarded[0]   spare_074_mux2          (703.34, 2186.88)  near        31.5 um
rows_dropped[0]     spare_071_mux2          (720.36, 2146.08)  near        11.5 um
rows_malformed[0]   spare_076_mux2          (782.00, 2222.24)  near        35.4 um
rows_malformed[1]   spare_077_mux2          (703.80, 2224.96)  near        46.0 um
walls_lost[0]       spare_078_nand2, _mux2  (759.00, 2233.12)  near        10.0, 16.9 um
walls_lost[1]       spare_079_nor2, _mux2   (794.88, 2260.32)  near        50.4, 38.4 um
==================  ======================  =================  ==========  =================

Ten of the eleven spares come from near groups; the nine bits stand within
about 100 um of each other, and a near group holds one mux2, so frames[0]
took the mux2 of a full group 48 um away. In release 1.2 the patch used 18
spares of four full groups, 60 to 116 um from the small cells that drive
them.

Routing
-------

eco/reva1.tcl rewired the 11 spares, made 11 nets and routed 50 nets again
on met1 to met3 (release 1.2: 58), with every other net held, no new cut on
via3 or via4, and 0 router markers:

.. code-block:: text

   [INFO FLW-1205] Revision A1: 11 spares used, 11 nets made, 50 nets rerouted, 0 with other held shapes, 0 cells changed, 0 router markers.

The frozen check against revision A, as sign-off runs it (``signoff run
signoff/biarritz_swi_reva1.toml --only frozen -v -D reva=build/reva1/eco/start``,
on the build that the release run repeats bit for bit):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/via3: 0 changes
           pass layer/met4: 0 changes
           pass layer/via4: 0 changes
           pass layer/met5: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

Slew and timing
---------------

Sign-off's slew check at the slow corner passes on every pin, in both
modes; the two rows that release 1.2 left on signoff/pending are gone.
The tightest of the new nets is the one from frames[0]'s final gate
(_37284_, a nor2_1) to spare_035_mux2/A1: 0.48 ns at sign-off, with
13.7 fF of wire for 32 um of straight distance. The ECO's own timing, on
the router's extraction, read that net at 0.526 ns and warned
(FLW-1214): the router's extraction and sign-off's differ by some 5 to
20% on a net (run record clock-tree-2), and only sign-off's verdict
counts. So this net passes with 4% in hand, not more.

==========================  ====================  ===========================
Figure                      release 1.2           release 1.3
==========================  ====================  ===========================
Slew over 0.5 ns at ss      19 pins, worst 0.897  none
Spares used                 18 (4 full groups)    11 (8 near, 1 full)
Nets routed again           58                    50
Setup, hold (ECO's timing)  unchanged             0.251 / 0.091 ns, unchanged
==========================  ====================  ===========================

Sign-off's figures of revision A1 (setup, hold, the frozen items,
equivalence) are in run record release-1.3.

What failed on the way
----------------------

* On the layout before the setup repair after routing (layout r3 of run
  record clock-tree-2), the same ECO used the same spares but for
  rows_discarded[0] and passed slew at sign-off too; revision A's own
  layout then had two slew misses of its own, mended by that repair.
* The near mix holds one mux2; a fix that changes several neighbouring
  bits at once, as this one does, runs out of them. That is why frames[0]
  took a full group's mux2 at 48 um, its net is the tightest, and the
  cone script's estimate stood at its limit (1.00). A second mux2 in the
  near mix would take 0.09 points of the cell area; it was not tried.
