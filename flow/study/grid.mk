# Outline study: the 45% outline with straps only in the column and edge channels

include $(dir $(lastword $(MAKEFILE_LIST)))outline.mk

export PDN_STRAPS = edges
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_GAP = 3.2
