===================
Top-level floorplan
===================

``pia_top`` is a long rectangle. The eight tiles stand in one row along its north edge,
all in R0, and a strip of the top's own logic and its nine SRAMs runs below them. The
SRAMs, the halo port, the injector, the collector, the sequencer, the configuration and
the F′ evaluator form one cluster at the middle of the strip. Feeder stages carry the
record stream from the cluster to tile 0 and back from tile 7. End columns beside tile 0
and tile 7 hold the mesh output ports. The rest of the strip is left to decap and spare
cells.

Every object is placed by a script that finds it by query: tiles and SRAMs by master
name, pins by port name and by the tile pin they face, feeders and mesh ports through the
pins that they drive. No coordinate is typed in.

Outline
=======

The outline follows from the tile's abstract and from the top's measured cell area.
Tiles and SRAMs are placed on grids where the top's tracks coincide, so that their pins
land on tracks. Sites (0.054 um), M3 (0.036 um) and M5 (0.048 um) coincide every
0.432 um in x, and M4 (0.048 um) and M6 (0.064 um) every 0.192 um in y.

.. code-block:: text

   end column  = 0.432·⌈10 / 0.432⌉                      = 10.368 um
   tile pitch  = 0.432·⌈(w + 6) / 0.432⌉
   W           = 0.432·⌈(10.368 + 7·pitch + w + 10) / 0.432⌉
   strip       = 0.192·⌈max(S_min, A / 0.52 / (W − 0.864) − h + 0.54) / 0.192⌉
   H           = 0.27·⌈(strip + h − 0.54) / 0.27⌉ + 1.08

Here w and h are the tile's width and height, and A is the area of the top's own cells
(every flop counted at the size of its scan twin), the SRAMs and the eight tile
footprints. The core is inset 0.432 um at the sides and 0.54 um at top and bottom, which
keeps the outermost rails and their vias inside the die. The strip is at least S_min,
the height of a 256x64 stack with the bands above and below it (see Memory cluster). The
core is a whole number of rows, so the tiles end within one row (0.27 um) of its north
edge.

.. list-table:: Outline reached (top floorplan stage)
   :header-rows: 1

   * - item
     - value
   * - tile abstract
     - 114.912 x 79.380 um
   * - own cells after synthesis, with scan twins
     - 4,967.3 um²
   * - SRAMs and tile footprints
     - 81,468.7 um²
   * - die
     - 982.368 x 172.530 um, aspect 5.69
   * - core
     - 981.504 x 171.450 um, 168,278.9 um²
   * - strip
     - 92.544 um, which is S_min
   * - channels
     - 6.048 um
   * - end columns
     - 10.368 um each
   * - utilization at floorplan
     - 51.4%

With this tile the strip is set by the SRAM stack, since 52% would need a strip of
90.5 um. The floorplan therefore starts at 51.4%, and placement ends at 51.86% (floorplan
check). The own cells take 4,967.3 um², about 2.4 times the 2,080 um² that the tile's
outline assumes, and the strip is 8.5 um taller than the 84 um SRAMs because of the bands
above and below the stacks. The aspect is 5.69 where the tile's outline expects 5.99.

Tile row
========

Tile k is placed in R0 at x = 10.368 + k·pitch, its south edge at the top of the strip,
in the order of its index ``g_tile[k]``. The rows between the tiles are removed after
the rows are cut around the macros, because the channels carry only the abutting hops.
The top routes over a tile on M7 alone, since the tile's abstract blocks M1 to M6 whole.

Memory cluster
==============

The SRAMs are placed in three pairs about the middle of the die. In each pair the west
macro is mirrored (MY) and the east one is in R0, so both pin edges open into one shared
logic channel of 20 um (20.4 um at most after snapping to the grid). No macro is turned
a quarter.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - position banks 0 and 1 (``fakeram_256x64``)
     - stacked, west of the centre
     - MY
   * - position banks 2 and 3 (``fakeram_256x64``)
     - stacked, east of the centre
     - R0
   * - force banks 0 and 1 (``fakeram_256x128``)
     - pair centred 75 um west of the middle
     - MY, R0
   * - force banks 2 and 3 (``fakeram_256x128``)
     - pair centred 75 um east of the middle
     - MY, R0
   * - F′ table (``fakeram_32x46``)
     - halfway between the position pair and the east force pair
     - R0

Every macro stands on a row boundary that is also on the M4 grid, 4.32 um above the die
(14 rows above the core), and every cut row keeps 1 um from a macro. The upper macro of
each 256x64 stack stands one M4 pitch (0.048 um) above abutment, so the facing supply
stripes of the two macros are 0.096 um apart, against the 0.072 um wide-metal spacing. A
stack is then 84.048 um tall, and 4 um of rows above it leave room for the clock trunk,
which makes S_min = 92.544 um.

The macros span 203.3 um, from 389.664 um to 593.008 um. The logic between the pairs is
placed by the global placer, which sets the injector west of the middle, near the feeder
it drives. After placement a position bank's read data reaches the farthest injector
cell that takes it within 47.3 um of the bank's pins, and a force bank's within 136.1 um
(floorplan check of ``runs/022``).

Feeders and end columns
=======================

Each ``pia_feeder`` is found from the link pin it serves: the one whose register drives
tile 0's ``rec_in_kind[0]`` and the one whose register takes tile 7's
``rec_out_kind[0]``. Its stages are its registers ``valid_q[i]``, ``kind_q[i]`` and
``data_q[i]``, with stage 0 at its input. With n stages, stage i is fenced at the fraction
(i + 1)/(n + 1) of the way from the middle of the die to the end tile, in a square region
just below the tile row that is sized for half density. The RTL has two stages each way,
so the stages are fenced 160.3 um apart.

.. list-table:: Feeder stages (top floorplan stage)
   :header-rows: 1

   * - stage
     - cells
     - fence centre
   * - west 0
     - 179
     - x = 330.9 um
   * - west 1
     - 179
     - x = 170.6 um
   * - east 1
     - 114
     - x = 651.5 um
   * - east 0
     - 114
     - x = 811.7 um

Each ``pia_mesh_port`` is found from the output port its register drives
(``mesh_wb_out_valid`` on the west, ``mesh_eb_out_valid`` on the east) and fenced in its
end column, over the full height of the tile row. The port buffers of the west and east
pins join the same fence after they are inserted. All fences are exclusive regions.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - west
     - ``mesh_eb_in_*``, ``mesh_wb_out_*``, ``scan_in[3:0]``
     - the facing tile pin's (M4 or M6)
     - at the height and in the shape of the pin of the same name on tile 0
   * - east
     - ``mesh_eb_out_*``, ``mesh_wb_in_*``, ``scan_out[3:0]``
     - the facing tile pin's (M4 or M6)
     - at the height and in the shape of the pin of the same name on tile 7
   * - south
     - ``rst_n``, ``core_clk``, ``scan_en``
     - M5
     - nine tracks (0.432 um) apart, ``core_clk`` on the M5 track nearest the middle
   * - south
     - ``halo_*``, ``scan_in[5:4]``, ``scan_out[5:4]``
     - M5
     - under the memory cluster, at a pitch of whole M5 tracks that spreads them over
       nine tenths of its width (0.72 um here)

The north edge has no pins.

Power grid
==========

The strip and the end columns carry the same rails and M5 and M6 straps as the tile. M7
straps run over the whole die and land on the tiles' M6 supply pins and on the strip's
M6 straps. An M8 and M9 mesh sits above, and the M9 straps are the block's supply pins.
The M5 and M6 straps stop at the tiles, whose abstracts block those layers.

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
     - 5.4 um
   * - M5 over SRAMs
     - straps across the macros' M4 supply stripes
     - 0.12 um
     - 2.16 um
   * - M5 in the end columns
     - two more VDD and VSS pairs in each column, 2.7 um from the straps above
     - 0.12 um
     - 5.4 um
   * - M6
     - VDD and VSS straps 0.096 um apart
     - 0.288 um
     - 5.4 um
   * - M7
     - VDD and VSS straps 0.416 um apart
     - 0.544 um
     - 10.8 um
   * - M8
     - VDD and VSS straps alternating, 1 um apart
     - 2.0 um
     - 6 um
   * - M9
     - groups of three straps of one rail 4 um apart, the supply pins
     - 2.0 um
     - 50 um a rail

The M9 groups of the two rails alternate 25 um apart, so one group of each rail lies
under every bump of the node's 50 um bump array.

The mesh ports' output registers stand packed at the top of the end columns, 20 to 28 um
from the nearest bump row, and the M1 and M2 rails (45 to 70 ohms a um at sign-off's sheet
resistances) carry their current to the nearest M5 strap. With the end columns' M5 at the
strip's pitch, the static drop on ``VDD`` reached 11.9 mV (1.70%, over the top's 1.7%
share) at the east port's registers in ``runs/020``. The end columns' extra M5 pairs halve
the rails' run there: the run-020 final database with its grid drawn again with them read
8.07 mV (1.15%), its worst then at the SRAM cluster (``runs/021``).

In the channels between tiles, the grid's M6 stubs crossed the hop lanes at the heights
of the tiles' M6 mesh pins, and in three channels an M7 strap stood within 0.2 um of a
tile edge. The detailed route of ``runs/009`` left its last 21 violations and two supply
shorts exactly there. No cell stands in a channel, so the grid stage
(``flow/pia_top/channel_power.tcl``) removes the channels' M6 stubs and their vias from
0.408 um below the tile's lowest M6 signal pin upwards, and ends the channels' M5 and M7
straps at that height.

The vias between M6 and M7 are cut at a pitch of 0.078 um and those between M8 and M9 at
0.114 um, which leaves 0.046 um between the 0.032 um V6 cuts and 0.074 um between the
0.04 um V8 cuts. pdngen's default arrays above M6 are closer than the kit allows. M8 and M9
have no resistance in the platform's RC table, so an IR analysis must give them a
``set_layer_rc`` first. The drop has not been analysed yet.

Routing layers
==============

The top's signals and clock use M2 to M7 (clock M4 to M7). M8 and M9 carry only the
supply mesh. Every pin is on M4, M5 or M6.

Flow
====

``make top`` runs the stages below in order. Each stage saves its database under
``build/pia_top/``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - synthesis, ``pia_tile`` a black box
     - ORFS with ``flow/pia_top/config.mk``
     - ``1_synth.v``
   * - tile abstract and slow-corner model
     - ``flow/pia_top/tile_views.tcl``
     - ``pia_tile.lef``, ``pia_tile_slow.lib``
   * - floorplan, macros, pins and fences
     - ``flow/pia_top/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - taps
     - ``flow/pia_top/tapcell.tcl``
     - ``2_2_tapcell.odb``
   * - power grid
     - ``flow/pia_top/pdn.tcl``
     - ``2_3_pdn.odb``
   * - scan flop swap
     - ``flow/pia_top/scan_swap.tcl``
     - ``2_4_scan.odb``
   * - global placement and repair
     - ``flow/pia_top/global_place.tcl``
     - ``3_1_global_place.odb``
   * - detailed placement
     - ``flow/pia_top/detail_place.tcl``
     - ``placed.odb``
   * - timing report at SS
     - ``flow/pia_top/timing.tcl``
     - ``placed_timing.rpt``
   * - floorplan check
     - ``flow/pia_top/check_floorplan.tcl``
     - ``check_floorplan.log``
   * - layout picture
     - ``flow/pia_top/picture.tcl``
     - ``placed.png``

Synthesis uses the tile's settings (slow corner, LVT then SLVT, no adder map,
``-noabc``, the ABC area script, ``DFFHQx4`` not used, hierarchy kept above 1,000
gates). The feeders and the mesh ports always keep their module, so that their cells
carry the module instance's name. The nine SRAM macros pass through as instances. The
top has no clock gate of its own.

The tile enters the top as an abstract written from the tile's placed database, with
M1 to M6 blocked whole, and as a timing model written at SS from an ideal clock alone.
The model leaves out the tile's driving cell, which would otherwise be counted into every
arc, and the top's constraints apply the derates to it.

Placement is timing-driven and not routability-driven. The placer's congestion estimate
spreads the tile row's nets over the tiles, where only M7 is free, and reads almost half
of the die as overflowing while the strip holds a few percent of cells. Synthesis buffers
are kept. Removed, they were put back by repair, which made global placement take 19
minutes instead of 11 for a placed slack 3 ps better. After placement each tie cell is split to one load and ``scan_en`` is buffered, since the
resizer leaves constant nets alone and the functional constraints hold ``scan_en`` at 0.
Repair buffers on nets that leave a tile's edge pins can land over the tile, so detailed
placement may move a cell up to 100 um.

Global placement stops on a constraint that matches nothing, an unconstrained endpoint,
an unconnected supply pin or a macro that is turned or outside the core. The scan inputs
of the SDFH cells and the array's ``scan_out[3:0]`` are left out of that check until the
chains are stitched, since the tiles tie their scan outputs low.

Results
=======

These figures come from the placement run recorded in ``runs/003`` (``make top`` on four
threads), with the tile's placed database of a 114.912 x 79.380 um tile. Timing is at SS
with ideal clocks, placement parasitics, the specification's derates, the SRAMs'
typical-only views and the tile's placement-stage model, so every timing figure is an
estimate. The figures under Floorplan check and in the outline tables come from a later
run of the same flow, whose timing is not recorded here.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup WNS and TNS at SS
     - −5.7 ps and −66.4 ps, on writes into the range table (``u_config``)
   * - hold WNS at SS
     - +7.8 ps
   * - slew above the limit
     - the eight buffers that drive the tiles' ``scan_en`` pins (about 4.7 ns, from the
       5,907 fF that the tile model gives that pin)

.. list-table:: Run times
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - about 1.5 min
   * - tile views
     - 18 s
   * - floorplan, taps, power grid, scan swap
     - 54 s
   * - global placement and repair
     - 9 min 14 s
   * - detailed placement, check, timing report, picture
     - 52 s

Not run yet: the clock tree, routing, IR drop, the router's DRC on the grid's via arrays,
and timing against a routed tile.

Floorplan check
===============

``make top-check`` reads the placed database and exits with an error, and a line for each
violation, unless every rule below holds. It was seen to fail on a copy of the placed
database with a force SRAM turned R90, tile 3 lowered by 5 um and tile 7 moved 6 um east.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
   * - macros
     - fixed, inside the core, not overlapping, only the expected masters
   * - SRAMs
     - four of each 256-word macro and one 32x46, in R0 or MY only
   * - SRAM pairs
     - each 256-word macro faces a macro of the other orientation across a channel of at
       most 21 um
   * - 256x64 stacks
     - at least 0.048 um between stacked macros
   * - tiles
     - eight in R0, one row, within a row of the core's north edge, in index order from
       the west
   * - channels
     - more than 0 and at most 10 um
   * - end columns
     - 10 ± 0.5 um
   * - pins
     - every port placed once, on its edge, at most M7, west and east ports on the layer
       of the tile pin they face and within one track of its height, ``core_clk``,
       ``rst_n`` and ``scan_en`` within 2 um of the middle, the rest of the south ports
       under the cluster
   * - feeders
     - every hop at most 250 um (Manhattan, between cell centroids, the link pins and the
       cells beyond the first and last stage)
   * - end columns
     - every fenced cell inside its end column
   * - memory cluster
     - SRAMs within 300 um
   * - SRAM reads
     - the read data of every 256-word macro reaches the injector within 150 um
       (Manhattan, from the middle of the pin edge to the farthest injector cell that
       takes the read register's output). The injector is the module instance whose
       registers feed the west feeder.
   * - utilization
     - 52 ± 2% (all cells but fill and decap, with taps, SRAMs and tile footprints, over
       the core)
   * - routing layers
     - placement layers at most M7, supply straps on M8 and M9 and no signal wire there,
       the tile abstract at most M6

.. list-table:: Floorplan check on the placement of the outline above (passed)
   :header-rows: 1

   * - item
     - value
   * - utilization
     - 52.27%, core 981.504 x 171.450 um
   * - feeder hops, west
     - 60.5, 161.4 and 201.4 um
   * - feeder hops, east
     - 199.8, 161.4 and 73.0 um
   * - SRAM read data to the injector
     - 33.3 to 47.3 um (position banks) and 40.4 to 136.1 um (force banks)
   * - memory cluster
     - 203.3 um wide

Clock tree and scan
===================

Scan chains
-----------

The four array chains are wired in the RTL from ``scan_in[3:0]`` on the west edge through
the tiles in index order. Each tile's part ends in its lockup latch, which launches on the
falling edge. After tile 7 each chain passes one ``SDFHx1`` flop (``scan_end_0`` to
``scan_end_3``) in the east end column before its port buffer. D and SI both take the
tile's output, so ``scan_out[3:0]`` is launched from a rising edge and meets the 445 ps
budget in the functional mode (DR-08 in ``design_review.rst``).

The top's own flops form chains 4 and 5. They are split at the median x, and chain 4 takes
the western half. Each chain runs outwards through the lower half of its flops and back
through the upper half, in columns 2.16 um wide taken alternately up and down, so both ends
lie near the memory cluster and its pins. The register that samples ``rst_n``
(``port_rst_n``) never ends a chain. Every flop of the top is clocked from one balanced
tree, so these chains have no lockup latch, which would also launch ``scan_out`` on the
falling edge. ``scan_in[5:4]`` are not read in the RTL and get their port buffers here.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - inverting
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - 9,753 (8 × 1,219 in the tiles, then ``scan_end_k``)
     - yes
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 3,088
     - no
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 3,089
     - yes

``build/pia_top/scan_chains.txt`` lists every chain in the tile's format, the tile flops
named through their instance, for the scan shift check.

Clock tree
----------

``core_clk`` enters on M5 at the middle of the south edge. An entry buffer beside the pin
drives the root of the H-tree, 3 um below the tile row at the middle of the die, and the
root of the strip's tree. The H-tree has three levels of ``BUFx12`` branches in the strip's
top rows, along the boundary with the tile row. Each level halves the row, so all branches
of a level have the same length and every tile pin is reached through the same wire.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - branch
   * - 1
     - root at x = 491.196 um
     - two half nodes, through a repeater halfway
     - 241.920 um
   * - 2
     - half node
     - two leaves
     - 120.960 um
   * - 3
     - leaf
     - two tile clock pins
     - 60.480 um

The strip's registers hang on a tree that ``clock_tree_synthesis`` builds below
``clock_strip`` (``BUFx4``, ``BUFx8`` and ``BUFx12`` with sink clustering, clock wires
estimated on M5). The registers of each fence (the four feeder stages and the two end
columns) get a tree of their own, rooted inside the fence and tapped from the nearest leaf
of the H-tree. From the strip's root, the branches to the end columns crossed the tile row,
which has no rows, and their registers were clocked up to 156 ps after the strip's mean. A
tree buffer that lands inside a fence joins its group, so that legalisation keeps it beside
its registers. The SRAM clock pins are off the
clock net while the tree is built and then join the leaf net whose driver is nearest.

Each branch is then balanced against the tiles. A tile's registers are clocked at the
arrival at its pin plus its own insertion delay, taken as the middle of the minimum and
maximum clock tree paths of the tile's timing view. ``BUFx4`` buffers are added ahead of a
branch until its mean arrival at the slow corner lies within half a buffer of the tiles'.
The strip took nine and the fences one to four.

.. list-table:: Clock arrivals (ps), routed tile views
   :header-rows: 1

   * - item
     - SS, placement
     - FF, placement
     - SS, global route
     - FF, global route
   * - tile clock pins
     - 339.0 to 340.8
     - 229.0 to 230.7
     - 333.3 to 357.0
     - 221.8 to 243.8
   * - tile insertion (view)
     - 183.5 to 218.5
     - 111.1 to 132.6
     - 183.5 to 218.5
     - 111.1 to 132.6
   * - tile registers
     - 522.4 to 559.3
     - 340.1 to 363.2
     - 516.7 to 575.5
     - 332.8 to 376.4
   * - the top's registers, mean
     - 517.0 to 566.4, 533.1
     - 306.5 to 357.1, 319.6
     - 523.2 to 585.8, 546.0
     - 309.5 to 371.3, 327.8
   * - skew over all registers
     - 49.4
     - 56.7
     - 69.0
     - 66.9

The placement columns come from ``4_2_clock.rpt``. The global-route columns come from a
global route of ``4_3_repair.odb`` with the settings of the routing stage, and the repair
that follows it leaves the clock nets alone. On the routed wires the tile pins spread by
24 ps, because the router does not keep the H-tree's branches equal. These figures rest on
the tile's timing views and on the SRAMs' typical view, so they are estimates until flat
timing confirms them.

Timing and routing
------------------

From scan stitching on, every stage loads the slow and fast corners together. Hold
repair may use the kit's ``HB1`` to ``HB4`` delay cells. Global routing uses M2 to M7 for
signals and M4 to M7 for the clock, with a capacity adjustment of 0.25 on every layer.
Before it, the obstructions of the routed tile's abstract are added to the tile master,
since they block M1 to M6 up to 0.389 um higher than those of the abstract that the
floorplan read.

.. list-table:: Results (ps)
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS
     - hold WNS at FF
     - hold WNS at SS
     - cells
     - SLVT
   * - scan chains (``4_1_scan``)
     - −10.9, −28.5
     - −19.5
     - +10.2
     - 34,932
     - 13.4%
   * - clock tree (``4_2_cts``)
     - −38.3, −6,676
     - −47.1
     - −59.5
     - 42,573
     - 21.1%
   * - repair (``4_3_repair``)
     - +5.4, 0
     - +6.0
     - +11.5
     - 43,539
     - 21.3%
   * - global route, before repair
     - −91.2, −15,654
     - −19.8
     - −22.1
     - 43,539
     - 21.3%
   * - global route (``5_1_grt``)
     - +4.5, 0
     - +5.9
     - +17.8
     - 43,693
     - 21.6%

Global routing ends with no overflow, 6.3% of the derated resources used and 552,694 um of
wire. Cells exclude taps and fill. The setup loss at global route came from the clock: the
worst path (``u_fprime/read_offset[2][6]`` to ``u_fprime/product_1[14]``) was launched at
606 ps and captured at 502 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - scan chains
     - ``flow/pia_top/scan_chain.tcl``
     - ``4_1_scan.odb``, ``scan_chains.txt``
   * - clock tree and balance
     - ``flow/pia_top/cts.tcl``
     - ``4_2_cts.odb``
   * - setup and hold repair
     - ``flow/pia_top/cts_repair.tcl``
     - ``4_3_repair.odb``
   * - global route and repair
     - ``flow/pia_top/global_route.tcl``
     - ``5_1_grt.odb``
   * - detailed route
     - ``flow/pia_top/detail_route.tcl``
     - ``5_2_route.odb``
   * - fill, netlist, parasitics
     - ``flow/pia_top/final.tcl``
     - ``6_final.odb``, ``6_final.v``, ``6_final.spef``
   * - ECO on the routed top, first session: the end columns' clock balanced, slew repair,
       delay cells on setup misses made smaller, hold fixes, incremental routing, parasitics
     - ``flow/pia_top/eco.tcl`` with ``flow/pia_top/eco_clock.tcl`` and
       ``flow/common/eco.tcl``
     - ``7_eco_route.odb``, ``7_eco_route.spef``
   * - ECO, second session, on the first session's extracted wires: endpoints under 5 ps
       of setup or hold mended, pins over the slew limit mended (a driver resized, a buffer
       beside it, or a net of more than 12 loads split among buffers by place), the
       changed nets routed again, fill, netlist, parasitics; the stage stops if any pin is
       still over the slew limit on its own extraction
     - ``flow/pia_top/eco_slew_round.tcl`` with ``flow/pia_top/eco_slew.tcl`` and
       ``flow/pia_top/eco_move.tcl``
     - ``7_eco.odb``, ``7_eco.v``, ``7_eco.spef``
   * - GDS, the tile's GDS merged, the SRAMs empty
     - KLayout ``def2stream.py``
     - ``7_eco.gds``

``make top-final`` runs them in order, and ``make top-signoff`` runs the sign-off command
on ``7_eco``. Until the routed tile's views exist in ``build/pia_tile/views``, the stages
use views written from the tile's global-routed database by
``flow/pia_top/tile_early_views.tcl`` (wires estimated from placement, the clock's on M5).
The stages from the global route on read the routed tile's views. The flow applies the
cell libraries' 320 ps slew limit to every pin, since the tile's views carry none on their
inputs.
