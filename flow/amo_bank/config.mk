export PLATFORM = asap7
export DESIGN_NAME = amo_bank
export DESIGN_NICKNAME = amo_bank

export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_DIR = $(PROJECT_DIR)/flow/amo_bank

# settings by stage, each file an input of its own stage and every later one
include $(BLOCK_DIR)/synth.mk
include $(BLOCK_DIR)/floorplan.mk
include $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/clock.mk
