# pia_top

TOP := $(CURDIR)/build/pia_top
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/tile/*.v))
TOP_VARIANT ?= base
TOP_THREADS ?= 10
TOP_SYNTH := $(TOP)/orfs/results/asap7/pia_top/$(TOP_VARIANT)

# the tile's cell restrictions, given on the command line because the platform resets them
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pia_top/config.mk \
	WORK_HOME=$(TOP)/orfs FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_OPENROAD := LEVEL=pia_top openroad -no_init -exit -threads $(TOP_THREADS)
TOP_COMMON := flow/pia_top/load.tcl flow/pia_top/settings.tcl flow/common/asap7.tcl flow/common/open.tcl

.PHONY: top top-synth top-floorplan top-place top-timing top-picture top-check top-clean
top: top-timing top-picture top-check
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
	$(call stage_done,$(TOP_THREADS))

# Every stage of the top reads the routed tile's abstract and timing views,
# the ones that sign-off compares.
TOP_TILE_BUILD := $(CURDIR)/build/pia_tile
TOP_TILE_VIEWS := $(TOP_TILE_BUILD)/views/pia_tile_slow.lib $(TOP_TILE_BUILD)/views/pia_tile_fast.lib
TOP_COMMON += $(TOP_TILE_BUILD)/views/pia_tile.lef $(TOP_TILE_BUILD)/views/pia_tile_slow.lib

$(TOP_TILE_BUILD)/views/pia_tile.lef: $(TOP_TILE_BUILD)/7_eco.odb

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(TOP_COMMON) \
		flow/pia_top/floorplan.tcl flow/pia_top/place_pins.tcl flow/pia_top/place_groups.tcl
	$(TOP_OPENROAD) flow/pia_top/floorplan.tcl 2>&1 | tee $(TOP)/2_1_floorplan.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/2_2_tapcell.odb: $(TOP)/2_1_floorplan.odb flow/pia_top/tapcell.tcl
	$(TOP_OPENROAD) flow/pia_top/tapcell.tcl 2>&1 | tee $(TOP)/2_2_tapcell.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_tapcell.odb flow/pia_top/pdn.tcl flow/pia_top/grid.tcl flow/pia_top/channel_power.tcl
	$(TOP_OPENROAD) flow/pia_top/pdn.tcl 2>&1 | tee $(TOP)/2_3_pdn.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/2_4_scan.odb: $(TOP)/2_3_pdn.odb flow/pia_top/scan_swap.tcl
	$(TOP_OPENROAD) flow/pia_top/scan_swap.tcl 2>&1 | tee $(TOP)/2_4_scan.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/3_1_global_place.odb: $(TOP)/2_4_scan.odb flow/pia_top/global_place.tcl constraints/pia_top.func.sdc
	$(TOP_OPENROAD) flow/pia_top/global_place.tcl 2>&1 | tee $(TOP)/3_1_global_place.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/placed.odb: $(TOP)/3_1_global_place.odb flow/pia_top/detail_place.tcl
	$(TOP_OPENROAD) flow/pia_top/detail_place.tcl 2>&1 | tee $(TOP)/3_2_detail_place.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/placed_timing.rpt: $(TOP)/placed.odb flow/pia_top/timing.tcl constraints/pia_top.func.sdc
	$(TOP_OPENROAD) flow/pia_top/timing.tcl 2>&1 | tee $(TOP)/placed_timing.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/placed.png: $(TOP)/placed.odb flow/pia_top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pia_top/picture.tcl 2>&1 | tee $(TOP)/picture.log
	$(call stage_done,1)

$(TOP)/final.png: $(TOP)/7_eco.odb flow/pia_top/picture_final.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pia_top/picture_final.tcl 2>&1 | tee $(TOP)/picture_final.log
	$(call stage_done,1)

top-clean:
	rm -rf $(TOP)

# pia_top from placement to GDS
TOP_STAGE := flow/pia_top/corners.tcl flow/pia_top/settings.tcl flow/common/open.tcl \
	flow/common/stage.tcl flow/common/asap7.tcl constraints/pia_top.func.sdc $(TOP_TILE_VIEWS)
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach ram,fakeram_256x64 fakeram_256x128 fakeram_32x46,$(TOP_KIT)/lef/$(ram).lef) \
	$(TOP_TILE_BUILD)/views/pia_tile.lef
TOP_GDS_CELLS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(TOP_TILE_BUILD)/7_eco.gds

.PHONY: top-final top-route top-grt top-cts top-signoff
top-final: $(TOP)/7_eco.gds $(TOP)/final.png
top-route: $(TOP)/5_2_route.odb
top-grt: $(TOP)/5_1_grt.odb
top-cts: $(TOP)/4_3_repair.odb

$(TOP)/4_1_scan.odb: $(TOP)/placed.odb flow/pia_top/scan_chain.tcl $(TOP_TILE_BUILD)/scan_chains.txt $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/scan_chain.tcl 2>&1 | tee $(TOP)/4_1_scan.log
	$(call stage_done,$(TOP_THREADS),$(TOP)/scan_chains.txt)

$(TOP)/4_2_cts.odb: $(TOP)/4_1_scan.odb flow/pia_top/cts.tcl flow/pia_top/clock_report.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/cts.tcl 2>&1 | tee $(TOP)/4_2_cts.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/4_3_repair.odb: $(TOP)/4_2_cts.odb flow/pia_top/cts_repair.tcl flow/pia_top/clock_report.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/cts_repair.tcl 2>&1 | tee $(TOP)/4_3_repair.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/5_1_grt.odb: $(TOP)/4_3_repair.odb flow/pia_top/global_route.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/global_route.tcl 2>&1 | tee $(TOP)/5_1_grt.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/pia_top/detail_route.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/detail_route.tcl 2>&1 | tee $(TOP)/5_2_route.log
	$(call stage_done,$(TOP_THREADS))

$(TOP)/6_final.odb: $(TOP)/5_2_route.odb flow/pia_top/final.tcl flow/pia_top/clock_report.tcl $(TOP_STAGE)
	$(TOP_OPENROAD) flow/pia_top/final.tcl 2>&1 | tee $(TOP)/6_final.log
	$(call stage_done,$(TOP_THREADS),$(addprefix $(TOP)/6_final.,def v spef))

# Slew, setup and hold repair on the routed top, on the final stage's parasitics, with the
# tiles timed by the model that sign-off reads; then, in a session of its own, the pins still
# over the slew limit on the extracted wires, and fill.
TOP_TILE_TIMING := $(TOP_TILE_BUILD)/timing/pia_tile_slow.lib $(TOP_TILE_BUILD)/timing/pia_tile_fast.lib
$(TOP)/7_eco_route.odb: $(TOP)/6_final.odb $(TOP)/5_2_route.odb flow/pia_top/eco.tcl flow/pia_top/eco_move.tcl \
		flow/pia_top/eco_clock.tcl flow/common/eco.tcl flow/pia_top/clock_report.tcl $(TOP_STAGE) $(TOP_TILE_TIMING)
	$(TOP_OPENROAD) flow/pia_top/eco.tcl 2>&1 | tee $(TOP)/7_eco_route.log
	$(call stage_done,$(TOP_THREADS),$(TOP)/7_eco_route.spef)

$(TOP)/7_eco.odb: $(TOP)/7_eco_route.odb flow/pia_top/eco_slew_round.tcl flow/pia_top/eco_slew.tcl \
		flow/pia_top/eco_move.tcl flow/common/eco.tcl flow/pia_top/clock_report.tcl $(TOP_STAGE) $(TOP_TILE_TIMING)
	$(TOP_OPENROAD) flow/pia_top/eco_slew_round.tcl 2>&1 | tee $(TOP)/7_eco.log
	$(call stage_done,$(TOP_THREADS),$(addprefix $(TOP)/7_eco.,def v spef))

# The lyt's lef paths count from the def's folder, or the vias are lost with a
# warning only. The def is streamed from a folder of its own, because klayout also
# reads every lef beside the def, and the placed tile's abstract lies in build/pia_top.
# The kit has no layout of the SRAMs, so they stay empty. Stub wire ends that KLayout
# would draw shorter than the database are left out of the streamed def
# (flow/common/def_wire_ends.py).
TOP_GDS_DIR := $(TOP)/gds
$(TOP)/%.gds: $(TOP)/%.odb $(TOP_TILE_BUILD)/7_eco.gds flow/common/def_wire_ends.py
	mkdir -p $(TOP_GDS_DIR)
	python3 flow/common/def_wire_ends.py $(TOP)/$*.def $(TOP_GDS_DIR)/$*.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
		--output $(TOP_GDS_DIR)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $$(realpath $(TOP_GDS_DIR))
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=pia_top -rd in_def=$$(realpath $(TOP_GDS_DIR))/$*.def \
		-rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(TOP_GDS_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/$*_gds.log
	$(call stage_done,1)

# the bumps' feed points for the drop analysis, from the grid's M9 straps
signoff/pia_top.bumps.toml: $(TOP)/2_3_pdn.odb flow/pia_top/bumps.tcl
	$(TOP_OPENROAD) flow/pia_top/bumps.tcl 2>&1 | tee $(TOP)/bumps.log
	$(call stage_done,$(TOP_THREADS))

# TOP_STAGE_SIGNOFF=6_final judges the final stage before the ECO
TOP_STAGE_SIGNOFF ?= 7_eco
# While runs/signoff.csv has no row of the top, a whole run writes the top's figures there
# (--record). The rows are committed only from a whole run in which every check of the
# top's own build passes; levels, which judges the tile's own sign-off report, may fail on
# that report's age alone. Once the rows are committed, each run compares its figures with
# them. A release compares them too, so the run that records applies the working bars.
TOP_RECORD := $(if $(shell grep -q '^pia_top,' runs/signoff.csv && echo recorded),,--record)
top-signoff: signoff/pia_top.bumps.toml
	signoff run signoff/pia_top.toml -D top_stage=$(TOP_STAGE_SIGNOFF) --out $(TOP)/signoff/$(TOP_STAGE_SIGNOFF) \
		-j $(TOP_THREADS) $(if $(TOP_RECORD),$(TOP_RECORD),$(SIGNOFF_BARS))
