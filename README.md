# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_top routed](doc/images/pia_top_routed.png)

*The routed top after its ECO (`runs/014`): the eight tiles along the north edge, the
SRAM cluster and the halo port in the middle of the south strip, the feeders and the
collector beside it.*

![pia_tile routed](doc/images/pia_tile_routed.png)

*The routed tile (`runs/006`, built again unchanged in `runs/014`): the mesh band along
the north edge, the link and scan pins on the west and east edges, and `core_clk` at the
middle of the south edge.*

## Targets and results

Each figure names the run that made it. `runs/014` is one `make signoff` from an empty
build folder at commit `2301c52`. `runs/015` reran the top's ECO stage with the
routed-slew round on that build (commit `51c6edd`), then both sign-offs and the own checks;
every stage it reused came from `runs/014` with the same inputs. The tile's figures of
`runs/006` (commit `0c13b9f`) came out the same, digit for digit, in `runs/009`, `runs/014`
and `runs/015`. Rows marked `runs/010` or `runs/012` are from earlier builds of the top and
have not yet been measured again. Timing is at SS for setup and FF for hold, with 5% derates
and the specification's uncertainties, on extracted parasitics unless the row says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars (`--release`), 28 checks, record within its limits | `runs/006`, `runs/015` |
| tile setup and hold | 0 ps slack | +8.6 ps setup, +7.8 ps hold | `runs/006`, `runs/014` |
| tile static IR drop | 0.3% share of the 2% per rail | 0.227% (1.59 mV) | `runs/006` |
| tile power | | 13.1 mW on the workload (clock 3.7 mW) | `runs/006` |
| tile clock | | latency 225 ps, skew 37 ps at SS | `runs/006` |
| tile DRC, LVS, routing | clean | 0 router and DRC violations, LVS passed | `runs/006` |
| throughput | 4 pairs a cycle | 4,000 pairs per 1,000 cycles, density and force passes | bench `test=workload` |
| tile size | 28,000 cells (estimate) | 40,452 cells at `N_SEG` = 8 | `runs/006`, `doc/spec.rst` |
| top's own logic | 13,000 cells (estimate) | 36,105 standard cells at synthesis, register names kept | `runs/012`, `doc/spec.rst` |
| table segments | 16 planned, 8 to 24 | 8 | `runs/001` |
| tile utilization | 58% | 59.1% placed, 64.1% after routing | `runs/006` |
| top utilization | 52% | 51.4% at the floorplan, 52% after the ECO (87,523 um² of standard cells) | `runs/012`, `runs/014` |
| top outline | about 6:1 | 982.368 x 172.530 um, 5.69 | `doc/spec.rst`, Outlines |
| channels between tiles | at most 10 um | 6.048 um | `runs/007` |
| mesh latency | at most 10 cycles | 9 cycles, checked in every bench run | bench |
| SLVT share | at most 28% of cells | 11.6% of the routed tile, 16.4% of the top after its ECO | `runs/006`, `runs/014` |
| top detailed route | clean | 0 violations after 11 passes in 58 min (64 passes and 3 h 05 min in `runs/009`); ECO route 0 after 4 passes, the routed-slew round's route 0 after 2 | `runs/014`, `runs/015` |
| top setup and hold | 0 ps slack | sign-off: +12.1 ps setup at SS, +5.9 ps hold at FF, every corner in both modes (36 items) | `runs/014` |
| top slew on extracted wires | at most 320 ps at SS | sign-off `electrical` passes, 13 of 13 items (8 pins up to 362.9 ps in `runs/014`) | `runs/015` |
| top register matching (`rtl`) | proved | PASS on the final stage, 5 of 23,430 points by random simulation | `runs/012` |
| top clock slew | at most 60 ps at TT | 31.8 ps at the worst clock pin | `runs/014` |
| top port register skew | within 44.4 ps of the mean | 29.5 ps (52.0 ps at TT in `runs/012`) | `runs/014` |
| skew across all tile and top registers | at most 100 ps | 63.4 ps at SS and 56.3 ps at FF (flow's report); tile flops 56.6 ps at SS and 42.9 ps at FF in flat timing | `runs/014` |
| top static IR drop | 1.7% share of the 2% per rail | 1.575% (11.02 mV) on VDD, 1.558% (10.90 mV) on VSS, at the east end column's top corner; each tile at its own run's 13.11 mW | `runs/014` |
| top power | | 177.6 mW on the workload, each tile counted at its own run's 13.11 mW (SRAMs and tiles 154.3 mW, clock 9.3 mW) | `runs/014` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on the database of `runs/015`, 26 checks pass: `electrical` passes (the miss of `runs/014`); `routing` fails on 3,208 corner spacing violations left by the ECO's second route, `drc` on 4 rules (likely the same), `lvs` on 2 stub wire ends missing from the GDS (fixed by commit `e8eea3f`, lvs alone then passes) | `runs/015` |
| flat timing across the array | met | PASS in func and shift at SS and FF: setup +12.1 ps (func SS), hold +6.2 ps (func FF), +7.0 ps (shift FF), the tiles' port coupling grounded | `runs/015` |
| top DRC, LVS | clean | DRC deck and LVS pass on the ECO stage | `runs/014` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench with a tile-alone
bench, and the tile, which is routed, repaired by a scripted ECO and signed off with
SIGNOFF PASS (`runs/006`, run again at `runs/012`, from an empty build folder at `runs/014`, and at the release bars at `runs/015`). The RTL is frozen at commit `7ff908d`.
CI runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` at both
levels.

The design is not signed off, and release 1.0 is not declared. The latest run, `runs/016`
(`make signoff` from an empty build folder at commit `8d427ae`), signed the tile off again at
the release bars with the same figures, and stopped after 4 h 57 min in the top's ECO: the
database that the ECO's first detailed route saves is damaged (thousands of router-checker
markers in each window checked, against 0 to 5 on the final stage), and the second
session's route on it crashed. Splitting the ECO into two sessions did not cure the damage
of `runs/015`; the cause is open. The Makefile now builds the tile's timing model beside the
top's flow (not yet run). Each figure names its run;
the latest, `runs/015`, rebuilt the top's ECO stage at commit `51c6edd` and signed off on
the GDS of commit `d69349a`. Open:

* The top's sign-off on the database of `runs/015` (commit `51c6edd`, GDS of `d69349a`)
  ended SIGNOFF FAIL on `routing`, `lvs` and `drc` (26 checks pass); `electrical`, which failed in `runs/014`, passes,
  with setup, hold, clocks, power, IR, macros and grid passing as before.
  * `lvs`: 2 stub wire ends that the first form of the GDS filter dropped were missing
    from the GDS. Commit `e8eea3f` keeps them, and a GDS streamed with it passed `lvs` in
    a run of that check alone; a whole run on it is still to come (`pia_top:lvs`).
  * `drc`: 35,396 V1 enclosure, 2,130 M3 and 212 M2 corner spacing and 26 V1 spacing
    markers, most at the west end column's top corner, where `runs/014` had none. The
    cause is not yet found; the filtered and unfiltered GDS have the same shapes on
    every layer compared, so the GDS filter does not cause them (`pia_top:drc`).
  * `routing`: the router's checker finds 3,208 corner spacing violations on M2 to M5 in
    the database, which `runs/014` did not have; the ECO's second route, after the
    routed-slew round, reported none (`pia_top:routing`).
* Hold at the input `mesh_eb_in_data[25]` into tile 0 misses by 2.6 ps at FF with the
  tile's hand-off Liberty and the handed-off budget. Sign-off does not see it, because the
  flow's tile views leave the derates out of their input hold checks; the flow and the
  top's ECO must take the hand-off model (`top_port_hold`).
* The tile's hand-off Liberty now agrees with flat timing within 2.9 ps on every hop and
  port path in the functional mode (was up to 48 ps); in the shift mode it is up to
  12.6 ps pessimistic on scan holds (`runs/015`).
* `make signoff` applies the release bars (`--release`) at both levels; the tile passes
  them. The run that writes the top's first record applies the working bars, so the
  top's release run follows its first passing run.
* `make signoff` from an empty build folder took 6 h 24 min 36 s (`runs/014`). The
  routed-slew round adds about 55 minutes to the top's ECO stage (1 h 49 min in
  `runs/015`), which takes a whole build to about 7 h 20 min, over the 7 hours; the
  round's route (two passes over the whole top, about 21 minutes each) and the top's
  sign-off (2 h 10 min) hold it.
* Sign-off's equivalence check of the tile left 9 of 14,614 compare points to random
  simulation, and its DRC deck ran on 36 of the tile's 96 windows (`runs/006`).
* Three mutants survive the bench at the top, each listed with the reason no port can see
  it in `tb/README.rst`; the tile's last survivor is caught by the tile-alone bench, which
  a release does not count (29 of 30 caught by the array bench alone, `runs/015`).

## RTL freeze

The RTL of both levels is frozen at commit `7ff908d`. It passes every bench run at both
levels, with 99.8% line and 99.8% branch coverage at the top, and 99.2% and 99.1% at the
tile by the array bench alone, 100% of both with the tile-alone bench (the `limits` and
`tile_saturate` runs, `tb/README.rst`). Later RTL changes need a reason from a report, a review case or a failing test, and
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
runs on both levels, the top's on views of the placed tile. It took 13 min 4 s on 15
cores, beside a sign-off run, with an empty `HOME` at commit `6d58dd3` (`runs/015`).

| command | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, the tile's ECO, both sign-off runs at the release bars (`SIGNOFF_BARS=` for the working bars) and the project's own checks, with independent parts side by side |
| `make tile-final`, `make tile-signoff` | the routed and repaired tile with its GDS and views, and its sign-off run |
| `make top-final`, `make top-signoff` | the routed top with its GDS, and its sign-off run |
| `make -k own-checks` | the project's own checks (`checks/README.rst`) |
| `make handoff`, `make -k handoff-check` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty late and early at each corner, netlists, SPEF, SDC for each mode and corner, pin order, scan chains) and their read-back against the databases and flat timing |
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
