# Outline study: every free met3 band over an SRAM next to a row channel

include $(dir $(lastword $(MAKEFILE_LIST)))long_nets.mk

export MACRO_GRID = u_luma_ram:R0 u_pyramid_ram:R0 u_delay_ram3:R0 ; \
                    u_bayer_ram1:R0 u_detail_ram:R0 u_delay_ram2:R0 ; \
                    u_bayer_ram0:MX u_delay_ram0:MX u_delay_ram1:MX
