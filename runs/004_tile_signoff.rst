=====================================
Run 004: tile routed and signed off
=====================================

The tile went from its placed database through scan stitching, the clock tree with setup
and hold repair, global and detailed routing, fill, GDS and views (``make tile-final``,
8 threads), and then through the whole sign-off command. Detailed routing took 50
minutes and the sign-off run 16.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other
   * - scan stitched
     - +24.6 ps
     - −30.7 ps
     - four chains of 1,219 flops, each ending in a lockup latch
   * - clock tree and repair
     - +3.4 ps
     - −10.9 ps
     - 44,002 cells, 12.0% SLVT, 63% utilization
   * - global route
     - −35.9 ps (6 endpoints)
     - −9.8 ps
     - no overflow on any layer, M2 at 58.7%
   * - detailed route
     - n/a
     - n/a
     - 11,557 violations after the first pass, 0 after the sixth
   * - sign-off
     - −24.1 ps
     - −13.6 ps
     - see below

Sign-off (``build/pia_tile/signoff``) passed lock, placement, size, structure, design,
grid, parasitics, electrical, corners, equiv, crossings, lvs, bench, coverage,
exceptions, constrained, clocks, sdc, rtl, routing, power, drc and mutants. Its main
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells, placed cells
     - 38,070, 44,039
   * - die
     - 114.912 x 79.380 um, utilization 63.5% after routing
   * - clock latency, skew
     - 227 ps at SS, 37 ps
   * - power on the workload
     - 13.3 mW (clock 3.7 mW)
   * - static IR drop
     - 0.63% on VDD, 0.41% on VSS
   * - router violations, DRC violations
     - 0, 0 (13,612 markers of rules that stock blocks break, not judged)
   * - coverage, mutants
     - 99.2% lines, 99.1% branches; 93% and 95% of control mutants

It failed on four counts:

.. code-block:: text

   FAIL slack  setup/func/SS: -0.024086 ns, mesh_eb_in_data[117] to mesh_eb/out_data[117]$_DFF_P_/D; 6 of 9761 endpoints miss
   FAIL slack  hold/func/FF: -0.01356 ns, scan_in[2] to table_bank[2].coefficients.segment[6].row[0]$_DFFE_PP_/SI; 131 of 9761 endpoints miss
   FAIL ir     drop/VDD: 0.63457 % (at most 0.3), 4.44 mV at hold4092 (3.753, 78.57)
   FAIL gatesim  fails from seed3, ones: %Error: pia_halo_port.v:128: Assertion failed

The port paths miss because their budgets count from the mean clock arrival, and with 5%
derates on a 227 ps tree the mesh registers are about 39 ps early at SS and 23 ps late at
FF, against 600 ps and −30 ps budgets. One hold cell inside the mesh fence also drives
8 fF after legalisation. The scan inputs keep −8 to −14 ps of hold at every corner, which
the repair left (RSZ-0064). The next step for both is a scripted ECO on the routed
database: a delay cell on each scan input and a move or resize of the mesh hold cells.

The drop is worst in the north-west mesh fence, where the band's rows are fed from the
M5 and M6 straps of the core only. The tile's grid needs denser straps for its 0.3%
share, which means a rebuild from the power grid.

The gate simulation failed in an assertion of the top's RTL, which the tile's bench
runs around it. Sign-off starts registers at random or at all ones, and the check fired
at the first edge, before the registered reset had reached it. The RTL now arms each
check only after its reset has been seen, and a rerun of gatesim on the same netlists
passed 18 of 18 (``build/signoff_tile_gs``). A second whole run on the same database with
``--record`` (``runs/signoff.csv``) then passed 24 checks, gatesim and drc among them, and
failed only slack and ir with the figures above.

The routed layout is ``doc/images/pia_tile_routed.png``.
