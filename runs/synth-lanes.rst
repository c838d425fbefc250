Synthesis at three and four lanes
=================================

Run: ``make synth-lanes`` on the RTL of commit c240071, at 13.333 ns with the
slow-corner Liberty (ss_100C_1v60) and the SRAMs' typical views.

The plan sets the lane count L to 3 or 4 from the first synthesis, whichever
comes nearer the planned 38,000 standard cells (design-review finding R7).

=====  ========  =========  ===================  =====================
L      Cells     Registers  Std-cell area (um2)  Layout estimate
=====  ========  =========  ===================  =====================
3      26,591    8,649      335,773              met, 0.008 ns spare
4      28,343    8,747      348,592              met, 0.04 ns spare
=====  ========  =========  ===================  =====================

L = 4 is nearer, so the top's default is LANES = 4. Both counts are short of
the planned 38,000 cells: the design needs about 28,700 cells at L = 4 and
nothing was added to reach the planned figure, so the planned size is
corrected to the synthesized one. A fifth lane would add cells without
speed, as R7 says, and was not synthesized.

The remap takes 153 issue cycles a row at L = 4 and 204 at L = 3 (three
views of 50 or 68 groups and a probe cycle each), plus a ten-stage pipeline;
its last write lands at cycle 422 of the line period at L = 4, well before
the next row's remap at cycle 550. The workload run measures
``FIGURE row_cycles 280``.
