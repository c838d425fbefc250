Revision A1: a metal-only ECO from spare cells
==============================================

Revision A1 changes one behaviour of the register file: a clearing write of
an RC counter that meets an increment in the same pix_clk cycle leaves the
increment (1, or 2 for ROWS_MALFORMED and WALLS_LOST) instead of zero. The
change is made on revision A's routed database from the spare cells of run
spares-1, with no cell added, removed, moved or resized and every mask from
via3 up as revision A drew it.

Patch and test
--------------

eco/reva1_rtl.patch changes the seven counters' clear term in
rtl/swi_regs.sv; ``make reva1-rtl`` applies it to a copy in build/reva1/rtl.
The register unit's counter test (tb/swi_regs_counter_tb.sv) drives the
handshake and the counter pulses and reads every counter back, 81 cases with
the counters at zero, mid-count and saturated:

.. code-block:: text

   make reva1-counters         COUNT PASS (revision A1's RTL, A1 expected)
                               COUNT PASS (revision A's RTL, A expected)
   make reva1-counters-fails   COUNT FAIL 27 of 81 cases, 27 of them a clear meeting an increment

The testbench passes on the patched RTL without a change, since none
of its runs clears a counter in the cycle of an increment.

Cone
----

The patched RTL is synthesized with revision A's script (``make
reva1-synth``, 27,489 cells against 27,392). scripts/eco_cone.py compares
the next state of every register of the routed layout with the new netlist,
by bit-parallel simulation on 2,048 random patterns and 5,240 patterns that
set the nearly constant nets (a counter clear is too rare for random
values). Nine register bits have a new next state: bit 0 of ROWS_DROPPED,
ROWS_DISCARDED, RECORDS_DROPPED, CLUSTERS_LOST and FRAMES, and bits 0 and 1
of ROWS_MALFORMED and WALLS_LOST. For each, it walks the new cone back to
nets that the layout already has, by name or by value, and maps the rest
onto the spare mix. For FRAMES bit 0, for instance:

.. code-block:: text

   u_regs.frames[0]$_DFF_PP0_ at (760.84, 2219.52)
     cone in the new netlist, 2 gates up to nets the layout has:
       _37671_ sky130_fd_sc_hd__xnor2_1 A=u_pix_in.cnt_frames B=_18907_ Y=_18908_
       _37670_ sky130_fd_sc_hd__nand2_1 A=_02399_ B=u_regs.frames[0] Y=_18907_
     form mux2

Each patch is then searched for a state in which it and the new cone
differ. The first round refuted the patch of WALLS_LOST bit 1, whose
operands matched only on the patterns; the second round found none. An
earlier version without that search routed a patch that equivalence then
failed on that bit.

Spares and routing
------------------

The ECO uses 18 spare cells of four groups (042, 044, 047 and 050, all
within 150 um of their registers): four mux2, four a21oi, six inverters and
four nand2. eco/reva1.tcl rewires their pins, makes 18 new nets, and routes
only the changed nets. Every other net is held for the route as special
wiring, new nets stay on met1 to met3, and new cuts on via3 and via4 are
barred. 58 nets are routed again: the 18 new ones, the nets that gained or
lost a pin, and 8 neighbours that lay over a spare pin, one of them a
clock leaf net, whose cells and sinks stay as they were.

It took three routes to hold the upper masks. A route with the layer range
alone moved 71 nets, 9 of them on met4. Holding the other nets still let
one net gain a via3. Barring new cuts and shielding the existing met4 from
the global router left them unchanged. The frozen check (``-v``):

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
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=58

Equivalence with the resynthesized patched netlist passes on all 8,784
registers, 104 outputs and 521 macro inputs. doc/images/routed_reva1.png
marks the changed nets.

Timing
------

Sign-off's worst setup and hold slack are revision A's (+0.308 ns at ss,
+0.094 ns at ff), since the counters' paths have 0.4 ns or more to spare
after the change, by the ECO's own timing. What fails is slew at the slow corner: 19 pins of 8 nets
are over the 0.5 ns limit, the worst 0.897 ns at spare_042_mux2/A1. Each of
these nets carries a counter's old next state from the small cell beside its
register (a21oi_1, nor2_1, a21boi_1, o21a_1) to a spare 60 to 116 um away,
and such a cell keeps 0.5 ns at the slow corner over only some 50 um of
wire. Typical and fast corners pass.

Three attempts moved the spare groups, each a new layout of revision A:

===========================  ===============  =============  ======================================
Groups in the register file  Slew misses, ss  Worst          Revision A
===========================  ===============  =============  ======================================
within 100 um (released)     19 pins          0.897 ns       all checks pass
within 50 um                 6 pins           0.625 ns       pix_clk insertion 3.546 ns, over 3.5
within 40 um, others 110,    6 pins           0.529 ns       spares 2.10% of the cell area, setup
145 um                                                       +0.261 ns
===========================  ===============  =============  ======================================

None closed it within revision A's own limits, so the release keeps the
first layout, and the miss stands on signoff/pending: revision A1 ends in
SIGNOFF OPEN with its electrical check open.

A fourth attempt (run reva1-forms, on the layout of release 1.2) left the
layout alone and changed the patch forms instead, in a working copy of
scripts/eco_cone.py that was not committed. Besides the forms above, it
tried:

* keeping the old final gate on D and feeding one or two of its input pins
  (or those of the gate before it, where that gate drives only it) from
  spares, so that the small cell beside the register drives no long wire;
* forms found by truth table over up to four existing nets taken from the
  final gate's inputs and theirs, the register's output and the cone's
  frontier, a net allowed on more than one pin, as trees of up to four spare
  gates or a spare mux split on an existing net;
* the group's buf_2 or buf_8 after a form's last small gate, to drive the
  long wire.

Its own load estimate (1.0 stands for 0.5 ns at the slow corner) fell
from 1.92 to 1.12, but the layout did not follow it:

=========================================  ==========  =====================================
Patch forms                                Estimate    Routed result
=========================================  ==========  =====================================
released forms (18 spares, 58 nets)        1.92        19 pins over, worst 0.897 ns
old final gate rewired, any input          0.98        held layers changed on 4 nets: a net
                                                       that loses a pin is routed again, and
                                                       4 of those pins' nets run on met4
the same, held nets' pins kept             1.59        19 pins over, worst 0.667 ns
all forms above (26 spares, 76 nets)       1.12        65 pins over, worst 0.650 ns; one
                                                       neighbour's met4 jog removed (net18536)
=========================================  ==========  =====================================

In the last, the misses moved onto the nets that the new forms take their
operands from: the counter registers' own outputs (sdfrtp_1, now over 0.5 ns
at 0.508 to 0.536 ns), a buf_4 with 17 loads whose 194 um of wire gained a
branch, and the nets between spares and the rewired gates. Only four spare
groups lie within 160 um of the nine registers, each with one mux, one
buffer of each strength and two inverters, so that every patch needs a
wire of 60 um or more from the register file's small cells. The estimate,
fitted on the released misses, undercounts such branches on nets that
already carry many loads. The committed cone script is therefore
unchanged, and the miss stays on signoff/pending. What would close it is
spare groups beside the register file itself, which the three layouts
above could not fit within revision A's clock and area limits.

Not checked
-----------

* Revision A1's hand-off views are timed against its own sign-off run only;
  no top-level session read them.
* Only the register unit's counter test exercises the new behaviour; the
  testbench has no run in which a clear meets an increment.
* Revision A1's netlist was not shifted in simulation; its chains are
  revision A's.
