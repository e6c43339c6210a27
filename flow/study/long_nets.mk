# Outline study: long nets on met3 and met4

include $(dir $(lastword $(MAKEFILE_LIST)))no_region.mk

export LONG_NET_UM = 300
