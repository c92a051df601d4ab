# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_top routed](doc/images/pia_top_routed.png)

*The routed top after its ECO (`runs/024`, the release run of 1.0.1): the eight tiles along
the north edge, the SRAM cluster and the halo port in the middle of the south strip, the
feeders and the collector beside it.*

![pia_tile routed](doc/images/pia_tile_routed.png)

*The routed tile (`runs/024`): the mesh band along the north edge, the link and scan pins on
the west and east edges, and `core_clk` at the middle of the south edge.*

## Release 1.0.1

Release 1.0.1 is the design built from commit `5f4dbe5`. One `make signoff` from an empty
build folder, in a clean clone at that commit, ended with **SIGNOFF PASS pia_tile**
(28 checks) and **SIGNOFF PASS pia_top** (30 checks), both at the release bars
(`--release`), and every own check passing: flat timing over every register in func and
shift at SS and FF, and the scan shift simulation at both levels. `make handoff` and
`make -k handoff-check` then passed on that build (`runs/024`). A session stop split the
run in two parts; its stages on the critical path took 7 h 52 min 09 s on 15 cores. Later
commits change only documents, run records, the reasons in `signoff/pending` and a
diagnostic script in `flow/probe`, none of them an input of a stage.

Against release 1.0 it takes these changes:

* The halo port takes `READ` and `RPOS` one a cycle in any mix, with a seven-entry answer
  store (`6a1cc4e`, `893425b`, `09700e4`; test `tb/pia_rate_tb.sv`).
* The shift constraints clock every register with the kit's Liberty: they hold the flops'
  scan-select pins at 1 rather than `scan_en`, and flat timing fails on any register
  without a clock arrival (`508a19c`).
* The top's scan shift simulation runs in Icarus with the tiles as stand-ins of their
  chains (`45b72a2`).
* The ECO sessions pick the port budgets' reference register on their SPEF, as sign-off
  does (`46a6df1`).
* The top's layout: two more M5 pairs in each end column of the grid (`4281a0d`), the force
  SRAM pairs 75 um from the middle and the scripted clock nets spaced (`f9f9245`), a
  resistance-aware global route (`56c6cf9`), the end columns' clock brought to the mean
  arrival of the top's registers (`092a14f`, `489afa0`), and a second ECO session that
  mends endpoints under 5 ps on the first session's extracted wires and splits a slew net
  of more than 12 loads among buffers by place (`3c71b1c`, `036d801`, `05892d1`, `9c35adf`).

## Release 1.0

Release 1.0 is the design built from commit `2fbb1e8` (`runs/018`, SIGNOFF PASS at both
levels at the release bars, hand-off views in `runs/019`). Its halo port takes `READ` and
`RPOS` at a quarter of the port's rate, and its shift constraints leave the flops behind the
tiles' clock gates untimed in the project's own scripts and the hand-off's shift models.

## Targets and results

Each figure names the run that made it. `runs/024` is the release run of 1.0.1. Rows marked
with an earlier run were not measured again there. Timing is at SS for setup and FF for
hold, with 5% derates and the specification's uncertainties, on extracted parasitics
unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 28 checks, record 15 of 15 | `runs/024` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, record 15 of 15 | `runs/024` |
| tile setup and hold | 0 ps slack | +8.5 ps setup (func SS, `scan_in[1]`), +7.7 ps hold (func and shift FF, `scan_in[2]`) | `runs/024` |
| top setup and hold | 0 ps slack | +7.3 ps setup (func SS, inside the collector), +5.5 ps hold (func and shift FF, collector to an SRAM's write data), 36 of 36 slack items in both modes at SS, TT and FF | `runs/024` |
| flat timing across the array | met | PASS in func and shift at SS and FF over 46,075 registers, none without a clock arrival and no unconstrained endpoint: setup +7.3 ps (func SS), hold +5.5 ps (func and shift FF), the tiles' port coupling grounded | `runs/024` |
| shift timing of the scan hops | met | 39,008 hops inside tiles (hold +7.5 ps at FF), 28 tile to tile, 4 top to tile 0, 4 tile 7 to top, 7,022 inside the top (hold +9.0 ps), all in flat timing | `runs/024` |
| tile static IR drop | 0.3% share of the 2% per rail | 0.227% (1.59 mV) on VDD, 0.222% on VSS | `runs/024` |
| top static IR drop | 1.7% share of the 2% per rail | 1.226% (8.58 mV) on VDD, 1.438% (10.1 mV) on VSS, at the strip's clock buffers under the SRAM cluster; each tile at its own run's 13.38 mW | `runs/024` |
| tile power | | 13.4 mW on the workload (clock 3.7 mW) | `runs/024` |
| top power | | 181.9 mW on the workload, each tile at its own run's 13.38 mW (clock 10.2 mW); SRAM share an estimate | `runs/024` |
| tile clock | | latency 225 ps, skew 37 ps at SS, clock pin slew 19.3 ps at TT | `runs/024` |
| top clock slew | at most 60 ps at TT | 22.6 ps at the worst of 7,026 clock pins | `runs/024` |
| top port register skew | within 44.4 ps of the mean | 24.2 ps (SS), 17.9 ps (TT), 13.9 ps (FF) | `runs/024` |
| skew across all tile registers | at most 100 ps | 39.1 ps at func SS and 28.2 ps at func FF in flat timing | `runs/024` |
| tile DRC, LVS, routing | clean | 0 router violations, sign-off `drc` (36 of 96 windows), `lvs` and `routing` pass | `runs/024` |
| top DRC, LVS, routing | clean | main route 0 after 7 passes; first ECO route 43 at its cap, second ECO route 0; sign-off `routing` (0 shorts, 0 opens of 52,324 nets), `drc` (357 of 1,782 windows) and `lvs` pass | `runs/024` |
| top slew on extracted wires | at most 320 ps at SS | worst 318.6 ps, `electrical` 13 of 13 items | `runs/024` |
| register matching (`rtl`) | proved | PASS at both levels; 9 of 14,614 (tile) and 2 of 25,857 (top) compare points by random simulation | `runs/024` |
| throughput | 4 pairs a cycle | 4,000 pairs per 1,000 cycles, density and force passes | `runs/024` (bench `test=workload`) |
| halo port rate | one flit a cycle each way | 200 `READ`s in 200 cycles, 200 `RPOS` in 200, 64 alternating in 64, answers taken in the cycle they appear | `tb/pia_rate_tb.sv`, run by sign-off's `bench` at the top (`runs/024`) |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run and by `mesh_latency` | `runs/024` |
| SLVT share | at most 28% of cells | 11.54% of the routed tile, 16.88% of the top | `runs/024` |
| tile size | 28,000 cells (estimate) | 40,452 cells at synthesis at `N_SEG` = 8 | `runs/024`, `doc/spec.rst` |
| top's own logic | 13,000 cells (estimate) | 39,631 standard cells at synthesis, register names kept | `runs/024`, `doc/spec.rst` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 59.1% placed, 64.1% after routing | `runs/006`, `runs/024` |
| top utilization | 52% | 52.5% after the ECO | `runs/024` |
| top outline | about 6:1 | 982.368 x 172.530 um, 5.69 | `doc/spec.rst`, Outlines |
| channels between tiles | at most 10 um | 6.048 um | `runs/007` |
| `make signoff` wall time | | 7 h 52 min 09 s of stages on the critical path from an empty build folder on this machine, in two parts across a session stop (release 1.0: 3 h 29 min 21 s) | `runs/024` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench with a tile-alone
bench and the halo port rate bench, both levels routed, repaired by scripted ECOs and
signed off at the release bars from one `make signoff` at one commit (`runs/024`), the
project's own checks, and the hand-off views with their read-back (`runs/024`). CI runs
the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` at both levels.

Open, and listed here rather than mended:

* `signoff/pending` keeps three rows, none of them a failing check: `tile_cells` and
  `top_cells` (each level's cell count is over the specification's estimate; where the
  excess lies is in `doc/spec.rst`, Planned size), and `lock_macro_mw` (the locked limits
  add the specification's SRAM powers to their Liberty power, where the specification
  gives them as the SRAMs' whole power, so the top's power and drop are judged with the
  larger figures).
* The SRAMs have typical-only timing views and no layout in the kit: paths that touch them
  carry twice the derate, their power and the top's static drop are estimates, and the
  GDS holds them as empty cells.
* The top's margins are thin: 7.3 ps of setup, 5.5 ps of hold, and 1.4 ps of slew at
  `_11308_/A` (318.6 ps against 320) on sign-off's extraction (`runs/024`).
* Sign-off's DRC deck ran on 36 of the tile's 96 windows and 357 of the top's 1,782; its
  equivalence checks compare with `scan_en` = 0 only, and leave the compare points above to
  random simulation.
* Three mutants survive the bench at the top, each listed with the reason no port can see
  it in `tb/README.rst`; the tile's last survivor is caught by the tile-alone bench, which
  a release does not count (29 of 30 caught by the array bench alone).
* The first ECO session's route ends at its pass cap with 43 violations, which the second
  session's route clears (`runs/024`).
* The router's first-pass violation count is not a stable figure between runs with the
  same inputs and threads (13,142 and 9,249 at the tile in `runs/018` and `runs/017`); the
  route's end and every signed-off figure were the same.
* The top's sign-off needs about 27 GB, and must not share the machine with another large
  session (`runs/017`).

## RTL freeze

The RTL of release 1.0.1 is that of commit `09700e4`, and it is frozen there. Against
release 1.0 (frozen at `7ff908d`) only the top's halo port changed: `6a1cc4e` takes `READ`
and `RPOS` one a cycle (a test in `tb/pia_rate_tb.sv` that fails on the 1.0 RTL), with a
seven-entry answer store, which `893425b` writes as one register per entry and `09700e4`
resets in full. The top was built again from its RTL rather than patched on its routed
database. The tile's RTL is unchanged. Both levels pass every bench run, with 99.8% line
and 99.8% branch coverage at the top, and 99.2% and 99.1% at the tile by the array bench
alone, 100% of both with the tile-alone bench (the `limits` and `tile_saturate` runs,
`tb/README.rst`).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the
ASAP7 kit of OpenROAD-flow-scripts.

## Build and test

The test command is `bash .ci/run`, which runs `make ci`: sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the tile's flow through
placement with its floorplan check, the top's synthesis, and sign-off's early constraint
runs on both levels, the top's on views of the placed tile. It took 16 min 18 s on 15
cores with an empty `HOME` at commit `777cf12`, beside the top's sign-off run ("ci: 5
passed, 0 failed"), and 10 min 11 s with nothing beside it at `1f308c3`.
The release run (`runs/024`) is `make signoff` in a clean clone with `build/` linked to an
empty folder, then `make handoff` and `make -k handoff-check`.

| command | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, the tile's ECO, both sign-off runs at the release bars (`SIGNOFF_BARS=` for the working bars) and the project's own checks, with independent parts side by side |
| `make tile-final`, `make tile-signoff` | the routed and repaired tile with its GDS and views, and its sign-off run |
| `make top-final`, `make top-signoff` | the routed top with its GDS, and its sign-off run |
| `make -k own-checks` | the project's own checks (`checks/README.rst`) |
| `make handoff`, `make -k handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty late and early at each corner for `func` and for scan shift, netlists, SPEF, SDC for each mode and corner, pin order, scan chains) and their read-back against the databases and flat timing |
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
| `flow` | ORFS synthesis settings and the project's own Tcl stages; `flow/probe` holds three diagnostic scripts that are not part of the flow (`runs/017`, `runs/024`) |
| `checks` | the project's own checks beside the sign-off command |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, floorplan, integration notes and design review |
| `runs` | table of runs and a record of each run that decided something |
