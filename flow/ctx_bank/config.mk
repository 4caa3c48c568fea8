export DESIGN_NAME = ctx_bank
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ctx_pkg.sv \
                       $(PROJECT_DIR)/rtl/ctx_bank_pkg.sv \
                       $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/ctx_bank*.sv)) \
                       $(PROJECT_DIR)/rtl/ctx_sram_256x128.sv \
                       $(PROJECT_DIR)/rtl/ctx_sram_64x28.sv \
                       $(PROJECT_DIR)/rtl/ctx_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/ctx_bank_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAMs as black boxes with the kit's views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# no full-adder map, no ABC inside the generic pass, the speed script after mapping; the area script
# maps for delay too, but at about half again the area and with more SLVT cells than the 32% allowed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# flat: the bank has no repeated lanes that merging could join
export SYNTH_HIERARCHICAL = 0
