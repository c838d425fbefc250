Recovery of cells, area and power (release 1.1)
===============================================

Release 1.0 met every target but placed 45,238 standard cells for a netlist
of 28,102, and its standard cells drew 33.84 mW on the workload. This record
gives the cause of each group of added cells and of each large power group,
the changes that followed from them, what failed on the way, and the figures
before and after. Both columns come from whole sign-off runs: release 1.0 is
run release-1.0.1 (the same layout), release 1.1 is the run of the
project's build of commit fabea93, which the clean run release-1.1
repeats.

Causes
------

Cells, from the names that each step gives its cells in the routed design of
release 1.0 (fill and taps left out):

* Timing-driven placement repaired the netlist at its first timing pass, at
  47% overflow, and added 77,352 um2 (+18.9%) while the cells were still
  spread out. Of its 13,014 repeaters (6,752 buffers, 4,867 inverters and
  1,335 clock buffers and inverters), 12,372 were still in the routed design.
  Cut at 20% overflow, the same pass still added 74,742 um2, so the spread
  is not the whole cause: the pass buffers for slew and load at the slow
  corner on every long or heavily loaded net, and later steps never take a
  buffer back.
* 1,139 of those repeaters carried scan_en, at 20 to 30 loads a buffer.
* The flow SDC left scan_en and test_mode free, so that the scan shift paths
  get hold repair, but it also timed them at 40% of the functional period.
  Sign-off holds both by case analysis in each mode, so none of these paths
  is timed there. Setup repair after the tree worked on scan_en endpoints
  first: 4,845 buffers and 15,523 resized cells in one step of a trial run.
* Setup repair aims 1 to 1.5% of the period beyond its margin. In a trial
  with no failing endpoint at the start (worst +0.141 ns) it still added
  8,642 buffers and resized 5,430 cells; on global routes, 1,314 buffers went
  to 13 endpoints.
* Hold repair added 1,403 cells at a margin of 0.15 ns, most of them on scan
  shift paths.

Power, from report.json of run release-1.0.1 (tt, workload):

========================  =========  ==========================================
Group                     mW         Cause
========================  =========  ==========================================
Sequential                18.35      2,625 enable flops (sedfxtp) clocked every
                                     cycle, 3.0 to 3.7 uW each with the enable
                                     idle; 8,784 flops in all
Clock network             10.63      905 leaf buffers (7.0 mW) drive every flop
                                     on every edge
Combinational             4.85
Repair repeaters          2.66       12,372 rebuffer cells, part of the above
========================  =========  ==========================================

The largest idle groups, with their mean enable duty on the workload: the row
FIFO entries (272 flops, 3.9%), the record flags (256, 0.0%), the remap slots
(128, 13.4%), the model words (128, 15.4%), the sequencer entries (128, 0.0%)
and the SRAM read-data captures (32 each, 0 to 18%).

Changes
-------

* RTL (commit 43a7de1, after freeze, for the power report above): 90 new
  clock gates through swi_clock_gate in front of 2,540 flops whose load
  condition is idle most of a line period. The specification, section Clock
  gates, lists every gate with its registers and duty. The gated arrays keep
  each element's register in its own generate scope (commit 00fed54).
* Placement (flow/place_unbuffer.tcl): the placer's repeaters are taken out
  once the cells have settled, each load going back to the net that fed the
  tree, or to one inverter where the tree inverted; its sizes stay. Repair
  after placement then buffers the settled wires.
* scan_en (flow/scan_enable_tree.tcl): a tree by location of 256 buf_16
  leaves of at most 40 loads and 32 branches, marked dont_touch.
* Flow SDC: no path from scan_en or test_mode into a register is timed.
* Setup repair changes only the cells of failing paths (tools/flow.mk), to a
  margin of 0.4 ns, so that sign-off reads at least 0.3 ns.
* Hold margin 0.08 ns (was 0.15).
* Slew on extracted wires after detailed routing, repaired as an ECO on the
  routed design; buffers beside SRAM pins that a diode cannot bring within
  the antenna rule; soft blockages over channels of at most 80 um.

Margins and their measured cost, each against the same run without it (gated
RTL, flow to GDS): slew margin 10% against 5%, 23 cells; hold margin 0.15 ns
against 0.08 ns, 399 cells; setup margin 0.05 ns against 0, 232 cells;
placement density 0.7 against 0.55, 1,069 more cells. The setup margin of
0.4 ns ended with fewer cells than 0.05 ns (36,872 against 37,672). Gate
copies for every square of two registers, which the clock's insertion delay
needed, cost 63 cells against copies for squares of 32, and the slew ECO
with 10% in hand in place of 5% another 35.

Attempts
--------

=============================================  ========  ==========  =========
Attempt (placed cells, cell area, setup at     Cells     Area (um2)  Setup
the flow's global route, func, ss)                                   (ns)
=============================================  ========  ==========  =========
Release 1.0                                    45,238    528,367     +0.256
Repair kept only after global placement        42,751    534,331     +0.191
Repair kept only below 20% overflow            44,438    525,600     +0.343
Placement density 0.7 (with the first)         43,820    541,643     +0.313
Repeaters taken out after placement, scan_en   38,153    490,134     +0.223
tree, untimed test pins, few-cell setup
repair (original RTL)
The same on the gated RTL                      37,797    483,132     +0.208
Release 1.1 (also hold 0.08, setup 0.4,        36,970    477,604     +0.272
blocked channels, slew ECO, gate copies for
every square of two registers)
=============================================  ========  ==========  =========

Two targets stay missed after these attempts and are on the pending list:
placed cells (36,970 against 36,000) and cell area (477,604 against 470,000
um2). What is left is slew and load repair (6,720 cells and 44,568 um2,
mostly on flops and weak gates at the slow corner and on long wires), the
clock tree (1,090 cells, 22,110 um2) and the scan_en tree (7,928 um2).

What failed on the way
----------------------

* Repair kept only after global placement left the placement 3.4 ns short;
  few-cell setup repair could not close that, and full repair added 6,500
  buffers after the tree.
* The first gated netlist stopped at the floorplan: repair there had put a
  buffer on scan_en ahead of the new clock gates, which the scan swap check
  refused. It now accepts buffers on scan_en.
* Few-cell repair after the tree left the copied clock gates' enable nets at
  9.2 ns of slew; that stage now repairs slew before setup.
* The sign-off RTL check could not read arrays written from several gated
  clocks (memories with write ports on several clocks).
* A global route overflowed at 192% in the channel beside line buffer 0 once
  the registers were renamed; a whole-channel soft blockage cured it.
* Six pins came out up to 11% over the slew limit at sign-off, and two SRAM
  data pins broke the antenna rule after three diodes; the slew ECO and the
  antenna buffers cured both.
* With a setup margin of 0.05 ns, sign-off read -0.067 ns on the
  comparator's limit path.
* With the new gates pix_clk's insertion delay came out at 3.62 ns, over
  the 3.5 ns limit: the read-data capture gates of the model maps, whose 32
  registers stand on both faces of a macro, had no copy and each kept one
  tree round the macro, 2.2 ns deep. A tighter tree slew (0.15 ns, 3.90 ns),
  a skew bound (0.25 ns, later still), squares of 150 um with 16 registers
  (3.86 ns) and least counts of 12, 8 and 4 (3.68, 3.57 and 4.03 ns) did
  not cure it; copies for every square of two registers gave 3.42 ns.
* Power recovery on global routes (repair_timing -recover_power) was taken
  back by the tool: it saved no area without costing slack.
* Revision B's ECO stopped on the new layout, whose m_def_tready port net
  carries an antenna diode; the ECO now leaves diodes out of the port chain
  walk.

Before and after
----------------

Cells by origin, from the names that each step gives its cells (fill and
taps left out):

=====================================  ===============  ===============
Origin                                 Release 1.0      Release 1.1
=====================================  ===============  ===============
Synthesis (and logic rebuilt by        29,312           27,272
repair)                                419,420 um2      395,094 um2
Timing repair (placement, setup)       12,372           210
                                       76,985 um2       1,361 um2
Slew and load repair                   757              6,720
                                       5,259 um2        44,568 um2
Clock tree                             1,150            1,090
                                       16,925 um2       22,110 um2
scan_en tree                           (in timing       288
                                       repair)          7,928 um2
Inverters of removed repeater trees    --               750, 3,012 um2
Hold repair                            1,403            308
                                       8,697 um2        1,600 um2
Ports and antennas                     244, 1,081 um2   332, 1,932 um2
Placed cells                           45,238           36,970
Cell area                              528,367 um2      477,604 um2
=====================================  ===============  ===============

The rest, from the sign-off runs (tt for power, ss for setup and the clock,
ff for hold):

====================================  ==============  ==============
Figure                                Release 1.0     Release 1.1
====================================  ==============  ==============
Standard-cell power                   33.84 mW        22.87 mW
Sequential                            18.35 mW        9.46 mW
Clock network                         10.63 mW        8.98 mW
Combinational                         4.85 mW         4.43 mW
Total with macros                     104.93 mW       93.97 mW
Setup slack (func, ss)                +0.458 ns       +0.330 ns
Hold slack (ff)                       +0.121 ns       +0.088 ns
pix_clk insertion delay, skew         3.268, 0.340    3.419, 0.376
                                      ns              ns
Wire length                           2,428,822 um    2,439,829 um
Static drop VPWR, VGND                0.23%, 0.19%    0.21%, 0.17%
Clock gates (with copies)             29 (48)         119 (273)
Enable flops                          2,625           1,050
====================================  ==============  ==============

The layout pictures of both revisions are doc/images/routed.png and
doc/images/routed_revb.png. Revision B was made again by eco/revb.tcl on
the new database; the only change it needed was to take the antenna diode
on the m_def_tready port net out with the old port chain. It touches 0.62%
of revision A's cells (188 added, 42 removed), its clock network is revision
A's, and it signs off (SIGNOFF PASS) with +0.110 ns of setup at
m_def_tready against its own 7.0 ns budget.
