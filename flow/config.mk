# Biarritz-SWI on the stock flow, sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

export PLATFORM = sky130hd
export DESIGN_NAME = biarritz_swi
export DESIGN_NICKNAME = biarritz_swi
export FLOW_VARIANT = base

# Netlist and constraints
# The project Makefile copies the synthesized netlist and the flow SDC into
# the results folder as 1_2_yosys.v and 1_2_yosys.sdc, so synthesis is not
# run by the stock flow.
FLOW_NETLIST ?= $(PROJECT_ROOT)/build/synth/biarritz_swi.v
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_FILE = $(FLOW_SDC)
export PLATFORM_TCL = $(PROJECT_ROOT)/flow/sdc_queries.tcl
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/constraints_check.tcl

# Memories
# Run-time copies: antenna gate area on every input pin, and no 0.04 ns
# transition limit on the address and mask pins.
KIT_DIR = $(PROJECT_ROOT)/build/kit
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
# The outline hook sets DIE_AREA and CORE_AREA from the netlist: macros and
# standard cells with scan flops over 45% utilization, a core 1.5 times as
# tall as it is wide, inset 10 um. FROZEN_CORE_SIZE (width and height in um)
# replaces the computed core: the outline was frozen with the RTL, from
# 403,121.6 um2 of standard cells with scan flops.
export CORE_UTILIZATION_TARGET = 0.45
export CORE_ASPECT_RATIO_TARGET = 1.5
export CORE_INSET = 10
export FROZEN_CORE_SIZE = 1922.80 2885.92
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PIN_PITCH = 10
export EAST_PIN_LAYER = met3
export NORTH_PIN_LAYER = met2

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/macro_check.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_SPACING = 60
export MACRO_EAST_KEEPOUT = 150
export MODEL_MAP_CHANNEL = 80
export REMAP_CHANNEL = 300
export FIFO_CHANNEL = 100
export MACRO_CHANNEL_MOUTH = 20
export MACRO_CHANNEL_WIDEST = 120
export MACRO_CHANNEL_NARROW = 80
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/power_check.tcl

# Placement
# Timing-driven placement repairs the netlist at its first timing pass, with
# the cells still spread far wider than they end (about 13,000 repeaters).
# Its repeaters are taken out once the cells have settled, after the chains
# are stitched, and repair after placement buffers the wires as they are.
# Placement with no repair kept at all left the design 3.4 ns short, and the
# repair after the tree then added more than it saved. A density of 0.7 in
# place of 0.55 gave some 1,000 more cells, in the clock tree and in hold
# repair.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_REPEATER_INVERTER = sky130_fd_sc_hd__inv_2
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/scan_enable_check.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_topup.tcl

# Spare cells
# Groups for metal-only fixes are added once the cells have settled, before
# legalization (flow/spare_cells.tcl; the specification's section on spare
# cells gives the plan and its reasons). A full group holds what a small
# fix of a few gates needs: two NAND2 and two NOR2, two inverters, an
# AND-OR and an OR-AND gate, a 2:1 mux, an XOR, a weak and a strong buffer,
# a flop with an asynchronous reset and an antenna diode, since a change in
# metal alone can't add one. Every register lies within 140 um of a full
# group (about 150 once legalized), within 100 um in the sequencer, the
# tracker and the clusterer, and within 95 um in the APB slave, whose reach
# by drive is 99.6 um (make spare-reach).
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_REACHES = u_apb=95 u_sequencer=100 u_tracker=100 u_cluster=100 *=140
export SPARE_MIX = nand2_0=sky130_fd_sc_hd__nand2_1 nand2_1=sky130_fd_sc_hd__nand2_1 \
  nor2_0=sky130_fd_sc_hd__nor2_1 nor2_1=sky130_fd_sc_hd__nor2_1 \
  inv_0=sky130_fd_sc_hd__inv_2 inv_1=sky130_fd_sc_hd__inv_2 \
  a21oi=sky130_fd_sc_hd__a21oi_1 o21ai=sky130_fd_sc_hd__o21ai_1 \
  mux2=sky130_fd_sc_hd__mux2_1 xor2=sky130_fd_sc_hd__xor2_1 \
  buf2=sky130_fd_sc_hd__buf_2 buf8=sky130_fd_sc_hd__buf_8 \
  dfrtp=sky130_fd_sc_hd__dfrtp_1 diode=sky130_fd_sc_hd__diode_2
# Near groups in the register file: its next states come from x1 cells
# (a21oi_1 the most common), which hold 0.45 ns at the slow corner with a
# spare input over only 45 um of wire; less the wire beside the register
# and over the detour of a route, that is 27 um. A near group holds what a
# fix to a register's next state needs: a 2:1 mux, an AND-OR and an OR-AND
# gate, a NAND2, a NOR2, an inverter and a buffer. With groups this close,
# the full groups need not stand within 100 um of the register file too.
export SPARE_NEAR_REACHES = u_regs=27
# A register that legalization leaves more than 4 um beyond its near reach
# gets a near group of its own, which keeps 1 um of the floorplan check's
# 5 um for the second legalization.
export SPARE_TOPUP_ALLOWANCE = 4
export SPARE_NEAR_MIX = mux2=sky130_fd_sc_hd__mux2_1 a21oi=sky130_fd_sc_hd__a21oi_1 \
  o21ai=sky130_fd_sc_hd__o21ai_1 nand2=sky130_fd_sc_hd__nand2_1 nor2=sky130_fd_sc_hd__nor2_1 \
  inv=sky130_fd_sc_hd__inv_1 buf2=sky130_fd_sc_hd__buf_2
export SCAN_CHAINS_PIX = 7

# scan_en tree
# Leaves of at most 40 loads (35 in practice) on buf_16 and one level of 8
# leaves above them. With buf_8 leaves, repair still added some 420 buffers
# inside the tree for slew.
export SCAN_ENABLE_FANOUT = 64
export SCAN_ENABLE_LEAF = 40
export SCAN_ENABLE_BRANCH = 8
export SCAN_ENABLE_LEAF_CELL = sky130_fd_sc_hd__buf_16
export SCAN_ENABLE_BRANCH_CELL = sky130_fd_sc_hd__buf_16
export FLOW_REPORTS = $(WORK_HOME)/reports

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Clock tree
# A trunk of clkbuf_16 cells carries pix_clk from its east pin to the core
# centre, and the tree builder works on the nets below it. Timing is repaired
# in the post-tree hook, once the SDC has been read against the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair.tcl
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_INSET = 20
export CLOCK_TRUNK_SPAN = 1000
# The tree aims at 0.18 ns of slew. At 0.22 ns, a layout rebuilt with
# other SRAM derates came out 13 ps over the 3.5 ns insertion limit, its
# latest branches padded with buf_1 and buf_2 stages behind a slow root net.
export CLOCK_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_slew 0.18
# A tap tree of four levels below the trunk's end (flow/clock_trunk.tcl),
# first built for the 90 MHz grade. With the builder's own upper levels,
# revision A's layout with the tracker's row settings came to 3.583 ns after
# the tree, over the 3.5 ns limit, its whole tree 0.25 ns later than the
# released layout's (run record release-1.6).
# The builder's own upper levels follow the spread of the sinks: over three
# placements of the grade's netlist (densities 0.5, 0.55 and 0.6) pix_clk's
# insertion delay on placement estimates after the tree came to 3.411 to
# 3.862 ns, and with the taps to 3.273 to 3.382 ns; routed, at 0.55, 3.626
# ns without and 3.120 ns with (run record clock-tree-3). Two levels gave
# 3.331 ns and 0.759 ns of skew, four 3.307 and 0.543 ns, before balancing:
# one quarter of the core holds 63% of the sinks. Clock inverters keep
# pix_clk's polarity over an even number of levels, and the clearance keeps
# tap cells out of the macros' halos. Taps with fewer than 50 sinks, the
# lone macro pins in the south, join their neighbours.
export CLOCK_TAP_LEVELS = 4
export CLOCK_TAP_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAP_CLEARANCE = 15
export CLOCK_TAP_LEAST = 50
# Early taps get up to three buf_8 cells in front of them until they lie
# within 0.1 ns of the latest (flow/clock_taps.tcl): on the placement at a
# density of 0.6, skew on placement estimates went from 0.835 to 0.417 ns.
# A buf_1 added 0.55 ns a cell, more than most taps lacked, and with buf_4
# the earliest tap stayed at 2.927 ns against 3.004 ns with buf_8.
export CLOCK_TAP_BALANCE = 0.1
export CLOCK_TAP_DELAY = sky130_fd_sc_hd__buf_8
export CLOCK_TAP_GUARD = 0.05
# Regions are cut at the median of their sinks, and each tap stands at the
# median point of its half's sinks. With halves of the core, the released
# netlist's leaves held 206 to 819 sinks and the busiest tap's tree set the
# insertion delay: 3.406 ns on placement estimates and 3.480 ns routed, over
# the 3.35 ns bound. Cut at the median, 90 to 233 sinks a tap gave 3.114 ns
# and, routed, 3.038 ns and 0.407 ns of skew. The early taps then lie up to
# 1 ns ahead, so a tap takes up to six delay cells: with three, the earliest
# stayed 0.58 ns ahead and skew was 0.660 ns (run record grade90-closure).
export CLOCK_TAP_SPLIT = median
export CLOCK_TAP_DELAY_MOST = 6
# Macro clock pins more than 0.3 ns before the latest register get up to
# six clkbuf_2 cells in front of them (flow/clock_macro_pins.tcl). The tap
# tree hangs a macro pin off its tap's tree by a couple of buffers while the
# registers behind clock gates sit deeper: in the compact derivative's first
# layout with its flow constraints the record FIFO's write clock came
# 0.90 ns before the latest register, and in revision A's layout with the
# tap tree line buffer 0's port-0 clock 1.07 ns before, over the 0.7 ns skew
# bound (run record release-1.6).
export CLOCK_MACRO_BALANCE = 0.3
export CLOCK_MACRO_DELAY = sky130_fd_sc_hd__clkbuf_2
export CLOCK_MACRO_DELAY_MOST = 6
# Margins of the flow's repairs beyond the SDC. Release 1.0 left hold at
# sign-off 0.03 ns under the flow's own fast-corner figure, so a hold margin
# of 0.08 ns keeps about 0.05 ns in hand; 0.15 ns cost some 400 more cells.
# Setup is repaired to 0.4 ns, because sign-off must read at least 0.3 ns:
# with 0.05 ns the comparator's limit path came out 0.07 ns short at
# sign-off, 0.19 ns under the flow's figure on global routes. The run with
# 0.4 ns ended with fewer cells (36,872 against 37,672), so the margin costs
# no cells here.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.4
export PORT_BUFFER = sky130_fd_sc_hd__buf_4

# Gate copies: one for every 250 um square that holds two or more of a
# gate's registers. With a least of 32, gates of 32 registers on both faces
# of a model map kept one tree round the macro, 2.2 ns deep, and pix_clk's
# insertion delay came out at 3.62 ns; with 2 it is 3.42 ns. A lone
# register joins the nearest copy within 250 um, else gets its own. Every
# gate and copy stands at the centre of its registers, and a group of more
# than 32 is cut in two. The tree builder pads every branch up to its
# deepest, which was a gate left 132 um from its registers (1.0 ns from the
# gate's input to its flops), and then gates of 130 to 240 registers with
# two-level trees of 0.8 ns (run record clock-tree-2). Groups of at most
# 64 left 3.396 ns on this layout, at most 32 left 3.137 ns, for 86 more
# gate copies.
export CLOCK_GATE_REGION = 250
export CLOCK_GATE_LEAST = 2
export CLOCK_GATE_JOIN = 250
export CLOCK_GATE_MOST = 32
export CLOCK_LEAF_SLEW = 0.19
export CLOCK_NET_SLEW = 0.38

# Global and detailed routing
# No capacity is held back on met1 to met4. Cuts of 0.15 to 0.6 left global
# routes over capacity in the channels beside the line buffers, while the
# full capacity routed without overflow and the detailed router still
# finished clean. Antennas are repaired once, after global routing, with a
# margin below the ratios; the stock repair at that step is skipped.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_repair.tcl
export ROUTE_LAYER_ADJUSTMENTS = met1 0 met2 0 met3 0 met4 0
# Slew is repaired after global routing with 10% in hand: on the routed
# and extracted design, nets that the repair had left just under 0.5 ns at
# the slow corner came out up to 3.5% over it. A margin of 5% gave the same
# cell count to within 25 cells, so the margin costs next to nothing.
# The stock repair of this stage runs in the post-route hook instead, where
# setup repair takes the flow's own arguments.
export SLEW_MARGIN = 10
export SLEW_CHECK_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export SLEW_CHECK_MARGIN = 10
export SLEW_CHECK_ROUNDS = 2
export SLEW_CHECK_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# Setup after routing is repaired on sign-off's extraction up to 0.35 ns:
# sign-off must read at least 0.30 ns, and release 1.3's layout came out of
# repair on global routes at +0.236 ns and read +0.262 ns at sign-off, on
# the comparator's limit adder chain (+0.298 ns after the slew rounds).
# This repair is not limited to few cells: the few-cell repair first takes
# on the worst ends, here the clock-domain crossings' delay bounds at
# +0.16 ns, which it can't improve, and left the adder chain as it was. It
# changed about 2,300 cells, 1,150 of them new buffers and inverters, for
# +0.393 ns at sign-off (run record clock-tree-2).
export ROUTED_SETUP_MARGIN = 0.35
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_BUFFER = sky130_fd_sc_hd__buf_2
export ANTENNA_MARGIN = 30
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_report.tcl

# Final database and GDS
# Static drop is judged by sign-off from the met5 feed points, so the flow's
# own analysis over every strap is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ANTENNA_ROUNDS = 3
export ANTENNA_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
