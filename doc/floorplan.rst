=======================
Floorplan and clocking
=======================

``pia_tile`` is hardened once and placed eight times in one row along the north edge of
``pia_top``, all in orientation R0, with 6 um channels between neighbours and 10 um end
columns beside tile 0 and tile 7. Every signal between two tiles is a one-cycle hop from a
register in one tile to a register at the input edge of the next, so the tile's pins face
their partners straight across the channel.

Tile outline
============

The outline follows from the tile's measured cell area and from the top's outline. The
core holds the synthesized cells at 58%, with every flop already counted at the size of
its scan twin. Taps and the buffers of placement then brought it to 58.8% (``runs/002``).
The aspect is the one at which the top reaches 52% and a 6:1 outline, provided that the
strip under the tiles stays at least as tall as the 84 um force SRAMs.

.. list-table:: Measured areas (tile floorplan stage, eight segments)
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 40,452
   * - cell area after synthesis
     - 4,818.8 um²
   * - area added by the swap to SDFH
     - 355.5 um²
   * - core at 58%
     - 8,921.1 um²

With A the tile's footprint, w its width and the fixed 62 um of channels and end columns,
the top's width and area are

.. code-block:: text

   W_top = 8·w + 7·6 + 2·10
   A_top = (8·A + A_sram + A_logic) / 0.52

The SRAMs take A_sram = 8,495 um² (four 16.72 x 42 um, four 16.72 x 84 um and one
6.08 x 11.2 um macro). The top's own logic is taken as 13,000 cells at 0.16 um², so
A_logic = 2,080 um². A 6:1 outline gives W_top = √(6·A_top), and the strip is then
W_top/6 − A/w. Where that strip would be lower than 84 um, the strip is set to 84 um and
w is the larger root of

.. code-block:: text

   8·84·w² + (8·A + 62·84 − A_top)·w + 62·A = 0

so that the top keeps 52% at the largest aspect the strip allows. The flow solves this in
``flow/pia_tile/floorplan.tcl`` from the netlist it reads, snaps the width to 0.432 um and
the core height to two rows, and adds a margin of 0.432 um at the sides and 0.54 um at top
and bottom, which keeps the outermost rails and their vias inside the die. The solve runs
three times, each on the footprint snapped by the one before.

.. list-table:: Outline (tile floorplan stage)
   :header-rows: 1

   * - item
     - value
   * - tile die
     - 114.912 x 79.380 um, 9,121.7 um²
   * - tile core
     - 114.048 x 78.300 um, 8,930.0 um²
   * - top outline as solved for the tile
     - 981.3 x 163.7 um, aspect 5.99
   * - south strip as solved for the tile
     - 84.4 um

The tile's footprint of 9,121.7 um² is larger than the 7,700 um² estimated in the
Bontebok-PIA architecture (section Floorplan). With it the solve meets 52% with a strip
just taller than the SRAMs, and its aspect falls short of 6.00 only by the snapping of the
width.

The top's own logic came out larger than A_logic. The top's floorplan stage measures
4,967.3 um² of own cells (scan twins counted), 2.4 times the estimate, and its strip must
also hold the 256x64 stacks with their bands (92.544 um). The top built on this tile is
982.368 x 172.530 um with a 92.544 um strip, aspect 5.69, and is filled to 51.4% at
floorplan and 51.86% after placement (``floorplan_top.rst``). The derivation of both
outlines is in ``spec.rst`` (Outlines).

Pins
====

Every west pin has its east partner on the same layer and the same track. The partners
are ``_in`` and ``_out`` of one name (``rec_in_data[5]`` faces ``rec_out_data[5]``,
``mesh_wb_out_valid`` faces ``mesh_wb_in_valid``). Pins are 0.24 um long and as wide as
their layer's minimum width.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placement
   * - west
     - ``mesh_eb_in_*``, ``mesh_wb_out_*``
     - M4 and M6
     - mesh band, one pin on every track, valid first and then data from bit 127 down
   * - east
     - ``mesh_eb_out_*``, ``mesh_wb_in_*``
     - M4 and M6
     - facing the west pins
   * - west
     - ``rec_in_valid``, ``rec_in_kind``, ``rec_in_data``, ``scan_in``
     - M4
     - every fourth track, centred between the core's bottom and the band
   * - east
     - ``rec_out_*``, ``scan_out``
     - M4
     - facing the west pins
   * - south
     - ``rst_n``, ``core_clk``, ``scan_en``
     - M5
     - four tracks apart, ``core_clk`` at the middle of the edge

M6 tracks within 0.54 um of an M6 supply strap take no pin. The 258 mesh pins then fill
the top 9.45 um of the core, and the 183 link and scan pins span 35 um lower down.

Mesh band
=========

The mesh stages are registered at their input edge and drive the far edge across the
tile's whole width. They occupy a band of their own along the north edge, from 69.39 um
to 78.84 um in the tile's floorplan stage, and no other logic is placed in it. The band
keeps the multipliers and the rest of the pipeline off the tracks that the 258
feedthrough nets need on M4 and M6. Each lane holds the rows beside its own pins,
eastbound above westbound.

.. list-table:: Exclusive regions
   :header-rows: 1

   * - region
     - place
     - cells
   * - ``mesh_eb``
     - west end of the eastbound rows, 21.6 um wide
     - the eastbound stage registers and their input buffers
   * - ``mesh_wb``
     - east end of the westbound rows, 21.6 um wide
     - the westbound stage registers and their input buffers
   * - ``mesh_feedthrough``
     - the rest of both lanes
     - repeaters and output buffers of both lanes

The cells are found by connectivity. A register belongs to a lane when it is in the
fan-out of that lane's input ports, and a repeater when it is in the fan-in of an output
port of either lane. The floorplan stage puts 129 cells in each register fence. The band
takes 9.45 of the core's 78.30 um, or 12.1% of the core.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - VDD and VSS straps 0.072 um apart
     - 0.12 um
     - 2.7 um
   * - M6
     - VDD and VSS straps 0.096 um apart, also the supply pins
     - 0.288 um
     - 5.4 um, from 1.44 um above the core's bottom

The M5 pairs stand half a pitch from ``core_clk``, so the three south pins lie in a gap
between straps. The tile's share of the static drop is 0.3%. The kit's reference grid
(M5 pairs every 5.4 um, M6 pairs from 2.7 um) dropped 0.63% on VDD (``runs/004``). The
worst drop lay in the top 5 um of the mesh band, above the last M6 pair, where the band's
registers and repeaters were fed through M5 alone, and a second spot of 0.44% lay between
two M6 pairs. The M6 pairs therefore start 1.44 um above the core's bottom, which puts
the last pair 0.59 um under the core's top edge, and the M5 pairs stand 2.7 um apart.

Clocking
========

``core_clk`` enters the tile at the middle of its south edge on M5, next to the top's
H-tree, which runs along the boundary between the strip and the tile row and ends at each
tile's clock pin with equal wire. The tile's own tree is built from that pin. The two
home-slot sets and the three table banks are clocked through the kit's clock gate
(``ICGx2_ASAP7_75t_L``). Until the tree is built, the flow times the tile with an ideal
clock. Port budgets count from the mean clock arrival at the tile's registers, so they
remain valid once the tree has been built.

Port budgets
============

The tile's ports are timed against the functional period T = 888.8 ps with 27 ps of setup
and 8 ps of hold uncertainty. Each input delay is the part of a hop that lies before the
pin, and each output delay the part after it.

.. list-table:: Functional mode (ps)
   :header-rows: 1

   * - ports
     - input max
     - input min
     - output max
     - output min
   * - ``rec_in_*``, ``mesh_eb_in_*``, ``mesh_wb_in_*``, ``rst_n``
     - 550
     - −30
     -
     -
   * - ``rec_out_*``, ``mesh_eb_out_*``, ``mesh_wb_out_*``
     -
     -
     - 600
     - −20
   * - ``scan_in``
     - 700
     - 0
     -
     -
   * - ``scan_out``
     -
     -
     - 250
     - 0
   * - ``scan_en``
     - 600
     - 0
     -
     -

A data hop has T − 27 = 861.8 ps. The launching tile keeps 888.8 − 27 − 600 = 261.8 ps
from the mean clock arrival to its output pin. That covers the longest part in the tile,
the mesh feedthrough from a register at one edge across the tile to the other, which took
215 ps after placement. The capturing tile keeps 888.8 − 27 − 550 = 311.8 ps from its
input pin to the register. Its input side is the longer one because the hold cells that
the −30 ps minimum needs are sized at the fast corner and take about 2.5 times as long at
the slow one. With 600 ps on both sides, six mesh inputs missed setup by 24 ps after
routing (``runs/004``). The remaining 288.2 ps covers the 6 um channel and the setup skew
between two tile trees.

Hold is kept at the capturing tile (DR-14 in ``design_review.rst``). An output may change no earlier than 20 ps after the
launching tile's mean clock arrival. SDFHx1 on the kit's LVT library takes at least
26.8 ps from clock to QN at the fast corner, 25.5 ps with the early derate, so this holds
without delay cells for a launching register clocked up to 5 ps ahead of the mean. A
register clocked earlier gets delay on its output. An input is then assumed to change as
early as 20 − 50 = −30 ps, which keeps 50 ps of margin for a capturing tile whose
registers are clocked later than the launching tile's. That margin is meant for the top
tree's variation between two tile pins, 5% early and late over its non-common branches,
and for its residual skew. Flat timing over every hop at the fast corner
must confirm it. ``rst_n`` comes from the top's reset register and is held to the same
budget.

The scan hop is launched by the lockup latch at the end of each chain on the falling edge
(DR-08), at T/2 = 444.4 ps, and captured on the next rising edge, so it has T/2 − 27 = 417.4 ps.
An output delay of 250 ps leaves the latch 444.4 − 27 − 250 = 167.4 ps from its edge to
the pin. An input delay of 700 ps leaves the first scan flop 888.8 − 27 − 700 = 161.8 ps.
The remaining 88.2 ps covers the channel and the skew. The latch holds its bit through
the high phase, so the hop's hold tolerates any skew under half a period and the minimum
delays are zero.

In shift mode the period is 10,000 ps and every maximum delay is 2,500 ps. The minimum
delays are those of the functional mode, because hold does not depend on the period.
``scan_en`` is held at 0 in the functional mode and at 1 in shift mode. The placement flow
reads the functional constraints.

The top's budgets are the specification's. The halo port has 400 ps of input and output
delay, every other port 445 ps, and every port 2,500 ps in shift mode, all with a minimum
of 0. The SRAM macros carry a 10% derate early and late, because the kit gives them a
typical view only.

Synthesis
=========

Synthesis runs ORFS at the slow corner with LVT first (flops and clock buffers) and SLVT,
no adder map, ``-noabc`` and ``DFFHQx4`` in ``DONT_USE_CELLS``. Each flop is then a
DFFHQN that has an SDFH twin of the same drive. The hierarchy is kept above the
platform's 1,000-gate threshold, and ``pia_mesh_stage`` is always kept. The five
``ICGx2_ASAP7_75t_L`` instances survive synthesis.

The ABC script and the hierarchy threshold were chosen on these runs of the same RTL.
Slack is at the slow corner with derates and without wires.

.. list-table::
   :header-rows: 1

   * - ABC script
     - kept modules
     - cells
     - area
     - SLVT
     - worst register slack
   * - speed
     - above 1,000 gates
     - 43,878
     - 5,753 um²
     - 12.1%
     - −117.5 ps
   * - area (``ABC_AREA``)
     - above 1,000 gates
     - 50,637
     - 6,217 um²
     - 17.0%
     - +210.6 ps
   * - area (``ABC_AREA``)
     - all
     - 55,462
     - 6,988 um²
     - not recorded
     - +194.9 ps

Keeping every module cost 12% of area with no gain in slack, so only the mesh stage is
kept by name.

Placed tile
===========

The figures below come from ``make tile`` on the first synthesis, with ideal clocks and
placement parasitics. Hold has not been repaired yet, since that follows the clock tree.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after placement (taps apart)
     - 50,833, of which 3,126 buffers
   * - taps and end caps
     - 1,508
   * - SLVT cells
     - 12.9%
   * - utilization (cells and taps over the core)
     - 58.5%
   * - setup WNS and TNS at SS
     - +22.6 ps, 0 ps
   * - worst setup path
     - ``pipe.s12_scalar`` to ``pipe.s13_product_z``, the force-vector multiply
   * - hold WNS at FF
     - −30.7 ps, on link inputs, from the −30 ps input budget

``make tile`` runs the stages below in order. Each stage saves its database under
``build/pia_tile/``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - synthesis
     - ORFS with ``flow/pia_tile/config.mk``
     - ``1_synth.v``
   * - floorplan, pins and regions
     - ``flow/pia_tile/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - taps
     - ``flow/common/tapcell.tcl``
     - ``2_2_tapcell.odb``
   * - power grid
     - ``flow/pia_tile/pdn.tcl``
     - ``2_3_pdn.odb``
   * - scan flop swap
     - ``flow/common/scan_swap.tcl``
     - ``2_4_scan.odb``
   * - global placement and repair
     - ``flow/pia_tile/global_place.tcl``
     - ``3_1_global_place.odb``
   * - detailed placement and timing report
     - ``flow/pia_tile/detail_place.tcl``
     - ``placed.odb``, ``placed.rpt``

Global placement stops on a constraint that matches nothing, an unconstrained endpoint,
an unconnected supply pin or a misplaced macro. The scan inputs of the SDFH cells stay
open until the chains are stitched, so they are counted apart until then.
``flow/common/check_floorplan.tcl`` (``make tile-check``) holds the placed database to
utilization 58% ± 2 points, the pin sides, facing pins within one track on M4 or M6, the
specification's top routing layer, the supply pins on M6, the exclusive band regions and
the scan flop swap, and exits with an error on any violation.
