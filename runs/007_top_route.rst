===============================================
Run 007: top placed, clock tree and routing
===============================================

The top was synthesized from the frozen RTL, floorplanned on the abstract of the tile
of ``runs/006`` as placed, placed, and taken through scan stitching, its clock trees,
repair, global route and detailed route (``make top`` and ``make top-route``, 6 and 7
threads). The clock tree and its repair ran on the routed tile views of ``runs/004``,
because the tile of ``runs/006`` was still being routed. Its clock latency came out at
225 ps against 227 ps, so the balance of the top's tree still holds. Global route and the
stages after it ran on the views of ``runs/006``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - other
   * - detailed placement, ideal clocks
     - +1.1 / 0
     - +7.7
     - 
     - utilization 51.86%, core 981.504 x 171.450 um
   * - scan chains
     - −5.6 / −43
     - −19.4
     - 40,118
     - 18.7% SLVT
   * - clock trees
     - −48.4 / −25,284
     - −48.1
     - 41,477
     - tile pins 1.8 ps apart at SS; skew over tile and top registers 47.5 ps at SS
   * - setup and hold repair
     - +10.1 / 0
     - +6.0
     - 42,588
     - 
   * - global route, before repair
     - −178.1 / −42,409
     - −31.7
     - 42,588
     - no overflow
   * - global route
     - −177.3 / −4,618
     - +0.7
     - 42,938
     - no overflow at 0.15 derating; tile pins 41.2 ps apart, skew 85.7 ps at SS
   * - detailed route
     - 
     - 
     - 
     - still running at this record: 9,734 violations after the first pass, 1,737 after
       the second, and between 34 and 108 from the 16th to the 42nd

Global route
============

The incremental route after hold repair ran for over half an hour without ending, twice,
each time after

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_end_column_west

A whole route in its place overflowed 3,128 times on M4 and M6 in the west end column's
top rows, where the mesh lanes enter from the die's edge and where hold repair had put
most of its 243 buffers (usage 24 against a capacity of 22 in a gcell). With the last
route's derating lowered from 0.25 to 0.15, it ended with no overflow.

The setup misses after global route are not a routing effect. The worst,

.. code-block:: text

   mesh_eb_in_data[70] (in)             1054.3
   hold14758/Y (HB4xp67_ASAP7_75t_L)     1238.6
   input226/Y (BUFx2_ASAP7_75t_L)        1325.5
   g_tile[0].u_tile/mesh_eb_in_data[70]  1326.7   slack −177.3

runs through a delay cell that hold repair put on the mesh input. The same path has
+180.5 ps of hold slack at FF on these views, so the cell is not needed. A trial on the
global-routed database, in a scratch session that made each delay cell on a failing path
the smallest that keeps 5 ps of hold at its endpoints, shrank 23 cells and brought setup to
−141.4 ps (TNS −2,166 ps). The next miss is the reset to the tiles: ``port_rst_n`` drives
all eight ``rst_n`` pins through one BUFx5 at 1.4 ns of slew on 72 fF, so its net needs
repeaters. Both belong in a scripted ECO on the routed top, which is not written yet.

Netlist names
=============

An early sign-off run on the global-routed database passed ``sdc``, ``constrained``,
``exceptions`` and the taps with the tile's routed views. A run of ``ir`` on the same
database could not start, first because Yosys refused the netlist written from it,

.. code-block:: text

   ERROR: Cannot add cell `\clock_balance_clock_end_column_east_0' because a signal with the same name was already created

and then because extraction needs detailed routing. The clock buffers that
``flow/pia_top/cts.tcl`` lays each drive a net of their own name, 49 in all. The final
stage now renames such nets with a ``_net`` suffix before it writes the database and the
netlist.

Detailed route
==============

The first pass took 25 minutes on 7 threads and left 9,734 violations, mostly end-of-line
keep-out, short and spacing markers on M2 and M3, and the second took 31 minutes. The
count fell to 111 by the tenth pass and then moved between 23 and 121, on M4 and M6,
which points at the crowded west end column. The last passes, on the stubborn tiles,
took 5 to over 15 minutes each, and the route ended after 65 passes (4 hours) with 21
violations. The final stage then stopped on its fill:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The top has SLVT cells, and the stage offered the LVT fillers alone. It now places both
flavours, as the tile's does, and was started again on the routed database.

Flat timing trial
=================

``checks/flat_timing.tcl`` ran on the global-routed top's netlist and the routed tile's
netlist, at FF in func, with propagated clocks and no parasitics (wire delays not
counted), only to try the script on the full hierarchy. It took 81 seconds. It showed
that the script read the constraints with an ideal reference, so it now sets the clock
tree as built first. The figures are no sign-off result:

.. code-block:: text

   flat_timing: func FF setup WNS 240.0 ps TNS 0.0 ps
   flat_timing: func FF hold WNS -76.1 ps TNS -26502.6 ps
   flat_timing: worst min path scan_in[5] to u_halo_port/out_data_q[108]$_DFFE_PP_/SI
   flat_timing: rec      east  679.5 (3>4)                  56.6 (3>4)
   flat_timing: mesh_eb  east  692.7 (3>4)                  90.3 (3>4)
   flat_timing: scan     east  303.6 (3>4)                  481.9 (3>4)
   flat_timing: mesh_wb  west  692.0 (4>3)                  89.6 (4>3)
   flat_timing: tile flops 39008, clock arrival 167.8 to 174.8 ps, skew 6.9 ps (limit 100)

Not run in this record: fill, GDS, the top's sign-off, flat timing with parasitics and
the scan shift through the top's netlist. The routed database is
``build/pia_top/5_2_route.odb``, which the next final stage starts from.
