# Top synthesis, with the lane partition as a hardened macro

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# design
export DESIGN_NAME = cdr_top
export DESIGN_NICKNAME = cdr_top
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/cdr_pkg.sv \
  $(PROJECT_ROOT)/rtl/common/sync_2ff.sv \
  $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/sram_1p_256x128.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cdr_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Capture SRAMs, and the partition's released abstract and slow view, of
# which synthesis needs only the ports. The partition's RTL is left out, so
# that cdr_lane elaborates as the black box of its view.
LANE_VIEWS = partition/cdr_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PROJECT_ROOT)/$(LANE_VIEWS)/cdr_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PROJECT_ROOT)/$(LANE_VIEWS)/cdr_lane_slow.lib

# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC, which gives faster carry chains than the kit's full adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The crossbar keeps a phase for every bit of its four bit buffers, 5,120
# bits that are meant as flops, above the flow's default check for an
# accidental memory.
export SYNTH_MEMORY_MAX_BITS = 8192
