export DESIGN_NAME = pia_top
export DESIGN_NICKNAME = pia_top
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/top/*.v)) $(sort $(wildcard $(PROJECT)/rtl/tile/*.v))
export SDC_FILE = $(PROJECT)/constraints/pia_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# the tile is hardened on its own and placed as a macro
export SYNTH_BLACKBOXES = pia_tile

# SRAM macros
KIT := $(FLOW_HOME)/platforms/asap7
RAMS := fakeram_256x64 fakeram_256x128 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(KIT)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(KIT)/lib/NLDM/$(ram).lib)

# libraries as for the tile: the slow corner, LVT for flops and clock buffers, SLVT on critical paths
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# synthesis as for the tile
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/pia_top/synth_keep.tcl
