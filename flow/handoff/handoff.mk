# hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/pia_tile
HANDOFF_TOP := $(HANDOFF)/pia_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# The databases are named by relative paths, which the flow's rules don't match, so make takes
# them as they stand and never starts the flow to bring them up to date.
HANDOFF_TILE_STAGE ?= 7_eco
HANDOFF_TOP_STAGE ?= 7_eco
HANDOFF_TILE_DB := build/pia_tile/$(HANDOFF_TILE_STAGE)
HANDOFF_TOP_DB := build/pia_top/$(HANDOFF_TOP_STAGE)

# the extraction rules of the kit hold one corner, so each corner's SPEF is the same extraction
HANDOFF_CORNERS := slow typical fast
handoff_views = $(addprefix $(1)/$(2),.gds .lef .v _lvs.v _pins.tsv _scan_chains.tsv _scan_order.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc))

HANDOFF_TILE_VIEWS := $(call handoff_views,$(HANDOFF_TILE),pia_tile) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/pia_tile_$(corner).lib $(HANDOFF_TILE)/pia_tile_$(corner)_min.lib \
		$(HANDOFF_TILE)/pia_tile_shift_$(corner).lib $(HANDOFF_TILE)/pia_tile_shift_$(corner)_min.lib)
HANDOFF_TOP_VIEWS := $(call handoff_views,$(HANDOFF_TOP),pia_top)

.PHONY: handoff handoff-check handoff-check-tile handoff-check-top handoff-check-timing
handoff: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS)

# the flow's GDS, the top's with the tiles and the empty SRAM cells in it
$(HANDOFF_TILE)/pia_tile.gds: $(HANDOFF_TILE_DB).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/pia_top.gds: $(HANDOFF_TOP_DB).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%_typical.spef $(HANDOFF)/%_fast.spef: $(HANDOFF)/%_slow.spef
	cp $< $(HANDOFF)/$*_typical.spef
	cp $< $(HANDOFF)/$*_fast.spef

# Abstract, netlists, parasitics, pin order and scan chains, from one session a level. A failed
# session leaves none of them, so that the next run starts it again.
HANDOFF_TILE_SESSION := $(filter-out %.gds %.sdc %.lib %_typical.spef %_fast.spef,$(HANDOFF_TILE_VIEWS))
HANDOFF_TOP_SESSION := $(filter-out %.gds %.sdc %_typical.spef %_fast.spef,$(HANDOFF_TOP_VIEWS))

$(HANDOFF_TILE_SESSION) &: $(HANDOFF_TILE_DB).odb build/pia_tile/scan_chains.txt flow/handoff/views.tcl
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_TILE_SESSION)
	LEVEL=pia_tile STAGE=$(HANDOFF_TILE_STAGE) OUT=$(HANDOFF_TILE) CHAINS=build/pia_tile/scan_chains.txt \
		$(HANDOFF_OPENROAD) flow/handoff/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/pia_tile_views.log

$(HANDOFF_TOP_SESSION) &: $(HANDOFF_TOP_DB).odb build/pia_top/scan_chains.txt $(HANDOFF_TILE)/pia_tile_scan_order.tsv \
		flow/handoff/views.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_TOP_SESSION)
	LEVEL=pia_top STAGE=$(HANDOFF_TOP_STAGE) OUT=$(HANDOFF_TOP) CHAINS=build/pia_top/scan_chains.txt \
		TILE_SCAN=$(HANDOFF_TILE)/pia_tile_scan_order.tsv \
		$(HANDOFF_OPENROAD) flow/handoff/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/pia_top_views.log

# Tile timing models: the model that the top's ECO and sign-off read (the Makefile's
# $(TILE_TIMING)/model, made by flow/handoff/liberty.tcl and tile_model.py one corner a
# session from the flow's extraction, whose content equals the hand-off SPEF's). Each corner
# has a late library and an early one (_min.lib), read with read_liberty -max and -min,
# because a Liberty cell keeps one arc per pin pair. The model is made from the tile's ECO
# stage, so HANDOFF_TILE_STAGE must be 7_eco. The early library is written after the late one,
# so that the rule below finds it up to date.
$(HANDOFF_TILE)/pia_tile_%.lib: $(TILE_TIMING)/model/pia_tile_%.lib
	test "$(HANDOFF_TILE_STAGE)" = 7_eco
	mkdir -p $(@D)
	cp $< $@
	cp $(TILE_TIMING)/model/pia_tile_$*_min.lib $(HANDOFF_TILE)/pia_tile_$*_min.lib

$(HANDOFF_TILE)/pia_tile_%_min.lib: $(HANDOFF_TILE)/pia_tile_%.lib
	test -s $@

# The tile's timing model in the scan shift mode (pia_tile_shift_CORNER.lib and _min.lib),
# made like the functional one, one corner a session, from the hand-off's extraction, with
# the shift clock and scan_en held at 1 (flow/handoff/liberty_shift.tcl). The functional
# model leaves scan_en free; at the top in shift it read hold on the scan hops 12 ps and
# setup at scan_in 19 ps pessimistic against flat timing, and this one reads within 3.5 ps.
HANDOFF_SHIFT_MODEL := $(HANDOFF)/shift_model
$(HANDOFF_TILE)/pia_tile_shift_%.lib: $(HANDOFF_TILE_DB).odb $(HANDOFF_TILE)/pia_tile_%.spef \
		flow/handoff/liberty_shift.tcl flow/handoff/views_shift.sdc flow/handoff/liberty.tcl \
		flow/handoff/input_checks.tcl flow/handoff/output_arcs.tcl flow/handoff/tile_model.py flow/pia_tile/views.sdc
	mkdir -p $(HANDOFF_SHIFT_MODEL)/$* $(HANDOFF_LOGS)
	rm -f $@ $(HANDOFF_TILE)/pia_tile_shift_$*_min.lib $(HANDOFF_SHIFT_MODEL)/$*/*
	CORNER=$* STAGE=$(HANDOFF_TILE_STAGE) OUT=$(HANDOFF_SHIFT_MODEL)/$* SPEF=$(HANDOFF_TILE)/pia_tile_$*.spef \
		$(HANDOFF_OPENROAD) flow/handoff/liberty_shift.tcl 2>&1 | tee $(HANDOFF_LOGS)/pia_tile_shift_$*_model.log
	$(PYTHON_EXE) flow/handoff/tile_model.py $(HANDOFF_SHIFT_MODEL)/$*/pia_tile_$*_model.lib \
		$(HANDOFF_SHIFT_MODEL)/$*/pia_tile_$*_input_checks.tsv $@
	touch $(HANDOFF_TILE)/pia_tile_shift_$*_min.lib

# Constraints as the integrator reads them, one file a mode and corner, each with the
# reference register of the port budgets that sign-off picks at that corner
define handoff_sdc
$(HANDOFF_TILE)/pia_tile_$(1)_$(2).sdc: constraints/pia_tile.$(1).sdc constraints/pia_tile.sdc flow/handoff/sdc.tcl \
		$(HANDOFF_TILE)/pia_tile.v $(HANDOFF_TILE)/pia_tile_$(2).spef
	LEVEL=pia_tile MODE=$(1) CORNER=$(2) OUT=$(HANDOFF_TILE) TILE_OUT=$(HANDOFF_TILE) \
		$(HANDOFF_STA) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/pia_tile_$(1)_$(2)_sdc.log

$(HANDOFF_TOP)/pia_top_$(1)_$(2).sdc: constraints/pia_top.$(1).sdc constraints/pia_top.sdc flow/handoff/sdc.tcl \
		$(HANDOFF_TOP)/pia_top.v $(HANDOFF_TOP)/pia_top_$(2).spef \
		$(HANDOFF_TILE)/pia_tile_$(2).lib $(HANDOFF_TILE)/pia_tile_$(2)_min.lib
	LEVEL=pia_top MODE=$(1) CORNER=$(2) OUT=$(HANDOFF_TOP) TILE_OUT=$(HANDOFF_TILE) \
		$(HANDOFF_STA) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/pia_top_$(1)_$(2)_sdc.log
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# read-back: the views as the integrator reads them, against the databases
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_TECHNOLOGY := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

handoff-check: handoff-check-tile handoff-check-top handoff-check-timing

# The LVS netlist is linked in a session of its own and compared line by line with the
# database, because both in one session took 11 GB at the top. Every step runs, and the
# level fails at the end if any of them failed.
HANDOFF_LEVEL_CHECK = $(HANDOFF_CHECK)/$(1)
define handoff_check_level
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	LEVEL=$(1) STAGE=$(2) HANDOFF=$(HANDOFF) FACTS=$(HANDOFF_LEVEL_CHECK)_layout.tsv \
		INSTANCES=$(HANDOFF_LEVEL_CHECK)_database_instances.tsv \
		$(HANDOFF_OPENROAD) flow/handoff/layout_check.tcl 2>&1 | tee $(HANDOFF_LEVEL_CHECK)_layout.log || status=1; \
	LEVEL=$(1) HANDOFF=$(HANDOFF) INSTANCES=$(HANDOFF_LEVEL_CHECK)_lvs_instances.tsv \
		$(HANDOFF_OPENROAD) flow/handoff/netlist_check.tcl 2>&1 | tee $(HANDOFF_LEVEL_CHECK)_netlist.log || status=1; \
	LC_ALL=C sort -o $(HANDOFF_LEVEL_CHECK)_database_instances.tsv $(HANDOFF_LEVEL_CHECK)_database_instances.tsv; \
	LC_ALL=C sort -o $(HANDOFF_LEVEL_CHECK)_lvs_instances.tsv $(HANDOFF_LEVEL_CHECK)_lvs_instances.tsv; \
	if diff $(HANDOFF_LEVEL_CHECK)_database_instances.tsv $(HANDOFF_LEVEL_CHECK)_lvs_instances.tsv \
			> $(HANDOFF_LEVEL_CHECK)_instances.diff; then \
		echo "netlist_check: $(1)_lvs.v has the $$(wc -l < $(HANDOFF_LEVEL_CHECK)_lvs_instances.tsv) instances of the database, with their masters and connections"; \
	else \
		head -20 $(HANDOFF_LEVEL_CHECK)_instances.diff; \
		echo "netlist_check: FAIL: $(1)_lvs.v differs from the database"; \
		status=1; \
	fi; \
	$(PYTHON_EXE) flow/handoff/gds_check.py --level $(1) --gds $(HANDOFF)/$(1)/$(1).gds \
		--lef $(HANDOFF)/$(1)/$(1).lef --facts $(HANDOFF_LEVEL_CHECK)_layout.tsv \
		--technology $(HANDOFF_TECHNOLOGY) $(3) 2>&1 | tee $(HANDOFF_LEVEL_CHECK)_gds.log || status=1; \
	exit $$status
endef

handoff-check-tile: $(HANDOFF_TILE_VIEWS)
	$(call handoff_check_level,pia_tile,$(HANDOFF_TILE_STAGE))

handoff-check-top: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_VIEWS)
	$(call handoff_check_level,pia_top,$(HANDOFF_TOP_STAGE),--tile-gds $(HANDOFF_TILE)/pia_tile.gds)

# The top with the tile models against the flat top, at each mode and corner of flat timing.
# Slacks that differ by more than the tolerance fail.
HANDOFF_TOLERANCE ?= 5
HANDOFF_TIMING_RUNS := func-SS func-FF shift-SS shift-FF
HANDOFF_TIMING_TABLES := $(foreach run,$(HANDOFF_TIMING_RUNS),\
	$(HANDOFF_CHECK)/timing/liberty-$(run).tsv $(HANDOFF_CHECK)/timing/netlist-$(run).tsv)

handoff-check-timing: $(HANDOFF_TIMING_TABLES)
	tclsh flow/handoff/compare_timing.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_TIMING_TABLES) \
		2>&1 | tee $(HANDOFF_CHECK)/timing_compare.log

# the kit's one extraction serves every corner, and the flat side reads the tiles from a copy
# with the coupling at their ports grounded (checks/ground_port_coupling.py)
HANDOFF_GROUNDED_SPEF := $(HANDOFF_CHECK)/timing/pia_tile_grounded.spef

$(HANDOFF_GROUNDED_SPEF): $(HANDOFF_TILE)/pia_tile_slow.spef checks/ground_port_coupling.py
	mkdir -p $(@D)
	python3 checks/ground_port_coupling.py $< $@

$(HANDOFF_CHECK)/timing/%.tsv: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_GROUNDED_SPEF) flow/handoff/timing.tcl
	mkdir -p $(@D)
	MODEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
		TILE_SPEF=$(HANDOFF_GROUNDED_SPEF) TABLE=$@ HANDOFF=$(HANDOFF) $(HANDOFF_STA) flow/handoff/timing.tcl 2>&1 \
		| grep -v 'timing group from output port' | tee $(HANDOFF_CHECK)/timing/$*.log
