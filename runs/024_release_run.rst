====================================================================
024: release run of 1.0.1, one ``make signoff`` from an empty folder
====================================================================

``make signoff`` in a clean clone of the repository at commit ``5f4dbe5``, with ``build/`` a
link to a new, empty cache folder, on this machine (15 cores, 47 GB). Both sign-off runs
used the release bars (``--release``, the Makefile's default). Nothing in the checkout
changed while it ran: ``git status`` was clean at the end, ``signoff/pia_top.bumps.toml``
(written by the flow) included. Figures are read from the stage logs and reports,
``build/stage_times.tsv``, the sign-off reports and the own checks' logs of that build
folder.

The run was made in two parts. The first started 2026-12-25 04:03:32 UTC and was ended at
about 06:33 by a stop of the machine's session, during the top's global route. Its build
folder was kept. The same ``make signoff`` was started again in the same clone at 06:58:10
and ended at 12:33:10 with exit status 0. At the start of the second part the stage stamps
matched every finished stage, so make went on from the top's global route; the tile's
sign-off, which is not stamped, ran again.

.. code-block:: text

   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the first part the tile's sign-off found no locked limits beside the clone and gave
``lock`` as not applicable (SIGNOFF PASS, 27 checks). They were placed there before the
second part, whose tile sign-off compared them (``lock`` 3 of 3) and is the one above.

Every own check passed: ``four_state``, ``slvt_share`` (both levels), ``mesh_latency``,
``flat_timing`` (func and shift at SS and FF) and ``scan_shift`` (the tile, the top with
the tiles' stand-ins, and the stand-in against the tile).

The build repeats those of ``runs/020`` (tile), ``runs/022`` (the top to its final stage)
and ``runs/023`` (the top's ECO sessions), kept in another build folder on this machine.
Compared file by file: the synthesis reports, the stage reports of the tile's final and ECO
stages and of the top's final stage, both ECO sessions and the clock report are identical,
the ECO sessions' logs differ only in times, paths and tool messages, the route's
violation counts are the same pass by pass, the tile's LEF has the same MD5, and the
routed pictures are the same byte for byte (``doc/images/pia_top_routed.png`` and
``doc/images/pia_tile_routed.png``). The tile's sign-off figures equal those of its run in
``runs/021`` but for the RTL simulation's run time (2.48 s against 2.84 s). The figures above that differ
from ``runs/023`` are those of the checks that ``runs/023`` could not pass: ``levels``
(the tile's report is now fresh) and ``record``.

Wall time by stage
==================

Times from ``build/stage_times.tsv``; the sign-off runs and the own checks are not stamped
and are read from their reports and the make log.

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - start to end (UTC)
     - wall time
   * - 1: tile and top synthesis, side by side
     - 8, 10
     - 04:03:32 to 04:04:25
     - 0 min 53 s
   * - 1: tile floorplan to global route
     - 8
     - 04:04:23 to 04:16:38
     - 12 min 15 s
   * - 1: tile detailed route: 13,142, 1,995, 1,506, 51, 8, 8, 0 violations
     - 8
     - 04:16:39 to 05:03:35
     - 46 min 56 s
   * - 1: tile final stage, ECO (route 236, 68, 61, 1, 1, 0), GDS, views, picture
     - 8
     - 05:03:35 to 05:43:50
     - 40 min 15 s
   * - 1: tile timing model, three corners side by side
     - 2 each
     - 05:43:50 to 06:00:27
     - 16 min 37 s
   * - 1: tile sign-off (``lock`` not applicable), beside the top's flow
     - 5 jobs
     - 06:00:27 to about 06:31
     - about 31 min
   * - 1: top floorplan to placement and scan stitching
     - 10
     - 05:43:50 to 05:59:25
     - 15 min 35 s
   * - 1: top clock tree and repair
     - 10
     - 05:59:25 to 06:20:42
     - 21 min 17 s
   * - 1: top global route, ended by the stop
     - 10
     - 06:20:42 to about 06:33
     - about 12 min, lost
   * - 2: top global route
     - 10
     - 06:58:11 to 07:11:32
     - 13 min 21 s
   * - 2: tile sign-off again, beside the top's flow
     - 5 jobs
     - 06:58:10 to 07:28:27
     - 30 min 17 s
   * - 2: top detailed route: 10,640, 1,597, 1,078, 22, 1, 1, 0 violations
     - 10
     - 07:11:32 to 08:11:14
     - 59 min 42 s
   * - 2: top final stage (setup -3.0 ps SS, the flow's report)
     - 10
     - 08:11:15 to 08:14:48
     - 3 min 33 s
   * - 2: top ECO first session: route 1,466, 62, 1,511, 105, 84, 43, then 43 to the cap
     - 10
     - 08:14:50 to 09:21:24
     - 1 h 06 min 34 s
   * - 2: top ECO second session: route 636, 47, 30, 0
     - 10
     - 09:21:24 to 10:05:40
     - 44 min 16 s
   * - 2: top GDS, picture, bump file
     - 1
     - 10:05:42 to 10:07:44
     - 2 min 02 s
   * - 2: top sign-off
     - 12 jobs
     - 10:07:44 to 12:33:10
     - 2 h 25 min 26 s
   * - 2: own checks, beside the top's sign-off
     - 3
     - 10:07:44 to 11:37:12
     - 1 h 29 min 28 s

The critical path runs through the tile's flow (1 h 40 min 18 s), the top's flow
(36 min 52 s in the first part and 3 h 09 min 34 s in the second, the lost global route
aside) and the top's sign-off (2 h 25 min 26 s): 7 h 52 min 09 s in all, the stop's gap and the lost
12 minutes not counted, against 3 h 29 min 21 s for release 1.0 (``runs/018``). The
machine ran the stages more slowly than in ``runs/018`` with the same thread counts (tile
detailed route 46 min 56 s against 26 min 37 s, for the same first-pass count of 13,142);
the top has 3,400 more cells than in release 1.0.

The hand-off views were built from this build in the same clone, beside the run: the
tile's (``make -j 2 HANDOFF_THREADS=2`` on the tile's views, 07:49:24 to 08:14:48) beside
the top's detailed route, and the top's (10:16:17 to 10:20:33) beside the top's sign-off.
They read only the finished databases and wrote only under ``build/handoff``.

Tile
====

Sign-off at the release bars (5 jobs, second part):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  equiv        5 of 5 items passed, 212 s
   PASS  crossings    2 of 2 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  slack        30 of 30 items passed, 290 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 668 s
   PASS  bench        14 of 14 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 691 s
   PASS  constrained  19 of 19 items passed, 691 s
   PASS  clocks       10 of 10 items passed, 691 s
   PASS  sdc          20 of 20 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1357 s
   PASS  power        3 of 3 items passed, 1463 s
   PASS  gatesim      22 of 22 items passed, 1700 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1748 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures: setup +8.483 ps (func SS, ``scan_in[1]`` to ``link.in_data[12]``), hold +7.680 ps
(func and shift FF, ``scan_in[2]`` to ``table_bank[2].coefficients.segment[2].row[10]``),
shift setup +4,832.2 ps at SS (``home[4].atom.index[8]`` to ``scan_lockup_3/D``), shift hold
at FF the same +7.68 ps; 13.381 mW on the workload (clock 3.67 mW); static drop 0.2274% on
VDD and 0.2216% on VSS against 0.3%; clock latency 225.4 ps and skew 36.5 ps at SS, clock
pin slew 19.3 ps at TT over 4,880 clock pins, port registers within 22.3 ps of the mean;
worst slew 283.2 ps at SS; 44,600 placed cells, 64.1% utilization; 0 router violations, 0
opens of 44,502 signal nets; the DRC deck on 36 of 96 windows; ``rtl`` left 9 of 14,614
compare points to random simulation; 29 of 30 mutants caught. ``record``: 15 of 15 within
the tile's rows of ``runs/signoff.csv``.

Top
===

ECO first session (as in ``runs/023``): the end columns' clock brought from -57.1 and
-59.1 ps to -10.3 and -12.3 ps of the top registers' mean at SS (+6.8 and +5.2 ps at FF)
with two buffers each, 51 repair buffers moved off the macros, 106 delay cells for hold (39
moved onto the SRAM pins they drive), 190 cells new, resized or moved; its route ended its
passes at 43 violations. The second session put 3 delay cells, resized 3 drivers and put
21 buffers for slew, splitting ``u_config/net12614`` (75 loads) and ``net12899`` (69 loads)
among 8 buffers each, and routed to 0. Its report: setup +7.3 ps at SS, hold +5.5 ps at FF,
48,195 cells, 16.9% SLVT, "routed slew after the route: no pin over the limit".

Sign-off at the release bars (12 jobs):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  bench        14 of 14 items passed, 135 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 210 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 352 s
   PASS  crossings    2 of 2 items passed, 416 s
   PASS  rtl          7 of 7 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  placement    4 of 4 items passed, 1590 s
   PASS  grid         7 of 7 items passed, 2022 s
   PASS  lvs          7 of 7 items passed, 2590 s
   PASS  power        3 of 3 items passed, 4232 s
   PASS  drc          3 of 3 items passed, 5395 s
   PASS  electrical   13 of 13 items passed, 5955 s
   PASS  parasitics   3 of 3 items passed, 5959 s
   PASS  slack        36 of 36 items passed, 5960 s
   PASS  corners      11 of 11 items passed, 5960 s
   PASS  ir           2 of 2 items passed, 6539 s
   PASS  exceptions   3 of 3 items passed, 7586 s
   PASS  clocks       10 of 10 items passed, 7586 s
   PASS  constrained  19 of 19 items passed, 7586 s
   PASS  sdc          20 of 20 items passed, 7587 s
   PASS  macros       19 of 19 items passed, 8127 s
   PASS  routing      6 of 6 items passed, 8712 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``levels`` reads the tile's report of the same build (PASS, and fresh), and ``record``
compares with the top's rows of ``runs/signoff.csv`` (from ``runs/023``): 15 of 15 within,
each equal to the recorded value. Every figure of the report equals ``runs/023``'s but the
RTL simulation's run time (3.85 s against 3.05 s).

.. list-table:: Worst paths (sign-off, ``slack``)
   :header-rows: 1

   * - item
     - slack
     - path
   * - setup, func SS
     - +7.286 ps
     - ``u_collector/r1_valid`` to ``u_collector/queue[2][107]``
   * - output setup, func SS
     - +151.1 ps
     - ``g_bank[1].u_positions/read_data[34]`` to ``scan_out[4]``
   * - hold, func and shift SS
     - +27.7 ps
     - ``u_feeder_west/data_q[0][18]`` to ``u_injector/link_data[26]`` SI
   * - hold, func and shift FF
     - +5.492 ps
     - ``u_collector/write_data[3]`` to ``g_bank[2].u_forces/u_macro/wd_in[3]``
   * - output hold, FF
     - +41.6 ps
     - ``scan_end_1`` to ``scan_out[1]``
   * - setup, shift SS
     - +4,411.1 ps
     - ``scan_en`` to ``g_tile[0].u_tile/scan_en``
   * - setup, shift FF
     - +4,816.1 ps
     - ``g_tile[3].u_tile/scan_out[1]`` to ``g_tile[4].u_tile/scan_in[1]``

Other figures: static drop VDD 1.226% (8.58 mV) at ``clkbuf_6_35__f_clock_strip``
(527.634, 7.29) um and VSS 1.4379% (10.1 mV) at ``clkbuf_5_16_0_clock_strip`` (519.858,
13.5) um, against 1.7%, fed at 1,566 and 1,620 points; power 181.9 mW on the workload at
TT (clock 10.16 mW, SRAMs and tiles 156.5 mW, each tile at its own run's 13.38 mW); clock
latency 519.0 ps at SS, port registers within 24.2 ps (SS), 17.9 ps (TT) and 13.9 ps (FF)
of the mean arrival (limit 44.4 ps), clock pin slew 22.6 ps at TT over 7,026 pins; worst
slew 318.6 ps at SS at ``_11308_/A`` (limit 320); 48,178 placed cells, 52.5% utilization;
0 routing violations, 0 shorts and 0 opens of 52,324 signal nets; the DRC deck ran 258
rules on 357 of the 1,782 windows; ``rtl`` left 2 of 25,857 compare points to random
simulation; 27 of 30 mutants caught (three survivors listed in ``tb/README.rst``);
coverage 99.8% of lines and branches.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat_timing`` func SS
     - PASS: 46,075 registers, 0 without a clock arrival, 0 unconstrained endpoints; setup
       +7.3 ps, hold +23.1 ps; tile flops' clock arrival 461.8 to 500.9 ps, skew 39.1 ps
   * - ``flat_timing`` func FF
     - PASS: 0 without a clock arrival, 0 unconstrained; setup +170.6 ps, hold +5.5 ps;
       skew 28.2 ps
   * - ``flat_timing`` shift SS
     - PASS: 0 without a clock arrival, 0 unconstrained; setup +4,668.4 ps, hold
       +23.1 ps; skew 39.1 ps over all 39,008 tile flops
   * - ``flat_timing`` shift FF
     - PASS: 0 without a clock arrival, 0 unconstrained; setup +4,809.9 ps, hold +5.5 ps;
       skew 28.2 ps
   * - ``scan_shift`` tile
     - PASS: four chains of 1,219 flops, 200 bits each, 0 wrong (Icarus 13.0, 304 s)
   * - ``scan_shift`` top
     - PASS: chains 0 to 3 of 9,753 flops (200 bits each) and 4, 5 of 3,511 (6,442 bits
       each), 0 wrong, the tiles as stand-ins (Icarus 13.0, compile 71 s, simulation
       2,560 s)
   * - ``scan_shift`` stand-in
     - PASS: the stand-in against the tile's netlist, 1,419 samples of 4 bits, 0 differ
   * - ``four_state``
     - PASS: 416 cycles, 400 after reset
   * - ``slvt_share``
     - PASS: 11.54% of the tile's 44,600 cells, 16.88% of the top's 48,178
   * - ``mesh_latency``
     - PASS: 9 cycles (limit 10)
   * - floorplan checks
     - PASS: tile 59.1% on the placed database, 441 facing pairs, 4,876 scan flops; top
       52.27%, memory cluster 203.3 um wide

The worst flat hold in func and in shift at FF is the SRAM write-data path that sign-off
reads (+5.5 ps); the worst flat setup in func is sign-off's collector path (+7.3 ps).

Hand-off
========

The hand-off views were made while the release's ``make signoff`` still ran, by make on
the target lists of ``make handoff`` in the same clone (``HANDOFF_THREADS=2``), each part
once the databases it reads were final: the tile's views and shift-mode models from
07:49:24 to 08:14:48 (25 min 24 s, two sessions side by side) beside the top's detailed
route, and the top's views from 10:16:17 to 10:20:33 beside the top's sign-off. The
read-back ran the same way: ``make handoff-check-tile`` from 08:24:59 to 08:25:23, and
``make -k handoff-check-top handoff-check-timing`` from 10:26:52 to 11:13:40, both with
status 0.

.. code-block:: text

   layout_check: pia_tile.lef 114.912 x 79.380 um, 887 pins with their shapes as in the database
   netlist_check: pia_tile_lvs.v has the 161224 instances of the database, with their masters and connections
   gds_check: pia_tile: GDS top cell pia_tile, 114.912 x 79.380 um as the die and the LEF; 915 pin shapes and 887 labels as in the LEF
   layout_check: pia_top.lef 982.368 x 172.530 um, 793 pins with their shapes as in the database
   layout_check: pia_tile.lef has the size, pins and obstructions of the top's tile master
   netlist_check: pia_top_lvs.v has the 2606675 instances of the database, with their masters and connections
   gds_check: pia_top: GDS top cell pia_top, 982.368 x 172.530 um as the die and the LEF; 909 pin shapes and 793 labels as in the LEF
   gds_check: pia_top: 17 macro instances placed as in the database
   gds_check: pia_top: cell pia_tile has the geometry of the handed-off tile GDS, 122 cells and their placements

The timing read-back (the top with the tile's hand-off models against the flat netlist, the
shift models in shift):

.. code-block:: text

   func SS:  0 of 90 paths differ by more than 5.0 ps, the model up to 2.4 ps optimistic and 0.3 ps pessimistic
   func FF:  0 of 90 paths differ by more than 5.0 ps, the model up to 1.5 ps optimistic and 0.3 ps pessimistic
   shift SS: 0 of 220 paths differ by more than 5.0 ps, the model up to 2.4 ps optimistic and 0.3 ps pessimistic
   shift FF: 0 of 220 paths differ by more than 5.0 ps, the model up to 1.5 ps optimistic and 0.3 ps pessimistic
   compare_timing: PASS

The top's scan chains in the hand-off: chains 0 to 3 of 9,753 flops with eight lockup
latches each, chains 4 and 5 of 3,511 flops, all inverting. The port figures of the
read-back are in ``doc/integration.rst`` (Port timing).

After ``make signoff`` had ended, ``make handoff`` in the same clone printed "stamps: 46 of
46 targets match their inputs" and "Nothing to be done for 'handoff'" (12:33:54), and
``make -k handoff-check`` ran every read-back step again from 12:33:54 to 12:40:30 and
ended with status 0: ``layout_check``, ``netlist_check`` and ``gds_check`` pass at both
levels, and ``compare_timing`` passes with the figures above.

In the same clone at commit ``42f4480``, ``make -n tile-routed tile-timing
top-synth top-final`` printed "stamps: 46 of 46 targets match their inputs" and nothing to
be done for each target.

Release 1.0.1 against the issues of release 1.0
================================================

The changes of 1.0.1 are described in their commits and in ``runs/020`` to ``runs/023``.
This run measured each of them on the released layout.

``READ`` and ``RPOS`` at one flit a cycle
    ``tb/pia_rate_tb.sv`` ran in sign-off's ``bench`` at the top (``+test=rate``,
    ``+test=mix`` with seeds 1, 2 and 3; 14 of 14 bench items passed), besides the locked
    benches and their cases, which pass unchanged. On the 1.0 RTL the rate run fails
    (``runs/020``: 788, 592 and 309 cycles for 200 ``READ``, 200 ``RPOS`` and 64
    alternating; 200, 200 and 64 now).

Shift timing of the gated flops
    With the kit's Liberty, flat timing found 0 unconstrained endpoints and 0 of 46,075
    registers without a clock arrival in each of its four runs (func and shift, SS and
    FF), and the shift skew was taken over all 39,008 tile flops. With the 1.0 shift
    constraints the tile alone had 2,520 unconstrained endpoints and 2,936 of 4,876 SI
    pins without a timed hold path, and flat timing on the top fails with 20,160 registers
    without a clock arrival (``runs/020``). Sign-off's ``constrained`` passes 19 of 19 at
    both levels.

Scan hops in shift (flat timing)
    .. list-table::
       :header-rows: 1

       * - kind
         - hops
         - setup at SS (ps)
         - hold at SS (ps)
         - setup at FF (ps)
         - hold at FF (ps)
       * - inside a tile
         - 39,008
         - +4,851.8
         - +24.3
         - +4,900.8
         - +7.5
       * - tile to tile
         - 28
         - +4,668.4
         - +5,120.4
         - +4,809.9
         - +5,050.0
       * - top to tile 0
         - 4
         - +7,106.5
         - +161.6
         - +7,279.0
         - +72.1
       * - tile 7 to top
         - 4
         - +4,826.3
         - +5,034.6
         - +4,896.8
         - +5,006.8
       * - inside the top
         - 7,022
         - +7,237.1
         - +26.2
         - +7,325.5
         - +9.0

Worst setup and hold at each level and flat
    .. list-table::
       :header-rows: 1

       * - analysis
         - setup at SS (ps)
         - hold at FF (ps)
       * - tile sign-off, func
         - +8.5 (``scan_in[1]`` to ``link.in_data[12]``)
         - +7.7 (``scan_in[2]`` to a table-bank flop's SI)
       * - tile sign-off, shift
         - +2,359.0 (output ``scan_out[0]``), +4,832.2 between registers
         - +7.7 (the same path)
       * - top sign-off, func
         - +7.3 (``u_collector/r1_valid`` to ``u_collector/queue[2][107]``)
         - +5.5 (``u_collector/write_data[3]`` to ``g_bank[2].u_forces/u_macro/wd_in[3]``)
       * - top sign-off, shift
         - +4,411.1 (``scan_en`` into tile 0), +4,816.1 at FF between tiles
         - +5.5 (the same SRAM path)
       * - flat, func
         - +7.3 (``u_collector/r1_valid`` to ``u_collector/queue[2][107]``)
         - +5.5 (``u_collector/write_data[3]`` to ``g_bank[2].u_forces/u_macro/wd_in[3]``)
       * - flat, shift
         - +4,668.4 (tile 3's ``scan_lockup_1`` to tile 4's ``link.in_data[12]`` SI)
         - +5.5 (the same SRAM path)

``scan_en`` and the clock
    Flat timing in shift gives the arrival from ``scan_en`` at 46,034 scan-select pins of
    116.4 to 2,904.9 ps at SS (66.1 to 1,976.2 ps at FF), latest at
    ``g_tile[0].u_tile/home[0].atom.position[13]``, and at the 40 clock gates' SE of 990.0
    to 2,489.8 ps at SS (650.1 to 1,637.0 ps at FF). ``core_clk`` reaches the tile flops
    461.8 to 500.9 ps after its port at SS. ``doc/integration.rst`` (Scan) gives the time
    that ``core_clk`` stays stopped around a change of ``scan_en``: 1 ns before and 3.5 ns
    after.

The top's scan shift
    ``scan_shift`` ran in Icarus at both levels and cross-checked the stand-in (below). The
    1.0 release run's top shift simulation stopped in its Verilator compile
    (``V3TSP.cpp:355``), so ``make signoff`` at ``4410c5a`` ended with status 2; that miss
    is in ``runs/020``.

Port budgets' reference register
    The second ECO session's report and sign-off read the same worst hold at FF, +5.49 ps
    and +5.492 ps at ``g_bank[2].u_forces/u_macro/wd_in[3]``, and the same worst setup at
    SS, +7.29 ps and +7.286 ps. The flow does not print its port figures, so
    ``flow/probe/port_hold.tcl`` timed the final database as the second session does
    (its SPEF read before the SDC picks the reference register) and the read-back timed
    the flat netlist with the handed-off SDC, whose reference register is sign-off's:

    .. list-table::
       :header-rows: 1

       * - ports
         - flow, hold at FF (ps)
         - read-back, hold at FF (ps)
         - flow, setup at SS (ps)
         - read-back, setup at SS (ps)
       * - ``halo_in_data``
         - +13.01 (bit 126)
         - +12.88 (bit 126)
         - +56.03
         - +56.40
       * - ``halo_in_valid``
         - +12.45
         - +12.31
         - +59.88
         - +60.25
       * - ``halo_out_ready``
         - +27.46
         - +27.32
         - +21.96
         - +22.33

    They agree within 0.4 ps. ``halo_in_data[125]``, the worst port of release 1.0
    (-0.9 ps in the flow against +5.6 ps in sign-off), reads +19.21 ps of hold in the
    flow.

Open after this run
===================

* ``signoff/pending`` keeps its three rows: ``tile_cells``, ``top_cells`` (39,631 standard
  cells at synthesis against 13,000) and ``lock_macro_mw``.
* The top's margins are small: +7.3 ps of setup in the collector, +5.5 ps of hold at an
  SRAM's write data, and 1.4 ps under the slew limit at ``_11308_/A`` (318.6 ps at SS).
* The first ECO session's route ends at its pass cap with 43 violations, which the second
  session's route clears; a release depends on both sessions.
* The run was split by a session stop, so this release has no uninterrupted wall time; the
  stages add up to the figure above.
* The SRAMs' timing views are typical only, and their power and the top's drop are
  estimates. The DRC deck ran on 36 of the tile's 96 windows and 357 of the top's 1,782.
