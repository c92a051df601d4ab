# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_top after placement](doc/images/pia_top_placed.png)

*The top after detailed placement (run 003): eight tiles along the north edge and the
SRAM cluster in the middle of the south strip, coloured by placement density.*

## Targets and results

Figures are from commit `c92ea6e` and its runs, and name the run that made them. Timing before
the clock tree is at SS with 5% derates, 27 ps of setup uncertainty and ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.125 GHz at SS | tile +32.3 ps, top −5.7 ps setup WNS after placement | `runs/002`, `runs/003` |
| throughput | 4 pairs a cycle | 4,000 pairs per 1,000 cycles, density and force passes | bench `test=workload` |
| tile size | 28,000 cells | 40,452 cells at `N_SEG` = 8 | `runs/001` |
| top's own logic | 13,000 cells | 31,185 cells | `runs/003` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 58.8% | `runs/002` |
| top utilization | 52% | 51.9% | `runs/003` |
| top aspect | about 6:1 | 5.69 (982.4 x 172.5 um) | `runs/003` |
| channels between tiles | at most 10 um | 6.048 um | `runs/003` |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run | bench |
| tile sign-off, setup and hold | 0 ps slack | −24.1 ps setup at SS, −13.6 ps hold at FF (port paths) | `runs/004` |
| tile clock skew | within the 100 ps array budget | 37 ps, latency 227 ps at SS | `runs/004` |
| tile static IR drop | 0.3% share of 2% | 0.63% VDD, 0.41% VSS | `runs/004` |
| tile DRC, LVS, routing | clean | 0 violations, LVS passed | `runs/004` |
| SLVT share | at most 28% of cells | 12.3% of the routed tile, 15.0% of the placed top | `runs/004`, `checks/` |
| skew across all tile registers | at most 100 ps | 69 ps at SS after the top's global route, on an earlier placement | `runs/005` |
| top hold, IR drop, DRC, LVS | see `doc/spec.rst` | not yet measured (top not routed) | |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench, and both levels
placed on their floorplans. The sign-off command passes `lock`, `design`, `bench`,
`coverage` and `mutants` at both levels, and its early constraint runs pass on the placed
tile and the top's netlist.

Open, and not signed off:

* The tile is 40,452 cells against 28,000, and the top's own logic is 31,185 against
  13,000 (`signoff/pending`). The locked limits give twice the specification's cell
  counts, which is listed there too.
* The tile is routed, streamed to GDS with its views, and through a whole sign-off run
  (`runs/004`, figures in `runs/signoff.csv`): 24 checks pass, and it fails on port-path
  slack (−24 ps setup, −14 ps hold) and on IR drop (0.63% against 0.3%). A scripted ECO
  for the slack (`make tile-eco`) exists, but its first run did not finish.
* The top is placed, and its scan stitching, clock tree (an H-tree to the tile clock
  pins; skew over all registers 69 ps at SS after global route), repair and global route
  (no overflow, setup +4.5 ps, hold +5.9 ps at FF) ran once on an earlier placement
  (`runs/005`). Its detailed route, GDS and sign-off run have not been done, and flat
  timing has run only on the placed netlists.
* The project's own checks (`checks/`, `make -k own-checks`) cover the four-state reset
  simulation, the SLVT share, the mesh latency, flat timing and the scan shift.
* Three mutants survive the bench at the top and two at the tile, each listed with its
  reason in `tb/README.rst`. Both levels still pass the mutant bars (90% and 100% at the
  top, 93% and 95% at the tile).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, KLayout, Python 3 and GNU make, with the ASAP7 kit of
OpenROAD-flow-scripts.

## Build and test

The test command is `bash .ci/run`, which runs `make ci`: sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the tile's flow through
placement with its floorplan check, the top's synthesis, and sign-off's early
constraint runs on both levels. It takes about 15 minutes on 15 cores.

| command | result |
|---|---|
| `make tile` | `build/pia_tile/placed.odb`, its floorplan check and picture |
| `make top` | `build/pia_top/placed.odb`, its check, timing report and picture |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a link to a cache folder, made by hand and never committed, so every result
rebuilds from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/tile`, `rtl/top` | Verilog of both levels, one module per file |
| `sim` | simulation models of the three SRAM macros |
| `model` | bit-exact reference model |
| `tb`, `tests` | testbench, its case generator and generated cases |
| `constraints` | SDC of both levels in the `func` and `shift` modes |
| `flow` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, floorplan, integration notes and design review |
| `runs` | table of runs and a record of each run that decided something |
