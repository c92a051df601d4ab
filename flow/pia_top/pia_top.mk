# pia_top

TOP := $(CURDIR)/build/pia_top
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/tile/*.v))
TOP_VARIANT ?= base
TOP_THREADS ?= 4
TOP_SYNTH := $(TOP)/orfs/results/asap7/pia_top/$(TOP_VARIANT)
TOP_TILE := $(CURDIR)/build/pia_tile/placed.odb

# the tile's cell restrictions, given on the command line because the platform resets them
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pia_top/config.mk \
	WORK_HOME=$(TOP)/orfs FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_OPENROAD := LEVEL=pia_top openroad -no_init -exit -threads $(TOP_THREADS)
TOP_COMMON := flow/pia_top/load.tcl flow/pia_top/settings.tcl flow/common/asap7.tcl flow/common/open.tcl

.PHONY: top top-synth top-floorplan top-place top-timing top-picture top-check top-clean
top: top-check top-timing top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_4_scan.odb
top-place: $(TOP)/placed.odb
top-timing: $(TOP)/placed_timing.rpt
top-picture: $(TOP)/placed.png
top-check: $(TOP)/placed.odb flow/pia_top/check_floorplan.tcl
	$(TOP_OPENROAD) flow/pia_top/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

$(TOP)/1_synth.v: $(TOP_RTL) flow/pia_top/config.mk flow/pia_top/synth_keep.tcl
	mkdir -p $(TOP)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_SYNTH)/1_2_yosys.v
	cp $(TOP_SYNTH)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/pia_top/$(TOP_VARIANT)/synth_stat.txt $(TOP)/1_synth_stat.txt

# abstract and slow-corner model of the placed tile
$(TOP)/pia_tile.lef: $(TOP_TILE) flow/pia_top/tile_views.tcl $(TOP_COMMON)
	mkdir -p $(TOP)
	$(TOP_OPENROAD) flow/pia_top/tile_views.tcl 2>&1 | tee $(TOP)/tile_views.log

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP)/pia_tile.lef $(TOP_COMMON) \
		flow/pia_top/floorplan.tcl flow/pia_top/place_pins.tcl flow/pia_top/place_groups.tcl
	$(TOP_OPENROAD) flow/pia_top/floorplan.tcl 2>&1 | tee $(TOP)/2_1_floorplan.log

$(TOP)/2_2_tapcell.odb: $(TOP)/2_1_floorplan.odb flow/pia_top/tapcell.tcl
	$(TOP_OPENROAD) flow/pia_top/tapcell.tcl 2>&1 | tee $(TOP)/2_2_tapcell.log

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_tapcell.odb flow/pia_top/pdn.tcl
	$(TOP_OPENROAD) flow/pia_top/pdn.tcl 2>&1 | tee $(TOP)/2_3_pdn.log

$(TOP)/2_4_scan.odb: $(TOP)/2_3_pdn.odb flow/pia_top/scan_swap.tcl
	$(TOP_OPENROAD) flow/pia_top/scan_swap.tcl 2>&1 | tee $(TOP)/2_4_scan.log

$(TOP)/3_1_global_place.odb: $(TOP)/2_4_scan.odb flow/pia_top/global_place.tcl constraints/pia_top.func.sdc
	$(TOP_OPENROAD) flow/pia_top/global_place.tcl 2>&1 | tee $(TOP)/3_1_global_place.log

$(TOP)/placed.odb: $(TOP)/3_1_global_place.odb flow/pia_top/detail_place.tcl
	$(TOP_OPENROAD) flow/pia_top/detail_place.tcl 2>&1 | tee $(TOP)/3_2_detail_place.log

$(TOP)/placed_timing.rpt: $(TOP)/placed.odb flow/pia_top/timing.tcl constraints/pia_top.func.sdc
	$(TOP_OPENROAD) flow/pia_top/timing.tcl 2>&1 | tee $(TOP)/placed_timing.log

$(TOP)/placed.png: $(TOP)/placed.odb flow/pia_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pia_top/picture.tcl 2>&1 | tee $(TOP)/picture.log

top-clean:
	rm -rf $(TOP)
