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
# A tap tree of four levels below the trunk's end (flow/clock_trunk.tcl):
# the builder's own upper levels followed the spread of the sinks, and
# pix_clk's insertion delay on placement estimates at the tree stage went
# from 3.411 to 3.862 ns over three placements of this netlist, against
# 3.307 to 3.415 ns with the taps. Two levels left a quarter of the core
# with 63% of the sinks and its tree 0.4 ns deeper than the others'.
# Clock inverters keep pix_clk's polarity over an even number of levels,
# and the clearance keeps tap cells out of the macros' halos. Taps with
# fewer than 50 sinks, the lone macro pins in the south, join their
# neighbours.
export CLOCK_TAP_LEVELS = 4
export CLOCK_TAP_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAP_CLEARANCE = 15
export CLOCK_TAP_LEAST = 50
# Early taps get smaller cells until they lie within 0.1 ns of the latest
# (flow/clock_taps.tcl): unbalanced, the taps left 0.835 ns of skew on one
# placement, 0.607 ns after.
export CLOCK_TAP_BALANCE = 0.1

# Global and detailed routing
# Setup repair after routing changes only the cells of failing paths, as
# after the tree: the grade's long adder paths are split in its RTL, so
# this step is left a few cells, which the route report counts (FLW-1031).
export ROUTED_SETUP_REPAIR_ARGS = $(SETUP_REPAIR_ARGS)
