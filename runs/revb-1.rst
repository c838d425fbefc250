Run revb-1: revision B by ECO on revision A's routed layout
===========================================================

Revision B moves the 35 m_def pins to the south end of the east edge and
tightens the stream budgets to 7.0 ns in and 6.9 ns out. It was made by
eco/revb.tcl (``make revb``) on a copy of revision A's routed database, the
layout of run full-3's second half (commit 2c4c452 and later, which leave
the layout as it is). The ECO took 15 s on 4 threads, and its own timing of
both modes about a minute more. The whole sign-off run of revision B
(``make revb-signoff``, 8 threads, with --record to write its figures)
followed on the same layout.

Each m_def net now runs from its tap (the net that also feeds other logic,
mostly the skid buffer's output flop) to a column of the east strip, south
in that column and east to its pin. The columns step west from 10 um inside
the core's edge at 3 um, the northmost pin's net outermost. Every net got a
buf_4 beside its tap, one every 500 um or less along the column and a port
buffer beside the pin, five or six cells a net. The router routed only the
changed nets and added its own antenna diodes, and no antenna violation was
left for repair_antennas.

Cells touched
-------------

From the sign-off run's frozen check (build/revb/signoff):

========================================  ===============
Figure                                    Value
========================================  ===============
cells_added                               189
cells_removed                             40
cells_resized                             0
cells_moved                               0
nets_rerouted                             256
placed_cells of revision B                45,400
revision A's count (recovered)            45,251
touched share (goal eco_touched_share)    0.51% (max 4%)
========================================  ===============

The 40 removed cells are the old port buffers and the repair buffers and
inverter pairs in front of them. The ECO's own count (build/revb/reports/eco/cells.txt)
is 202 added, 189 buffers and 13 antenna diodes; the frozen check does not
count the diodes. No cell of revision A moved, which the ECO also checks.
The 256 rerouted nets are the 35 port nets, 35 tap nets, 154 new nets and
some 30 neighbours that the router moved aside.

Port slack
----------

Worst slack of each stream port group, setup at ss_100C_1v60 and hold at
ff_n40C_1v95, from eco/revb_timing.tcl with the sign-off's extraction rules
(``make revb-timing``, build/revb/reports/timing_*.txt):

=================  ============  ============  ============  ============
Group (setup)      A, A budgets  A, B budgets  B, A budgets  B, B budgets
=================  ============  ============  ============  ============
s_pix inputs       6.467         4.767         6.506         4.806
s_pix_tready       6.567         4.667         6.459         4.559
m_row outputs      6.188         4.288         6.079         4.179
m_row_tready       3.931         2.231         3.962         2.262
m_def outputs      6.211         4.311         3.708         1.808
m_def_tready       3.804         2.104         2.229         0.529
=================  ============  ============  ============  ============

Hold at the m_def ports rose from 0.242 to 0.737 ns (outputs) and from 0.412
to 0.947 ns (m_def_tready). The worst slack of the whole design is 0.215 ns
setup and 0.130 ns hold before and after. Sign-off agrees: revision B's
output_setup item is 1.9997 ns (m_def_tdata[21]), worst setup 0.458 ns and
hold 0.121 ns in func, 9.227 ns setup in shift, and m_def_tready is not
among the five worst pix_clk paths, so its slack is above 0.567 ns.

Clock network
-------------

The frozen check's clock_tree key found 0 changes (cells, places and
sinks). The project's clock check (``make revb-check``) at the slow corner
over 8,647 register and 18 macro clock pins:

==========  ===============  ========  =================================
Revision    Insertion delay  Skew      Log
==========  ===============  ========  =================================
A           3.268 ns         0.340 ns  build/revb/reva/check_clock.log
B           3.271 ns         0.340 ns  build/revb/check/check_clock.log
==========  ===============  ========  =================================

Sign-off gives revision B a mean pix_clk arrival of 3.075 ns and a skew of
0.340 ns. The 3 ps of extra insertion delay are probably coupling from the
rerouted nets, since the tree's cells and places are unchanged.
The same target also passed the scan shift simulation through all eight
chains (and failed on the cut and crossed copies) and the four-state reset
simulation of revision B's netlist.

What failed on the way
----------------------

* With buf_4 all along, m_def_tready missed by 0.193 ns at the slow corner
  (0.407 ns on the earlier revision A copy of run full-2). The ECO's repair
  gave that one chain buf_8 cells, after which it met with 0.529 ns:

  ``[INFO FLW-1104] Revision B: repair round 1 on {m_def_tready (setup -0.193 ns, hold 1.150 ns)}``

* The stock flow's GDS merge wanted its log folder; mk/revb.mk now makes it.
* On the first layout of run full-3 (clock tree at 0.22 ns of slew), both
  revisions failed the clock check at 3.513 and 3.516 ns of insertion
  (limit 3.5 ns). The layout with the tree at 0.18 ns passes.
* A whole sign-off run before the figures were recorded ended in
  ``SIGNOFF FAIL`` on record alone, because runs/signoff.csv had no rows
  for biarritz_swi_revb yet; the run with --record wrote them.

Not checked
-----------

The sign-off's sdc check held revision B's SDC to revision A's stream
budgets (5.3 and 5.0 ns), not to 7.0 and 6.9 ns. Revision B's configuration
included revision A's limits file, and the first matching port entry binds,
so its own entries further down never bound. That is the configuration's
fault, not the command's; release 1.0.1 gives revision B a limits file of
its own. In this run revision B's budgets rested on the project's own
budget check, on the SDC itself and on the slack above.

The m_def pin places and order are not held by sign-off either. [frozen]
excepts the m_def pins from the pins key and does not keep pin_order, so
``make revb-pins`` checks them (all 35 on met3 at x = 1942.64 um, from
m_def_tdata[0] at y = 380 um down to m_def_tvalid at y = 40 um in 10 um
steps), and fails, as it must, on revision A's pins.
