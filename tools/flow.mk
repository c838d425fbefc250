# Place-and-route tool behind the stock flow
OPENROAD_EXE ?= $(shell command -v laypnr)
OPENSTA_EXE ?= $(shell command -v sta)
export OPENROAD_EXE OPENSTA_EXE

# The router writes databases that the open OpenROAD can't read, so the
# picture and the floorplan check work from the DEF that each stage writes.
PICTURE_EXE ?= $(shell command -v openroad)

# Repair settings that depend on the place-and-route tool
# Timing-driven placement names the repeaters of its repair rebuffer*; they
# are taken out once placement has settled (flow/place_unbuffer.tcl).
# Setup repair after the tree and on global routes changes only the cells of
# failing paths (-few_cells). Without it, repair at a slack already above
# its margin sized or buffered every path it could improve: 8,642 buffers
# and 5,430 resized cells after the tree, and 1,314 buffers for 13 endpoints
# on global routes.
export PLACE_REPEATER_PREFIX = rebuffer
export SETUP_REPAIR_ARGS = -few_cells
