# Outline study: the new arrangement without the demosaic's region

include $(dir $(lastword $(MAKEFILE_LIST)))arrangement.mk

export UNIT_REGIONS = none
