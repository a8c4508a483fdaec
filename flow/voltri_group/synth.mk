# Synthesis of the voltri_group partition
export DESIGN_NAME = voltri_group
export PLATFORM = ihp-sg13g2

# Sources
GROUP_RTL ?= $(sort $(wildcard $(VOLTRI_ROOT)/rtl/group/*.sv))
export VERILOG_FILES = $(VOLTRI_ROOT)/rtl/common/voltri_pkg.sv \
                       $(filter-out %/voltri_pkg.sv,$(sort $(wildcard $(VOLTRI_ROOT)/rtl/common/*.sv))) \
                       $(GROUP_RTL)
export SDC_FILE = $(VOLTRI_ROOT)/constraints/voltri_group.sdc

# Cell-buffer SRAM
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Corners: synthesis maps against the slow library, the back end repairs at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1

# Only Q flip-flops, because the scan twin sg13g2_sdfrbpq has no QN
export DONT_USE_CELLS += sg13g2_dfrbp_1
