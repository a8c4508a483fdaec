# Synthesis of the voltri_lag top
export DESIGN_NAME = voltri_lag
export PLATFORM = ihp-sg13g2

# Sources
# The partition is not read: its abstract's Liberty declares voltri_group,
# so Yosys keeps the four copies as black boxes.
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/voltri_pkg.sv \
                       $(filter-out %/voltri_pkg.sv %/voltri_sram_512x32.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/voltri_lag.sdc

# Partition abstract and member-table SRAM
GROUP_ABSTRACT ?= $(TOP_ROOT)/build/flow-top/group
GROUP_LEF = $(GROUP_ABSTRACT)/voltri_group.lef
SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Without views (the netlist for CI), a copy of the partition's port list
# stands in for it.
ifneq ($(TOP_GROUP_PORTS),)
  export VERILOG_FILES += $(TOP_GROUP_PORTS)
  export SYNTH_BLACKBOXES = voltri_group
else
  export ADDITIONAL_LEFS += $(GROUP_LEF)
  export ADDITIONAL_SLOW_LIBS += $(GROUP_ABSTRACT)/voltri_group_slow.lib
  export ADDITIONAL_FAST_LIBS += $(GROUP_ABSTRACT)/voltri_group_fast.lib
endif

# Corners: synthesis maps against the slow library, the back end works at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# Hierarchy is kept so that placement guides can find each unit by its
# instance name. Only Q flip-flops are mapped, because the scan twin
# sg13g2_sdfrbpq has no QN.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_dfrbp_1
