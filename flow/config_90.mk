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
