# Outline study: the 45% outline

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# A 3:2 core of 535 rows, 2182.70 x 1455.20 um, in a die of 2202.94 x 1476.96 um (3.254 mm2)
export DIE_AREA = 0 0 2202.94 1476.96
export CORE_AREA = 10.12 10.88 2192.82 1466.08

# Release 1.0's floorplan settings, which the outline study started from
export PDN_STRAPS = stock
export MACRO_COLUMN_SHARE = 0.5
export MACRO_ROW_SHARE = 0.5
export BOUNDARY_DEPTH = 0
export UNIT_REGIONS = none
