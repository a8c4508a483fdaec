# ORFS settings of the voltri_lag top
# Each stage of the flow reads a file of its own. A changed setting redoes
# its stage and every later one (scripts/stages.sh), so each setting stands
# in the file of the first stage that ORFS reads it in.
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR = $(TOP_ROOT)/flow/voltri_lag
COMMON_DIR = $(TOP_ROOT)/flow/common

include $(TOP_DIR)/synth.mk
include $(TOP_DIR)/floorplan.mk
include $(TOP_DIR)/place.mk
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/grt.mk
include $(TOP_DIR)/route.mk
include $(TOP_DIR)/final.mk
