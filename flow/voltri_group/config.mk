# ORFS settings of the voltri_group partition
# Each stage of the flow reads a file of its own. A changed setting redoes
# its stage and every later one (scripts/stages.sh), so each setting stands
# in the file of the first stage that ORFS reads it in.
GROUP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VOLTRI_ROOT := $(abspath $(GROUP_DIR)/../..)
COMMON_DIR = $(VOLTRI_ROOT)/flow/common

include $(foreach stage,synth floorplan place cts grt route final,$(GROUP_DIR)/$(stage).mk)
