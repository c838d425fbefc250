Compact derivative: trial
=========================

The trial placed revision A1's netlist (build/reva1/synth, revision A's
synthesis script and settings: 27,489 cells, 8,784 registers) in the
derivative's outline and macro plan, built its clock tree and routed it
globally, with revision A's flow and constraints and the settings of
flow/config_compact.mk at commit 174305a, after the plan's review and with
its fix to the buffers under the met5 straps (review finding C8). It was
run as ``make compact-grt`` with build/compact empty, and read with ``make
compact-classes-placed compact-sram-wires compact-check-floorplan`` and
``make doc/images/congestion_compact.png``. Revision A's figures beside it
come from its own layout rebuilt on the same machine to global routing
(``make grt``), whose setup on global routes, +0.236 ns, is that of its
released layout.

Utilization
-----------

=================================================  ===============  ======
Count                                              Standard cells   Core
=================================================  ===============  ======
Synthesized, scan flops and gates (the rule)       384,304.8 um2    59.98%
Placed, as the spare bound counts them             442,897.3 um2    61.4%
Movable cells on global routes, tree and repair    481,177.7 um2    63.6%
=================================================  ===============  ======

The macros are 2,091,716.6 um2 of the 4,128,321.9 um2 core in every row;
the last row also counts the fixed taps, as the placer does.

Congestion
----------

Global routing ended without overflow: the first routes were 9,669 tracks
short on 6,225 gcell edges, and two rounds of rerouting left none. The
router put its tightest area at (1,035.0, 869.4) um, the west mouth of the
channel between line buffer 1 and row buffer 0, at 116% of what detailed
routing can fill, with 1.6% of the die above 100% (0.9% on revision A's
layout). By the congestion map (scripts/congestion_map.py, nets per gcell
over tracks, from the router's guides), 1.08% of the gcells are over their
tracks, against 0.69% on revision A's layout. The hot gcells lie in the
logic column beside line buffer 1 and the south half of line buffer 0,
where the remap lanes and the tracker meet, and along row buffer 0's west
face. The buffer channels stay under 80%, so the second channel's demand
(review finding C6) did not bind.

Worst paths by class
--------------------

Setup at the slow corner in the func mode, on placement wires with ideal
clocks (scripts/path_classes.tcl):

=============================  ===========  ====================================================
Class                          Slack (ns)   Worst path
=============================  ===========  ====================================================
Comparator limit adders        +0.549       u_compare.k_local to limit (11.03 ns of data)
Stitcher                       +0.382       u_stitch.u_search.group to level_1 (11.36 ns)
Tracker clock-gate enables     +1.841       u_pix_in.lb_wdata to g_wall[0].u_first_gate GATE
Tracker loop across rows       +1.715       filter_center_step to center
Tracker                        +0.211       u_regs.gain to u_tracker.center (11.28 ns)
Remap lanes                    +0.376       u_remap.radius_p1 to g_lane[0].offset_q
Clusterer                      +3.452       open to rec_data
SRAM read (half cycle)         +4.380       u_model_map_3 dout0 to its capture flop
SRAM write side                +7.213       u_stitch.state to u_row_buf_1 csb0
Stream inputs                  +3.487       m_row_tready to the row skid buffer
Stream outputs                 +5.960       row skid buffer to m_row_tdata
APB inputs                     +9.224       apb_psel to bus_select
APB outputs                    +8.439       u_apb.apb_pready to apb_pready
pclk to pix_clk, 13.333 bound  +11.146      hs_wdata to access_wdata
pix_clk to pclk, 13.333 bound  +11.146      hs_rdata to apb_prdata
=============================  ===========  ====================================================

The line-buffer write data to the tracker's wall-store gates, revision A's
worst path at sign-off, keeps +1.841 ns (review finding C2). The SRAM reads
keep 4.4 ns of their 6.27 ns half cycle, where revision A's free capture
flops left 2.1 ns.

After the tree and the repair that follows it, global routes read +0.161 ns
in the func mode and -0.175 ns in the layout flow's own mode. That mode's
worst path ran from test_mode, timed from pclk with 8 ns of input delay, to
the register file's counter gates, 0.808 ns short under the 13.333 ns
crossing bound before the repair. The repair on global routes went after
it and after the scan enables of the clock gates, which no sign-off mode
times, and left the func mode's paths where they were.

SRAM wires and spares
---------------------

scripts/sram_wires.tcl on the placed designs (Manhattan distance between
pin centres, um):

=========================================  ==========  ===========  ==========
Path                                       Revision A  Derivative   Budget
=========================================  ==========  ===========  ==========
Data out to capture flop, 512x32 macros     1,238.7     345.0        420
Data out to capture flop, 256x32 macros     489.2       190.1        250
Map port-1 flop to the comparator           905.9       625.0        1,200
Map port-1 address from its register        1,722.9     1,466.0      1,300
APB port-0 address, map 3                   2,486.0     2,382.6      --
=========================================  ==========  ===========  ==========

The port-1 address to map 3 is 166 um over the plan's budget (review
finding C4); its path has a full cycle and is timed with the SRAM write
side, +7.2 ns on this placement.

The floorplan check passed on the placement: 62 full and 56 near groups,
1,378 cells and 8,750.9 um2, 1.98% of the 442,897.3 um2 of placed cells;
8,903 registers and clock gates, the farthest 133.9 um from a full group,
and the farthest in the register file 25.7 um from a group of either kind
(reach 27 um). That is 0.02 points under the 2% bound (review finding
C11). pix_clk's tree on placement estimates: 2.871 ns of insertion delay
and 0.438 ns of skew.

What the next layout changes
----------------------------

The layout flow's constraints start no setup path at the test pins
(constraints/compact/flow.sdc, written by ``make compact-sdc`` from
revision A's), as the grade's do: both sign-off modes hold them constant,
and their hold paths stay timed. Everything else stays, since the reads,
the ports, the congestion and the spares all held their bounds.
