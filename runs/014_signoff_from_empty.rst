=====================================================
Run 014: ``make signoff`` from an empty build folder
=====================================================

The machine that held the build folders of ``runs/001`` to ``runs/013`` was replaced, so
this run built both levels from the committed files alone: a new checkout at commit
``2301c52``, an empty build folder, and one ``make signoff`` (started 14:18 UTC). The
commits made while it ran change documents, the pending list, and the top's sign-off
command line (``ab601d5``: ``--record`` while ``runs/signoff.csv`` has no row of the
top, read by the top's sign-off when it starts); no input of a flow stage changed.

Beside it, CI (``bash .ci/run`` with an empty ``HOME``, in a second checkout at
``2301c52`` with its own build folder) passed in 648 s: ``ci: 5 passed, 0 failed``.

The tile
========

The tile came out as in ``runs/006`` and ``runs/009``: the same figures to the last digit
of sign-off's report, at 8 threads.

.. code-block:: text

   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       15 of 15 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +8.6 ps
   * - hold slack, FF (func and shift)
     - +7.8 ps
   * - static drop
     - 1.59 mV, 0.227%
   * - power on the workload
     - 13.11 mW (clock 3.66 mW)
   * - clock latency and skew at SS
     - 225.4 ps, 36.5 ps
   * - cells at synthesis, placed cells
     - 40,452; 44,600
   * - router violations, DRC violations
     - 0, 0

The main route's violations by pass were 13,142, 1,995, 1,506, 51, 8, 8, 0 (49 minutes).
The tile's ECO put 2 repair buffers and 4 delay cells in, and its route ended at 0
after 41 minutes of the stage.

The top
=======

The top's stages gave the figures of ``runs/013`` stage for stage (the same netlist,
floorplan and settings at 10 threads), with the tile's views of this run:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - wall time
   * - floorplan, tapcell, grid, scan swap
     - 
     - 
     - 11 s, 10 s, 29 s, 10 s
   * - global placement, detailed placement
     - 
     - 
     - 10.2 min, 22 s
   * - scan chains
     - −6.7
     - −19.3
     - 1.3 min
   * - clock trees
     - −55.5
     - −45.5
     - 9.0 min
   * - setup and hold repair
     - +10.9
     - +10.0
     - 2.9 min
   * - global route
     - −30.2
     - +8.7
     - 8.2 min
   * - detailed route
     - 
     - 
     - 58.0 min
   * - final stage, extracted
     - −6.4
     - −11.7
     - 3.8 min
   * - ECO, extracted
     - +12.1
     - +9.2
     - 54.4 min
   * - GDS, picture, bump points
     - 
     - 
     - 1.1 min, 15 s, 3 s

The main route's violations by pass were 9,198, 1,057, 691, 27, 7, 7, 2, 2, 2, 2, 0
(eleven passes, 58 minutes). The stages ran faster than in ``runs/013`` (global placement
10.2 against 14.1 minutes, the route 58 against 78) because the tile's sign-off was the
only other work on the machine.

The final stage's worst setup path runs inside the collector, from ``p3_index[0]`` through
its buffer tree and an ``AO21x1`` that drives 10.9 fF at 139 ps of slew, to
``r1_word[78]`` (−6.4 ps); six endpoints of ``r1_word`` missed, TNS −20.2 ps.

ECO
---

.. code-block:: text

   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 33 nets.
   pass 1: 38 new repair buffers moved off the macros
   pass 2: 0 new repair buffers moved off the macros
   85 endpoints under the hold target
   hold: 0 buffers to lvt, 85 delay cells
   5 tile input pins from the top's cells under the tile pin hold target
   10 delay cells moved onto the SRAM pins that they drive, 5 to the drivers of tile pins
   setup: 0 logic cells to slvt
   184 cells new, resized or moved
   [INFO DRT-0199]   Number of violations = 917.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   setup wns 12.1 ps, tns 0.0 ps at slow
   hold wns 9.2 ps, tns 0.0 ps at fast
   44643 cells, 16.4% slvt, 87523.0 um2

Legalizing passed with the new repair buffers moved off the tiles (the first attempt of
``runs/013`` stopped there). Setup came to +12.1 ps with no logic cell swapped; the stage
prints no count of the buffers that its setup step gave the faster flavour, so which of
its steps closed the final stage's −6.4 ps is not known. The stage's report of slew
on the extracted wires lists eight pins over the libraries' 320 ps at SS:

.. code-block:: text

   place12939/A                          320.00  362.88  -42.88 (VIOLATED)
   place12938/A                          320.00  358.06  -38.06 (VIOLATED)
   place14260/A                          320.00  348.34  -28.34 (VIOLATED)
   place14257/A                          320.00  343.28  -23.28 (VIOLATED)
   u_injector/_2678_/Y                   320.00  337.50  -17.50 (VIOLATED)
   u_injector/_2679_/Y                   320.00  335.27  -15.27 (VIOLATED)
   u_feeder_east/data_q[0][0]$_DFF_P_/D  320.00  330.71  -10.71 (VIOLATED)
   place14169/A                          320.00  325.08   -5.08 (VIOLATED)

Every one of these cells and nets stood unchanged since the final stage, where they were
over the limit too: ``inject_data[102]`` and ``[103]`` run 80 to 100 um from an
``INVx1`` in the injector to a buffer, three of tile 7's ``rec_out_data`` pins on its
east edge drive buffers placed about 100 um west of them in the strip, and a ``BUFx2`` at
x = 937 um drives the east feeder's ``data_q[0][0]`` at x = 812 um. The ECO's repair
judged them on placement estimates, which a comparison on the final stage's database
(``report_check_types -max_slew`` with ``estimate_parasitics -placement`` and with the
extraction, limit lowered to 100 ps to list every pin) found 1.0 to 1.8 times optimistic
on the worst nets:

.. list-table::
   :header-rows: 1

   * - pin
     - estimated (ps)
     - extracted (ps)
   * - ``g_tile[0].u_tile/rec_in_data[12]``
     - 302.2
     - 456.4
   * - ``u_injector/_2678_/Y``
     - 234.7
     - 335.0
   * - ``place14260/A`` (from tile 7's ``rec_out_data[114]``)
     - 216.2
     - 348.4
   * - ``u_feeder_east/data_q[0][0]$_DFF_P_/D``
     - 186.5
     - 330.6

Of the 25 pins over 320 ps on the final stage's extraction, the lowest estimate was
186.5 ps. A repair margin that reaches it (about 42%) would have taken 500 to 1,200 nets,
against the 33 that the ECO buffered.

Slew on the extracted wires, for the next ECO
---------------------------------------------

``flow/pia_top/eco_slew.tcl`` adds a round to the ECO stage after its route and
extraction: the pins that the timer reports over the slew limit on the extracted wires
(``report_check_types -max_slew -violators``, parsed line by line, any other line stops
the stage) are mended at each net's driver. A buffer or inverter takes the next size of
its kind until every load's extracted slew is under 90% of the limit, since its wires stay
as extracted; any other driver, a tile's or SRAM's output included, gets a ``BUFx6f``
beside the driving pin that takes every load, moved off the macro like the repair
buffers. The changed nets are legalized and routed again, and the stage extracts again
before it saves.

A trial of the round on this run's routed ECO stage (an own script that opens
``7_eco.odb`` with its SPEF and calls the same procedures, writing to a scratch folder):

.. code-block:: text

   routed slew: 8 pins over the limit on 6 nets
   inject_data[103]: u_injector/_2678_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
   inject_data[102]: u_injector/_2679_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
   rec_data[1522]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[114]
   rec_data[1525]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[117]
   net14264: place14264 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   rec_data[1490]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[82]
   routed slew: 3 drivers resized, 3 buffers beside drivers
   moved off macros: 3
   6 cells new, resized or moved
   Total Placement Failures:          0

The first two trials' routes were stopped for want of memory beside the top's sign-off
(the kernel killed the first at 23.6 GB; the second was stopped by hand at 2 GB free).
The third, after the sign-off had ended (12 threads), routed the changed nets from 98
violations to 0 in two passes (about 38 minutes) and wrote its extraction; the trial
script then stopped on a wrong flag of its own (``report_worst_slack -corner``) before it
saved the database. The same edits were made again on ``7_eco.odb`` (the same six cells,
names and legalized places) and timed on that extraction:

.. code-block:: text

   routed slew: 8 pins over the limit on 6 nets
   routed slew: 3 drivers resized, 3 buffers beside drivers
   u_collector/r1_word[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1369.32 1357.20   12.12 (MET)
   u_halo_port/in_data_q[125]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  340.67  339.77   -0.89 (VIOLATED)
   violators left: 0

No pin is left over the slew limit, and setup is unchanged. The hold figure of −0.89 ps
on a halo input port is the same in this script on the unchanged ``7_eco.odb`` with its
own extraction, so the round did not move it; it differs from the ECO stage's +9.2 ps and
sign-off's +5.9 ps because this script reads the SDC, whose port budgets count from the
mean clock arrival, before the extraction. The round is measured through a whole build
only by the next ``make signoff``.

Own checks
==========

``make -k own-checks`` ran at 3 threads beside the top's sign-off, on the ECO stages of
both levels (before the routed-slew round above), and every check passed:

.. code-block:: text

   flat_timing: func SS setup WNS 12.1 ps TNS 0.0 ps
   flat_timing: func SS hold WNS 19.6 ps TNS 0.0 ps
   flat_timing: tile flops 39008, clock arrival 506.6 to 563.2 ps, skew 56.6 ps (limit 100)
   flat_timing: func FF setup WNS 202.8 ps TNS 0.0 ps
   flat_timing: func FF hold WNS 6.2 ps TNS 0.0 ps
   flat_timing: tile flops 39008, clock arrival 321.3 to 364.2 ps, skew 42.9 ps (limit 100)
   flat_timing: shift SS setup WNS 4659.9 ps TNS 0.0 ps
   flat_timing: shift SS hold WNS 19.1 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 4801.8 ps TNS 0.0 ps
   flat_timing: shift FF hold WNS 7.0 ps TNS 0.0 ps
   scan_shift: chain 0 scan_in[0] -> scan_out[0]: 9753 flops, inverting, 200 bits compared, 0 wrong
   scan_shift: chain 4 scan_in[4] -> scan_out[4]: 3122 flops, not inverting, 6831 bits compared, 0 wrong
   scan_shift: PASS
   slvt_share: pia_top build/pia_top/7_eco.odb: 44626 cells, 37304 LVT, 7322 SLVT, 0 RVT, SLVT 16.41% (limit 28%)
   mesh_latency: edge-to-edge latency in the bench 9 cycles, limit 10
   four_state: PASS

Flat timing passes in the func and shift modes at SS and FF, where ``runs/012`` missed
hold at FF by 4.0 ps (func) and 5.2 ps (shift): the H-tree on M6 brought the tile flops'
skew from 75.4 to 56.6 ps at SS, and the ECO gave the five tile input pins under its
30 ps tile-pin hold target delay cells. The worst hold path at FF now lies inside tile 0
(a record sum into a scan input). The worst hops between tiles are all
between tiles 3 and 4, where the two halves of the H-tree meet:

.. list-table::
   :header-rows: 1

   * - hop
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - ``rec`` (east)
     - +402.4
     - +82.3
   * - ``mesh_eb`` (east)
     - +321.6
     - +125.2
   * - ``mesh_wb`` (west)
     - +334.8
     - +110.4
   * - ``scan`` (east)
     - +104.3
     - +499.4

The flow's clock report of the ECO stage (``7_clock.rpt``): tile clock pins 26.2 ps apart
at SS and 22.6 ps at FF; top registers' mean arrival 518.2 ps at SS and 311.2 ps at FF;
the east end column's registers 488.7 to 495.6 ps at SS (up to 29.5 ps before the mean)
and the west end column's 334.9 to 339.3 ps at FF (up to 28.1 ps after it); skew over
tile and top registers 63.4 ps at SS and 56.3 ps at FF.

Wall time of ``make signoff``
=============================

From ``build/stage_times.tsv`` and the log's clock (start 14:18:24):

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - wall time
   * - tile's flow to its views and picture (8 threads), the top's synthesis beside it
     - 14:18:24
     - 16:03:40
     - 1 h 45 min (route 49 min, ECO 41 min)
   * - top's flow to the ECO, GDS and bump points (10 threads), the tile's sign-off beside
       it (5 jobs, 24 min)
     - 16:03:40
     - 18:34:22
     - 2 h 31 min
   * - top's sign-off (12 jobs), the own checks beside it (3 threads)
     - 18:34:22
     - 20:43
     - 2 h 09 min
   * - ``make signoff`` in all (``/usr/bin/time``; peak 26.9 GB in one process)
     - 14:18:24
     - 20:43
     - 6 h 24 min 36 s

The whole ``make signoff`` from an empty build folder took 6 h 24 min 36 s, within the 7
hours and over the aim of 6; the top's sign-off is its longest part (2 h 09 min), then the
top's flow (2 h 31 min, of which the ECO 54 min and the main route 58 min). It ended with
exit status 2 because the top's sign-off failed.

Sign-off of the top
===================

The whole run (``signoff run signoff/pia_top.toml -D top_stage=7_eco -j 12 --record``,
both modes) ended:

.. code-block:: text

   SIGNOFF FAIL pia_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +12.1 ps at SS, hold +5.9 ps at FF (func and shift), port register
skew 29.5 ps against 44.4 ps, clock skew 51.9 ps, worst clock pin slew 31.8 ps at TT,
mean clock arrival 518.2 ps (SS), 387.5 ps (TT), 311.2 ps (FF), 177.6 mW on the workload
(SRAMs and tiles 154.3 mW, clock 9.3 mW), 52.2% utilization, 0 router and DRC
violations. The run wrote the top's figures into ``runs/signoff.csv`` (``--record``);
since it failed, that file was restored and nothing of it is committed. Its checks in
order:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        14 of 14 items passed, 132 s
   PASS  structure    6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  gatesim      22 of 22 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 501 s
           note: not a full proof: 5 of 23430 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  grid         7 of 7 items passed, 2370 s
   PASS  placement    4 of 4 items passed, 2411 s
   PASS  crossings    2 of 2 items passed, 2620 s
   PASS  power        3 of 3 items passed, 3166 s
   FAIL  electrical   11 of 13 items passed, 4223 s
           fail slew/func/SS: 8 pins over; worst place12939/A 0.3629 ns (at most 0.32), place12938/A 0.3581 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst place12939/A 0.3629 ns (at most 0.32), place12938/A 0.3581 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4226 s
   PASS  corners      11 of 11 items passed, 4228 s
   PASS  slack        36 of 36 items passed, 4229 s
   PASS  lvs          7 of 7 items passed, 5387 s
   PASS  drc          3 of 3 items passed, 5989 s
   PASS  exceptions   3 of 3 items passed, 6483 s
   PASS  clocks       10 of 10 items passed, 6483 s
   PASS  constrained  19 of 19 items passed, 6484 s
   PASS  sdc          20 of 20 items passed, 6485 s

   PASS  ir           2 of 2 items passed, 6958 s
           note: static, with ideal supplies: VDD at the 1566 points of power.sources; VSS at the 1620 points of power.sources
   PASS  macros       19 of 19 items passed, 6958 s
   PASS  routing      6 of 6 items passed, 7703 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

``clocks`` passes every item, port register skew included, which failed in ``runs/012``
(52.0 ps at TT, 59.1 ps at FF) before the H-tree moved to M5-M7. Setup and hold pass at every corner in both modes. ``electrical`` fails on the eight pins
of the flow's own report above, at the same slews, so the routed-slew round of commit
``9cfb764`` targets exactly what sign-off measures. The power check's note counts each
tile at the 13.11 mW of its own run. The second trial of that round ran its route
eleven minutes, to 6 violations at 20% of the first pass, and was stopped by hand when
the machine's free memory fell to 2 GB beside the sign-off's routing check, so that the
sign-off would not be killed.

Static drop
-----------

The top's drop, with each tile counted at the 13.11 mW of its own run and the SRAMs at
their Liberty power plus the locked figures, is 11.02 mV (1.575%) on VDD and 10.90 mV
(1.558%) on VSS, under the 1.7% share, at the east end column's top corner, the farthest
point from a bump (``runs/012``: 1.76% on VDD with the old bump points). By region
(``flow/pia_top/ir_map.py`` on sign-off's voltage reports of this run):

.. list-table::
   :header-rows: 1

   * - region
     - VDD (mV)
     - VSS (mV)
     - worst instance
   * - east end column
     - 11.02
     - 10.90
     - ``u_mesh_port_east/out_data`` flops at (973.8, 164.4)
   * - memory cluster
     - 8.48
     - 9.20
     - cells beside the F′ SRAM at x = 519.8
   * - west end column
     - 8.17
     - 6.21
     - ``u_mesh_port_west/out_data`` flops at (8.6, 167.1)
   * - tile row
     - 6.82
     - 6.46
     - tile 7 (VDD) and tile 3 (VSS), each one node
   * - strip west of the SRAMs
     - 2.98
     - 3.15
     - 
   * - strip east of the SRAMs
     - 2.92
     - 2.75
     - 

``doc/images/pia_top_ir.png`` shows the worst drop in each 2 um bin, VDD above VSS, red at
11.9 mV.
