=====================================================================
023: top ECO sessions again, with split slew nets and mended names
=====================================================================

The top's two ECO sessions built again in ``/work/main`` on 15 cores, 10 threads a stage,
on the final stage of ``runs/022`` (every earlier stage matched its inputs, the tile of
``runs/020`` unchanged). The first session started at ``53dc0f7``, whose stage inputs are
those of ``489afa0``; the second session and the GDS ran at ``9c35adf``, and at that commit
``make top-signoff`` printed "stamps: 46 of 46 targets match their inputs". This is not a
release run. Nothing generated here is committed but the picture and ``runs/signoff.csv``.

Changes against ``runs/022``
============================

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause in ``runs/022``
   * - ``489afa0``
     - the port balance buffers' nets take a ``_net`` suffix
     - Icarus and sign-off's netlist reading stopped on a cell and a net of one name
   * - ``05892d1``, ``9c35adf``
     - the second session's slew round splits a net of more than 12 loads by place among
       buffers, at most 12 loads within 20 um each; a net of fewer keeps one buffer
       beside its driver
     - sign-off's ``electrical``: 67 ``u_config`` pins over 320 ps behind one BUFx6f that
       took 69 loads beside a BUFx10
   * - ``05892d1``
     - the second session ends in an error if any pin is over the slew limit on its own
       extraction, after writing its outputs
     - the same miss was in the session's own ``max slew`` table and did not stop it

ECO sessions
============

The first session repeated ``runs/022``'s figures: the same four port balance buffers
(end columns from -57.1 and -59.1 ps to -10.3 and -12.3 ps of the top registers' mean at
SS, +6.8 and +5.2 ps at FF), 106 delay cells for hold (39 moved onto the SRAM pins that
they drive), 190 cells changed, and a route that ended its 20 passes at 43 violations, in
1 h 23 min.

The second session found no endpoint under 5 ps of setup and 3 under 5 ps of hold, put 3
delay cells, and found 62 pins over the slew limit on 10 nets of the first session's
extraction, as in ``runs/022``. It resized 3 drivers, put a buffer beside the driver of 5
nets of at most 12 loads, and split the two decode nets of ``u_config`` by place:

.. code-block:: text

   u_config/net12614: 75 loads split among 8 BUFx6f_ASAP7_75t_Ls at their groups
   net12899: 69 loads split among 8 BUFx6f_ASAP7_75t_Ls at their groups
   routed slew: 3 drivers resized, 21 buffers inserted

Its route went from 636 violations to 0 in four passes, and its own extraction has no pin
over the limit:

.. code-block:: text

   setup wns 7.3 ps, tns 0.0 ps at slow
   hold wns 5.5 ps, tns 0.0 ps at fast
   hold wns 26.2 ps at slow
   48195 cells, 16.9% slvt, 88077.4 um2
   routed slew after the route: no pin over the limit

.. list-table:: ECO stages (the flow's own report)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - final (``runs/022``)
     - -3.0 / -5.7
     - -0.4
   * - ECO, first session
     - +7.2 / 0
     - -0.9
   * - ECO, second session
     - +7.3 / 0
     - +5.5

The clock after the ECO, at SS; the balance buffers' nets are now extracted:

.. code-block:: text

   slow tile pin skew 10.3 ps, tile insertion 181.8 to 218.9 ps
   slow tile registers 444.9 to 492.4 ps, mean 469.3 ps
   slow top registers 463.0 to 548.1 ps, mean 519.0 ps, 7026 registers
   slow end_column_east registers 505.9 to 510.2 ps, mean 508.5 ps
   slow end_column_west registers 507.6 to 509.4 ps, mean 508.5 ps
   slow skew across tile and top registers 103.2 ps

The routed top after its ECO is ``doc/images/pia_top_routed_023.png``; it does not differ
from ``runs/022``'s at that scale.

Wall time, 10 threads a stage (``build/stage_times.tsv``): first session 1 h 22 min 54 s,
second 51 min 20 s, GDS 1 min 43 s, picture 19 s. A first start of the second session at
``05892d1`` was stopped in its route after 20 minutes: that commit split every slew net,
and two-load nets of the SRAM read flops got a buffer at each far load behind their long
wire, where ``runs/022``'s buffer beside the flop had mended them. ``9c35adf`` keeps one
buffer beside the driver for a net of up to 12 loads.

Top sign-off
============

``make top-signoff TOP_THREADS=13 TOP_RECORD=--record`` at ``9c35adf``, 01:34 to 04:00 UTC
(2 h 26 min), beside the own checks at 2 threads until 02:57. ``--record`` applies the
working bars and writes the figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, design, bench, structure, equiv, coverage, gatesim, mutants, rtl,
         crossings, lvs, placement, grid, drc, electrical, parasitics, slack, corners,
         exceptions, clocks, constrained, sdc, power, ir, macros, routing, goals
   FAIL  levels       0 of 1 items passed, 0 s
         fail pia_tile: build/pia_tile/signoff/report.json says PASS, but changed since: rtl/top/pia_halo_port.v
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pia_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's own build passed. ``levels`` fails because the tile's sign-off
report (``runs/021``) is older than ``09700e4``: the tile is tested where it stands, by the
top's bench, so the halo port's RTL is among the inputs of the tile's run. The tile's
layout and views are those of ``runs/020``. The tile's sign-off has to run again before a
top sign-off can pass; a release run does both in order. The rows that this run wrote are
committed (``5f4dbe5``) so that a release run's ``record`` compares the top with this build
and not with release 1.0's.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - item
     - figure
   * - setup, func SS
     - +7.3 ps, ``u_collector/r1_valid`` to ``u_collector/queue[2][107]``
   * - hold, func and shift FF
     - +5.5 ps, ``u_collector/write_data[3]`` to ``g_bank[2].u_forces/u_macro/wd_in[3]``
   * - setup, shift SS
     - +4,411 ps (``scan_en`` to ``g_tile[0].u_tile/scan_en``)
   * - slew on extracted wires
     - 0 pins over; worst 318.6 ps at SS (``_11308_/A``), 307.8 ps at FF, against 320
   * - port register skew
     - 24.2 ps (SS), 17.9 ps (TT), 13.9 ps (FF) against 44.4 ps, 0 of 540 port registers over
   * - clock slew
     - 22.6 ps at TT, 0 of 7,026 clock pins over 60 ps
   * - static IR drop
     - 1.226% (8.58 mV) on VDD, 1.438% (10.1 mV) on VSS, against 1.7%
   * - power
     - 181.9 mW on the workload at TT, clock 10.2 mW, SRAMs 156.5 mW (estimate), each tile at 13.38 mW
   * - routing
     - 0 opens of 52,324 signal nets, 0 shorts, 0 rule violations
   * - DRC
     - 0 judged violations (357 of 1,782 windows)
   * - size
     - 39,631 cells at synthesis, 48,178 placed, 52.5% utilization

The worst slew is 1.4 ps under the limit, on a net that the slew round did not touch.

Own checks
==========

``make -k check-four_state check-slvt_share check-mesh_latency check-flat_timing
check-scan_shift CHECK_THREADS=2`` at ``9c35adf``, 01:35 to 02:57 UTC: every check passes
(exit 0).

.. code-block:: text

   four_state: PASS
   slvt_share: pia_tile build/pia_tile/7_eco.odb: 44600 cells, 39451 LVT, 5149 SLVT, 0 RVT, SLVT 11.54% (limit 28%)
   slvt_share: pia_top build/pia_top/7_eco.odb: 48178 cells, 40045 LVT, 8133 SLVT, 0 RVT, SLVT 16.88% (limit 28%)
   mesh_latency: edge-to-edge latency in the bench 9 cycles, limit 10
   flat_timing: func SS registers 46075, without a clock arrival 0
   flat_timing: func SS unconstrained endpoints 0
   flat_timing: func SS setup WNS 7.3 ps TNS 0.0 ps
   flat_timing: func SS hold WNS 23.1 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 170.6 ps TNS 0.0 ps
   flat_timing: func FF hold WNS 5.5 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 4668.4 ps TNS 0.0 ps
   flat_timing: shift SS hold WNS 23.1 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 4809.9 ps TNS 0.0 ps
   flat_timing: shift FF hold WNS 5.5 ps TNS 0.0 ps
   flat_timing: tile flops 39008, clock arrival 461.8 to 500.9 ps, skew 39.1 ps (limit 100)

Scan hops in shift (flat timing):

.. list-table::
   :header-rows: 1

   * - hops
     - count
     - worst setup SS (ps)
     - worst hold SS (ps)
     - worst setup FF (ps)
     - worst hold FF (ps)
   * - inside tiles
     - 39,008
     - 4,851.8
     - 24.3
     - 4,900.8
     - 7.5
   * - tile to tile
     - 28
     - 4,668.4
     - 5,120.4
     - 4,809.9
     - 5,050.0
   * - top to tile
     - 4
     - 7,106.5
     - 161.6
     - 7,279.0
     - 72.1

The top's scan shift simulation now reads the netlist (Icarus Verilog 13.0) and passes:
"stand-in against netlist: 1419 and 1419 samples of 4 bits, 0 differ". The tile's passes,
four chains of 1,219 flops, 200 bits compared each, 0 wrong.
