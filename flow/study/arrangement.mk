# Outline study: the new arrangement

include $(dir $(lastword $(MAKEFILE_LIST)))outline.mk

# Straps only in the inner column channels
export PDN_STRAPS = channels
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_GAP = 3.2

# The demosaic in the middle of the grid
export UNIT_REGIONS = u_demosaic:22,23,24,32,33,34,42,43,44

# Inner channels shared by their overflow at the 45% outline
export MACRO_COLUMN_SHARE = 0.55
export MACRO_ROW_SHARE = 0.55

# The test inputs' paths over three pixel periods
export TEST_INPUT_CYCLES = 3
