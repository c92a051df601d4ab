# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_top routed](doc/images/pia_top_routed.png)

*The routed top after its ECO (`runs/018`, the release run): the eight tiles along the north
edge, the SRAM cluster and the halo port in the middle of the south strip, the feeders and
the collector beside it.*

![pia_tile routed](doc/images/pia_tile_routed.png)

*The routed tile (`runs/018`): the mesh band along the north edge, the link and scan pins on
the west and east edges, and `core_clk` at the middle of the south edge.*

## Release 1.0

Release 1.0 is the design built from commit `2fbb1e8`. One `make signoff` from an empty
build folder, in a clean clone at that commit, ran for 3 h 29 min 21 s on 15 cores and
ended with **SIGNOFF PASS pia_tile** (28 checks) and **SIGNOFF PASS pia_top** (30 checks),
both at the release bars (`--release`), and every own check passing (`runs/018`). Later
commits change only the hand-off scripts and the documents: at commit `43d7cd2` every
stage of that build still matched its inputs ("stamps: 46 of 46 targets match"), and
`make handoff` built the hand-off views from it (`runs/019`).

## Release 1.0.1, in progress

Release 1.0.1 takes these changes to the design and its checks, all committed: the halo
port takes `READ` and `RPOS` one a cycle in any mix (`6a1cc4e`, the store as one register
per entry at `893425b`, its opcode bits reset at `09700e4`), the shift constraints clock
every register with the kit's Liberty (`508a19c`), the top's scan shift simulation runs in
Icarus with the tiles as stand-ins of their chains (`45b72a2`), the ECO sessions pick the
port budgets' reference register on their SPEF (`46a6df1`), each end column of the top's
grid has two more M5 pairs (`4281a0d`), the second ECO session mends endpoints under 5 ps
of setup or hold on the first session's extracted wires (`3c71b1c`, `036d801`), the force
SRAM pairs stand 75 um from the middle (`f9f9245`), the scripted clock nets keep three
spacings (`f9f9245`), the global route is resistance-aware (`56c6cf9`), the first ECO
session brings the end columns' clock to the mean arrival of the top's registers
(`092a14f`, `489afa0`), and the second ECO session splits a slew net of more than 12 loads
among buffers by place and stops on any pin left over the limit (`05892d1`, `9c35adf`). No
release run has been made. The state at commit `9c35adf` (`runs/020` to `runs/023`; stages
at several commits, checks run by hand):

* `pia_tile` (built in `runs/020`, unchanged since): **SIGNOFF PASS** at the release bars,
  28 checks, `record` 15 of 15 (`runs/021`); setup +8.5 ps (func SS), hold +7.7 ps (FF).
* `pia_top` (synthesis to the final stage in `runs/022`, ECO sessions in `runs/023`):
  sign-off with `--record` (working bars) passes 28 checks, among them `slack` (36 of 36;
  +7.3 ps setup at func SS, +5.5 ps hold at FF), `electrical` (worst slew 318.6 ps against
  320), `clocks` (port register skew 24.2 ps against 44.4), `ir` (1.44% on VSS against
  1.7%), `power` (181.9 mW), `lvs`, `drc` and `routing`, and ends in **SIGNOFF FAIL** on
  `levels` alone: the tile's sign-off report is older than `09700e4`, whose halo port RTL
  is an input of the tile's run, so the tile's sign-off must run again first. Its figures
  are in `runs/signoff.csv` (`5f4dbe5`). The flow reads +7.3 ps of setup and +5.5 ps of
  hold after the ECO, with no pin over the slew limit on its extraction. Flat timing passes in func and shift at SS and FF (func SS
  +7.3 ps setup, func FF +5.5 ps hold, 46,075 registers, none without a clock arrival, no
  unconstrained endpoint), and the scan shift simulation, `four_state`, `slvt_share` and
  `mesh_latency` pass (`runs/023`).
* `runs/021` and `runs/022` failed the top's sign-off on causes that the commits above
  mend: the tied opcode bits and the port register skew (`runs/021`), and a netlist name
  clash and a slew net left over the limit (`runs/022`).

Still to do for 1.0.1: one `make signoff` from an empty build folder at one commit (it
runs the tile's sign-off again), followed by `make handoff` and `make -k handoff-check`.
At this machine's present speed its stages add up to about 2 h for the tile's flow,
3 h 30 min for the top's and 2 h 30 min for the top's sign-off, one after another, against
3 h 29 min for all of `runs/018`. One such run was started at `5f4dbe5` at 04:03 UTC on
2026-12-25 in a clean clone; it has no result yet. Until a release run passes, release 1.0
below is the signed-off design, and its figures stand in the table.

## Targets and results

Each figure names the run that made it. `runs/018` is the release run above; every figure
it measured equals that of `runs/017` (a build from empty whose stages ran at three
commits), digit for digit. Rows marked with an earlier run were not measured again in
`runs/018`. Timing is at SS for setup and FF for hold, with 5% derates and the
specification's uncertainties, on extracted parasitics unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 28 checks, record within its limits | `runs/018` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks, record within its limits | `runs/018` |
| tile setup and hold | 0 ps slack | +8.6 ps setup (func SS), +7.8 ps hold (FF) | `runs/018` |
| top setup and hold | 0 ps slack | +12.1 ps setup (func SS), +5.6 ps hold (func and shift FF, `halo_in_data[125]`), 36 of 36 slack items in both modes at SS, TT and FF | `runs/018` |
| flat timing across the array | met | PASS in func and shift at SS and FF: setup +12.1 ps (func SS), hold +6.1 ps (func FF), +9.0 ps (shift FF), the tiles' port coupling grounded | `runs/018` |
| tile static IR drop | 0.3% share of the 2% per rail | 0.227% (1.59 mV) | `runs/018` |
| top static IR drop | 1.7% share of the 2% per rail | 1.576% (11.0 mV) on VDD, 1.559% (10.9 mV) on VSS, at the east mesh port's registers; each tile at its own run's 13.11 mW | `runs/018` |
| tile power | | 13.1 mW on the workload (clock 3.7 mW) | `runs/018` |
| top power | | 177.7 mW on the workload, each tile at its own run's 13.11 mW (clock 9.3 mW); SRAM share an estimate | `runs/018` |
| tile clock | | latency 225 ps, skew 37 ps at SS, clock pin slew 19.3 ps at TT | `runs/018` |
| top clock slew | at most 60 ps at TT | 31.8 ps at the worst of 6,248 clock pins | `runs/018` |
| top port register skew | within 44.4 ps of the mean | 29.1 ps (SS), 21.9 ps (TT), 29.7 ps (FF) | `runs/018` |
| skew across all tile registers | at most 100 ps | 57.5 ps at func SS and 43.6 ps at func FF in flat timing | `runs/018` |
| tile DRC, LVS, routing | clean | 0 router violations, sign-off `drc` (36 of 96 windows), `lvs` and `routing` pass | `runs/018` |
| top DRC, LVS, routing | clean | main route 0 after 11 passes; ECO routes 1, then 0 after 6 passes; sign-off `routing` (0 shorts, 0 opens of 48,959 nets), `drc` (357 of 1,782 windows) and `lvs` pass | `runs/018` |
| top slew on extracted wires | at most 320 ps at SS | worst 316.3 ps, `electrical` 13 of 13 items | `runs/018` |
| register matching (`rtl`) | proved | PASS at both levels; 9 of 14,614 (tile) and 5 of 23,430 (top) compare points by random simulation | `runs/018` |
| throughput | 4 pairs a cycle | 4,000 pairs per 1,000 cycles, density and force passes | `runs/018` (bench `test=workload`) |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run and by `mesh_latency` | `runs/018` |
| SLVT share | at most 28% of cells | 11.55% of the routed tile, 16.64% of the top | `runs/018` |
| tile size | 28,000 cells (estimate) | 40,452 cells at synthesis at `N_SEG` = 8 | `runs/018`, `doc/spec.rst` |
| top's own logic | 13,000 cells (estimate) | 36,105 standard cells at synthesis, register names kept | `runs/018`, `doc/spec.rst` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 59.1% placed, 64.1% after routing | `runs/006`, `runs/018` |
| top utilization | 52% | 52.2% after the ECO | `runs/018` |
| top outline | about 6:1 | 982.368 x 172.530 um, 5.69 | `doc/spec.rst`, Outlines |
| channels between tiles | at most 10 um | 6.048 um | `runs/007` |
| `make signoff` wall time | | 3 h 29 min 21 s from an empty build folder on this machine (the build is held to 7 h) | `runs/018` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels (frozen at commit `7ff908d`), the self-checking
testbench with a tile-alone bench, both levels routed, repaired by scripted ECOs and
signed off at the release bars from one `make signoff` at one commit (`runs/018`), the
project's own checks, and the hand-off views with their read-back (`runs/019`). CI runs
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
* In release 1.0 the ECO sessions read the port budgets from the register that the SDC
  picks before their SPEF is loaded, and sign-off after: the second session's report reads
  -0.9 ps of hold at `halo_in_data[125]` where sign-off reads +5.6 ps (`runs/017`,
  `runs/018`). Commit `46a6df1` reads the SPEF first; its effect is measured in `runs/020`.
* In release 1.0 the shift constraints held `scan_en` at 1, and OpenSTA then passes no
  edge through a tile clock gate, so the shift timing of the project's own scripts and of
  the hand-off's shift models left the 2,520 flops behind the gates of each tile untimed.
  Sign-off's own shift checks timed them. Commit `508a19c` mends the constraints.
* The top's scan shift simulation of release 1.0 ran in Verilator 5, which stops on a
  fresh top netlist with an internal error (`V3TSP.cpp:355`), so a `make signoff` from an
  empty build at `4410c5a` ended with status 2. It runs in Icarus from `45b72a2`.
* Sign-off's DRC deck ran on 36 of the tile's 96 windows and 357 of the top's 1,782; its
  equivalence checks compare with `scan_en` = 0 only, and leave the compare points above to
  random simulation.
* Three mutants survive the bench at the top, each listed with the reason no port can see
  it in `tb/README.rst`; the tile's last survivor is caught by the tile-alone bench, which
  a release does not count (29 of 30 caught by the array bench alone).
* The first detailed-route passes counted 13,142 (tile) and 9,198 (top) violations in
  `runs/018` and 9,249 and 5,715 in `runs/017` with the same inputs and threads; the route's
  end, the ECO routes and every signed-off figure were the same.
* The top's sign-off needs about 27 GB, and must not share the machine with another large
  session (`runs/017`).

## RTL freeze

The RTL of both levels was frozen at commit `7ff908d` for release 1.0. The top's RTL has
changed once since, at commit `6a1cc4e`, because the halo port took `READ` and `RPOS` at a
quarter of its rate (a failing test in `tb/pia_rate_tb.sv`). The change adds a seven-entry
answer store and 821 flops, and the top is built again from its RTL rather than patched
on its routed database. The tile's RTL is unchanged. Both levels pass every bench
run, with 99.8% line and 99.8% branch coverage at the top, and 99.2% and 99.1% at the tile
by the array bench alone, 100% of both with the tile-alone bench (the `limits` and
`tile_saturate` runs, `tb/README.rst`).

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
The release run of `runs/018` is `make signoff` in a clean clone with `build/` linked to an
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
| `flow` | ORFS synthesis settings and the project's own Tcl stages; `flow/probe` holds two diagnostic scripts that are not part of the flow (`runs/017`) |
| `checks` | the project's own checks beside the sign-off command |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, floorplan, integration notes and design review |
| `runs` | table of runs and a record of each run that decided something |
