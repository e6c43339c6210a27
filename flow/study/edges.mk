# Outline study: narrow north and south edge channels

include $(dir $(lastword $(MAKEFILE_LIST)))halo.mk

export MACRO_EDGE_SOUTH = 20
export MACRO_EDGE_NORTH = 16
