==================
Integration notes
==================

``pia_top`` is a hardened block with one clock, one reset, the halo port to the node, both
directions of the node's east-west mesh channel and six scan chains. Each node chip
carries four copies. These notes describe release 1.0.1: the design of commit
``5f4dbe5``, built by one ``make signoff`` from an empty build folder and signed off at the
release bars at both levels (``runs/024``, SIGNOFF PASS ``pia_tile`` and ``pia_top``), with
the hand-off views of ``make handoff`` from that build and their read-back (``runs/024``).
Figures without a run name come from that run; a figure from an earlier run names it.

Outline and orientation
=======================

The die is 982.368 x 172.530 um, and its core is inset 0.432 um at the sides and 0.54 um
at top and bottom (``spec.rst``, Outlines). The eight tiles stand in a row along the north
edge. The SRAMs, the feeders and the halo port fill the south strip, and the halo port's
pins lie under the SRAM cluster in the middle of the south edge. The north edge has no
pins.

The block is built, timed and checked in R0 only. Its pins stand on the kit's tracks when
its origin is placed on a multiple of 0.432 um in x and 0.192 um in y, the grids on which
the block's own tracks coincide (``floorplan_top.rst``, Outline). Every mesh pin on the west
edge stands at the height and on the layer of its partner on the east edge, so two
arrays placed side by side at the same y join their mesh channels with straight wires.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - order
   * - west
     - ``mesh_eb_in_valid``, ``mesh_eb_in_data``, ``mesh_wb_out_valid``,
       ``mesh_wb_out_data``
     - M4 and M6
     - from the north: eastbound valid, eastbound data from bit 127 down to 0, then the
       same for westbound, one pin on every free track
   * - west
     - ``scan_in[3:0]``
     - M4
     - below the mesh pins, bit 3 to the north, every fourth track
   * - east
     - ``mesh_eb_out_*``, ``mesh_wb_in_*``, ``scan_out[3:0]``
     - M4 and M6
     - facing the west pin of the same name with ``_in`` and ``_out`` exchanged, at the
       same height and on the same layer
   * - south
     - ``rst_n``, ``core_clk``, ``scan_en``
     - M5
     - at the middle of the edge, ``core_clk`` on the M5 track nearest the middle,
       ``rst_n`` nine tracks (0.432 um) west of it and ``scan_en`` nine tracks east
   * - south
     - ``halo_*``, ``scan_in[5:4]``, ``scan_out[5:4]``
     - M5
     - under the SRAM cluster, over nine tenths of its width at a pitch of whole M5
       tracks (0.72 um), in the order that the pin placer chooses

Each west and east pin takes the layer, height and shape of the pin of the same name on
the end tile that it faces (tile 0 on the west, tile 7 on the east), so its wire crosses
the end column straight. The tiles' own pins follow the order in the table, and an M6
track within 0.54 um of an M6 supply strap takes no pin (``floorplan.rst``, Pins). West
and east pins are 0.24 um long at the die edge and as wide as their layer's minimum
width. South pins are 0.024 x 0.24 um.

The order of the halo pins is chosen by OpenROAD's pin placer to shorten the wires to the
halo port, and it can change with every build. ``make handoff`` writes the full pin list
of the final database to ``build/handoff/pia_top/pia_top_pins.tsv`` (name, bus and bit,
direction, side, layer, centre and size of every pin shape), and the chip takes the order
from there.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output into 5 fF, with
the libraries' 320 ps slew limit on every pin. Every signal port has a buffer at its pin.
The chip must drive each input at least as strongly and load each output with no more
than 5 fF, or time the ports again with its own drivers and loads.

Port timing
===========

Every port is synchronous to the rising edge of ``core_clk``. The budgets count from the
mean clock arrival at the block's registers, not from the clock pin. An input delay is the
part of the path outside the block, from the clock edge at that mean arrival to the data
at the pin, and an output delay is the part from the pin to the outside register,
including its setup. The rest of the period, less the 27 ps setup uncertainty, is kept
inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max and min (ps)
     - output delay, max and min (ps)
     - kept inside (ps)
   * - ``halo_in_valid``, ``halo_in_data``, ``halo_out_ready``
     - functional
     - 400, 0
     -
     - 461.8
   * - ``halo_in_ready``, ``halo_out_valid``, ``halo_out_data``
     - functional
     -
     - 400, 0
     - 461.8
   * - ``mesh_eb_in_*``, ``mesh_wb_in_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - functional
     - 445, 0
     -
     - 416.8
   * - ``mesh_eb_out_*``, ``mesh_wb_out_*``, ``scan_out``
     - functional
     -
     - 445, 0
     - 416.8
   * - every port but ``core_clk``
     - scan shift
     - 2,500, 0
     - 2,500, 0
     - 7,473

The minimum delays of 0 mean that an input must not change before the block's mean clock
arrival, and that an output does not change before it. The functional figures are the
specification's halo and mesh budgets, and the other ports take the mesh budget.

.. list-table:: Port results, worst bit of each bus (functional mode, flat netlist with parasitics and the handed-off SDC, ``runs/024``)
   :header-rows: 1

   * - ports
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``halo_in_data``
     - +56.4 (bit 126)
     - +12.9 (bit 126)
   * - ``halo_in_valid``
     - +60.3
     - +12.3
   * - ``halo_out_ready``
     - +22.3 (into the output data registers' enable)
     - +27.3
   * - ``halo_in_ready``
     - +229.5
     - +62.6
   * - ``halo_out_valid``
     - +172.1
     - +98.4
   * - ``halo_out_data``
     - +285.4
     - +45.2
   * - ``mesh_eb_in_data``, ``mesh_eb_in_valid``
     - +41.9 (bit 102, into tile 0), +63.3
     - +46.6, +56.6
   * - ``mesh_wb_in_data``, ``mesh_wb_in_valid``
     - +43.7 (into tile 7), +79.7
     - +49.0, +49.5
   * - ``mesh_eb_out_data``, ``mesh_eb_out_valid``
     - +262.2, +312.3
     - +49.9, +50.7
   * - ``mesh_wb_out_data``, ``mesh_wb_out_valid``
     - +242.2, +305.0
     - +51.6, +54.3
   * - ``rst_n``
     - +165.5
     - +16.7
   * - ``scan_in``
     - +35.0 (into tile 0)
     - +15.0
   * - ``scan_out``
     - +150.7 (``scan_out[4]``)
     - +41.5 (``scan_out[1]``)

Sign-off (``runs/024``) met every path from or to a port at SS, TT and FF in both modes;
its worst output hold is +41.6 ps at ``scan_out[1]`` at FF, against +41.5 ps above. The
registers on port paths lie within 24.2 ps of the mean arrival at SS, 17.9 ps at TT and
13.9 ps at FF, against 44.4 ps (5% of the period).

Clock
=====

``core_clk`` is the only clock. It runs at 1.125 GHz (888.8 ps) in the functional mode and
at 100 MHz (10 ns) in scan shift, with 27 ps of setup and 8 ps of hold uncertainty in both.
It enters on M5 at the middle of the south edge, where the pin drives exactly one
``BUFx12_ASAP7_75t_L`` (``clock_entry``). That buffer feeds
the H-tree to the eight tile clock pins and the tree of the south strip, and the block
balances both, so the chip delivers the clock to this one pin.

.. list-table:: Clock latency and skew (``runs/024``)
   :header-rows: 1

   * - corner
     - mean arrival at the top's registers after the pin (ps)
     - port registers from that mean, at most (ps)
     - skew across tile and top registers (ps)
     - skew across all tile registers, flat (ps)
   * - SS
     - 519.0
     - 24.2
     - 103.2
     - 39.1
   * - TT
     - 386.7
     - 17.9
     -
     -
   * - FF
     - 309.2
     - 13.9
     - 52.3
     - 28.2

The mean arrivals and the port registers' spread come from sign-off's clock check (limit
44.4 ps), the skew across tile and top registers from the ECO stage's own clock report, and
the flat skew from ``checks/flat_timing.tcl`` with parasitics. The worst clock pin slew is
22.6 ps at TT (limit 60 ps). The specification allows 100 ps of skew across all tiles.

The array expects the chip's registers at its ports to be clocked at its mean arrival, so
the chip's tree must reach the block's clock pin earlier than those registers by the
latency above, at every corner. Any difference comes out of the outside part of the
budget. A chip register clocked earlier than the mean must delay its data into the block
by at least as much, for hold, and one clocked later must delay the block's outputs into
itself by at least as much. The four arrays of a node should get ``core_clk`` with equal
latency. Where two arrays are joined directly by the mesh channel, each keeps 416.8 ps
inside, which leaves 888.8 − 27 − 2 · 416.8 = 28.2 ps for the wire between them and the
offset between their mean arrivals, and for hold the launching array's mean arrival must
not be earlier than the capturing array's.

The handed-off constraints (``build/handoff/pia_top/pia_top_MODE_CORNER.sdc``, one file
for each mode and for SS, TT and FF) give the port budgets against the clock pin of one
register, the top's register nearest the mean arrival of the top's own registers at that
corner, as sign-off picks it with the tiles timed by their Liberty. A timer reads the file
of the corner it analyses. With these budgets every port path is met with the tile's
hand-off Liberty and with its netlist (table above); the worst input hold, +12.3 ps at
``halo_in_valid`` at FF, is all the margin that the chip's skew against the block's mean
arrival may take from an input's minimum delay of zero.

Halo port
=========

The halo port carries 128-bit flits under valid and ready in each direction. A flit is
transferred at a rising edge at which valid and ready are both high. Commands are
executed one at a time in the order they are accepted, and answered in the same order
(``spec.rst``, Halo port).

``halo_in_ready`` and ``halo_out_valid`` each come from a register, gated by the port's
reset register, and neither depends on the node's valid or ready in the same cycle.
``halo_out_data`` comes straight from a register and holds its flit until it is taken.
``halo_in_data`` is registered at every edge. ``halo_in_valid`` and ``halo_out_ready``
pass through a few gates into registers, and ``halo_out_ready`` also enables the 128
output data registers. The node may drive both from its own logic within its 400 ps.

A two-entry buffer behind the input register lets the port take a flit in every cycle
while commands keep draining. ``READ`` and ``RPOS`` are taken one a cycle in any mix,
and their answers leave in command order, one a cycle. A ``READ`` is answered 8 cycles
after its acceptance and an ``RPOS`` 6 cycles after, a ``READ`` later while an ``ADDRHO``,
``ADDFORCE`` or ``WFPRIME`` taken before it is still under way. Commands dispatch in order,
so a ``READ`` held by a write holds every command behind it, and an answer never leaves
before the one ahead of it: an ``RPOS`` is answered 6 cycles after its acceptance or in
the cycle after the answer before it, whichever is later. Each answering command reserves
an entry of a seven-entry answer store when it is dispatched, so the block holds at most eight answers, seven in the store
and one in the output register. While no answer is taken, the port still takes up to ten
answering flits (eight dispatched and two in the input buffer) before ``halo_in_ready``
falls. A ``PASS``, ``CLEAR`` or ``FEVAL`` holds ``halo_in_ready`` low from the cycle after
its acceptance until its ``DONE`` flit has been taken. The node must therefore take
answers without waiting for ``halo_in_ready``, or the port can never proceed. Reads are separate commands, so a slow ``halo_out_ready`` delays a pass only at
its ``DONE``.

Mesh channel
============

Each direction of the mesh channel carries 128 data bits and a valid bit, with no flow
control. It is registered once in each tile, at the tile's input edge, and once more in
the mesh output port in the end column at the far end of the row, which makes nine
register stages. A flit on ``mesh_eb_in`` in cycle n is on ``mesh_eb_out`` in cycle n + 9,
and likewise westbound, against the specification's limit of ten cycles. Every bench run
checks this latency.

The stages belong to the network. The array never reads or drives the channel, and the
stages forward in every cycle, in reset and out of it. They are not reset, so after power
up the outputs are unknown until the network has held each input valid low for nine
cycles. The first register behind an input pin is in the end tile, past the 10.368 um end
column and the port buffer, and the last register ahead of an output pin is the mesh
port's, inside the end column.

Reset
=====

``rst_n`` is active low and synchronous, with no synchronizer inside the block. It is
sampled by one register at the port and timed as an input with the mesh budget, so the
chip must drive it from a register clocked by ``core_clk``. It must be held low for at
least 16 cycles of a running clock. It is registered once more in each tile and in the
top's own logic, and the whole array leaves reset at the same edge, two cycles after the
first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - port
     - in reset
     - after reset
   * - ``halo_in_ready``
     - low from the first edge that samples ``rst_n`` low
     - high after the third edge that samples ``rst_n`` high, so the first flit is taken
       at the fourth
   * - ``halo_in_valid``, ``halo_in_data``
     - ignored, and a flit taken at the first edge that samples ``rst_n`` low is
       discarded
     - taken from the fourth edge
   * - ``halo_out_valid``
     - low from the first edge that samples ``rst_n`` low
     - low until the first answer
   * - ``halo_out_data``, ``halo_out_ready``
     - not used while ``halo_out_valid`` is low
     - as in operation
   * - ``mesh_eb_out_*``, ``mesh_wb_out_*``
     - the inputs of nine cycles before
     - the same
   * - ``scan_out``
     - the last flop of each chain, known from the second edge of reset
     - the same, without function in the functional mode

A command is lost if reset comes before it has run. A write into the SRAMs has run once a
command accepted after it has been answered. A later one may be lost or partly done.
Reset clears every valid bit, state machine, counter and parameter. It keeps the SRAM contents, the tile tables and the
range table, but a command that was running may have written part of them, so after a
reset the software must write the parameters, the tables and the range table again and
issue ``CLEAR`` before the next pass. The bench checks these rules (``+test=reset``, with a
reset in a stream of flits, in a force pass and in a ``CLEAR``), and ``make
check-four_state`` checks in a four-state simulation that no control output is unknown
after reset.

Scan
====

Four chains thread the tiles from west to east, and two run through the top's own flops.
Each tile's part of an array chain ends in a lockup latch that is open while ``core_clk``
is low, so the hop to the next tile launches on the falling edge. After tile 7 each array
chain passes one rising-edge flop in the east end column (``scan_end_0`` to
``scan_end_3``), so ``scan_out[3:0]`` launches on a rising edge like every other output.
Chains 4 and 5 have no lockup latch. The scan flops' outputs invert, and a chain whose
length is odd returns its input inverted.

.. list-table:: Chains (``build/handoff/pia_top/pia_top_scan_chains.tsv``, ``runs/024``)
   :header-rows: 1

   * - chain
     - ports
     - flops
     - inverting
   * - 0 to 3
     - ``scan_in[k]`` (west), ``scan_out[k]`` (east)
     - 9,753 each (8 · 1,219 in the tiles and ``scan_end_k``), with eight lockup latches
       (``g_tile[n].u_tile/scan_lockup_k``)
     - yes
   * - 4
     - ``scan_in[4]``, ``scan_out[4]`` (south)
     - 3,511
     - yes
   * - 5
     - ``scan_in[5]``, ``scan_out[5]`` (south)
     - 3,511
     - yes

``make handoff`` writes the chains to ``build/handoff/pia_top/pia_top_scan_chains.tsv``
and their order, cell by cell, to ``pia_top_scan_order.tsv``.

In scan shift, ``scan_en`` is at 1, ``core_clk`` runs at 100 MHz or slower, and every port
has 2,500 ps of input and output delay. ``scan_en`` drives the scan-select pin of every
scan flop and the test enable of the 40 clock gates in the tiles, which are open throughout
shift. The shift SDC holds the flops' scan-select pins at 1 rather than ``scan_en`` itself,
because a clock gate whose test enable is held at 1 passes no clock edge in OpenSTA, and
its flops would go untimed. The gates' test enable keeps its clock-gating check. In the
functional mode ``scan_en`` is held at 0.

The transitions of ``scan_en`` are timed in neither mode, so it must be switched while
``core_clk`` is stopped. At SS it reaches the scan-select pins 0.12 to 2.90 ns after its
port, and the clock gates by 2.49 ns, while ``core_clk`` reaches the tile flops 0.46 to
0.50 ns after its own port (flat timing of ``runs/024``). ``core_clk`` must therefore stay stopped
for at least 1 ns before a change of ``scan_en`` and at least 3.5 ns after it.

Shift timing covers every register: flat timing in shift at SS and FF finds no
unconstrained endpoint and no register without a clock arrival, and times every scan hop.

.. list-table:: Scan hops in shift (flat timing of the ECO netlist, ``runs/024``)
   :header-rows: 1

   * - kind
     - hops
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - inside a tile
     - 39,008
     - +4,851.8
     - +7.5
   * - tile to tile
     - 28
     - +4,668.4
     - +5,050.0
   * - top to tile 0
     - 4
     - +7,106.5
     - +72.1
   * - tile 7 to top
     - 4
     - +4,826.3
     - +5,006.8
   * - inside the top
     - 7,022
     - +7,237.1
     - +9.0

The hops from a tile's lockup latch hold half a shift period. The scan shift simulation
flushes every chain of the top with the tiles as stand-ins of their chains and every chain
of the tile netlist (``checks/README.rst``).

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with no power switch. It takes it from the
node's bump array through the top's M8 and M9, whose straps belong to the block over its
whole outline. The bumps stand one a rail every 50 um along each row, ``VDD`` and ``VSS``
alternating 25 um apart, in rows 50 um apart centred on the die's height, which gives
three rows at 36.265, 86.265 and 136.265 um. Each bump is a 16 um pad over a group of its
rail's M9 straps. ``flow/pia_top/bumps.tcl`` writes the bumps from the grid to
``signoff/pia_top.bumps.toml``, with each pad as feed points every 2 um along every M9
strap under it. Sign-off fed the block at 1,566 ``VDD`` and 1,620 ``VSS`` such points
(``runs/024``).

.. list-table:: Layers
   :header-rows: 1

   * - layers
     - use
   * - M1 to M6
     - the tiles' cells and wiring inside the tiles, and the top's cells, signals and
       straps in the strip and the end columns
   * - M7
     - the top's signals over the tiles (the top routes signals on M2 to M7 and the clock
       on M4 to M7), and ``VDD`` and ``VSS`` straps 0.544 um wide every 10.8 um
   * - M8
     - ``VDD`` and ``VSS`` straps 2 um wide, alternating every 3 um, east to west across
       the die
   * - M9
     - groups of three 2 um straps 4 um apart (14 um wide), one group a rail every 50 um
       with the rails 25 um apart, north to south, the block's supply pins

The chip routes nothing across the block on any layer from M1 to M9. The M8 and M9 rows
above are those of the grid script (``flow/pia_top/grid.tcl``), which also gives the F′
table SRAM a dense grid of its own from its pins up to M8.

The specification allows a static drop of 2% per rail from the bumps to the cells. The
drops of the two levels add, so the share is 0.3% inside a tile and 1.7% in the top's
grid. Sign-off feeds each rail at its bump pads as ideal sources, so the drop ahead of the
bumps is not in these figures. The SRAMs' currents are their typical-only Liberty views
plus the 2 mW per 256x64, 3 mW per 256x128 and 1 mW for the 32x46 that the specification
gives as each SRAM's whole power (the locked limits add them to the Liberty power, so the
SRAMs are counted with more than the specification's figure), and the top's drop is an
estimate.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``pia_tile``
     - 0.3%
     - 0.227% (1.59 mV) on ``VDD``, 0.222% (1.55 mV) on ``VSS``
     - ``runs/024``
   * - ``pia_top``
     - 1.7%
     - 1.226% (8.58 mV) on ``VDD`` at ``clkbuf_6_35__f_clock_strip`` (527.6, 7.3) um and
       1.438% (10.1 mV) on ``VSS`` at ``clkbuf_5_16_0_clock_strip`` (519.9, 13.5) um, both
       in the strip's clock tree under the SRAM cluster, each tile at its own run's 13.38 mW
     - ``runs/024``

.. list-table:: Power on the workload (bench ``+test=workload``, functional mode, TT)
   :header-rows: 1

   * - item
     - power
     - run
   * - ``pia_tile``
     - 13.4 mW, of which 3.7 mW in the clock
     - ``runs/024``
   * - ``pia_top`` in all
     - 181.9 mW
     - ``runs/024``
   * - the top's own cells
     - 25.4 mW, of which 10.2 mW in the clock (the total less the blocks' 156.5 mW)
     - ``runs/024``
   * - eight tiles
     - 107.0 mW, each at the 13.38 mW of its own run
     - ``runs/024``
   * - nine SRAMs
     - 49.5 mW, estimate (the blocks' 156.5 mW less the tiles; their typical-only
       Liberty views and the specification's 21 mW)
     - ``runs/024``

The activity comes from a simulation without cell delays, so glitch power is left out.

Timing views of the tile
========================

``make handoff`` writes the tile's Liberty at SS, TT and FF, each corner in a session of its
own from the routed tile and its parasitics (``flow/handoff/liberty.tcl``), from an SDC
without a driving cell on any input, since OpenSTA's ``write_timing_model`` would count
that cell's delay into every arc. Each corner has two libraries, which the top must read
together:

.. code-block:: tcl

   read_liberty -max pia_tile_slow.lib
   read_liberty -min pia_tile_slow_min.lib

``pia_tile_CORNER.lib`` holds the late clock-to-output arcs and ``pia_tile_CORNER_min.lib``
the early ones. A Liberty cell keeps one arc per pin pair, and the late and early paths
of the tile differ by 9 to 15 ps at SS, so one library cannot serve both analyses.

These libraries are made with ``scan_en`` free, so that they keep the scan arcs, and the
top's sign-off reads them in both modes. For the scan shift mode ``make handoff`` also
writes ``pia_tile_shift_CORNER.lib`` and ``pia_tile_shift_CORNER_min.lib``, made the same
way with the shift clock of 10 ns and the flops' scan-select pins held at 1, as in the
shift SDC (``flow/handoff/liberty_shift.tcl``, ``flow/handoff/views_shift.sdc``). Read in
shift, the functional libraries give hold on the scan hops between tiles about 12 ps and
setup at ``scan_in`` 19 ps pessimistic against flat timing of the same database
(``runs/019``). A timer that analyses the shift mode reads the shift libraries. The
read-back compares every ``scan_in`` check and ``scan_out`` arc of each tile instance in
shift with flat timing's path: in ``runs/024`` none of the 220 paths of each shift corner
and none of the 90 of each functional corner differed by more than its 5 ps tolerance, the
models reading at most 2.4 ps optimistic and 0.3 ps pessimistic.

The arcs of ``write_timing_model`` are replaced by tables measured on the routed tile
(``flow/handoff/input_checks.tcl``, ``flow/handoff/output_arcs.tcl``,
``flow/handoff/tile_model.py``):

* Clock-to-output delay and transition of every output pin, measured at the pin over
  loads of 0.5 to 64 fF and a slew of 5 to 160 ps at ``core_clk``. The tool's own arcs end
  at the output buffer's input and add the buffer's table at a lumped load, so they leave
  out the wire from the buffer to the pin. They also carry the 5% late derate, which the
  top applies again. The measured arcs carry no derate, and the output pins' capacitance
  is zero, since the load on the pin is part of the table.
* Setup and hold of every input pin, with the derates, over the clock slew and input slews
  of 5 to 160 ps. The tool writes them without the derates (``rec_in_data[117]``: 21.4 ps
  of hold at FF in its model, 30.5 ps with the derates).
* The clock slew at ``core_clk`` moves every register's clock arrival alike (6.3, 12.2 and
  20.7 ps at 20, 40 and 80 ps of slew at SS). The model was first written at zero slew,
  which read the port paths up to 22 ps off.

Flat timing of both netlists with their parasitics reads the tile's SPEF once for each
tile (``read_spef -path``), which drops every coupling capacitor at a port node of the
tile: ``mesh_wb_out_data[16]`` carries 16.35 fF in the tile alone and 5.37 fF in flat
timing, the top's net included. The flat check and the read-back therefore read the tiles
from a copy with those capacitors grounded (``checks/ground_port_coupling.py``). An
integrator who reads the tile's SPEF hierarchically into OpenSTA must do the same.

Open items
==========

* The SRAMs have typical-only timing views and no layout in the kit. Paths that touch them
  carry twice the derate; the top's power, its static drop and the SRAMs' share of both
  are estimates; the GDS holds them as empty cells, which the chip must replace with the
  SRAMs' layout.
* The specification's SRAM powers are counted on top of the SRAMs' Liberty power, where the
  specification gives them as each SRAM's whole power, so the drop above is judged with
  larger currents than the specification's (``signoff/pending``, ``lock_macro_mw``).
* Sign-off's DRC deck ran on 357 of the top's 1,782 windows and 36 of the tile's 96, and
  the kit has no LVS deck: LVS traced the metal and vias of the GDS to the cells' pins,
  with no device extracted, and the tiles traced to their pins only at the top.
* The equivalence checks of sign-off compare with ``scan_en`` = 0 only; the scan chains are
  checked by simulation (``checks/scan_shift``).

Software limits
===============

* Each atom must receive at most 31 contributions in a pass (streamed by at most 30
  batches and home in one), so that the 29-bit force sums cannot saturate.
* ``rc2`` must be at or below 8 << (12 + ``tab_shift``) with the eight-segment tables, so
  the cutoff can reach at most r² = 2\ :sup:`22` (``tab_shift`` = 7).
* Each index must appear at most once in a batch's range list.
