# Bontebok-PIA

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom potential over a half-shell neighborhood in a density pass
and a force pass, at four pairs a cycle. Eight copies of one hardened tile (`pia_tile`,
four home atoms and one pair pipeline each) stand in a row under the top level
(`pia_top`), which holds the halo port to the node, the injector and collector of the
atom stream, the F′ evaluator and nine SRAMs. The target is ASAP7 at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C.

![pia_top routed](doc/images/pia_top_routed.png)

*The routed top after its ECO (`runs/017`): the eight tiles along the north edge, the
SRAM cluster and the halo port in the middle of the south strip, the feeders and the
collector beside it.*

![pia_tile routed](doc/images/pia_tile_routed.png)

*The routed tile (`runs/006`, built again unchanged in `runs/014` and `runs/017`): the mesh band along
the north edge, the link and scan pins on the west and east edges, and `core_clk` at the
middle of the south edge.*

## Targets and results

Each figure names the run that made it. `runs/017` built both levels from an empty build folder and signed both off (the record names its commits). `runs/014` is one `make signoff` from an empty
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
| top detailed route | clean | main route 0 after 11 passes in 24 min; ECO first route 1 left, second session's route 0 after 6 passes; sign-off `routing` passes | `runs/017` |
| top setup and hold | 0 ps slack | sign-off: +12.1 ps setup at SS, +5.6 ps hold at FF, every corner in both modes (36 items) | `runs/017` |
| top slew on extracted wires | at most 320 ps at SS | sign-off `electrical` passes, 13 of 13 items (8 pins up to 362.9 ps in `runs/014`) | `runs/015` |
| top register matching (`rtl`) | proved | PASS on the final stage, 5 of 23,430 points by random simulation | `runs/012` |
| top clock slew | at most 60 ps at TT | 31.8 ps at the worst clock pin | `runs/014` |
| top port register skew | within 44.4 ps of the mean | 29.5 ps (52.0 ps at TT in `runs/012`) | `runs/014` |
| skew across all tile and top registers | at most 100 ps | 63.4 ps at SS and 56.3 ps at FF (flow's report); tile flops 56.6 ps at SS and 42.9 ps at FF in flat timing | `runs/014` |
| top static IR drop | 1.7% share of the 2% per rail | 1.576% (11.03 mV) on VDD, 1.559% (10.9 mV) on VSS, at the east end column; each tile at its own run's 13.11 mW | `runs/017` |
| top power | | 177.7 mW on the workload, each tile counted at its own run's 13.11 mW (clock 9.3 mW) | `runs/017` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (working bars, `--record`) on the ECO stage of `runs/017`; `routing`, `drc` and `lvs` pass, which failed on the damaged database of `runs/015` | `runs/017` |
| flat timing across the array | met | PASS in func and shift at SS and FF: setup +12.1 ps (func SS), hold +6.1 ps (func FF), +9.0 ps (shift FF), the tiles' port coupling grounded | `runs/017` |
| top DRC, LVS | clean | sign-off `drc` (357 of 1,782 windows) and `lvs` pass on the ECO stage | `runs/017` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), a bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench with a tile-alone
bench, and the tile, which is routed, repaired by a scripted ECO and signed off with
SIGNOFF PASS (`runs/006`, run again at `runs/012`, from an empty build folder at `runs/014`
and `runs/017`, and at the release bars at `runs/015` and `runs/017`). The RTL is frozen at
commit `7ff908d`. CI runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels.

The latest run, `runs/017`, built both levels from an empty build folder (`make signoff`
started at commit `8a29040`; the top's ECO ran with the scripts of commit `baae193`). The
damaged ECO databases of `runs/015` and `runs/016` had one cause: since commit `9cfb764`
the top's ECO wrote its database after `extract_parasitics`, which rewrites the routed
wires (a routed tile database written after an extraction reads 1,503 to 34,309
router-checker markers a window, 0 to 19 without). Commit `baae193` writes it before, as
the final stage does. The second ECO session now also routes again the nets that the
first session's route left a violation on (commit `95aee34`), and its route ends at 0.
The top's whole sign-off on that database (commit `a3fc206`, 1 h 08 min) ended
**SIGNOFF PASS pia_top**, 29 checks: setup +12.1 ps (func SS), hold +5.6 ps (FF), static
drop 1.576%, 177.7 mW, routing, drc and lvs clean. Its figures are now the top's record in
`runs/signoff.csv`. With the tile's SIGNOFF PASS at the release bars in the same build and
every own check passing (flat timing: setup +12.1 ps, hold +6.1 ps func FF, +9.0 ps shift
FF), both levels are signed off on the build of `runs/017`. Release 1.0 is not declared:
that build was not one `make signoff` at one commit (below).

Open:

* The design is not signed off from one `make signoff` at one commit: the run of
  `runs/017` started at `8a29040`, its ECO scripts changed before the ECO ran, its second
  ECO session was rebuilt at `95aee34`, and the top's sign-off was run by hand
  (`make top-signoff`) at `a3fc206`. A whole `make signoff` from an empty build folder at
  one commit, and the release run with `--release` at both levels, are still to come.
* Wall time: on this machine the tile's flow to its views took 51 min, the top's flow to
  the end of its ECO 2 h 15 min from the start, the top's sign-off 1 h 08 min 33 s
  with nothing large beside it (`runs/017`). The top's sign-off needs about
  27 GB; a trial run beside it (21 GB) made the kernel stop it once.
* The ECO sessions read the port budgets from the register that the SDC picks before
  their SPEF is loaded, and sign-off after: the second session's report reads -0.9 ps of
  hold at `halo_in_data[125]` where sign-off reads +5.6 ps (`runs/017`).
* Sign-off's equivalence check of the tile left 9 of 14,614 compare points to random
  simulation, and its DRC deck ran on 36 of the tile's 96 windows (`runs/006`); the top's
  deck ran on 357 of 1,782 windows (`runs/017`).
* Three mutants survive the bench at the top, each listed with the reason no port can see
  it in `tb/README.rst`; the tile's last survivor is caught by the tile-alone bench, which
  a release does not count (29 of 30 caught by the array bench alone, `runs/015`).
* The hand-off views (`make handoff`) and their read-back have not been built from the
  database of `runs/017`; the last read-back is that of `runs/015`.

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
| `flow` | ORFS synthesis settings and the project's own Tcl stages; `flow/probe` holds two diagnostic scripts that are not part of the flow (`runs/017`) |
| `checks` | the project's own checks beside the sign-off command |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, floorplan, integration notes and design review |
| `runs` | table of runs and a record of each run that decided something |
