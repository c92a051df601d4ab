export DESIGN_NAME = pia_tile
export DESIGN_NICKNAME = pia_tile
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/tile/*.v))
export SDC_FILE = $(PROJECT)/constraints/pia_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# libraries: the slow corner, LVT for flops and clock buffers, SLVT on critical paths
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_KEEP_MODULES = pia_mesh_stage
