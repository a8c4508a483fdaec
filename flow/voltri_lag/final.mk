# GDS of the voltri_lag top
# The member-table SRAM's layout and the routed partition's, after its slew
# ECO, are merged in.
GROUP_GDS ?= $(TOP_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(GROUP_GDS)
