export DESIGN_NAME = ctx_cache
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ctx_pkg.sv \
                       $(PROJECT_DIR)/rtl/ctx_bank_pkg.sv \
                       $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/ctx_*.sv))
ifneq ($(strip $(VB_DEPTH)),)
export VERILOG_TOP_PARAMS = VB_DEPTH $(VB_DEPTH)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/ctx_cache_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# the partition is a black box here; its views come from the placed partition at the floorplan
export SYNTH_BLACKBOXES = ctx_bank

# SRAMs as black boxes with the kit's views; the partition's own SRAMs are named too, because
# the front end resolves every instance in the partition's RTL before it is made a black box
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# no full-adder map, no ABC inside the generic pass, the speed script after mapping; the area script
# maps for delay too, but at about half again the area and with more SLVT cells than the 32% allowed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SYNTH_HIERARCHICAL = 0
