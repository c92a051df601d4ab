===========================================
Run 002: tile placed at 16 and at 8 segments
===========================================

The tile flow (``make tile``) ran from ORFS synthesis through the project's floorplan,
taps, power grid, scan-flop swap, global placement with repair and detailed placement, on
6 to 8 threads. Timing is OpenSTA at SS with 5% derates, 27 ps of setup uncertainty and
ideal clocks (``build/pia_tile/placed.rpt``). Hold is read at FF.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells (synthesis)
     - die (um)
     - utilization
     - setup WNS
     - TNS
     - hold WNS
   * - 16 segments, first tile RTL
     - 50,637
     - 129.600 x 91.260
     - 58.5%
     - +22.6 ps
     - 0
     - −30.7 ps
   * - 8 segments, shared multipliers
     - 40,452
     - 114.912 x 79.380
     - 58.8%
     - +32.3 ps
     - 0
     - −30.7 ps

The outline is solved from the netlist so that the top comes to 52% at 6:1 above a strip
at least as tall as the force SRAMs. For the second run this gives a top of 981.3 x
163.7 um with an 84.4 um strip (aspect 5.99). The floorplan check passed on both
(``utilization 0.588``, 441 facing pairs, 4,876 scan flops and none left plain).

The worst setup path of the second run is the squarer of stage 2, 23 gates from
``pipe.square_operand[10]`` to ``pipe.square_a[15]``:

.. code-block:: text

   0.0  pipe.square_operand[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 153.3  pipe.square_operand[10]$_DFF_P_/QN  fanout 9, 268 ps slew
 ...
 801.4  pipe.square_a[15]$_DFF_P_/D
 833.7  data required time
  32.3  slack (MET)

The flop's QN drives nine loads with a 268 ps slew. The hold misses are the link inputs,
whose −30 ps minimum input delay keeps margin for skew between tile trees. They are left
for hold repair after the clock tree. The layout picture is ``doc/images/pia_tile_placed.png``.

Not run: clock tree, routing, extraction, hold repair.
