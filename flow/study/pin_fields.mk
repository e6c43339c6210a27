# Outline study: pin fields of 4 um

include $(dir $(lastword $(MAKEFILE_LIST)))halo.mk

export PIN_FIELD_DEPTH = 4
