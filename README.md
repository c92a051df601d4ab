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
The top's figures of `runs/010` come from the flow at commit `0d6d81a`. Commit `f22ea4f`
moves the ECO's delay cells onto the macro pins they drive; its run (`runs/011`) has only
the electrical, clocks and slack checks: every slew and load limit met, setup +12.4 ps and
hold +0.18 ps.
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
| top's own logic | 13,000 cells | 35,516 cells at synthesis (sign-off size check) | `runs/010` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 59.1% placed, 64.1% after routing | `runs/006` |
| top utilization | 52% | 51.9% placed | `runs/007`, `runs/009` |
| top outline | about 6:1 | 982.368 x 172.530 um, 5.69 | `doc/spec.rst`, Outlines |
| channels between tiles | at most 10 um | 6.048 um | `runs/007` |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run | bench |
| SLVT share | at most 28% of cells | 11.6% of the routed tile, 18.3% of the top after its ECO | `runs/006`, `runs/010` |
| top setup and hold | 0 ps slack | +11.4 ps setup, +5.2 ps hold after the ECO, sign-off at every corner in both modes | `runs/010` |
| top power | | 177.1 mW on the workload, each tile counted at its own run's 13.11 mW | `runs/010` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; electrical, clocks, macros, ir and record fail, rtl open | `runs/010` |
| skew across all tile registers | at most 100 ps | 52.3 ps at SS, 39.4 ps at FF, flat with parasitics | `runs/010` |
| flat timing across the array | met | PASS in func and shift at SS and FF: setup +11.4 ps at SS, hold +5.2 ps at FF; every hop between tiles passes both ways (worst hold +66.5 ps) | `runs/010` |
| top IR drop, DRC, LVS | 1.7% share of the 2% per rail, clean | IR 5.16% (VDD) and 3.97% (VSS) at the F′ table SRAM, failing; DRC deck passed on 357 of 1,782 windows, LVS passed, router and checker 0 violations | `runs/010` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench, and the tile, which
is routed, repaired by a scripted ECO and signed off with SIGNOFF PASS (`runs/006`).
The RTL is frozen at commit `7ff908d` (see below). CI runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` at both levels.

Open, and not signed off:

* The top is routed and repaired by its scripted ECO (`runs/010`, on the build of
  `runs/009`). The main route had left 21 violations and two supply shorts where the hop
  lanes meet the tiles' mesh bands, caused by the grid's M6 stubs and M7 straps in the
  channels between tiles; the ECO stage now cuts that power back under the band
  (`flow/pia_top/channel_power.tcl`), routes those nets again, and takes the clock roots'
  non-default rule off before its route, which had otherwise drawn the roots anew with 96
  violations. Its route ended with no violation, at setup +11.4 ps (SS) and hold +5.2 ps
  (FF), extracted. Flat timing passes in func and shift at SS and FF, and the scan shift
  through all six chains passes on the ECO's netlist.
* The top's whole sign-off run on the ECO stage, both modes (`runs/010`): lock, size,
  design, bench, structure, equiv, coverage, gatesim, placement, mutants, crossings, grid,
  parasitics, slack (setup and hold at every corner), corners, drc (357 of 1,782 windows),
  exceptions, constrained, sdc and power pass; lvs passes on its items. It fails
  `electrical` (ten slew and load misses, all ECO delay cells placed tens of um from the
  SRAM pins they drive), `clocks` (8 of 6,181 clock pins at 79 ps against 60 ps at TT, one
  leaf buffer in the force SRAM cluster) and `macros` (the top's tile master is the placed
  tile's abstract with the routed tile's obstructions added), `ir` (5.16% static drop at
  the F′ table SRAM against 1.7%) and `record` (no recorded figures for the top yet), and
  `rtl` stays open as a register-matching miss: SIGNOFF FAIL. The ECO now moves delay
  cells onto the macro pins they drive, which cleared `electrical` (`runs/011`, a run of
  electrical, clocks and slack only); the other misses stand in `signoff/pending`, and the clock leaf, the F′ SRAM's drop, the tile
  abstract and a whole run of the new ECO stage are next.
* The whole flow takes about seven hours from an empty build folder on this machine
  (tile two hours, top detailed route three), longer than one working session.

* The tile's 40,452 cells and the top's 35,516 own cells miss the specification's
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
| `make signoff` | both levels from the RTL to GDS, the tile's ECO, both sign-off runs and the project's own checks, with independent parts side by side |
| `make tile-final`, `make tile-signoff` | the routed and repaired tile with its GDS and views, and its sign-off run |
| `make top-final`, `make top-signoff` | the routed top with its GDS, and its sign-off run |
| `make -k own-checks` | the project's own checks (`checks/README.rst`) |
| `make tile`, `make top` | placed databases, floorplan checks and pictures |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a link to a cache folder, made by hand and never committed, so every result
rebuilds from the committed files. `signoff/pia_top.bumps.toml` is written by
`flow/pia_top/bumps.tcl` from the top's power grid.

### Stage stamps and wall times

Make judges the flow's stages by content, so a new checkout over a kept build folder
rebuilds nothing that is unchanged. When a stage's recipe succeeds, `flow/common/stamps.py`
writes the SHA-256 of its prerequisites and of the files it writes to a stamp in
`build/stamps/`, and appends the target, start, end, seconds and threads to
`build/stage_times.tsv`. Failed stages are not listed there.

At the start of each top-level make, every stamped target whose prerequisites and own
files still match their stamp is dated just after its newest prerequisite, in dependency
order. A target whose stamp is unreadable or no longer matches is given a date of zero, so
it is rebuilt with every stage after it. A target without a stamp, and a prerequisite added
to a rule after the stamp was written, are judged by their dates as before. A file that
cannot be hashed stops make. Hashes are cached under each file's inode, size, mtime and
ctime, since every write changes the ctime.

`make signoff` runs the top's synthesis beside the tile's flow, the tile's sign-off beside
the top's flow, and the project's own checks beside the top's sign-off, with the thread
counts set in the `Makefile`. A part that fails stops only the parts that need it.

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
