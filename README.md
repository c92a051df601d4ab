# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_tile routed](doc/images/pia_tile_routed.png)

*The routed tile (run 006): the mesh band along the north edge, the link and scan pins on
the west and east edges, and `core_clk` at the middle of the south edge.*

## Targets and results

Each figure names the run that made it. The tile's figures of `runs/006` (commit
`0c13b9f`) came out the same when the tile was rebuilt at commit `3372053` (`runs/009`).
Timing is at SS for setup and FF for hold, with 5% derates and the specification's
uncertainties, on extracted parasitics unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks; 27 with the record check in `runs/009`) | `runs/006`, `runs/009` |
| tile setup and hold | 0 ps slack | +8.6 ps setup, +7.8 ps hold | `runs/006` |
| tile static IR drop | 0.3% share of the 2% per rail | 0.227% (1.59 mV) | `runs/006` |
| tile power | | 13.1 mW on the workload (clock 3.7 mW) | `runs/006` |
| tile clock | | latency 225 ps, skew 37 ps at SS | `runs/006` |
| tile DRC, LVS, routing | clean | 0 router and DRC violations, LVS passed | `runs/006` |
| throughput | 4 pairs a cycle | 4,000 pairs per 1,000 cycles, density and force passes | bench `test=workload` |
| tile size | 28,000 cells | 40,452 cells at `N_SEG` = 8 | `runs/006` |
| top's own logic | 13,000 cells | 31,185 cells | `runs/003` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 59.1% placed, 64.1% after routing | `runs/006` |
| top utilization | 52% | 51.9% placed | `runs/007`, `runs/009` |
| top outline | about 6:1 | 982.368 x 172.530 um, 5.69 | `doc/spec.rst`, Outlines |
| channels between tiles | at most 10 um | 6.048 um | `runs/007` |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run | bench |
| SLVT share | at most 28% of cells | 11.6% of the routed tile, 18.3% of the top after global route | `runs/006`, `runs/009` |
| top setup and hold | 0 ps slack | +3.6 ps setup, −1.9 ps hold in the final stage's own report, extracted | `runs/009` |
| skew across all tile registers | at most 100 ps | 56.0 ps at SS, 41.1 ps at FF, flat with parasitics | `runs/009` |
| flat timing across the array | met | hops between tiles pass both ways; setup +3.6 ps at SS, hold −1.9 ps at FF on one SRAM input (final stage, before the ECO) | `runs/009` |
| top IR drop, DRC, LVS | 1.7% share of the 2% per rail, clean | LVS: 2 supply shorts at the hop lanes' router violations; the DRC deck has not run on the top; IR had not reported when this commit was made | `runs/009` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench, and the tile, which
is routed, repaired by a scripted ECO and signed off with SIGNOFF PASS (`runs/006`).
The RTL is frozen at commit `7ff908d` (see below). CI runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` at both levels.

Open, and not signed off:

* The top was rebuilt from an empty build folder with the current tile's views at its
  tree stage (`runs/009`). Global route ended with no overflow at setup −11.3 ps and hold
  −1.9 ps, against −177 ps in `runs/007`: hold repair no longer put delay cells on tile 0's
  mesh inputs (8 hold cells in the west end column, 243 before), and the flow now holds
  the tile pins to the libraries' 320 ps slew limit (the reset to the tiles had reached
  1.4 ns). Three pins still exceeded it after global route (440 ps at tile 0's
  `rec_in_data[7]`), which the ECO's slew repair is for. The detailed route (64 passes on 10 threads)
  fell from 9,110 violations to 21, where the hop lanes meet the tiles' mesh bands. The
  final stage read setup +3.6 ps and hold −1.9 ps, extracted, and its GDS was written.
  The scripted ECO on the routed top (`flow/pia_top/eco.tcl`) made its edits (15 slew
  buffers, 26 delay cells) and was stopped in its detailed route to free the machine for
  the sign-off run, so the top's judged database is still the final stage's.
* The top's whole sign-off run on the final stage (both modes) passed lock, size, design,
  structure, equiv, bench, coverage, crossings, placement, gatesim, grid and power, and
  failed `rtl` (67 of 6,178 registers, a register-matching miss listed in
  `signoff/pending`). It was stopped before the DRC deck, which cut the top into 357
  windows (about four hours on two jobs), and the checks it had not reached ran on their
  own (`runs/009`). The DRC deck has not run on the top, so the top has no whole run with
  a verdict yet.
* Flat timing with parasitics on the rebuilt top's final stage (`runs/009`): every hop
  passes both ways and the tile flops' skew is 56.0 ps at SS, but hold misses by 1.9 ps
  at FF on an SRAM input, which the ECO covers. The scan shift through the top's six
  chains passed on the routed top's final netlist (Verilator, 23 minutes), and on the
  scan-stage netlist in Icarus and Verilator with identical samples.
* The whole flow takes about seven hours from an empty build folder on this machine
  (tile two hours, top detailed route three), longer than one working session.

* The tile's 40,452 cells and the top's 31,185 own cells miss the specification's
  estimates of 28,000 and 13,000 (`signoff/pending`). The tile's sign-off passes because
  the locked limits give twice the specification's cell counts (56,000 and 26,000), which
  is listed there too.
* Sign-off's equivalence check of the tile left 9 of 14,614 compare points to random
  simulation, and its DRC deck ran on 36 of the tile's 96 windows (`runs/006`).
* One mutant survives the bench at the tile and three at the top, each listed with its
  reason in `tb/README.rst`.

## RTL freeze

The RTL of both levels is frozen at commit `7ff908d`. It passes every bench run at both
levels, with 99.7% line and 98.8% branch coverage at the top and 99.2% and 99.1% at the
tile. Later RTL changes need a reason from a report, a review case or a failing test, and
are made as ECOs (`flow/pia_tile/eco.tcl` shows the form of the layout side).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the
ASAP7 kit of OpenROAD-flow-scripts.

## Build and test

The test command is `bash .ci/run`, which runs `make ci`: sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the tile's flow through
placement with its floorplan check, the top's synthesis, and sign-off's early constraint
runs on both levels, the top's on views of the placed tile. It took 14 minutes on 15
cores at commit `0c13b9f`.

| command | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, the tile's ECO, both sign-off runs and the project's own checks |
| `make tile-final`, `make tile-signoff` | the routed and repaired tile with its GDS and views, and its sign-off run |
| `make top-final`, `make top-signoff` | the routed top with its GDS, and its sign-off run |
| `make -k own-checks` | the project's own checks (`checks/README.rst`) |
| `make tile`, `make top` | placed databases, floorplan checks and pictures |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a link to a cache folder, made by hand and never committed, so every result
rebuilds from the committed files. `signoff/pia_top.bumps.toml` is written by
`flow/pia_top/bumps.tcl` from the top's power grid.

## Contents

| folder | contents |
|---|---|
| `rtl/tile`, `rtl/top` | Verilog of both levels, one module per file |
| `sim` | simulation models of the three SRAM macros |
| `model` | bit-exact reference model |
| `tb`, `tests` | testbench, its case generator and generated cases |
| `constraints` | SDC of both levels in the `func` and `shift` modes |
| `flow` | ORFS synthesis settings and the project's own Tcl stages |
| `checks` | the project's own checks beside the sign-off command |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, floorplan, integration notes and design review |
| `runs` | table of runs and a record of each run that decided something |
