90 MHz grade: trial at 11.111 ns
================================

The trial synthesized revision A1's RTL (revision A's with eco/reva1_rtl.patch,
no grade patch yet) at the grade's 11.111 ns pix_clk with revision A's
synthesis script and settings, and placed it and built its clock tree with
revision A's flow: scan flops, clock gates and their copies, spare groups,
OCV and uncertainty as revision A has them, and constraints/grade90, which is
revision A's SDC with the period and the crossing bounds at 11.111 ns. It was
run as ``make grade90-cts`` with grade90/ empty, at commit 244978c, and read
with ``make grade90-classes-placed grade90-classes-cts``
(scripts/path_classes.tcl: the worst setup path of each class at the slow
corner in the func mode, with placement wires, before and after the tree).

Synthesis reported 28,731 cells and 8,784 registers, and met the period by
its own estimate with 0.03 ns to spare; placement and the tree showed that
estimate to be about 0.6 to 0.9 ns short of the layout on the worst paths.

Worst slack by class
--------------------

=============================  =====================  ======================  ==================================================
Class                          Placed, ideal clocks   After the tree          Worst path after the tree
=============================  =====================  ======================  ==================================================
Comparator distance            -0.597                 -0.786                  u_compare.stage_item[4] (odd beat) to difference
Comparator limit adders        +0.419                 +0.103                  u_compare.k_local to limit (9.24 ns of data)
Comparator fail bits           +4.305                 +4.110                  limit to cc_fail
Stitcher                       -0.268                 -0.178                  u_stitch.pair_sums to seam_sum (9.21 ns)
Tracker clock-gate enables     +0.107                 -0.935                  u_pix_in.lb_wdata to g_wall[1].u_first_gate GATE
Tracker loop across rows       +1.053                 +1.031                  filter_center_step to center
Remap lanes                    -0.303                 -0.521                  u_remap.radius_p1 to g_lane[2].offset_q
Clusterer                      +1.651                 +1.468                  match_overlap to a bitmap gate's enable
SRAM read (half cycle)         +2.214                 +2.283                  u_model_map_1 dout0 to its capture flop
SRAM write side                +5.152                 +4.936                  u_stitch.state to u_row_buf_0 csb0
Stream inputs                  +1.778                 +1.552                  m_row_tready to the row skid buffer
Stream outputs                 +4.217                 +3.795                  record skid buffer to m_def_tdata
APB inputs                     +9.330                 +9.258                  apb_psel to bus_select
APB outputs                    +8.330                 +8.232                  apb_pready
pclk to pix_clk, 11.111 bound  +9.247                 +9.201                  hs_wdata to access_wdata
pix_clk to pclk, 11.111 bound  +8.614                 +8.598                  hs_rdata to apb_prdata
All paths                      -0.597                 -0.935
=============================  =====================  ======================  ==================================================

After the tree the stitcher's seam-sum pipeline (pair sums -0.125 ns, seam
sum -0.178 ns) and the remap lane's interpolation (fraction to bin,
-0.084 ns) also missed; these were read separately with the same setup.
Placed TNS was -7.2 ns in the func mode.

The worst paths are chains of full adders that synthesis builds from
ripple cells, which it takes to be fast enough by its estimate: a mux
select with 64 loads ahead of eight-bit subtractions in the comparator, a
12-by-16-bit multiply in one stage in each remap lane, a six-operand sum in
the stitcher. The tracker's class loses 1.0 ns between placement and the
tree, because the enable of the wall-store clock gates comes through the
gradient arithmetic and the gate's clock arrives ahead of its flops'. The
SRAM reads keep 2.2 ns of their 5.16 ns half cycle, and the ports and the
crossings keep 1.5 ns or more.

What followed: the grade's RTL changes of the specification (section 90 MHz
grade, RTL changes), each aimed at one of these paths.
