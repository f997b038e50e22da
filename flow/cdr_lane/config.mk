# Lane partition synthesis

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# design
export DESIGN_NAME = cdr_lane
export DESIGN_NICKNAME = cdr_lane
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/cdr_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/sync_2ff.sv \
  $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/sram_2clk_64x64.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cdr_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC, which gives faster carry chains than the kit's full adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
