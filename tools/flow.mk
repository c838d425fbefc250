# Place-and-route tool behind the stock flow
OPENROAD_EXE ?= $(shell command -v laypnr)
OPENSTA_EXE ?= $(shell command -v sta)
export OPENROAD_EXE OPENSTA_EXE

# The router writes databases that the open OpenROAD can't read, so the
# picture and the floorplan check work from the DEF that each stage writes.
PICTURE_EXE ?= $(shell command -v openroad)
