# GDS of the voltri_group partition, with the cell-buffer SRAM's layout
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
