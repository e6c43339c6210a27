# Outline study: the north row turned to R0

include $(dir $(lastword $(MAKEFILE_LIST)))no_region.mk

export MACRO_GRID = u_luma_ram:R0 u_pyramid_ram:R0 u_delay_ram3:R0 ; \
                    u_bayer_ram1:R0 u_detail_ram:R0 u_delay_ram2:R0 ; \
                    u_bayer_ram0:R0 u_delay_ram0:R0 u_delay_ram1:R0
