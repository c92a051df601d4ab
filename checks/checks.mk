# the project's own checks, beside the sign-off command

CHECKS := $(CURDIR)/build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# the latest database of each level
CHECK_TILE_DB ?= $(firstword $(wildcard build/pia_tile/7_eco.odb) build/pia_tile/placed.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard build/pia_top/7_eco.odb) build/pia_top/placed.odb)

# final views for flat timing and scan
CHECK_TILE_NETLIST ?= build/pia_tile/views/pia_tile.v
CHECK_TILE_SPEF ?= build/pia_tile/views/pia_tile.spef
CHECK_TILE_CHAINS ?= build/pia_tile/scan_chains.txt
CHECK_TOP_NETLIST ?= build/pia_top/7_eco.v
CHECK_TOP_SPEF ?= build/pia_top/7_eco.spef
CHECK_TOP_CHAINS ?= build/pia_top/scan_chains.txt

.PHONY: own-checks check-four_state check-floorplan check-slvt_share check-mesh_latency check-flat_timing \
	check-flat_timing-placed check-scan_shift check-scan_shift-tile check-scan_shift-top \
	check-scan_shift-stand_in

own-checks: check-four_state check-floorplan check-slvt_share check-mesh_latency check-flat_timing check-scan_shift

check-four_state:
	OUT=$(CHECKS)/four_state checks/four_state.sh

# utilization as the plan defines it, channels, facing pins, sides and layers, on the placed databases
check-floorplan:
	$(MAKE) tile-check top-check

check-slvt_share:
	DB=$(CHECK_TILE_DB) $(CHECK_OPENROAD) checks/slvt_share.tcl
	DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) checks/slvt_share.tcl

check-mesh_latency:
	OUT=$(CHECKS)/mesh_latency checks/mesh_latency.sh

# one sta session for each mode and corner
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat_timing: $(addprefix $(CHECKS)/flat_timing/,$(addsuffix .log,$(FLAT_RUNS)))

# read_spef -path drops the coupling capacitors at a tile's port nodes, so the tiles are
# read from a copy in which those are grounded
CHECK_TILE_GROUNDED_SPEF := $(CHECKS)/flat_timing/pia_tile_grounded.spef

$(CHECK_TILE_GROUNDED_SPEF): $(CHECK_TILE_SPEF) checks/ground_port_coupling.py
	@mkdir -p $(@D)
	python3 checks/ground_port_coupling.py $< $@

$(CHECKS)/flat_timing/%.log: $(CHECK_TILE_GROUNDED_SPEF) FORCE
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_GROUNDED_SPEF) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
	$(CHECK_STA) checks/flat_timing.tcl 2>&1 | grep -v '^Warning' | tee $@
	$(call stage_done,$(CHECK_THREADS))

# placed databases, no parasitics and ideal clocks, for trials before routing
check-flat_timing-placed:
	@mkdir -p $(CHECKS)/placed
	DB=build/pia_tile/placed.odb NETLIST=$(CHECKS)/placed/pia_tile.v $(CHECK_OPENROAD) checks/write_netlist.tcl
	DB=build/pia_top/placed.odb NETLIST=$(CHECKS)/placed/pia_top.v $(CHECK_OPENROAD) checks/write_netlist.tcl
	for corner in SS FF; do \
	  MODE=func CORNER=$$corner PLACED_TRIAL=1 \
	  TILE_NETLIST=$(CHECKS)/placed/pia_tile.v TOP_NETLIST=$(CHECKS)/placed/pia_top.v \
	  $(CHECK_STA) checks/flat_timing.tcl 2>&1 | grep -v '^Warning' | tee $(CHECKS)/placed/func-$$corner.log \
	  || status=1; \
	done; exit $${status:-0}

check-scan_shift: check-scan_shift-tile check-scan_shift-top check-scan_shift-stand_in

check-scan_shift-tile:
	python3 checks/scan_shift.py --top pia_tile --netlist $(CHECK_TILE_NETLIST) \
		--chains $(CHECK_TILE_CHAINS) --out $(CHECKS)/scan_shift/pia_tile

# Each tile instance is simulated as one shift register per tile chain, because Icarus takes
# about three hours through eight tile netlists. The tile check shifts the tile's own flops.
check-scan_shift-top:
	python3 checks/scan_shift.py --top pia_top --netlist $(CHECK_TOP_NETLIST) \
		--chains $(CHECK_TOP_CHAINS) --out $(CHECKS)/scan_shift/pia_top \
		--stand-in pia_tile --stand-in-netlist $(CHECK_TILE_NETLIST) --stand-in-chains $(CHECK_TILE_CHAINS) \
		--extra sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeram_32x46.v

# the tile's stand-in against its netlist, sample for sample
check-scan_shift-stand_in:
	python3 checks/scan_shift.py --top pia_tile --netlist $(CHECK_TILE_NETLIST) \
		--chains $(CHECK_TILE_CHAINS) --out $(CHECKS)/scan_shift/pia_tile_stand_in --cross-check

.PHONY: FORCE
FORCE:
