# the bank's configuration with signals allowed up to M6, which the floorplan check must refuse
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/amo_bank/config.mk
export MAX_ROUTING_LAYER = M6
