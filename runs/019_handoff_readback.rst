======================================================
019: hand-off views of release 1.0 and their read-back
======================================================

``make -j 3 handoff`` and then ``make -k -j 2 handoff-check``, in the checkout of
``runs/018`` moved to commit ``43d7cd2``, on the build folder that ``runs/018`` signed off
(every stage of it matched its inputs at ``43d7cd2``). The tile's views session and its
shift-mode models were first built from 02:01 to 02:12 UTC from the same build folder, at
2 threads, while the top's sign-off ran; ``make handoff`` (02:59:58 to 03:06:19, 6 min 20 s, 3.5 GB at most) then built
the tile's SDC files, the shift-mode models again and every view of the top.
``make -k handoff-check`` took 8 min 20 s (6.4 GB at most) and ended with status 0. Nothing
generated here is committed; the figures below are copied from the views and the check
logs.

Views
=====

``build/handoff/pia_tile``: GDS, LEF abstract (114.912 x 79.380 um, 887 pins), the
Verilog netlist for timing and the one with physical cells for LVS (161,225 instances),
SPEF for SS, TT and FF (one extraction: the kit's rules hold one corner), Liberty late and
early at SS, TT and FF for the functional mode and for scan shift, SDC for ``func`` and
``shift`` at each corner, pin order, scan chains (four of 1,219 flops, each ending in its
lockup latch) and scan order.

``build/handoff/pia_top``: GDS with the eight tiles and the nine SRAMs (as empty cells, the
kit ships no layout of them), LEF abstract (982.368 x 172.530 um, 793 pins), both netlists
(2,621,356 instances in the LVS netlist), SPEF at each corner, SDC for ``func`` and
``shift`` at each corner, pin order (911 lines: 178 M4 and 84 M6 pins on each of the west
and east edges, 267 M5 pins on the south edge, 118 M9 supply shapes), scan chains and
order (six chains, 45,288 elements):

.. code-block:: text

   chain  scan_in     scan_out     flops  inverting  lockup latches
   0      scan_in[0]  scan_out[0]  9753   yes        g_tile[0..7].u_tile/scan_lockup_0
   1      scan_in[1]  scan_out[1]  9753   yes        g_tile[0..7].u_tile/scan_lockup_1
   2      scan_in[2]  scan_out[2]  9753   yes        g_tile[0..7].u_tile/scan_lockup_2
   3      scan_in[3]  scan_out[3]  9753   yes        g_tile[0..7].u_tile/scan_lockup_3
   4      scan_in[4]  scan_out[4]  3122   no
   5      scan_in[5]  scan_out[5]  3122   no

The top's SDC files name the register whose clock pin anchors the port budgets at each
corner, picked as sign-off picks it: ``g_bank[3].u_forces/read_data[70]`` (mean arrival
518.0 ps at SS), ``u_config/range_table[33][18]`` (387.4 ps at TT) and
``u_fprime/c0_3[15]`` (311.1 ps at FF).

Read-back
=========

.. code-block:: text

   layout_check: pia_tile.lef 114.912 x 79.380 um, 887 pins with their shapes as in the database
   layout_check: pia_tile PASS
   netlist_check: pia_tile_lvs.v has the 161225 instances of the database, with their masters and connections
   gds_check: pia_tile: GDS top cell pia_tile, 114.912 x 79.380 um as the die and the LEF; 915 pin shapes and 887 labels as in the LEF
   gds_check: pia_tile PASS
   layout_check: pia_top.lef 982.368 x 172.530 um, 793 pins with their shapes as in the database
   layout_check: pia_tile.lef has the size, pins and obstructions of the top's tile master
   layout_check: pia_top PASS
   netlist_check: pia_top_lvs.v has the 2621356 instances of the database, with their masters and connections
   gds_check: pia_top: GDS top cell pia_top, 982.368 x 172.530 um as the die and the LEF; 909 pin shapes and 793 labels as in the LEF
   gds_check: pia_top: 17 macro instances placed as in the database
   gds_check: pia_top: cell pia_tile has the geometry of the handed-off tile GDS, 122 cells and their placements
   gds_check: pia_top PASS

Timing: the top in OpenSTA with the tiles as their handed-off Liberty (the functional
libraries in ``func``, the shift libraries in ``shift``) against the same top with the
tiles as their netlist and grounded-port SPEF, both under the handed-off SDC, worst path of
each hop between tiles and of each port bus, setup and hold (90 paths a run):

.. code-block:: text

   liberty func SS: setup WNS 12.1 ps, hold WNS 19.7 ps
   netlist func SS: setup WNS 12.1 ps, hold WNS 19.7 ps
   liberty func FF: setup WNS 218.6 ps, hold WNS 5.6 ps
   netlist func FF: setup WNS 218.6 ps, hold WNS 5.6 ps
   liberty shift SS: setup WNS 4661.0 ps, hold WNS 19.7 ps
   netlist shift SS: setup WNS 4659.7 ps, hold WNS 19.7 ps
   liberty shift FF: setup WNS 4802.6 ps, hold WNS 5.6 ps
   netlist shift FF: setup WNS 4801.6 ps, hold WNS 5.6 ps
   0 of 90 paths differ by more than 5.0 ps, the model up to 3.6 ps optimistic and 0.2 ps pessimistic
   0 of 90 paths differ by more than 5.0 ps, the model up to 1.9 ps optimistic and 0.2 ps pessimistic
   0 of 90 paths differ by more than 5.0 ps, the model up to 3.5 ps optimistic and 0.2 ps pessimistic
   0 of 90 paths differ by more than 5.0 ps, the model up to 1.8 ps optimistic and 0.2 ps pessimistic
   compare_timing: PASS

The four comparison lines are func SS, func FF, shift SS and shift FF in that order.

Shift-mode model
================

A dry run of ``make handoff`` and ``make -k handoff-check`` on the build of ``runs/017``
(same figures) before ``43d7cd2`` read every view back as above, but failed the timing
comparison in ``shift`` at SS on 8 paths: hold on the seven scan hops 12.1 to 12.6 ps and
setup at ``scan_in`` 19.4 ps pessimistic in the model. The tile's one model was made from
``flow/pia_tile/views.sdc``, which leaves ``scan_en`` free so that the scan arcs stay in
the model, at the functional clock. A model of the slow corner made with the shift clock
and ``scan_en`` held at 1 read the same 90 paths within 3.5 ps, so the cause is the mode
the model was made in. Commit ``43d7cd2`` adds that model for every corner
(``flow/handoff/liberty_shift.tcl``, ``flow/handoff/views_shift.sdc``) and reads it in the
shift runs of the read-back. Sign-off and the top's ECO still read the functional model in
both modes, which is pessimistic in shift by the figures above.

.. list-table:: Scan paths in ``shift`` at SS, model against flat (ps of slack)
   :header-rows: 1

   * - path
     - functional model
     - shift model
     - flat
   * - hop scan 3>4, hold
     - 5,123.52
     - 5,137.44
     - 5,135.79
   * - hop scan 0>1, hold
     - 5,142.66
     - 5,156.57
     - 5,154.99
   * - ``scan_in``, setup
     - 7,138.09
     - 7,158.50
     - 7,157.51

The functional-model figures come from the dry run on the build of ``runs/017``, whose
databases give the same flat figures; the other two columns come from this run.
