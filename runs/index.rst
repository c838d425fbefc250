Run records
===========

Each run that decided something has a record beside this table. Figures are
at the slow corner (ss_100C_1v60) unless a column says otherwise; a dash
means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - stand-in, first
     - before c240071
     - placed
     - -0.23
     - -0.92
     - --
     - --
     - --
     - 47% placed
     - floorplan-first
   * - stand-in, second
     - before c240071
     - placed
     - +0.342
     - 0
     - --
     - --
     - --
     - 47% placed
     - floorplan-first
   * - synthesis, L = 3 and 4
     - c240071
     - synthesized
     - estimate met
     - --
     - --
     - --
     - --
     - 26,591 / 28,343 cells
     - synth-lanes
   * - trial, L = 4
     - c240071
     - failed at the first constraint check
     - --
     - --
     - --
     - --
     - --
     - 28,727 cells
     - place-reset-sync
   * - L = 4
     - 0547c46
     - placed
     - +0.110 (func)
     - 0
     - --
     - --
     - --
     - 405,072 um2 cells, 48% placed
     - place-l4
   * - mutants
     - c18cf37
     - bench
     - --
     - --
     - --
     - --
     - --
     - 24 of 30 caught
     - mutants-first
   * - first whole sign-off
     - 32cfaa2
     - routed, filled, GDS
     - +0.260
     - 0
     - +0.007
     - 0
     - 0
     - 49% placed
     - full-1
   * - clock tree, five steps
     - 401ba50 (last step)
     - routed, filled, GDS
     - +0.360
     - 0
     - +0.112
     - 0
     - 0
     - --
     - clock-tree
   * - second whole sign-off
     - 401ba50 flow, e66fbbe checks
     - routed, filled, GDS
     - +0.360
     - 0
     - +0.112
     - 0
     - 0
     - 528,409 um2 cells
     - full-2
   * - SRAM corner derates, slew margin
     - fd17c3c
     - routed, filled, GDS
     - +0.406
     - 0
     - +0.125
     - 0
     - 0
     - 545,596 um2 cells; clock check fails (3.513 ns)
     - full-3
   * - clock tree at 0.18 ns slew
     - 2c4c452
     - routed, filled, GDS
     - +0.458
     - 0
     - +0.121
     - 0
     - 0
     - 528,367 um2 cells
     - full-3
   * - hand-off views, timing outside sign-off
     - f2c421c (on full-2 and full-3 layouts)
     - views
     - --
     - --
     - --
     - --
     - --
     - 0.54 ps largest difference
     - handoff-1
   * - revision B ECO
     - 39a7e53 (with 2c4c452 layout)
     - routed, filled, GDS
     - +0.458
     - 0
     - +0.121
     - 0
     - 0
     - 0.51% of cells touched
     - revb-1
   * - release 1.0, make signoff from a clean checkout, both revisions
     - 063696c
     - routed, filled, GDS, views
     - +0.458
     - 0
     - +0.121
     - 0
     - 0
     - 528,367 um2 cells (A)
     - release-1.0
   * - release 1.0.1, make signoff from a clean checkout, both revisions
     - a06e844
     - routed, filled, GDS, views
     - +0.458
     - 0
     - +0.121
     - 0
     - 0
     - 528,367 um2 cells (A)
     - release-1.0.1
   * - recovery of cells, area and power, clock gates
     - fabea93
     - routed, filled, GDS
     - +0.330
     - 0
     - +0.088
     - 0
     - 0
     - 477,604 um2 cells (A)
     - recovery-1
   * - release 1.1, make signoff from a clean checkout, both revisions
     - fabea93
     - routed, filled, GDS, views
     - +0.330
     - 0
     - +0.088
     - 0
     - 0
     - 477,604 um2 cells (A)
     - release-1.1
   * - spare cells in revision A, revision B made again
     - 25faca8
     - routed, filled, GDS
     - +0.308
     - 0
     - +0.094
     - 0
     - 0
     - 485,877 um2 cells (A), 1.60% spare
     - spares-1
   * - revision A1, metal-only ECO from spare cells
     - 627f56f
     - routed, filled, GDS
     - +0.308
     - 0
     - +0.094
     - 0
     - 0
     - 0 cells changed; 19 slew misses at ss
     - reva1-1
   * - release 1.2, make signoff from a clean checkout, three revisions
     - b17c091
     - routed, filled, GDS, views
     - +0.308
     - 0
     - +0.094
     - 0
     - 0
     - 485,877 um2 cells (A); A1 slew open
     - release-1.2
   * - clock tree: gates at their registers, groups of at most 32; setup and slew mended after routing
     - e05978f
     - routed, filled, GDS
     - +0.393
     - 0
     - +0.088
     - 0
     - 0
     - 491,490 um2 cells (A); pix_clk 3.144 ns
     - clock-tree-2
   * - spare groups by reach, near groups in the register file
     - e05978f
     - routed, filled, GDS
     - +0.393
     - 0
     - +0.088
     - 0
     - 0
     - 1.63% spare, 61 full and 41 near groups
     - spares-2
   * - revision A1 again, from near spare groups
     - e05978f
     - routed, filled, GDS
     - +0.393
     - 0
     - +0.088
     - 0
     - 0
     - 0 cells changed; slew passes at ss
     - reva1-2
   * - release 1.3, make signoff from a clean checkout, three revisions
     - 0c93db9
     - routed, filled, GDS, views
     - +0.393
     - 0
     - +0.088
     - 0
     - 0
     - 491,490 um2 cells (A); B and A1 SIGNOFF PASS
     - release-1.3
   * - 90 MHz grade, tap tree below the trunk (layout t8)
     - after ec77449
     - routed, filled, GDS
     - -1.240 (global routes)
     - -28.941 (global routes)
     - +0.090 (ff, global routes)
     - not read
     - 0 router markers
     - pix_clk 3.120 ns, skew 0.444 ns
     - clock-tree-3
   * - 90 MHz grade trial, revision A1's RTL at 11.111 ns
     - 244978c
     - clock tree
     - -0.935 (after the tree)
     - -19.9 (after the tree)
     - +0.205
     - --
     - --
     - 28,731 cells synthesized
     - grade90-trial
   * - 90 MHz grade, patches 01 to 07 with the synthesis derate (r3)
     - f8bf462
     - clock tree
     - +0.037 (after the tree)
     - 0
     - --
     - --
     - --
     - 29,503 cells synthesized
     - grade90-closure
   * - 90 MHz grade, capture flops free (r4), buffer chains round the maps
     - f8bf462 and 269a28c's constraints
     - routed, filled, GDS
     - -7.195
     - --
     - --
     - 1.6% of the die over capacity on global routes
     - 0 router markers
     - --
     - grade90-closure
   * - 90 MHz grade, released layout (r8)
     - 2d4dc39
     - routed, filled, GDS, sign-off
     - +0.661
     - 0
     - +0.092
     - 0
     - 0
     - 510,237 um2 cells; SIGNOFF PASS; pix_clk 2.956 ns, skew 0.328 ns
     - grade90-closure
   * - release 1.4, make signoff from a clean checkout, three revisions and the grade
     - 2d4dc39
     - routed, filled, GDS, views
     - +0.393 (A), +0.661 (grade)
     - 0
     - +0.088 (A), +0.092 (grade)
     - 0
     - 0
     - B, A1 and the grade SIGNOFF PASS; A open on two goals
     - release-1.4
   * - revision B1, revision A1's ECO on revision B
     - a46926c
     - routed, GDS, sign-off
     - +0.191
     - 0
     - +0.088
     - 0
     - 0
     - 11 spares, 50 nets; SIGNOFF PASS; tightest new net 0.482 ns
     - revb1-1
   * - release 1.5, make signoff from a clean checkout, four revisions and the grade
     - adc890e
     - routed, filled, GDS, views
     - +0.393 (A), +0.661 (grade)
     - 0
     - +0.088 (A), +0.092 (grade)
     - 0
     - 0
     - B, A1, B1 and the grade SIGNOFF PASS; A open on two goals
     - release-1.5
   * - compact derivative trial, revision A1's netlist at 60%
     - 174305a
     - global routes
     - +0.161 (global routes)
     - 0
     - +0.094
     - 0
     - --
     - 61.4% placed; spares 1.98%
     - compact-trial
   * - compact derivative r1 to r3
     - 964a10e, 74ec0bf
     - routed, sign-off (r2, r3)
     - +0.559 (r2), +0.514 (r3)
     - 0
     - +0.085 (r2), +0.094 (r3)
     - 0
     - 0
     - r2 PASS, spares 2.15%; r3 FAIL on one port buffer
     - compact-closure
   * - compact derivative r4
     - f89fa29
     - routed, GDS, sign-off, views
     - +0.457
     - 0
     - +0.094
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; spares 1.96%; die 4.215 mm2
     - compact-closure
   * - first release 1.6 run, release 1.5's flow on the mended tracker
     - ad05348
     - revision A routed and filled; stopped at its clock step
     - --
     - --
     - --
     - 0
     - --
     - tree 3.583 ns, over 3.5 ns; CI: a register-file flop 37.4 um from a spare group
     - release-1.6
   * - development layouts of revision A and the grade with the tap tree, new spare covers and the tap guard
     - c62ba19 to 8d24519
     - routed, filled, GDS
     - --
     - --
     - --
     - 0
     - 0
     - A: spares 2.00%, then 1.91%; grade: spares 2.02%, then 1.89%, tree 3.362 ns, then 3.341 ns
     - release-1.6
   * - release 1.6, make signoff from a clean checkout, all six levels
     - a6df800
     - routed, filled, GDS, views
     - +0.533 (A), +0.451 (grade), +0.598 (compact)
     - 0
     - +0.090 (A), +0.073 (grade), +0.078 (compact)
     - 0
     - 0
     - B, A1, B1, the grade and the derivative SIGNOFF PASS; A open on two goals; 32 of 34 steps, the rest passed in a second pass
     - release-1.6
