# GDS of the voltri_lag top
# The member-table SRAM's layout comes from a copy whose cells below the
# SRAM carry names of their own (sram_gds.py, made by flow/top.mk), since
# the kit's two SRAMs share cell names with other contents. The routed
# partition's, after its slew ECO, is merged in as it is.
GROUP_GDS ?= $(TOP_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.gds
TOP_SRAM_GDS ?= $(TOP_ROOT)/build/flow-top/sram/$(SRAM).gds
export ADDITIONAL_GDS = $(TOP_SRAM_GDS) $(GROUP_GDS)
# The kit's SRAM layouts leave some bit-cell edge cells empty, which the
# platform allows by name. The copy's names carry the prefix, and the
# platform sets the list after this file, hence the override.
override export GDS_ALLOW_EMPTY = (T256_)?RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
