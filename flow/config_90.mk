# Biarritz-SWI 90 MHz grade on the stock flow: revision A's settings, with
# the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The SRAMs' capture flops are held beside the faces that carry their
# data-out pins (flow/sram_capture.tcl). With the placer free, a model
# map's port-0 flops ended on the far face of their macro or next to
# another map, and the repairs after routing strung buffers round the
# macros flush with the west edge, 1,900 um a net (run record
# grade90-closure).
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/sram_capture.tcl
export SRAM_CAPTURE_DEPTH = 20

# Clock tree
# A tap tree of four levels below the trunk's end (flow/clock_trunk.tcl).
# The builder's own upper levels follow the spread of the sinks: over three
# placements of this netlist (densities 0.5, 0.55 and 0.6) pix_clk's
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

# Spare cells
# Revision A's plan, with the clock gates covered as registers are: a fix
# to a gate's enable needs spares as near, and the floorplan check counts
# gates among the registers. The grade's layout with revision A's cover
# left one register-file gate 33.5 um and one flop 32.2 um from the nearest
# group, over the check's 27 + 5 um; planning the near groups at 25 or
# 26 um instead took 2.01% of the placed cell area, over the 2% bound
# (run record grade90-closure).
export SPARE_COVER_GATES = 1

# Global and detailed routing
# Setup repair after routing changes only the cells of failing paths, as
# after the tree: the grade's long adder paths are split in its RTL, so
# this step is left a few cells, which the route report counts (FLW-1031).
export ROUTED_SETUP_REPAIR_ARGS = $(SETUP_REPAIR_ARGS)
