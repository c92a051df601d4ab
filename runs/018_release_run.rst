===========================================================
018: release run, one ``make signoff`` from an empty folder
===========================================================

``make signoff`` in a clean clone of the repository at commit ``2fbb1e8``, with ``build/``
a link to a new, empty cache folder, started 2026-12-22 23:27:22 UTC and ended
2026-12-23 02:56:43 UTC with exit status 0: **3 h 29 min 21 s** on this machine (15 cores,
47 GB). Nothing in the checkout changed while it ran. Both sign-off runs used the release
bars (``--release``, the Makefile's default). Figures are read from the stage logs and
reports, ``build/stage_times.tsv``, the sign-off reports and the own checks' logs of that
build folder.

.. code-block:: text

   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: ``four_state``, ``slvt_share`` (both levels), ``mesh_latency``,
``flat_timing`` (func and shift at SS and FF) and ``scan_shift`` (both levels).

Every figure below equals that of ``runs/017``, digit for digit, and the routed pictures of
both levels are byte for byte the committed ones (``doc/images/pia_tile_routed.png``,
``doc/images/pia_top_routed.png``). Only the violation counts of the first detailed-route
passes differ (below); the passes after them, the ECO's route and every signed-off figure
are the same.

Commit ``43d7cd2`` (the tile's shift-mode timing model of the hand-off) changed no input of
any stage of ``make signoff``: in the same checkout at ``43d7cd2``, ``make -n tile-routed
tile-timing top-synth top-final`` printed "stamps: 46 of 46 targets match their inputs"
and nothing to be done for each target. The hand-off views were built from this build at
that commit (``runs/019``).

Wall time by stage
==================

Times from ``build/stage_times.tsv``; the tile's sign-off and the top's sign-off are not
stamped and are read from their reports and the make log.

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - start to end (UTC)
     - wall time
   * - tile and top synthesis, side by side
     - 8, 10
     - 23:27:23 to 23:27:56
     - 0 min 34 s
   * - tile floorplan to global route
     - 8
     - 23:27:56 to 23:34:28
     - 6 min 32 s
   * - tile detailed route: 13,142, 1,995, 1,506, 51, 8, 8, 0 violations
     - 8
     - 23:34:29 to 00:01:06
     - 26 min 37 s
   * - tile final stage, ECO, GDS, views, picture
     - 8
     - 00:01:06 to 00:21:35
     - 20 min 29 s
   * - tile timing model, three corners side by side
     - 2 each
     - 00:21:35 to 00:30:38
     - 9 min 03 s
   * - tile sign-off, beside the top's flow
     - 5 jobs
     - 00:30:38 to 00:45:34
     - 14 min 56 s
   * - top floorplan to placement and scan stitching
     - 10
     - 00:21:35 to 00:28:51
     - 7 min 16 s
   * - top clock tree, repair, global route
     - 10
     - 00:28:51 to 00:42:07
     - 13 min 16 s
   * - top detailed route: 9,198, 1,057, 691, 27, 7, 7, 2, 2, 2, 2, 0 violations
     - 10
     - 00:42:07 to 01:09:53
     - 27 min 46 s
   * - top final stage (setup -6.4 ps SS, hold -11.7 ps FF, the flow's report)
     - 10
     - 01:09:54 to 01:11:53
     - 1 min 59 s
   * - top ECO first session: route 1,359, 94, 85, 16, 15, 11, 11, then 1 to the cap
     - 10
     - 01:11:54 to 01:33:15
     - 21 min 21 s
   * - top ECO second session: route 73, 2, 2, 1, 1, 0
     - 10
     - 01:33:16 to 01:52:15
     - 18 min 59 s
   * - top GDS, picture, bump file
     - 1
     - 01:52:16 to 01:53:12
     - 0 min 56 s
   * - top sign-off
     - 12 jobs
     - 01:53:12 to 02:56:43
     - 1 h 03 min 31 s
   * - own checks, beside the top's sign-off
     - 3
     - 01:53:11 to about 02:20
     - about 27 min

The critical path runs through the tile's flow (54 min), the top's flow (1 h 31 min) and
the top's sign-off (1 h 04 min). The tile's model and sign-off, and the own checks, ran
beside it. From 02:01 to 02:12 the tile's hand-off views and shift-mode models
(``runs/019``), two sessions at 2 threads, also ran beside the top's sign-off, from a
second clone at ``43d7cd2`` on the same build folder; they read the tile's databases and
wrote only under ``build/handoff``. While the top's sign-off and the own checks ran together, the machine showed
25 GB in use of 47 at the one reading taken (02:25).

The first detailed-route passes counted 13,142 (tile) and 9,198 (top) violations where
``runs/017`` counted 9,249 and 5,715 with the same inputs and thread counts, while the later
passes, the route's end, the ECO routes and every sign-off figure are the same. The router's
first-pass count is therefore not a stable figure between runs; the end state is.

Tile
====

Sign-off at the release bars: setup +8.561 ps (func SS), hold +7.845 ps (func and shift
FF), 13.107 mW on the workload (clock 3.66 mW), static drop 0.227% (1.59 mV), clock
latency 225.4 ps and skew 36.5 ps at SS, clock pin slew 19.3 ps at TT, 44,600 placed
cells, 64.1% utilization, 0 router violations, drc and lvs pass. ``record``: 15 of 15
figures within their recorded values.

Top
===

ECO first session (as in ``runs/017``): 69 repair buffers on 35 nets, 42 moved off the
macros, 199 delay cells for hold, 10 delay cells moved onto SRAM pins and 131 to drivers of
tile pins, 438 cells new, resized or moved; its route kept 1 violation (the M2 end of net
``g_tile_0_u_tile_delayed16648`` 13 nm from tile 0's west edge). The second session routed
that net again, resized 3 drivers and added 2 buffers for the 7 pins over the slew limit,
and routed to 0.

Sign-off at the release bars (12 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  bench        14 of 14 items passed, 68 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  gatesim      22 of 22 items passed, 166 s
   PASS  rtl          7 of 7 items passed, 234 s
   PASS  placement    4 of 4 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  crossings    2 of 2 items passed, 1084 s
   PASS  grid         7 of 7 items passed, 1375 s
   PASS  electrical   13 of 13 items passed, 1524 s
   PASS  parasitics   3 of 3 items passed, 1525 s
   PASS  corners      11 of 11 items passed, 1525 s
   PASS  slack        36 of 36 items passed, 1525 s
   PASS  power        3 of 3 items passed, 1650 s
   PASS  lvs          7 of 7 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  exceptions   3 of 3 items passed, 2898 s
   PASS  clocks       10 of 10 items passed, 2898 s
   PASS  constrained  19 of 19 items passed, 2899 s
   PASS  sdc          20 of 20 items passed, 2900 s
   PASS  ir           2 of 2 items passed, 3179 s
   PASS  macros       19 of 19 items passed, 3313 s
   PASS  routing      6 of 6 items passed, 3803 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``levels`` reads the tile's report of the same build (PASS), and ``record`` compares with
the top's rows of ``runs/signoff.csv`` (from ``runs/017``): 15 of 15 within.

.. list-table:: Worst paths (sign-off, ``slack``)
   :header-rows: 1

   * - item
     - slack
     - path
   * - setup, func SS
     - +12.053 ps
     - ``u_collector/p3_index[0]`` to ``u_collector/r1_word[14]``
   * - output setup, func SS
     - +154.2 ps
     - ``port_rst_n`` to ``halo_out_valid``
   * - hold, func SS
     - +19.6 ps
     - ``halo_in_data[0]`` to ``u_halo_port/in_data_q[0]``
   * - hold, func TT
     - +10.9 ps
     - ``halo_in_data[125]`` to ``u_halo_port/in_data_q[125]``
   * - hold, func and shift FF
     - +5.616 ps
     - ``halo_in_data[125]`` to ``u_halo_port/in_data_q[125]``
   * - output hold, FF
     - +36.9 ps
     - ``scan_end_3`` to ``scan_out[3]``
   * - setup, shift SS
     - +4,660.9 ps
     - ``g_tile[3].u_tile/scan_out[1]`` to ``g_tile[4].u_tile/scan_in[1]``

Other figures: static drop VDD 1.5761% (11.0 mV) at ``u_mesh_port_east/out_data[47]``
(973.809, 164.43) um and VSS 1.5591% (10.9 mV) at ``u_mesh_port_east/out_data[11]``
(973.809, 164.7) um, against 1.7%; power 177.7 mW on the workload at TT (clock 9.26 mW,
SRAMs and tiles 154.3 mW, each tile at its own run's 13.11 mW); clock latency 518.2 ps at
SS, port registers within 29.1 ps (SS), 21.9 ps (TT) and 29.7 ps (FF) of the mean arrival
(limit 44.4 ps), clock pin slew 31.8 ps at TT (limit 60), 6,265 clock pins; worst slew
316.3 ps at SS (limit 320); 44,758 placed cells, 52.2% utilization; 0 routing violations,
0 shorts and 0 opens of 48,959 signal nets; the DRC deck ran 258 rules on 357 of the
1,782 windows; ``rtl`` left 5 of 23,430 compare points to random simulation; 27 of 30
mutants caught (three survivors listed in ``tb/README.rst``).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat_timing`` func SS
     - PASS: setup +12.1 ps, hold +19.8 ps; tile flops' clock arrival 506.6 to 564.1 ps, skew 57.5 ps
   * - ``flat_timing`` func FF
     - PASS: setup +202.6 ps, hold +6.1 ps; skew 43.6 ps
   * - ``flat_timing`` shift SS
     - PASS: setup +4,659.7 ps, hold +19.1 ps; skew 45.1 ps
   * - ``flat_timing`` shift FF
     - PASS: setup +4,801.6 ps, hold +9.0 ps; skew 34.9 ps
   * - ``scan_shift``
     - PASS at both levels (the top's six chains on the ECO netlist, Verilator)
   * - ``four_state``, ``mesh_latency``, ``slvt_share``
     - PASS

In shift mode, 20,160 tile flops have no clock arrival in OpenSTA, which passes no clock
through a clock gate whose SE is held at 1, so the shift skew is taken over the other
flops (``checks/README.rst``, as in ``runs/009``).
