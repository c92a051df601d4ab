==========================================================
Run 013: the top rebuilt from its floorplan on M5-M7 clocks
==========================================================

The top was built again from its floorplan on the synthesis and tile views of
``runs/012``, at 10 threads, with the two fixes of commit ``26dffe7``: clock nets route on
M5 to M7, so every branch of the H-tree runs on M6, and the ECO gives paths from the top's
cells into a tile delay cells up to 30 ps of hold in the tile's model. The stages up to the
final stage ran with the flow of that commit; the ECO stage's scripts changed while it ran
(commits ``46a20db`` to ``2301c52``). The run's build folder and logs were lost when the
machine was replaced, so the figures here are the ones read off the stage reports while
they ran; the route's pass-by-pass log is not kept whole. The ECO stage and sign-off of
this run did not end: the machine stopped 20 minutes into the ECO's third attempt.
``runs/014`` builds both levels again from an empty build folder with the ECO of commit
``2301c52``.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - wall time
   * - floorplan, tapcell, grid, scan swap
     - 
     - 
     - 14 s, 10 s, 38 s, 12 s
   * - global placement
     - 
     - 
     - 14.1 min
   * - detailed placement
     - 
     - 
     - 30 s
   * - scan chains
     - −6.7
     - −19.3
     - 1.6 min
   * - clock trees
     - −55.5
     - −45.5
     - 16.0 min
   * - setup and hold repair
     - +10.9
     - +10.0
     - 5.4 min
   * - global route
     - −30.2
     - +8.7
     - 13.7 min
   * - detailed route
     - 
     - 
     - 77.7 min
   * - final stage, extracted
     - −6.4
     - −11.7
     - 4.7 min

Up to the repair stage the figures equal those of ``runs/012``, since the clock layers
only act from global route on. Global route's worst setup path runs from the halo port's
``skid_count`` register into the collector's queue, with 76 ps of clock skew against it.
The final stage's worst setup path ends in the collector, from ``p3_index`` to
``r1_word[78]``.

The main route's violations fell 9,198, 1,057, and ended 27, 7, 7, 2, 2, 2, 2, 0, in 78
minutes (70 in ``runs/012``, 3 h 05 min in ``runs/009``): the channels' mesh band stays free
of power, and the tail of single markers that ``runs/007`` and ``runs/009`` showed over
tens of passes did not come back.

Clock
=====

The flow's clock report (``7_clock.rpt`` form, on the final stage's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/012`` (M4-M7)
     - this run (M5-M7)
   * - tile clock pins apart at global route
     - 1.8 ps (placement estimate)
     - 0.9 ps
   * - tile clock pins apart at the final stage
     - 45 ps at SS
     - 29.0 ps at FF (200.5 to 229.4 ps, the west tiles later)
   * - top registers' mean arrival at FF
     - 313.6 ps
     - 311.5 ps
   * - east end column, latest register at FF
     - 35 ps after the strip's mean at SS
     - 312 ps (at the mean)
   * - west end column, latest register at FF
     - 
     - 343.5 ps (+32 ps; the limit is 44.4 ps)
   * - skew over tile and top registers, SS / FF
     - 82.4 / 74.7 ps
     - 70.7 / 62.5 ps

The east end column, whose port registers failed ``port_skew`` in ``runs/012`` (52.0 ps at
TT, 59.1 ps at FF), now sits at the mean; the west end column is the latest, 32 ps after
it at FF. Sign-off did not measure this run's port skew.

ECO
===

The final stage's report lists slew misses at tile 0's link inputs on the west feeder's
long nets (``rec_in_data[12]`` at 456 ps, against 320 ps), which the ECO's repair targets.
Three attempts ran:

#. With ``repair_design`` on placement estimates (commit ``46a20db``) the stage stopped in
   legalizing (DPL-0036) on ``wire16472`` and ``wire16470``, deep inside tile 7. A test on
   the database showed 34 of the 65 new repair buffers standing on a macro, 19 of them
   over tile 0, along the nets from the west feeder to its link inputs: the resizer places
   a long wire's buffers along the wire, and the top's wires run over the tiles.
#. New repair buffers on a tile now move below it into the strip, and those on an SRAM to
   its nearest side, joining a fence's group where they land in one (commit ``26ce005``).
   The second attempt printed ``pass 1: 38 moved, pass 2: 0`` and then stopped at
   ``flow/pia_top/eco.tcl:254`` with ``invalid command name "0"``: the count had been
   written to ``::moved``, the ECO's list of changed cells. Fixed in commit ``2301c52``.
#. The third attempt was running when the machine stopped.

Hand-off read-back on this run's tile views
===========================================

While this run routed, the tile's hand-off Liberty was timed at the top against flat
timing of the same database, on the ECO stage of ``runs/012``:

* ``write_timing_model`` leaves the derates out of its input setup and hold constraints:
  ``rec_in_data[117]`` has 21.4 ps of hold at FF in the model against 30.5 ps with the 5%
  derates. The hand-off views now carry input setup and hold tables measured with the
  derates over five input slews, 5 to 160 ps (``flow/handoff/input_checks.tcl``,
  ``flow/handoff/tile_model.py``, commit ``302294d``); ``tile_model.py`` stops on a missing or
  unused row, and was seen to fail with exit 1 on a truncated table.
* Against flat timing, the largest difference on a port or hop path fell from 46.5 ps at
  FF and 59.7 ps at SS to 23.5 ps at FF and 50 ps at SS. Port setup paths are now within 9
  to 17 ps, some pessimistic. What remains is on the hops between tiles (``mesh_eb`` setup
  about 55 ps optimistic at SS, ``mesh_wb`` hold about 45 ps at SS): the boundary net's
  distributed wire (18.55 fF, 36.9 ps of wire delay and 138 ps of slew at the receiving
  tile's delay cell in flat timing) is lumped in the model. This is not fixed; flat timing
  stays the reference for the hops (``doc/integration.rst``).
* Zeroing the model's output pin capacitance was tried and made the ``mesh_eb`` hops 58 ps
  more optimistic, so it is kept.

The top's own flow still reads the tile views of ``flow/pia_tile/timing_view.tcl``, which
keep the older model's optimism; changing them rebuilds the top, and the ECO's 30 ps hold
target at tile pins stands for it.
