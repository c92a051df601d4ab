====================================================
016: make signoff from empty, top ECO route damaged
====================================================

``make signoff`` from an empty build folder at commit ``8d427ae``, started 08:24 UTC,
stopped after 4 h 57 min 03 s with exit status 2 when the top's second ECO session
(``flow/pia_top/eco_slew_round.tcl``) ended in a segmentation fault inside its detailed
route. Figures below are read from the stage logs of that run and from
``build/stage_times.tsv``.

Tile
====

Stages repeated ``runs/014``: main route 49.5 min at 8 threads (13,142, 1,995, 1,506,
51, 8, 8, 0 violations), ECO 32.8 min. The tile's timing model
(``flow/handoff/liberty.tcl``) took 17.1, 17.9 and 18.3 min for SS, TT and FF, one
after another, and the top's flow waited for all three (55 min). Tile sign-off at the
release bars, 5 jobs, 26.7 min:

.. code-block:: text

   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures equal the committed record: setup +8.561 ps (func SS), hold +7.845 ps (func FF),
13.107 mW, static IR 0.227%.

Top
===

Main route 49.1 min at 10 threads: 9,198, 1,057, 691, 27, 7, 7, 2, 2, 2, 2, 0 violations.
Final stage (extracted): setup -6.4 ps at SS, hold -11.7 ps at FF.

ECO first session (``flow/pia_top/eco.tcl``, 37.5 min): 38 slew repairs, 43 endpoints
under the setup target, 199 under the hold target and 199 delay cells, 17 tile input
pins under the tile pin target, 10 delay cells onto SRAM pins and 131 beside drivers of
tile pins, 438 cells changed. The incremental global route ended with congestion
(GRT-0115, allowed). Detailed route, 20 passes: 1,359, 94, 85, 16, 15, 11, 11, then 1 for
the last 13 passes; the one left is an M2 metal spacing of net
``g_tile_0_u_tile_delayed16648`` against tile 0 at (10.355, 158.940) um. Antenna: 0.
Extracted: setup +12.1 ps at SS, hold +9.3 ps at FF.

ECO second session (routed-slew round): 7 pins over the slew limit on 5 nets, 3 drivers
resized, 2 buffers, 5 cells changed. Its detailed route then reported 1,270,085
violations at the end of its first pass and 4,737 ``checkConnectivity break`` errors
(``u_sequencer`` nets, ``halo_in_data[49]``), and the process ended with a segmentation
fault (make: Error 139).

Router's checker on four windows
================================

``drt::check_drc`` on four 15 x 12 um windows, each database read in a session of its
own (probe script, not committed; the same probe reported 2 markers on a tile database
with one cell moved onto its neighbour, 0 before):

.. list-table::
   :header-rows: 1

   * - window (um)
     - 6_final
     - 7_eco_route
   * - 515 78 530 90
     - 0
     - 6,063
   * - 400 0 415 12
     - 5
     - 19,948
   * - 480 50 495 62
     - 1
     - 23,315
   * - 0 150 15 165
     - 1
     - 13,662

The database that the first ECO session saves after its one detailed route is already
damaged, while the router reported 1 violation. This refutes the hypothesis of
``runs/015`` that only a second detailed route in one session damages the database:
the split into two sessions does not remove the damage. The cause is not found. The
differences between this route and the main route (which leaves the database clean) are
the edits before it: fillers removed, nets of the main route's report and of changed
cells destroyed, the non-default rule taken off the clock roots, and the incremental
global route. Each is a candidate for the next run.

Wall time
=========

.. list-table::
   :header-rows: 1

   * - part
     - wall time
   * - tile flow to views (8 threads)
     - 1 h 40 min (08:24 to 10:04)
   * - tile timing model, three corners one after another
     - 55 min
   * - top flow to the final stage (10 threads)
     - 1 h 29 min
   * - top ECO first session
     - 37.5 min
   * - top ECO second session, to its crash
     - 17 min
   * - whole run, to its stop
     - 4 h 57 min 03 s

The Makefile now builds the model's three corners side by side (2 threads each) beside
the top's flow up to its final stage, and only the top's ECO waits for them; this was not
yet run.
