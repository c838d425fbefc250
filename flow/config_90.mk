# Biarritz-SWI 90 MHz grade on the stock flow: revision A's settings, with
# the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
