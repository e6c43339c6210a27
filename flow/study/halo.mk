# Outline study: a keep-out of 2 um round each SRAM

include $(dir $(lastword $(MAKEFILE_LIST)))bands.mk

export MACRO_PLACE_HALO = 2 2
