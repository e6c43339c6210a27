# Outline study: read data of the Bayer and delay memories towards the row channels

include $(dir $(lastword $(MAKEFILE_LIST)))edges.mk

export MACRO_GRID = u_luma_ram:R0 u_pyramid_ram:R0 u_delay_ram3:MX ; \
                    u_bayer_ram1:MX u_detail_ram:R0 u_delay_ram2:MX ; \
                    u_bayer_ram0:R0 u_delay_ram0:R0 u_delay_ram1:R0
