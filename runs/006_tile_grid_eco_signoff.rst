==================================================
Run 006: tile grid, input budget, ECO and sign-off
==================================================

The tile was rebuilt from its floorplan with three changes drawn from ``runs/004``, routed,
repaired by a scripted ECO on the routed database, and taken through the whole sign-off
command, which gave SIGNOFF PASS (``make tile-final``, then ``signoff run
signoff/pia_tile.toml --record``, 8 threads).

Changes
=======

* Power grid. In ``runs/004`` the drop was worst in the top 5 um of the mesh band, above
  the last M6 pair, where the band's registers and repeaters were fed through M5 alone
  (4.4 mV), and a second spot of 3.1 mV lay between two M6 pairs. The M6 pairs now start
  1.44 um above the core's bottom, so the last pair lies 0.59 um under the core's top
  edge, and the M5 pairs stand 2.7 um apart instead of 5.4 um.
* Input budget. The six setup misses of ``runs/004`` were mesh inputs whose hold cells,
  sized for the −30 ps minimum at FF, took about 2.5 times as long at SS. The hop inputs
  now get 550 ps of the period outside the tile and the outputs keep 600 ps, which leaves
  288 ps of the hop for the channel and the skew between two tile trees
  (``doc/floorplan.rst``, Port budgets).
* Scan inputs. The stitched chains took each scan input straight from the port, and hold
  repair inserts nothing on a net driven by a port, so the first flop of each chain kept
  −14 ps of hold. Each scan input now gets a buffer at its first flop before the repair.
  The hold margin of the repairs rose from 6 to 10 ps.
* Views are written from an SDC without any driving cell, one corner a session, now with
  a typical view for the top's sign-off.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other
   * - scan stitched
     - +46.7 ps
     - −30.7 ps
     - 41,255 cells
   * - clock tree and repair
     - +8.9 ps
     - −9.5 ps (one scan input)
     - 44,585 cells, 11.4% SLVT
   * - global route
     - +6.3 ps
     - −9.9 ps
     - no overflow
   * - detailed route
     - n/a
     - n/a
     - 13,142 violations after the first pass, 0 after the seventh
   * - first sign-off of ``6_final``
     - +12.1 ps
     - −8.2 ps
     - IR 0.227%; 41 pins over the 320 ps slew limit on two nets
   * - ECO (``7_eco``), in the stage's own session
     - +2.8 ps
     - +7.8 ps
     - 2 buffers for slew, 4 delay cells, 3 hold cells moved to their loads
   * - sign-off of ``7_eco``
     - +8.6 ps
     - +7.8 ps
     - SIGNOFF PASS

The ECO (``flow/pia_tile/eco.tcl``) reads the final stage's parasitics, runs
``repair_design`` for the slew misses and adds delay cells at the hold misses. Only new,
resized and moved cells are legalized, and only their nets lose their wires. The first
detailed route stopped at 20% with

.. code-block:: text

   [ERROR DRT-1231] Pin link.buffer_data\[2\]\[114\]$_DFFE_PP_/SE does not have access point

on a scan-enable branch that the ECO had not touched. The stage now destroys that net's
wires and starts the route again, which then ended with 0 violations after six passes
(278 after the first).

Sign-off
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
   PASS  equiv        5 of 5 items passed
           note: not a full proof: 9 of 14614 compare points rest on 20000 random cycles
   SIGNOFF PASS pia_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/004``
     - this run
   * - setup WNS at SS
     - −24.1 ps
     - +8.6 ps
   * - hold WNS at FF
     - −13.6 ps
     - +7.8 ps
   * - static IR drop (VDD)
     - 0.63%
     - 0.227% (1.59 mV)
   * - clock latency, skew at SS
     - 227 ps, 37 ps
     - 225 ps, 37 ps
   * - power on the workload
     - 13.3 mW
     - 13.1 mW (clock 3.7 mW)
   * - placed cells, utilization after routing
     - 44,039, 63.5%
     - 44,600, 64.1%
   * - router and DRC violations
     - 0, 0
     - 0, 0 (21,608 markers in rules that stock blocks break, not judged)

The pass rests on the lock's size bar of 56,000 cells, twice the specification's 28,000.
The tile's 40,452 cells miss the specification's figure, which stays open in
``signoff/pending`` (``tile_cells``). The DRC deck ran on 36 of the 96 windows that sign-off
draws by default, and equivalence left 9 compare points to random simulation. The routed
layout is ``doc/images/pia_tile_routed.png``.
