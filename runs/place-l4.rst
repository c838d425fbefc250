Placement of the L = 4 netlist
==============================

Run: ``make synth flow-ci`` and the equivalence check target on commit 0547c46.

Synthesis gave 28,727 cells, 8,783 of them registers. With scan flops
counted at their scan area the standard cells take 405,072 um2, so the
utilization rule gives a core of 1,923.72 x 2,885.92 um in a die of
1,943.96 x 2,907.68 um. The placed design reads 48% utilization with taps
and buffers, against the rule's 45% (finding R9).

Macros, as placed (lower-left and upper-right corners, um):

==================  ======  ===================  ===================
Instance            Orient  Lower left           Upper right
==================  ======  ===================  ===================
u_model_map_0       FS      10.12, 1992.36       693.22, 2408.90
u_model_map_1       N       10.12, 1495.56       693.22, 1912.10
u_model_map_2       FS      10.12, 998.76        693.22, 1415.30
u_model_map_3       N       10.12, 501.96        693.22, 918.50
u_line_buf_0        N       763.60, 1611.20      1243.38, 2008.70
u_line_buf_1        N       1303.64, 1611.20     1783.42, 2008.70
u_row_buf_0         FS      763.60, 907.40       1243.38, 1304.90
u_row_buf_1         FS      1303.64, 907.40      1783.42, 1304.90
u_record_fifo       N       1303.64, 2108.00     1783.42, 2505.50
==================  ======  ===================  ===================

The model maps alternate FS and N so that the pairs share their port-1 and
port-0 channels (80 um). The line buffers face port 0 south, towards the
remap lanes between the two pairs, and port 1 north into their own flop
channel; the row buffers are flipped so that both meet the lanes. Every
macro keeps 150 um clear of the east edge.

Timing at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and 0.4 ns of setup uncertainty:

===============================  ==========  =========
Check                            WNS (ns)    TNS (ns)
===============================  ==========  =========
func (test pins at 0)            +0.110      0
flow SDC (test pins free)        +0.085      0
===============================  ==========  =========

Both read paths of each line buffer (finding R8), macro to capture flop on
the half cycle after the falling edge: u_line_buf_0 port 0 +4.59 ns and port
1 +4.63 ns, u_line_buf_1 +4.65 and +4.58 ns.

Scan: eight chains of 1,235 (six), 1,236 and 137 (pclk) flops; the
floorplan check passes outline, macros, pins, scan and layers. The early
sign-off run passes lock, exceptions, constrained, sdc and placement (taps).
The equivalence check proves the placed netlist equal to the RTL with scan
held off, with x in the RTL taken as don't-care (seven reads past the end of
three-entry arrays, none reachable).

Not yet run at this point: clock tree, routing, hold, the fast corner.
