# ORFS settings of the voltri_lag top, one file for each stage as in the
# partition's flow/voltri_group/config.mk
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR = $(TOP_ROOT)/flow/voltri_lag
COMMON_DIR = $(TOP_ROOT)/flow/common

include $(foreach stage,synth floorplan place cts grt route final,$(TOP_DIR)/$(stage).mk)
