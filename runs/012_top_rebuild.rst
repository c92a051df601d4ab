============================================================
Run 012: the top rebuilt with register names, grid and clocks
============================================================

The top was built again from synthesis at commit ``c72e53e`` (10 threads), on the routed
tile's views of ``runs/009``. Five changes went in ahead of it, one for each of the top's
open sign-off items:

* Synthesis keeps every register apart and unrecoded (``flow/pia_top/synth_keep.tcl``:
  ``keep`` on each flop after ``proc``, ``fsm_encoding`` none on every wire), so equal
  registers are not merged and no state machine is re-encoded. No RTL changed.
* Every stage of the top reads the routed tile's abstract and timing views
  (``build/pia_tile/views``), the ones sign-off compares. The placed tile's abstract and the
  early views are gone, so the top's floorplan waits for the tile's final views.
* The grid stage cuts the channels' power back under the tiles' mesh band and clears M7
  straps within 0.5 um of a tile edge (``flow/pia_top/channel_power.tcl``, now called from
  ``flow/pia_top/grid.tcl``), where the ECO did it before. M8 and M9 are filled with 2 um
  straps, and the F′ table SRAM has a dense grid of its own up to M8.
* Each SRAM's clock pin gets a leaf buffer of its own (``flow/pia_top/cts.tcl``).
* Hold repair keeps 10 ps of margin at the tree and global-route stages, and the ECO's
  hold target is 10 ps, as at the tile.

Synthesis and the rtl check
===========================

The new netlist has 36,122 cells (36,105 standard cells) and 6,244 flops, against 35,533
and 6,177. The collector's index and value registers and the injector's pass control now
keep their RTL names. Before the rebuild, sign-off's ``rtl`` check ran on a database made
from the synthesised netlist alone (``--only rtl``, 3.5 minutes):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 209 s
           fail pending/*: nothing fails under the pending row pia_top:rtl: remove the row
           note: not a full proof: 6 of 23424 compare points rest on 20000 random cycles

Every item passes, so the ``pia_top:rtl`` row was removed. The new names broke one step of
the floorplan: synthesis names a feeder's last stage after the output ports it drives
(``out_data``, ``out_kind``, ``out_valid``), where the fence script looked for
``data_q[1]``. Those flops were left unfenced and were clocked 300 ps after the strip
(skew 342 ps at the tree stage). The fence script now also takes the output names, and
the run was restarted from the floorplan.

Power grid and static drop
==========================

Sign-off's drop in ``runs/010`` was 36.1 mV at the F′ table SRAM, but the strip around
the SRAM cluster and the tiles also dropped 12 to 23 mV, over the 11.9 mV (1.7%) share.
The cause is the resistance of the upper mesh: M8 and M9 have about 0.4 ohm a square in
sign-off's rules, as M7 does, and the old 1.6 um straps at 25 and 50 um pitches gave them
an effective sheet resistance of 6 and 12 ohms. The F′ SRAM adds a local drop of its own:
it draws 4.2 mW at sign-off's power (its Liberty's 3.2 mW plus the 1 mW that the limits add)
in 68 um², fed by three 0.12 um M5 straps and two M6 straps a rail.

The new grid fills M8 with 2 um straps that alternate the rails every 3 um, and puts five
2 um M9 straps a rail under each bump column, 14 um wide, so the bumps stay one a rail every
50 um. The F′ SRAM gets M5, M6 and M7 straps at 0.96, 1.15 and 2.0 um pitches, with vias
to M8. Before the rebuild, both grids were tried on the placed database of ``runs/009``
with sign-off's resistances, instance powers and bump points (``pdngen -ripup``, then
``analyze_power_grid``):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - old (the grid of ``runs/010``)
     - 4.92%
     - 
     - F′ SRAM, as sign-off's 5.16%
   * - new
     - 1.26%
     - 1.27%
     - east end column's top corner (8.9 mV); F′ SRAM 6.6 and 7.9 mV

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - wall time
   * - floorplan to scan swap
     - 
     - 
     - 36,122
     - 49 s
   * - global placement
     - 
     - 
     - 
     - 10.8 min
   * - scan chains
     - −6.7
     - −19.3
     - 41,947
     - 1.0 min
   * - clock trees
     - −55.5
     - −45.5
     - 43,314
     - 12.8 min
   * - setup and hold repair
     - +10.9
     - +10.0
     - 44,291
     - 5.5 min
   * - global route
     - −22.3
     - −10.7
     - 44,529
     - 12.7 min
   * - detailed route
     - 
     - 
     - 
     - 70.0 min
   * - final stage, extracted
     - +3.5
     - −11.9
     - 44,529
     - 5.0 min

Global route ended with no overflow (5.2% of the resources used). Its worst setup path
runs from the port's reset flop through the sequencer and the collector into the range
table. Skew across tile and top registers was 47.1 ps at SS after the tree and 82.4 ps at
the final stage, where the tile pins spread over 45 ps: the root's east branches were
routed on M4 and the west ones partly on M6.

Detailed route
==============

With the channels' mesh band free of power, the main route converged in seven passes:

.. list-table::
   :header-rows: 1

   * - pass
     - ``runs/009``
     - this run
   * - 1
     - 9,110
     - 9,081 (25 min)
   * - 2
     - 
     - 1,081 (27 min)
   * - 3
     - 796
     - 675 (7 min)
   * - 4 to 7
     - between 21 and 154 up to the 64th
     - 19, 3, 3, 0
   * - wall time
     - 3 h 05 min
     - 1 h 05 min

Global route and detailed route took 12.7 and 70 minutes, against 38 minutes and about
three hours in ``runs/009``; the scan stage took one minute (an hour in ``runs/009``, whose
stage shared the machine with the tile's run).

ECO
===

The ECO stage (``flow/pia_top/eco.tcl``) ran on the final stage with a hold target of
10 ps. Its first two runs stopped in legalizing: hold repair put 56 delay cells in front of
tile 7's westbound mesh inputs (``mesh_wb_in_*``, 1 to 5 ps of hold in the tile's model),
and the stage moved them onto the tile's pins, where there are no rows. A delay cell in
front of a tile pin now goes to the cell that drives the pin, in the east end column, and
joins that column's fence. The third run (commit ``35814e6``, 65 minutes):

.. code-block:: text

   [INFO RSZ-0038] Inserted 15 buffers in 14 nets.
   104 endpoints under the hold target
   hold: 2 buffers to lvt, 104 delay cells
   15 delay cells moved onto the SRAM pins that they drive, 56 to the drivers of tile pins
   16 nets lose their non-default rule before the route
   [INFO DRT-0199]   Number of violations = 965.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   setup wns 9.9 ps, tns 0.0 ps at slow
   hold wns 4.8 ps, tns 0.0 ps at fast
   44648 cells, 17.3% slvt, 87518.2 um2

The stage's own report of slew misses lists three pins after the route, against the
libraries' 320 ps: two bits of tile 0's link input (``rec_in_data[113]`` at 435 ps and
``rec_in_data[1]`` at 335 ps) and the repair buffer that drives one of them
(``wire16406``), on the long nets from the west feeder's last stage. Repair before the
route had fixed 14 such nets; these grew in the route. A second repair after the route is
the next step.

Sign-off on the final stage
===========================

While the ECO ran, ``rtl``, ``clocks``, ``macros`` and ``ir`` were run on the final stage
(``-D top_stage=6_final --only rtl,macros,clocks,ir -j 3``), with the bump points of the
old grid, which lie on the middle one of the three M9 straps under each bump:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 418 s
           note: not a full proof: 5 of 23430 compare points rest on 20000 random cycles
   OPEN  clocks       8 of 10 items passed, 5701 s
           fail port_skew/func/TT/core_clk: 0.052003 ns (at most 0.04444), scan_end_1/CLK at 0.4418, mean 0.3898; 133 of 531 port registers over
           fail port_skew/func/FF/core_clk: 0.059129 ns (at most 0.04444), scan_end_1/CLK at 0.373, mean 0.3139; 262 of 531 port registers over
   VDD: Worstcase IR drop: 1.23e-02 V, Percentage drop : 1.76 %

Register matching passes, and every clock pin is now within the 60 ps slew limit, but the
port registers' skew fails. The H-tree's east branches (root to east repeater, east half
and both east leaves) were routed on M4, and the west ones partly on M6, so the tile pins
spread over 45 ps at SS (1.8 ps on the placement estimate that balanced the tree), and the
east end column's registers, tapped from the east half, come 35 ps after the strip's mean.
The tree must be routed symmetrically, on the upper layers, in the next rebuild.

The drop with the old bump points is 1.76% at the east end column's top corner, the
farthest point from a bump. With pdngen's grid there are three M9 straps under each bump,
not five: the two that stood 1 um from a neighbour were not drawn, so the comment in
``flow/pia_top/grid.tcl`` overstates them. ``signoff/pia_top.bumps.toml`` was written
again from the new grid (1,566 VDD and 1,620 VSS points) after this run started.

The ``macros`` check passed every item on the final stage, with the routed tile's
abstract as the top's tile master, so the ``pia_top:macros`` row was removed. The drop by
region (``flow/pia_top/ir_map.py`` on sign-off's voltage reports of this run, old bump
points):

.. list-table::
   :header-rows: 1

   * - region
     - VDD (mV)
     - VSS (mV)
     - worst instance
   * - east end column
     - 12.31
     - 11.19
     - ``u_mesh_port_east/out_data`` flops at (973.8, 164.4)
   * - memory cluster
     - 9.61
     - 10.12
     - cells beside the F′ SRAM at x = 519.8
   * - west end column
     - 8.68
     - 6.48
     - ``u_mesh_port_west/out_data`` flops
   * - tile row
     - 7.54
     - 7.13
     - tiles 7 and 3 (each one node, at its own run's 13.1 mW)
   * - strip outside the SRAM cluster
     - 3.36
     - 3.45
     - 

``doc/images/pia_top_ir.png`` shows the worst drop in each 2 um bin (VDD above VSS, red
at 11.9 mV), each tile drawn over its outline, and ``doc/images/pia_top_routed.png`` the
routed ECO stage.

Flat timing
===========

``checks/flat_timing.tcl`` on the ECO stage's netlist and parasitics with the tile's final
views (``make check-flat_timing``):

.. code-block:: text

   flat_timing: func SS setup WNS 9.9 ps TNS 0.0 ps
   flat_timing: func SS hold WNS 13.3 ps TNS 0.0 ps
   flat_timing: tile flops 39008, clock arrival 499.7 to 575.1 ps, skew 75.4 ps (limit 100)
   flat_timing: PASS
   flat_timing: func FF setup WNS 215.1 ps TNS 0.0 ps
   flat_timing: func FF hold WNS -4.0 ps TNS -45.3 ps
   flat_timing: worst min path mesh_wb_in_data[5] to g_tile[7].u_tile/mesh_wb/out_data[5]$_DFF_P_/D
   flat_timing: rec      east  612.4 (1>2)                  36.3 (3>4)
   flat_timing: FAIL: hold WNS -4.0 ps

In the shift mode, SS passes (setup +4,658.5 ps, hold +24.9 ps) and FF misses hold by
5.2 ps (TNS −48.1 ps), from ``u_halo_port/halo_out_data[88]`` to its output port. Port
paths in flat timing count their budgets from a different reference than sign-off's: the
SDC's ``at_mean_arrival`` takes the mean clock arrival of every register it sees, and in
the flat netlist that includes the tiles' 39,008 flops, which arrive 32 ps after the top's
registers at FF (345.6 against 313.6 ps in the flow's report). Output hold there is judged
about that much harder than in sign-off, and input hold easier. The check's port results
are listed as they stand; its hops between tiles are not affected.

The func mode fails hold at FF by 4 ps on the westbound mesh input into tile 7, the path
that the ECO had given delay cells to reach 10 ps in the tile's model. The hand-off
read-back measured that model 19 ps optimistic on this port's hold at FF, so the ECO's
target fell short. Every hop between tiles passes (worst hold +36.3 ps, record link from
tile 3 to tile 4, at FF).

Scan shift
==========

``make check-scan_shift-top`` (Verilator, 3 jobs, 20 minutes) shifted every chain of the
ECO stage's netlist without an error:

.. code-block:: text

   scan_shift: chain 0 scan_in[0] -> scan_out[0]: 9753 flops, inverting, 200 bits compared, 0 wrong
   scan_shift: chain 4 scan_in[4] -> scan_out[4]: 3122 flops, not inverting, 6831 bits compared, 0 wrong
   scan_shift: chain 5 scan_in[5] -> scan_out[5]: 3122 flops, not inverting, 6831 bits compared, 0 wrong
   scan_shift: PASS

The four array chains are as in ``runs/010``; the top's chains grew from 3,088 and 3,089
flops to 3,122 each with the 67 registers that synthesis no longer merges.

Fixes for the next rebuild
==========================

Two changes were committed after this build (``26dffe7``), so its database predates them:

* Clock nets route on M5 to M7. A global-route trial on this run's repair stage gave:

  .. list-table::
     :header-rows: 1

     * - clock layers
       - tile pins apart at SS
       - skew over tile and top registers, SS / FF
     * - M4 to M7 (this run)
       - 43.6 ps
       - 90.7 / 72.0 ps
     * - M6 to M7
       - 8.9 ps
       - 113.2 / 61.3 ps (strip leaves late)
     * - M5 to M7
       - 11.1 ps
       - 77.5 / 35.8 ps

  With M5 and M7 running north-south, every branch of the H-tree runs on M6.
* The ECO gives paths from the top's cells into a tile delay cells up to 30 ps of hold in
  the tile's model, to cover that model's optimism.

Sign-off of the ECO stage
=========================

The whole run (``signoff run signoff/pia_top.toml -D top_stage=7_eco -j 12``, both modes)
started at 08:38. Its results as they ended, in order:

.. code-block:: text

   PASS  lock, size, design, bench, structure, coverage, equiv, gatesim, mutants, rtl
   PASS  placement    4 of 4 items passed, 1667 s
   PASS  crossings    2 of 2 items passed, 3774 s
   PASS  lvs          7 of 7 items passed, 4364 s
   FAIL  electrical   9 of 13 items passed, 4705 s
           fail slew/func/SS: 1 pins over; worst wire16406/Y 0.4307 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst wire16406/Y 23.12 fF (at most 23.04)
   PASS  parasitics   3 of 3 items passed, 4708 s
   PASS  slack        36 of 36 items passed, 4710 s
   PASS  corners      11 of 11 items passed, 4710 s
   PASS  drc          3 of 3 items passed, 5491 s
   PASS  grid         7 of 7 items passed, 5776 s
   PASS  exceptions   3 of 3 items passed, 6409 s
   PASS  constrained  19 of 19 items passed, 6410 s
   OPEN  clocks       8 of 10 items passed, 6410 s
           fail port_skew/func/TT/core_clk: 0.052408 ns (at most 0.04444), scan_end_1/CLK at 0.442, mean 0.3896
           fail port_skew/func/FF/core_clk: 0.059491 ns (at most 0.04444), scan_end_1/CLK at 0.3731, mean 0.3136
   PASS  sdc          20 of 20 items passed, 6412 s
   PASS  macros       19 of 19 items passed, 7269 s
   PASS  power        3 of 3 items passed, 7556 s

Setup and hold pass at every corner in both modes, and DRC (on its windows) and LVS pass
on the rebuilt top. The ``pia_top:electrical`` row was written after the run had read the
pending list, so electrical shows as a failure here; its one pin is the repair buffer named
above. The clock misses are those of the final stage. The checks still running when this
record was written (routing, ir and the project checks, two hours into the run) had not
ended when the session closed, so the top's static drop on the rebuilt ECO stage
is not measured here; the final stage's figures above, with the old bump points, stand.

Stage wall times and ``make signoff``
=====================================

From ``build/stage_times.tsv``, the top's stages from synthesis to its GDS took 3 h 06 min
(floorplan to scan swap 1 min, placement 11, scan 1, tree 13, repair 6, global route 13,
detailed route 70, final 5, ECO 65, GDS 2), against about 5 h 30 min in ``runs/009``; the
two ECO runs that stopped in legalizing and the pauses between stages are not counted. With
the tile's flow (2 h 10 min in ``runs/009``) ahead of the top's floorplan and the top's
sign-off (2 h 15 min in ``runs/010``) after it, ``make signoff`` from an empty build
folder comes to about 7 h 30 min, over the 7 hours. The top's sign-off holds it: its DRC deck ran 80 minutes
at 12 jobs in ``runs/010``.
