=======================================================
Run 015: the top's ECO with the routed-slew round
=======================================================

This run is one ``make signoff`` at commit ``51c6edd`` on the build folder of
``runs/014``. The stage stamps matched every stage up to the top's final stage, so the
run rebuilt the top's ECO stage (whose script had changed), its GDS and picture, and
then ran both sign-offs and the own checks. Every stage that it reused was built from an
empty build folder in ``runs/014`` at commit ``2301c52``, whose inputs of those stages are
the same. From commit ``c9dd522`` on, ``make signoff`` runs both sign-offs with
``--release``, so an open item fails and the tile's extra bench does not count.

A ``make signoff`` from an empty build folder at this commit has not been run. Its stages
up to the top's final stage would repeat ``runs/014``, since each ran at a pinned thread
count and came out the same digit for digit in ``runs/006``, ``runs/009`` and
``runs/014``.

The tile
========

The tile's flow was not run again. Its sign-off ran twice on the database of
``runs/014``, both times at the release bars:

.. code-block:: text

   signoff run signoff/pia_tile.toml --out build/pia_tile/signoff-release -j 3 --release
   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/pia_tile.toml --out build/pia_tile/signoff -j 5 --release   (in make signoff)
   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Without the tile-alone bench (``[[extra_bench]]``, which a release does not count), the
array bench alone reaches 99.2% of the tile's lines and 99.1% of its branches, and
catches 29 of the 30 mutants drawn (96.7%) and every one of the 20 in control logic. The
figures equal ``runs/006``: setup +8.6 ps at SS, hold +7.8 ps at FF, 0.227% drop,
13.11 mW, record 15 of 15.

The top's ECO
=============

First attempt
-------------

The first ``make signoff`` at commit ``c9dd522`` ran the ECO as far as the routed-slew
round, where it stood for 45 minutes in one thread. A backtrace of the process showed
``remove_fillers`` inside ``dbITerm::disconnect``, where the detailed router's callback
copies a list of about 17 MB for each filler pin. The top holds 2,565,482 fillers, and the
router had run earlier in the same session. The run was stopped. Commit ``51c6edd``
places the fillers once, after the round, so that no filler is removed once the router
has run; fillers hold no signal wire, so the extraction that the round reads is the
same.

The stage
---------

The ECO's first part gave the figures of ``runs/014`` line for line (36 slew
violations repaired with 65 buffers, 85 hold delay cells, 184 cells new, resized or
moved, route 917, 27, 22, 0). The routed-slew round then found the eight pins of
``runs/014`` and mended them as the trial had:

.. code-block:: text

   routed slew: 8 pins over the limit on 6 nets
   inject_data[103]: u_injector/_2678_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
   inject_data[102]: u_injector/_2679_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
   rec_data[1522]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[114]
   rec_data[1525]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[117]
   net14264: place14264 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   rec_data[1490]: BUFx6f_ASAP7_75t_L beside g_tile[7].u_tile/rec_out_data[82]
   routed slew: 3 drivers resized, 3 buffers beside drivers
   routed slew pass 1: 3 new buffers moved off the macros
   routed slew pass 2: 0 new buffers moved off the macros
   6 cells new, resized or moved
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 2565482 filler instances.
   setup wns 12.1 ps, tns 0.0 ps at slow
   hold wns 9.2 ps, tns 0.0 ps at fast
   44646 cells, 16.4% slvt, 87523.5 um2

The stage's closing report of slew and capacitance on the extracted wires lists no
violator (``runs/014``: eight pins up to 362.9 ps). The round's route took about 21
minutes a pass. The stage ran 1 h 49 min at 10 threads (``runs/014``: 54 min without the
round), the GDS 76 s.

.. list-table::
   :header-rows: 1

   * - figure (flow's report of the ECO stage)
     - ``runs/014``
     - ``runs/015``
   * - pins over the slew limit at SS
     - 8 (worst 362.9 ps)
     - 0
   * - setup WNS at SS
     - +12.1 ps
     - +12.1 ps
   * - hold WNS at FF
     - +9.2 ps
     - +9.2 ps
   * - cells, standard cell area
     - 44,643, 87,523.0 um²
     - 44,646, 87,523.5 um²
   * - skew across tile and top registers, SS and FF
     - 63.4 ps, 56.3 ps
     - 63.4 ps, 56.3 ps

Sign-off of the top
===================

The top's sign-off of ``make signoff`` stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``: a release
compares its figures with the record, and the top has none yet. Commit ``a05d01a`` gives
the run that writes the top's first record the working bars, and ``make top-signoff
TOP_THREADS=12`` ran it (``--record``).

That run failed ``lvs`` after 38 minutes, on one item:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 2302 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 525.534 11.295 um, on M2 at 621.294 23.103 um, on M2 at 409.836 84.285 um

Each place is the end of a wire whose last point is a stub 3 nm past an interior point,
with an extension of its own (``net14629``: ``... VIA23 ( 409830 * ) ( 409833 * 0 )``).
OpenDB draws each segment with its own ends, so the wire reaches 9 nm past the interior
point (x = 409.839 um). KLayout draws the DEF path with the stub's end extension, so the
GDS ended at 409.833 um. The routed-slew round's route left these stubs; the lvs of ``runs/014``
found none. The run was stopped, and commit ``d69349a``
streams the top's GDS from a copy of the DEF without such stubs
(``flow/common/def_wire_ends.py``): a stub in line with the segment before it, whose end
lies within 9 nm (the smallest half width) of the interior point, is covered by that
point's extension in the database too, so leaving it out draws the same metal. The copy
of this run's DEF drops 15 stubs, the three above among them, and differs from the DEF in
nothing else (43,147,887 tokens against 43,147,812, five a point). The tile's GDS is
streamed as before; its lvs passes.

The whole run then started again on the new GDS (``make top-signoff TOP_THREADS=12``,
``--record``, started 02:44 UTC). Its checks:

.. code-block:: text

   PASS  lock, size, design, bench, structure, equiv, coverage, gatesim, rtl, mutants, crossings
   PASS  parasitics   3 of 3 items passed, 2658 s
   PASS  electrical   13 of 13 items passed, 2659 s
   PASS  slack        36 of 36 items passed, 2661 s
   PASS  placement, corners, exceptions, constrained, clocks, sdc
   FAIL  lvs          6 of 7 items passed, 4522 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 412.106 28.575 um, on M2 at 535.798 30.825 um
   PASS  grid         7 of 7 items passed, 4819 s
   PASS  power        3 of 3 items passed, 5700 s
   PASS  macros       19 of 19 items passed, 6856 s
   FAIL  drc          2 of 7 items passed, 7268 s
           fail gds/wires: (the same two)
           fail rule/M2.S.6: 212 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (1.47, 168.69) ...
           fail rule/M3.S.6: 2130 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (0.60, 167.61) ...
           fail rule/V1.M2.EN.2: 35396 of 'enclosure of V1 by M2 on one side : 5nm' at (7.96, 170.29) ...
           fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances...' at (452.51, 30.34) ...
   PASS  ir           2 of 2 items passed, 7530 s
   FAIL  routing      5 of 18 items passed, 9467 s
           fail rules/Corner_Spacing/M2: 219 ... at 497.835 24.237 um ...
           fail rules/Corner_Spacing/M3: 2430 ... _024_ and _025_ at 524.043 83.331 um ...
           fail rules/Corner_Spacing/M4: 454 ...
           fail rules/Corner_Spacing/M5: 105 ...
   SIGNOFF FAIL pia_top (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The run took 2 h 38 min. It wrote the top's figures into ``runs/signoff.csv``; since it
failed, that file was restored and nothing of it is committed.

``routing`` runs the router's checker afresh on the database and finds corner spacing
violations on M2 to M5 (3,208 in all, in the memory cluster and elsewhere), which
``runs/014`` did not have, while the ECO's second route reported 0 violations. The drc
markers (M2 and M3 corner spacing, V1 enclosure) are most likely the same fault seen in
the GDS. The second ``detailed_route`` of the ECO session, after the routed-slew round,
is the one change since ``runs/014``; why it leaves violations that its own count does
not show is not yet known.

``electrical`` passes: the routed-slew round closed the miss of ``runs/014``. The two
wire ends that ``lvs`` names are stubs after an interior point that has an extension of
its own (``( 412110 * 0 ) ( 412101 * 0 )``); the first form of the filter dropped them,
and the GDS then lacked the stub itself. Commit ``e8eea3f`` keeps such stubs (13 of the
15 are still left out). A GDS streamed with it from the same DEF
(``build/pia_top/7_eco_fix.gds``) passed lvs in a run of that check alone:

.. code-block:: text

   signoff run signoff/pia_top.toml -D top_stage=7_eco_fix -D top_odb=build/pia_top/7_eco.odb --only lvs -j 3
   SIGNOFF PARTIAL pia_top (not signed off): 1 passed; not run: ...

``drc`` found four rules broken in its windows, where ``runs/014`` found none; the cause
is not known. A GDS streamed from the unfiltered DEF of this run has the same shapes as
the filtered one on layers 19/0, 20/0, 21/0, 40/0, 50/0, 19/251 and 20/251 (KLayout XOR:
0 shapes each; the other layers were not compared by the end of the session), so the
filter does not cause the markers. The markers lie
at the west end column's top corner (x < 10 um, y = 167 to 172 um) and in the memory
cluster, away from the six cells that the routed-slew round changed.


Own checks
==========

``make signoff`` ran the own checks beside the top's sign-off attempt at 3 threads on the
new ECO stage, and every one passed with the figures of ``runs/014`` (scan shift on all
six chains, four-state, mesh latency 9 cycles, SLVT 16.41% of the top and 11.55% of the
tile, both floorplans, flat timing PASS in func and shift at SS and FF).

Flat timing with the tiles' port coupling
-----------------------------------------

A study of the tile's timing model against flat timing found that ``read_spef -path``
drops every coupling capacitor at a port node of the tile when OpenSTA reads the tile's
SPEF into the top (``report_net`` on ``mesh_wb_out_data[16]``: 16.35 fF in the tile
alone, 5.37 fF in flat timing with the top's net). 84 of the tile's output nets lose over
1 fF, up to 14.4 fF. Flat timing now reads the tiles from a copy with those 2,972
capacitors grounded on the net's own node (``checks/ground_port_coupling.py``, commit
``bb336f2``), as the tile's own timing counts them. The script stops on a capacitor that
lies on neither end's net, which a copy of the tile's SPEF with one such line inserted
showed (exit 1, ``coupling capacitor not on net``).

``make -k check-flat_timing CHECK_THREADS=3`` on this run's databases:

.. list-table::
   :header-rows: 1

   * - figure
     - ports' coupling dropped
     - grounded
   * - func SS setup, hold WNS
     - +12.1, +19.6 ps
     - +12.1, +19.6 ps
   * - func FF hold WNS
     - +6.2 ps
     - +6.2 ps
   * - shift SS setup, shift FF hold WNS
     - +4,659.9, +7.0 ps
     - +4,659.8, +7.0 ps
   * - worst hop setup at SS (``scan``, tile 3 to 4)
     - +104.3 ps
     - +104.2 ps
   * - ``mesh_eb`` hop setup at SS, hold at FF
     - +321.5, +125.2 ps
     - +321.2, +138.4 ps
   * - ``mesh_wb`` hop setup at SS, hold at FF
     - +334.8, +110.4 ps
     - +333.5, +129.3 ps
   * - worst hop hold at FF (``rec``, tile 3 to 4)
     - +82.3 ps
     - +82.4 ps

Hand-off views
==============

``make handoff`` built the views of both levels from the ECO stages of this run (the
top's GDS before the stub fix was copied again after it). The read-back found three
faults in the views, each fixed in the scripts that write them.

The tile's timing model
-----------------------

On the hops between tiles the earlier model read up to 48 ps optimistic against flat
timing. A comparison of the model with flat timing on a bench of two tiles joined by a
2.5 fF, 100 ohm net, with 30 ps of clock slew at the tile pins, split the difference of
the worst hop paths into these parts (ps, model minus flat, positive where the model is
optimistic):

.. list-table::
   :header-rows: 1

   * - path
     - model − flat
     - port coupling dropped in flat
     - derates in the model's arcs
     - wire and load at the output
     - receiver's slew
   * - SS setup ``mesh_eb_in_data[18]``
     - +21.0
     - −0.3
     - −21.1
     - +24.4
     - +17.5
   * - SS setup ``mesh_wb_in_data[51]``
     - −49.4
     - −55.5
     - −20.4
     - +20.9
     - +5.2
   * - FF hold ``rec_in_data[137]``
     - +5.9
     - 0
     - +8.4
     - −2.8
     - −0.3
   * - FF hold ``mesh_wb_in_data[16]``
     - +31.2
     - +29.6
     - +10.6
     - −8.6
     - −1.0

The clock slew at the tile pins moved the launch and the capture alike on the hops
(+9.2 and −8.4 ps at SS). ``write_timing_model`` ends its clock-to-output arcs at the
output buffer's input and adds the buffer's table at a lumped load, which leaves out the
wire from the buffer to the pin (up to 1.5 kohm), and its arcs carry the 5% late derate
that the top applies again. Hold used the late arc, 9 to 15 ps slower than the early path
at SS. Commit ``235428e`` replaces the arcs with delays and transitions measured at each
output pin without derates, over loads of 0.5 to 64 fF and clock slews of 5 to 160 ps,
written late into ``pia_tile_CORNER.lib`` and early into ``pia_tile_CORNER_min.lib``,
because OpenSTA keeps one arc per pin pair. The input checks now go over clock and data
slew. ``tile_model.py`` stops on a truncated row, a missing pin, a wrong edge and a
stale, missing or incomplete clock-shift table, each of which was tried on a damaged
copy of the tables.

Read back on the top with the handed-off SDC of each corner (``make -k -j 2
handoff-check-timing``), the model against flat timing of the same SDC
(``compare_timing.tcl 5``):

.. code-block:: text

   func SS:  0 of 90 paths differ by more than 5.0 ps, the model up to 2.9 ps optimistic and 0.2 ps pessimistic
   func FF:  0 of 90 paths differ by more than 5.0 ps, the model up to 1.7 ps optimistic and 0.2 ps pessimistic
   shift SS: 7 of 90 paths differ by more than 5.0 ps, the model up to 2.9 ps optimistic and 12.6 ps pessimistic
   shift FF: 1 of 90 paths differ by more than 5.0 ps, the model up to 1.7 ps optimistic and 10.5 ps pessimistic
   compare_timing: FAIL, 8 paths differ beyond 5 ps or are missing

With the SDC of the earlier form the figures were the same to 0.1 ps.

Before the fix, the earlier model against flat timing as it read the tiles then (port
coupling dropped) differed by more than 5 ps on 53 of 90 paths at SS and 48 at FF (func).
The shift-mode misses are hold on the scan hops at SS (12.1 to 12.6 ps pessimistic, with
over 5,100 ps of slack) and at ``scan_in`` at FF (6.6 ps in the model, 17.2 ps flat):
the model is made in the functional mode, so its scan input checks do not follow the
shift mode's path through the scan mux. They are pessimistic and stay as a listed miss of
the read-back.

The handed-off SDC and hold at a mesh input
-------------------------------------------

The same read-back showed hold at −3.2 ps at FF on ``mesh_eb_in_data[25]`` into tile 0,
in the model and in flat timing alike. The handed-off SDC named one reference register
for the port budgets, the one nearest the mean arrival at both corners together
(``u_config/item_data[37]``, 291.3 ps after the derate at FF). Commit ``db10f38`` writes
one SDC for each mode and corner, each with the register that sign-off picks at that
corner with the tiles timed by their Liberty (``u_fprime/read_index[2][1]`` at SS,
``u_injector/link_data[72]`` at TT, ``u_collector/queue[2][56]`` at FF). The commit
message puts the first register 15 ps early at FF; that compared it with the flat
check's register, which the mean over the tiles' flops as well places later
(``u_feeder_west/out_data[113]``, 306.7 ps, where the path has +12.1 ps). Against the
register that sign-off picks (291.9 ps), the path keeps its miss:

.. code-block:: text

   liberty func FF: setup WNS 218.5 ps, hold WNS -1.7 ps
   netlist func FF: setup WNS 218.5 ps, hold WNS -2.6 ps
   port mesh_eb_in_data  min  -2.63  mesh_eb_in_data[25]  g_tile[0].u_tile/mesh_eb/out_data[25]$_DFF_P_/D

The top's sign-off passes its hold items because it times the tiles with the flow's
Liberty views (``flow/pia_tile/timing_view.tcl``), which are ``write_timing_model``'s
output as written, whose input hold checks leave out the derates (``rec_in_data[117]``:
21.4 ps against 30.5 ps). The miss stands open: the flow's views and the top's ECO must
take the hand-off model's input checks, and the ECO then repairs this port. It is listed
in ``signoff/pending`` as the project's own row ``top_port_hold``.

The tile's abstract
-------------------

The top's layout read-back compared the handed-off tile LEF with the tile master in the
top's database and found ``core_clk`` as ``USE SIGNAL`` in the LEF and ``CLOCK`` in the
database, which takes it from the tile's Liberty. Commit ``dbc9b25`` writes the tile's
abstract with ``USE CLOCK``, and the tile's own read-back expects it. With the views built
again, ``make -k handoff-check-tile handoff-check-top`` passed every step:

.. code-block:: text

   layout_check: pia_tile.lef 114.912 x 79.380 um, 887 pins with their shapes as in the database
   netlist_check: pia_tile_lvs.v has the 161225 instances of the database, with their masters and connections
   gds_check: pia_tile PASS
   layout_check: pia_top.lef 982.368 x 172.530 um, 793 pins with their shapes as in the database
   layout_check: pia_tile.lef has the size, pins and obstructions of the top's tile master
   netlist_check: pia_top_lvs.v has the 2621488 instances of the database, with their masters and connections
   gds_check: pia_top: 17 macro instances placed as in the database
   gds_check: pia_top: cell pia_tile has the geometry of the handed-off tile GDS, 122 cells and their placements
   gds_check: pia_top PASS

The top's handed-off GDS of this read-back is the one streamed with the first form of the
stub filter (above), which sign-off's lvs failed on two wire ends; the GDS read-back
checks outline, pins, labels, macros and the tile cell, not every wire, so it passed.

Wall time
=========

From ``build/stage_times.tsv`` and the logs:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - wall time
   * - top's ECO stage with the routed-slew round (10 threads), the tile's sign-off beside it
       (5 jobs, release bars)
     - 23:36:30
     - 01:25:38
     - 1 h 49 min
   * - top's GDS, picture
     - 01:25:43
     - 01:27:23
     - 1.7 min
   * - own checks (3 threads)
     - 01:27
     - 01:50
     - 23 min
   * - ``make signoff`` in all, to the top's sign-off error (``/usr/bin/time``; peak 26.6 GB)
     - 23:36
     - 02:18
     - 2 h 41 min
   * - flat timing again with the tiles' port coupling grounded (3 threads, four runs)
     - 01:54:44
     - 02:20:42
     - 26 min
   * - top's sign-off, whole run on the second GDS (12 jobs)
     - 02:44
     - 05:22
     - 2 h 38 min

The first ECO attempt (stopped after 45 minutes in ``remove_fillers``) and the first top
sign-off on the first GDS (stopped after 38 minutes at its lvs failure) are not counted.

CI
==

``bash .ci/run`` with an empty ``HOME`` in a second checkout at commit ``6d58dd3``, with
its own empty build folder, beside the top's sign-off: ``ci: 5 passed, 0 failed`` in 784 s.
