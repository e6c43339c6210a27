# Outline study: a placement density of 0.5

include $(dir $(lastword $(MAKEFILE_LIST)))long_nets.mk

export PLACE_DENSITY = 0.50
