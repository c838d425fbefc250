Spare cells 2: a plan by reach
==============================

Release 1.2's spare groups stood within 100 um of every register of the
control modules, a round number. Run record reva1-1 then found that the x1
cells beside the register file's counters hold the 0.5 ns slew limit at the
slow corner over only about 50 um of wire, so a patch to a group farther
away missed slew whatever its form. This run measures the reach from drive,
plans the groups by it, and lays revision A out again. The plan and its
reasons are in the specification, section Spare cells.

The reach
---------

``make spare-reach`` (scripts/spare_reach.tcl) measures on the routed
layout, with sign-off's extraction at the slow corner. For each module it
takes the cells that drive the registers' D pins, keeps the weak ones
(drive 0 or 1), and finds, for each weak master at the module's median
input slew, the wire capacitance at which its output slew reaches 0.45 ns
(10% under the limit) with one spare input as its load, the heaviest of the
near mix (mux2_1 S, 3.36 fF). The wire that three in four of the module's
weak drivers hold, counted by instance, becomes a length through the
layout's median capacitance per um of routed two-pin nets; less the wire
that the D net already has beside the register, and over the 90th
percentile of the detour of a route, it is the reach. Release 1.3's layout
(run release-1.3):

.. code-block:: text

   Reach of a spare group at the slow corner: slew limit 0.5 ns, aim 0.450 ns (10% in hand)
   Load: one spare input, sky130_fd_sc_hd__mux2_1/S, 3.36 fF
   module        regs  weak% slew_in  back_um   fF/um  detour  reach  cell at the limit
   u_apb          135    38%  0.287      3.5   0.186    1.33   99.2  sky130_fd_sc_hd__a22o_1 (25.2 fF, 136 um of wire)
   u_regs         383    53%  0.299      7.4   0.186    1.33   27.6  sky130_fd_sc_hd__a21oi_1 (8.2 fF, 44 um of wire)

The plan's 27 um and 95 um were set from the same measurement on an
earlier layout of this job (27.5 and 99.5 um); the released layout measures
27.6 and 99.2 um. The comment in flow/config.mk quotes 99.6 um, the first
measurement of the APB slave, on layout c1 of run record clock-tree-2.
The share of three in four is a choice. Nine in ten put the register
file's reach at 21 um (a31oi_1 at the limit), which took 63 near groups on
top of the full groups, about 2.4% of the cell area against the 2% limit;
one in two gives the same 27 um as three in four, since a21oi_1 drives half
of the weak D nets there. The weakest quarter are gates of three or more
inputs; a patch at such a register may have to keep the gate and feed one
of its inputs from the spare. That is listed as a limit of the plan in the
specification.

The plan
--------

* Register file: near groups (eight cells, 41.3 um2) wherever a register
  has no group within 27 um.
* APB slave: full groups within 95 um, under its reach of 99.2 um.
* Sequencer, tracker, clusterer: full groups within 100 um, as in release
  1.2.
* Everything else: full groups within 140 um.

Two covers in flow/spare_cells.tcl: the full groups first, then the near
groups around them. A seed register now takes the mean of the uncovered
registers within its whole reach, not half of it: with half, the plan took
71 full and 49 near groups, 9,396.5 um2, 2.09% of the placed cell area, and
the floorplan check failed on it; with the whole reach, 61 full and 41 near
groups cover the same registers.

Figures
-------

=============================  =============  ===========================
Figure                         release 1.2    release 1.3
=============================  =============  ===========================
Full groups, near groups       75, 0          61, 41
Spare cells                    1,125          1,243 (915 + 328)
Spare area (um2)               7,788.7        8,027.7 (6,334.8 + 1,692.9)
Share of standard-cell area    1.60%          1.63%
Leakage at tt (nW)             4.04           4.25 (3.29 + 0.96)
Farthest register, full group  140.4 um       119.4 um
Farthest u_regs register, any  (100 um plan)  27.7 um
=============================  =============  ===========================

Share and leakage are on the routed design (``make spare-report``); the
distances on the placed design (``make check-floorplan``). The floorplan
check holds both reaches and failed, as it must, on the placement with its
near groups taken out:

.. code-block:: text

   PASS spares: 61 full and 41 near groups, 1243 cells, 8027.7 um2 (1.79% of 447638.1 um2);
                8903 registers, farthest 119.4 um from a full group; farthest from any group:
                u_regs 27.7 um (reach 27)
   FAIL spares: register u_regs.window[2][18]$_DFF_PP1_ is 119.4 um from the nearest spare
                group (near reach 27 + 5 um)

What failed on the way
----------------------

* A near mix of nine cells (two inverters) with the APB slave's registers
  in near groups too, at 95 um, took 72 full and 55 near groups (layout p1
  of run record clock-tree-2, 9,954.5 um2), over 2% of the cell area.
* The seeds' half reach, above.
* Every layout of this plan before the clock-tree fix of run record
  clock-tree-2 missed the insertion limit or came close to it (p1 3.619 ns,
  p2 3.889 ns, p3 3.380 ns).
