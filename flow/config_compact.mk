# Biarritz-SWI compact derivative on the stock flow: revision A's settings,
# with the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The core is computed from the derivative's netlist, not frozen: standard
# cells with scan flops and clock gates plus the macros over 60%.
export CORE_UTILIZATION_TARGET = 0.60
export FROZEN_CORE_SIZE =

# Macros
# At this width the model maps, two buffer columns and the east strip do
# not fit side by side, so the five 256x32 macros stand in one column and
# the logic takes the column between it and the maps.
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place_compact.tcl
export BUFFER_CHANNEL = 90
export BUFFER_MARGIN_LEAST = 40

# Placement
# Spare groups cover the registers by reach, so a looser placement needs
# more of them: with release 1.5's covers, at revision A's density of 0.55
# they took 2.15% of the placed cell area (2.14% at 0.5), over the 2%
# bound, and at 0.6 1.96% with less of the die over routing capacity (1.4%
# against 1.6%). At 0.65 legalization left a register-file flop 34.7 um
# from its nearest group, over the floorplan check's 27 + 5 um (run record
# compact-closure). With release 1.6's covers they take 1.94% at 0.6.
export PLACE_DENSITY = 0.60

# Capture flops
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/sram_capture.tcl
export SRAM_CAPTURE_DEPTH = 20

# Spare cells
export SPARE_COVER_GATES = 1

# Ports
# Every output port gets a buffer of its own after the tree
# (flow/port_outputs.tcl): in the third layout the last flop of scan
# chain 6 stood beside its pin and drove it on a net that feeds logic too.
export BUFFER_BARE_OUTPUTS = 1

# Repair after routing
export ROUTED_SETUP_REPAIR_ARGS = $(SETUP_REPAIR_ARGS)
