====================================================================
017: ECO database written before extraction, leftover route repaired
====================================================================

``make signoff`` from an empty build folder, started 17:37:45 UTC at commit ``8a29040``.
Commit ``baae193`` (the cause below) landed at 17:50, before the run reached the top's
ECO at 19:13, so both ECO sessions ran with its scripts; no other input of a stage changed
while the run went on. Figures are read from the stage logs and reports and from
``build/stage_times.tsv``. This machine ran every stage about twice as fast as the one of
``runs/016``; the results of the stages that ran in both are the same, digit for digit.

Cause of the damaged ECO databases
==================================

``flow/pia_top/final.tcl`` already wrote its database before ``extract_parasitics``
("extraction drops the router's patches"), and so did the top's ECO of ``runs/014``
(commit ``2301c52``), whose database passed sign-off's routing check. Commit ``9cfb764``
(routed-slew round) moved the ECO's ``save_stage`` after the extraction, and the ECO
databases of ``runs/015`` and ``runs/016`` were the first with router markers over the
whole top.

The mechanism was checked on the tile's routed stage with two probe scripts
(``flow/probe/extract_save.tcl``, ``flow/probe/drc_windows.tcl``): the same database read
and written again, once without and once with ``extract_parasitics`` in between, then
the router's checker on three 15 x 12 um windows, each database in a session of its own:

.. list-table::
   :header-rows: 1

   * - window (um)
     - written without extraction
     - written after extraction
   * - 20 20 35 32
     - 5
     - 23,988
   * - 50 50 65 62
     - 19
     - 34,309
   * - 70 70 85 82
     - 0
     - 1,503

The markers after extraction are Rect Only (9,858 in the first window), Short (6,386),
Min Area (4,540), Metal Spacing, end-of-line and Corner Spacing: the wires were rewritten.
The unextracted copy reads exactly as the routed stage itself does.

Commit ``baae193`` writes the database, DEF and netlist of both ECO sessions before their
extraction. On the top's four windows of ``runs/016``:

.. list-table::
   :header-rows: 1

   * - window (um)
     - 6_final
     - 7_eco_route, ``runs/016``
     - 7_eco_route, this run
   * - 515 78 530 90
     - 0
     - 6,063
     - 0
   * - 400 0 415 12
     - 5
     - 19,948
     - 5
   * - 480 50 495 62
     - 1
     - 23,315
     - 1
   * - 0 150 15 165
     - 1
     - 13,662
     - 2 (the route's one violation lies in it)

The second session's route on that database started at 71 violations after its first
pass, where ``runs/016``'s started at 1,270,085 and crashed.

Tile
====

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis to clock tree (8 threads)
     - 5 min 25 s
   * - global route
     - 1 min 15 s
   * - detailed route: 9,249, 1,683, 1,340, 47, 8, 8, 0 violations
     - 25 min 07 s
   * - final stage and ECO
     - 0 min 53 s, 17 min 13 s
   * - timing model, three corners side by side at 2 threads
     - 8 min 02 s
   * - sign-off at the release bars, 5 jobs
     - 14 min 07 s

.. code-block:: text

   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

setup +8.561 ps (func SS), hold +7.845 ps (func FF), 13.107 mW, static drop 0.227%: the
committed record.

Top
===

.. list-table::
   :header-rows: 1

   * - stage (10 threads)
     - wall time
   * - floorplan to placement and scan stitching
     - 6 min 32 s
   * - clock tree, repair, global route
     - 12 min 53 s
   * - detailed route: 5,715, 825, 535, 27, 7, 7, 2, 2, 2, 2, 0 violations
     - 23 min 39 s
   * - final stage: setup -6.4 ps SS, hold -11.7 ps FF (the flow's report)
     - 1 min 47 s
   * - ECO first session
     - 20 min 24 s
   * - ECO second session (first form)
     - 18 min 35 s

ECO first session, as in ``runs/016``: 69 repair buffers on 35 nets, 42 moved off the
macros, 199 delay cells for hold, 17 tile input pins under the tile pin target, 10 delay
cells onto SRAM pins and 131 beside drivers of tile pins, 438 cells changed, 16 clock nets
without their rule. Route: 1,359, 94, 85, 16, 15, 11, 11, then 1 for 13 passes. The one
left is an M2 end of net ``g_tile_0_u_tile_delayed16648`` 13 nm from tile 0's west edge at
(10.355, 158.940) um: the net leaves its delay cell in the west end column at y = 168 um,
runs down to y = 159 um on M5, east on M2 and M4, and climbs the last M3 track before the
tile (x = 10.341 um) to its M4 pin at y = 167.196 um. Flow's report: setup +12.1 ps,
hold +9.3 ps.

ECO second session (first form): 7 pins over the slew limit on 5 nets, 3 drivers resized,
2 buffers; route 71, 2, 2, 1, then 1 to the 20-pass cap, the same violation. Flow's report
at its start and end: setup +12.1 ps, hold -0.9 ps at FF on ``halo_in_data[125]``. The
port budgets there count from the register that the SDC picks when it is read, before the
session's SPEF; sign-off reads the SPEF first, picks ``u_fprime/read_index[0][9]``, and
passes that path (below). The ECO sessions' reading differs from sign-off's by a few ps on
port paths; this is listed as a weakness, not mended.

Own checks on that database, beside the top's sign-off (3 threads): every one passes.
Flat timing: func SS setup +12.1 ps, hold +19.8 ps; func FF hold +6.1 ps; shift SS hold
+19.1 ps; shift FF hold +9.0 ps; tile flops' clock arrival 327.8 to 362.7 ps (skew
34.9 ps) at shift FF.

Top sign-off on the first form
------------------------------

``make top-signoff`` started at 19:53:16 (12 jobs, ``--record``). By 20:45 these had
passed: lock, size, design, bench, structure, equiv, coverage, gatesim, crossings,
placement, rtl, mutants, grid, electrical (13 of 13), parasitics, slack (36 of 36),
corners, power, exceptions, clocks, constrained, sdc, macros (19 of 19). ``drc`` failed
only on the pending row: "nothing fails under the pending row pia_top:drc: remove the
row". The 4 rules of ``runs/015`` are gone with the damage. At 20:45:47 the kernel's
out-of-memory killer stopped the sign-off's process (26.9 GB resident) while a trial of the
second session (21 GB, below) ran beside it; ``routing`` and ``lvs`` had not reported.
Sign-off of the top needs about 27 GB with nothing large beside it.

Leftover route violation
========================

The second session now routes again the nets that the first session's route report names
(their wires destroyed, one pin reconnected so that the incremental global route gives
them guides, since it follows connections and moves but not wires), and then its own
leftovers, twice at most (commit ``95aee34``). A trial of that session in a side folder
at 6 threads on this run's ``7_eco_route`` routed 73, 2, 2, 1, 1, 0; its database reads
0, 5, 1, 1 markers on the four windows, as the final stage does.

Second session and sign-off
===========================

``make top-final TOP_THREADS=10`` at commit ``95aee34`` rebuilt only the second session
(18 min 56 s), the GDS (50 s) and the picture: 1 leftover net and the same 5 slew nets,
route 73, 2, 2, 1, 1, 0 violations, the same sequence as the 6-thread trial; flow's
report: setup +12.1 ps at SS, hold -0.9 ps at FF (the port budget reading above).

Own checks on this database, beside the sign-off (``make -k own-checks``, 3 threads):
every one passes, with the flat timing figures above unchanged (func SS setup +12.1 ps,
func FF hold +6.1 ps, shift FF hold +9.0 ps; skew of the tiles' flops 57.5 ps at func SS
and 43.6 ps at func FF).

The first whole sign-off on this database (started 21:29:53) passed lock to macros,
``drc`` (3 of 3) among them, and failed ``lvs`` only on its pending row: "nothing fails
under the pending row pia_top:lvs: remove the row". Since ``routing`` would have failed
the same way on its row, the run was stopped at 22:05, both rows were taken off (commit
``a3fc206``), and the whole run started again at 22:05:41.

The whole run at commit ``a3fc206`` (``make top-signoff TOP_THREADS=12``, ``--record``,
22:05:41 to 23:14:14, 1 h 08 min 33 s, nothing else running):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1579 s
   PASS  electrical   13 of 13 items passed, 1947 s
   PASS  slack        36 of 36 items passed, 1949 s
   PASS  power        3 of 3 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2153 s
   PASS  clocks       10 of 10 items passed, 3050 s
   PASS  ir           2 of 2 items passed, 3318 s
   PASS  macros       19 of 19 items passed, 3606 s
   PASS  routing      6 of 6 items passed, 4100 s
   SIGNOFF PASS pia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``report.json``, now the top's rows of ``runs/signoff.csv``): setup +12.053 ps
(func SS), hold +5.616 ps (func FF and shift FF, ``halo_in_data[125]``), shift SS setup
+4,660.9 ps; static drop 1.576% (11.03 mV) on VDD and 1.559% (10.9 mV) on VSS, both at the east mesh port's registers by the east end column (973.8, 164.4 um); power 177.7 mW on the workload, clock 9.26 mW;
clock skew 51.5 ps, port register skew 29.7 ps, worst clock slew 31.8 ps; 44,758 placed
cells, 6,062.6 um2 of standard cells. Hold at ``mesh_eb_in_data[25]`` into tile 0, the
miss of ``runs/015`` with the derated tile model, reads +32.1 ps at FF; the pending row
``top_port_hold`` is taken off. The DRC deck ran on 357 of the die's 1,782 windows.
