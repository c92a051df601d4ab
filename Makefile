FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
BUILD := $(CURDIR)/build
export TMPDIR ?= /tmp
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := openroad -no_init -exit -threads $(THREADS)

# stamped targets whose inputs and outputs still hash as recorded are dated just after their
# newest input, once in each top-level make and before it compares any dates
STAMPS := python3 flow/common/stamps.py
ifndef STAMPS_RESTORED
STAMPS_SUMMARY := $(shell $(STAMPS) restore $(BUILD))
ifneq ($(.SHELLSTATUS),0)
$(error stamps: the stage stamps in $(BUILD)/stamps could not be checked)
endif
export STAMPS_RESTORED := 1
endif

# last line of every stage recipe, as $(call stage_done,threads,other outputs)
# make expands a whole recipe before its first line runs, so the date taken here is the start
stage_done = @$(STAMPS) record $(BUILD) --start $(shell date +%s.%N) --threads $(1) \
	$(addprefix --output=,$(2)) $@ $(filter-out FORCE,$^)

.PHONY: all
all: tile

# pia_tile

TILE := $(BUILD)/pia_tile
TILE_RTL := $(sort $(wildcard rtl/tile/*.v))
TILE_VARIANT ?= base
TILE_SYNTH := $(TILE)/orfs/results/asap7/pia_tile/$(TILE_VARIANT)
TILE_COMMON := flow/common/asap7.tcl flow/common/open.tcl flow/pia_tile/settings.tcl \
	constraints/pia_tile.sdc constraints/pia_tile.func.sdc

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it is given here
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pia_tile/config.mk \
	WORK_HOME=$(TILE)/orfs FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile tile-synth tile-floorplan tile-place tile-check tile-picture tile-clean
tile: tile-check tile-picture
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_4_scan.odb
tile-place: $(TILE)/placed.odb
tile-check: $(TILE)/placed.odb flow/common/check_floorplan.tcl
	$(call TILE_STAGE,flow/common/check_floorplan.tcl,check_floorplan)

$(TILE)/1_synth.v: $(TILE_RTL) flow/pia_tile/config.mk
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) $(TILE_SYNTH)/1_2_yosys.v
	cp $(TILE_SYNTH)/1_2_yosys.v $@
	cp $(TILE)/orfs/reports/asap7/pia_tile/$(TILE_VARIANT)/synth_stat.txt $(TILE)/1_synth_stat.txt
	$(call stage_done,$(THREADS))

TILE_STAGE = LEVEL=pia_tile $(OPENROAD) $(1) 2>&1 | tee $(TILE)/$(2).log

$(TILE)/2_1_floorplan.odb: $(TILE)/1_synth.v flow/pia_tile/floorplan.tcl flow/pia_tile/band.tcl $(TILE_COMMON)
	$(call TILE_STAGE,flow/pia_tile/floorplan.tcl,2_1_floorplan)
	$(call stage_done,$(THREADS))

$(TILE)/2_2_tapcell.odb: $(TILE)/2_1_floorplan.odb flow/common/tapcell.tcl
	$(call TILE_STAGE,flow/common/tapcell.tcl,2_2_tapcell)
	$(call stage_done,$(THREADS))

$(TILE)/2_3_pdn.odb: $(TILE)/2_2_tapcell.odb flow/pia_tile/pdn.tcl
	$(call TILE_STAGE,flow/pia_tile/pdn.tcl,2_3_pdn)
	$(call stage_done,$(THREADS))

$(TILE)/2_4_scan.odb: $(TILE)/2_3_pdn.odb flow/common/scan_swap.tcl
	$(call TILE_STAGE,flow/common/scan_swap.tcl,2_4_scan)
	$(call stage_done,$(THREADS))

$(TILE)/3_1_global_place.odb: $(TILE)/2_4_scan.odb flow/pia_tile/global_place.tcl flow/pia_tile/band.tcl
	$(call TILE_STAGE,flow/pia_tile/global_place.tcl,3_1_global_place)
	$(call stage_done,$(THREADS))

$(TILE)/placed.odb: $(TILE)/3_1_global_place.odb flow/pia_tile/detail_place.tcl
	$(call TILE_STAGE,flow/pia_tile/detail_place.tcl,3_2_detail_place)
	$(call stage_done,$(THREADS))

tile-picture: $(TILE)/placed.png

$(TILE)/placed.png: $(TILE)/placed.odb flow/pia_tile/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pia_tile/picture.tcl 2>&1 | tee $(TILE)/picture.log
	$(call stage_done,1)

$(TILE)/final.png: $(TILE)/7_eco.odb flow/pia_tile/picture_final.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pia_tile/picture_final.tcl 2>&1 | tee $(TILE)/picture_final.log
	$(call stage_done,1)

tile-clean:
	rm -rf $(TILE)

# pia_tile from placement to GDS and the views for the top
.PHONY: tile-final tile-routed tile-route tile-views tile-timing tile-signoff
tile-final: tile-routed tile-timing
tile-routed: $(TILE)/7_eco.gds tile-views $(TILE)/final.png
tile-route: $(TILE)/5_2_route.odb

$(TILE)/3_3_scan_chain.odb: $(TILE)/placed.odb flow/common/scan_stitch.tcl flow/common/stage.tcl
	$(call TILE_STAGE,flow/common/scan_stitch.tcl,3_3_scan_chain)
	$(call stage_done,$(THREADS),$(TILE)/scan_chains.txt)

$(TILE)/4_1_cts.odb: $(TILE)/3_3_scan_chain.odb flow/pia_tile/clock_tree.tcl flow/common/stage.tcl flow/pia_tile/band.tcl
	$(call TILE_STAGE,flow/pia_tile/clock_tree.tcl,4_1_cts)
	$(call stage_done,$(THREADS))

$(TILE)/5_1_grt.odb: $(TILE)/4_1_cts.odb flow/pia_tile/global_route.tcl flow/common/stage.tcl flow/pia_tile/band.tcl
	$(call TILE_STAGE,flow/pia_tile/global_route.tcl,5_1_grt)
	$(call stage_done,$(THREADS))

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb flow/pia_tile/detail_route.tcl flow/common/stage.tcl
	$(call TILE_STAGE,flow/pia_tile/detail_route.tcl,5_2_route)
	$(call stage_done,$(THREADS))

$(TILE)/6_final.odb: $(TILE)/5_2_route.odb flow/pia_tile/final.tcl flow/common/stage.tcl
	$(call TILE_STAGE,flow/pia_tile/final.tcl,6_final)
	$(call stage_done,$(THREADS),$(TILE)/6_final.def)

# the lyt's lef paths count from the def's folder, or the vias are lost with a warning only
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/%.gds: $(TILE)/%.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(realpath $(TILE))
	klayout -zz -rd design_name=pia_tile -rd in_def=$(realpath $(TILE))/$*.def \
		-rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/$(firstword $(subst _, ,$*))_gds.log
	$(call stage_done,1)

# slew and hold repair on the routed tile, on the final stage's parasitics; the views for the
# top come from its database
$(TILE)/7_eco.odb: $(TILE)/6_final.odb flow/pia_tile/eco.tcl flow/common/eco.tcl flow/common/stage.tcl flow/pia_tile/band.tcl
	$(call TILE_STAGE,flow/pia_tile/eco.tcl,7_eco)
	$(call stage_done,$(THREADS),$(TILE)/7_eco.def $(addprefix $(TILE)/views/pia_tile.,v lef spef))

tile-views: $(TILE)/views/pia_tile_slow.lib $(TILE)/views/pia_tile_typical.lib $(TILE)/views/pia_tile_fast.lib

$(TILE)/views/pia_tile_%.lib: $(TILE)/7_eco.odb flow/pia_tile/timing_view.tcl flow/pia_tile/views.sdc
	VIEW_CORNER=$* VIEW_STAGE=7_eco $(call TILE_STAGE,flow/pia_tile/timing_view.tcl,views_$*)
	$(call stage_done,$(THREADS))

# The tile's timing model for the top's ECO and sign-off, the hand-off model of
# flow/handoff/liberty.tcl and tile_model.py made from the flow's extraction: the input pins'
# setup and hold carry the derates, which write_timing_model leaves out of the views above
# (mesh_eb_in_data[25] at FF: 2.6 ps of hold short with the derates, passing without them).
# Each corner has late and early arcs (model/). Sign-off reads one Liberty a corner, so the
# corner's binding side stands for it: the late arcs at SS and TT (setup), the early arcs at FF
# (hold). The top's ECO reads both sides at both of its corners.
TILE_TIMING := $(TILE)/timing
TILE_MODEL_SCRIPTS := flow/handoff/liberty.tcl flow/handoff/input_checks.tcl flow/handoff/output_arcs.tcl \
	flow/handoff/tile_model.py flow/pia_tile/views.sdc flow/common/asap7.tcl
tile-timing: $(TILE_TIMING)/pia_tile_slow.lib $(TILE_TIMING)/pia_tile_typical.lib $(TILE_TIMING)/pia_tile_fast.lib

$(TILE_TIMING)/model/pia_tile_%.lib: $(TILE)/7_eco.odb $(TILE)/views/pia_tile.spef $(TILE_MODEL_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@ $(@D)/pia_tile_$*_min.lib $(@D)/pia_tile_$*_model.lib $(@D)/pia_tile_$*_input_checks.tsv \
		$(@D)/pia_tile_$*_output_arcs.tsv $(@D)/pia_tile_$*_clock_shift.tsv
	CORNER=$* STAGE=7_eco OUT=$(@D) SPEF=$(TILE)/views/pia_tile.spef \
		$(OPENROAD) flow/handoff/liberty.tcl 2>&1 | tee $(TILE)/timing_$*.log
	$(PYTHON_EXE) flow/handoff/tile_model.py $(@D)/pia_tile_$*_model.lib $(@D)/pia_tile_$*_input_checks.tsv $@
	$(call stage_done,$(THREADS),$(@D)/pia_tile_$*_min.lib)

$(TILE_TIMING)/pia_tile_slow.lib: $(TILE_TIMING)/model/pia_tile_slow.lib
	cp $< $@
	$(call stage_done,1)

$(TILE_TIMING)/pia_tile_typical.lib: $(TILE_TIMING)/model/pia_tile_typical.lib
	cp $< $@
	$(call stage_done,1)

$(TILE_TIMING)/pia_tile_fast.lib: $(TILE_TIMING)/model/pia_tile_fast.lib
	cp $(TILE_TIMING)/model/pia_tile_fast_min.lib $@
	$(call stage_done,1)

# Sign-off applies the release bars: an open item fails, and the tile's extra bench does not
# count. SIGNOFF_BARS= gives the working bars, under which failures on the pending list
# leave the verdict open.
SIGNOFF_BARS ?= --release

tile-signoff:
	signoff run signoff/pia_tile.toml --out $(TILE)/signoff -j $(THREADS) $(SIGNOFF_BARS)

include flow/pia_top/pia_top.mk
include checks/checks.mk

# sign-off of every level from the RTL, then the project's own checks

# parts that do not need each other run side by side on 15 cores and 47 GB: the tile's flow
# at the 8 threads of its recorded runs beside the top's synthesis; the top's flow up to its
# final stage at 10 (about 24 GB in its ECO) beside the tile's timing model, three corners at
# 2 threads, and then the tile's sign-off at 5 jobs; the top's ECO, which reads the model,
# after both; and the top's sign-off at 12 jobs (about 14 GB) beside the own checks at 3
# threads. The model's three corners took 55 minutes one after another in front of the
# top's flow (runs/016).
SIGNOFF_TILE_THREADS := 8
SIGNOFF_TIMING_THREADS := 2
SIGNOFF_TOP_THREADS := 10
SIGNOFF_TILE_JOBS := 5
SIGNOFF_TOP_JOBS := 12
SIGNOFF_CHECK_THREADS := 3

# with -k a failing part stops only the parts that need it
.PHONY: signoff signoff-tile-flow signoff-tile-timing signoff-top-synth signoff-top-routed \
	signoff-top-flow signoff-tile signoff-top signoff-checks
signoff:
	$(MAKE) -k -j 4 signoff-tile signoff-top signoff-checks

signoff-tile-flow:
	$(MAKE) -j 1 tile-routed THREADS=$(SIGNOFF_TILE_THREADS)

signoff-tile-timing: signoff-tile-flow
	$(MAKE) -j 3 tile-timing THREADS=$(SIGNOFF_TIMING_THREADS)

signoff-top-synth:
	$(MAKE) -j 1 top-synth TOP_THREADS=$(SIGNOFF_TOP_THREADS)

signoff-top-routed: signoff-tile-flow signoff-top-synth
	$(MAKE) -j 1 $(TOP)/6_final.odb TOP_THREADS=$(SIGNOFF_TOP_THREADS)

signoff-top-flow: signoff-top-routed signoff-tile-timing
	$(MAKE) -j 1 top-final TOP_THREADS=$(SIGNOFF_TOP_THREADS)

signoff-tile: signoff-tile-timing
	$(MAKE) -j 1 tile-signoff THREADS=$(SIGNOFF_TILE_JOBS)

signoff-top: signoff-top-flow
	$(MAKE) -j 1 top-signoff TOP_THREADS=$(SIGNOFF_TOP_JOBS)

signoff-checks: signoff-tile-flow signoff-top-flow
	$(MAKE) -j 1 -k own-checks CHECK_THREADS=$(SIGNOFF_CHECK_THREADS) \
		THREADS=$(SIGNOFF_CHECK_THREADS) TOP_THREADS=$(SIGNOFF_CHECK_THREADS)

# continuous integration

CI := $(BUILD)/ci
CI_JOBS ?= 4
SIGNOFF_FUNCTION := signoff run --only lock,design,bench,coverage,mutants -j $(CI_JOBS)

.PHONY: ci ci-tile-function ci-top-function ci-tile-flow ci-top-synth ci-early
ci:
	$(MAKE) -j 4 ci-tile-flow ci-top-synth ci-tile-function ci-top-function
	$(MAKE) ci-early
	@echo "ci: 5 passed, 0 failed"

ci-tile-function:
	$(SIGNOFF_FUNCTION) signoff/pia_tile.toml --out $(CI)/pia_tile

ci-top-function:
	$(SIGNOFF_FUNCTION) signoff/pia_top.toml --out $(CI)/pia_top

ci-tile-flow:
	$(MAKE) tile-check THREADS=6

ci-top-synth:
	$(MAKE) top-synth TOP_THREADS=2

CI_TILE_VIEWS := $(CI)/tile_views

ci-early:
	signoff run signoff/pia_tile.toml --early $(TILE)/placed.odb --out $(CI)/pia_tile.early
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(CI_TILE_VIEWS) LEVEL=pia_tile $(OPENROAD) flow/pia_tile/placed_views.tcl \
	    > $(CI)/tile_views_$$corner.log 2>&1 || exit 1; \
	done
	signoff run signoff/pia_top.toml --early $(TOP)/1_synth.v --out $(CI)/pia_top.early \
	  -D tile_views=$(CI_TILE_VIEWS) -D tile_timing=$(CI_TILE_VIEWS) -D tile_build=$(CI)/no_tile_layout
-include flow/handoff/handoff.mk
