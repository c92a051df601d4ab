==========================
Run 003: top placed
==========================

The top (``make top``) was synthesized with the tiles and SRAMs as black boxes, then
floorplanned around the placed tile's abstract (114.912 x 79.380 um), with taps, power
grid, scan-flop swap, global placement with repair and detailed placement on four
threads. Timing is OpenSTA at SS with 5% derates, the SRAMs' 10% derate, the top's SDC
and ideal clocks (``build/pia_top/placed_timing.rpt``). The tiles are timed through their
slow-corner model of the placed tile, so paths inside a tile are not in these figures.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 982.368 x 172.530 um, aspect 5.69
   * - core
     - 981.504 x 171.450 um
   * - utilization (own cells, SRAMs and tile footprints over the core)
     - 51.4% at floorplan, 51.9% after placement
   * - own cells after synthesis
     - 31,185
   * - setup WNS, TNS
     - +1.6 ps, 0 (first run); −5.7 ps, −66.4 ps (last run)
   * - hold WNS at SS
     - +8.3 ps (first run); +7.8 ps (last run)
   * - floorplan check
     - passed

The worst setup path runs through the collector's forwarding compare into its
read-modify-write register, behind repair buffers:

.. code-block:: text

    52.5  u_collector/p3_index[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
   278.3  u_collector/_08976_/Y (OAI21x1_ASAP7_75t_SL)  23 fF, 165 ps slew
   ...
   836.0  u_collector/r1_word[8]$_DFF_P_/D
     1.6  slack (MET)

The last run kept synthesis buffers and placed without routability driving. Its worst
paths run from ``u_halo_port/skid_data`` into the range table (``u_config/range_table``),
which the halo port's write decode reaches across the cluster. Both runs are within the
5% of the period (−44 ps) allowed at this stage.

The 52% target sets the strip at 92.5 um, above the 84 um SRAMs, so the aspect is 5.69
rather than 6:1. An earlier run of the same flow on the 16-segment tile
(129.600 x 91.260 um) gave 1,099.9 x 189.5 um and a setup WNS of −7.05 ps on the same
collector paths.

The report's electrical section lists the scan-enable pins of the top's flops with slews
far over the limit, because ``scan_en`` has no buffer tree before the chains are stitched
and is held at 0 by case analysis in this mode. Not run: clock tree, scan stitching,
routing, extraction, flat timing. The layout picture is ``doc/images/pia_top_placed.png``.
