==================================================================
021: top rebuilt with the store kept, end-column grid, routed timing
==================================================================

The top built again from its synthesis in ``/work/main`` on 15 cores, with the tile of
``runs/020`` (every tile stage matched its inputs, "stamps: 42 of 43 targets match"). The
top's synthesis ran at ``893425b`` (the answer store as one register per entry), its grid
stage at ``4281a0d`` (two more M5 pairs in each end column) and its ECO stages at
``3c71b1c`` (the second session's routed timing round). This is not a release run: its
stages ran at several commits and the checks ran by hand. Nothing generated here is
committed.

Tile record
===========

The tile's power figure of ``runs/signoff.csv`` was written again with
``signoff run signoff/pia_tile.toml --only power --record`` at ``893425b``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1068 s
   figures: power_mw=13.381

The tile's sign-off at the release bars then ran on the tile of ``runs/020`` at ``0b29811``
(4 jobs, beside the top's flow):

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pairs_per_kcycle=4000 synth_cells=40452 die_area_um2=9121.7 core_area_um2=8930 cell_area_um2=5690.9 wire_length_um=2.0927e+05 power_mw=13.381 period_ns=0.8888 setup_slack_ns=0.008483 hold_slack_ns=0.00768 timed_endpoints=20409 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS pia_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The static drop at the end columns
==================================

``runs/020``'s top failed sign-off's ``ir`` with 11.9 mV (1.70%) on ``VDD`` at the east
mesh port's output registers, (973.8, 164.4) um, at the top of the east end column, 20 um
above the nearest bump row. Sign-off gives M1 1.268 and M2 0.832 ohms a square, so the
0.018 um rails run at 70 and 46 ohms a um, and those registers stood up to 2.7 um of rail
from the nearest M5 strap of the 5.4 um pitch. Trial: the run-020 final database with
every wire removed and its grid drawn again by ``grid.tcl`` with a variant, then sign-off's
own ``VDD`` script of that run (the same instance powers and bump feed points) on it, two
threads each:

.. list-table::
   :header-rows: 1

   * - grid
     - worst ``VDD`` drop
   * - as committed (redrawn)
     - 11.9 mV (1.70%), at the east port's registers, as sign-off read
   * - one more M7 pair in each end column
     - 9.99 mV (1.43%)
   * - two more M5 pairs in each end column
     - 8.07 mV (1.15%), at (520.8, 11.6) um by the SRAM cluster
   * - both
     - 8.05 mV (1.15%)

The M5 pairs went into the grid (``4281a0d``).

The second ECO session's timing round, on run 020
=================================================

In ``runs/020`` the first ECO session repaired on the final stage's extraction to 10 ps
targets and its route then moved the figures: ``g_bank[0].u_forces/u_macro/wd_in[118]``
held +11.1 ps on the final stage's wires and -1.3 ps on the ECO route's (its launching
flop's clock 294.3 ps there and 278.5 ps here, the SRAM's 353.5 and 342.6 ps, and the last
wire 12.6 fF there and 7.7 fF here), and ``u_collector/r1_word[59]`` kept -4.1 ps of setup
with every logic cell on its path already in the faster flavour (an ``AOI21x1`` 31 um from
its load, driving 12.5 fF at 94 ps of slew).

The second session now mends endpoints under 5 ps on the first route's extraction before
its slew repair and route (``3c71b1c``). It ran on a copy of run 020's first-session
database and SPEF at 4 threads:

.. code-block:: text

   routed timing: 1 endpoints under the setup target, 7 under the hold target
   routed timing: 2 cells to slvt on setup paths
   routed timing: 7 delay cells
   routed timing: setup worst 5.3 ps, hold worst 0.4 ps before the route
   [INFO DRT-0199]   Number of violations = 0.
   setup wns 4.6 ps, tns 0.0 ps at slow
   hold wns 1.3 ps, tns 0.0 ps at fast

A first form of the round repaired hold as the first session does, by the slower flavour
on path buffers judged at the hold endpoint alone; it turned a buffer of the worst setup
path back and read -5.2 ps of setup before the route, and was stopped. The committed form
keeps a flavour change only while the hold through the cell stays at the target, and
repairs hold by delay cells in front of the capture pin alone.

Top
===

.. list-table:: Flow stages (the flow's own report, both corners in one session)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - tree
     - -52.1 / -10,587
     - -59.3
   * - tree repair
     - +9.8 / 0
     - +10.0
   * - global route, before repair
     - -166.2 / -84,168
     - -16.3
   * - global route
     - -46.7 / -1,422
     - -44.6
   * - final
     - -14.8 / -709
     - -42.1
   * - ECO, first session
     - +9.3 / 0
     - -0.4 (a scan-select pin from ``scan_en``)
   * - ECO, second session
     - +9.8 / 0
     - +5.3

Synthesis gave 40,172 standard cells (40,119 in ``runs/020``). The main route started at
11,922 violations and ended at 0 after 7 passes. The final stage placed 48,760 cells at 53%
utilization.

From the global route on, the worst hold is at the scan-select pins of the halo port's
output and answer-store registers, from ``scan_en``: the flow times ``scan_en`` with a
multicycle of four for setup and the hold back at the launch edge, the port's input delay
counts from the reference register's arrival (302.6 ps at FF) and these registers' clock
arrives at 355.4 ps. The global route stage's hold repair left them (``RSZ-0064``, 3 cells
resized, no buffer). Sign-off's constraints hold ``scan_en`` constant in both modes, so
these checks are the flow's alone.

The first ECO session stopped at its first try (``Error: eco.tcl, 147 invalid command name
"NULL"``), in its scan for tile input pins, after its hold repair had put 126 delay cells
in front of those scan-select pins and other capture pins; the scan now passes over ports
(``036d801``), and the session ran again from the final stage. It then started at -14.8 ps
setup and -39.9 ps hold, put 126 delay cells and changed 259 cells in all, and routed from
1,038 violations to 0. The second session found no endpoint under 5 ps of setup and 6 under
5 ps of hold, put 6 delay cells, mended 11 pins over the slew limit on 4 nets, and routed
to 0. The stage holds 48,977 cells at 53% utilization.

.. code-block:: text

   u_halo_port.halo_out_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1354.82 1345.06    9.75 (MET)
   u_collector/r1_word[104]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1353.61 1343.79    9.81 (MET)

The routed top after its ECO is ``doc/images/pia_top_routed_021.png``.

Top sign-off
------------

``make top-signoff TOP_THREADS=12 TOP_RECORD=--record`` at ``036d801`` (working bars, 12
jobs, beside the own checks at 3 threads). Its first results:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, equiv, gatesim, mutants
   FAIL  structure    5 of 6 items passed, 168 s
         fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": halo_out_data[122], halo_out_data[123], halo_out_data[125], halo_out_data[127]
   FAIL  rtl          4 of 6 items passed, 707 s
         fail outputs: 2 of 388 outputs differ from the RTL: halo_out_data[125], halo_out_data[127]
         fail registers: 2 of 7173 registers' next states differ from the RTL: u_halo_port.blocked_q, u_halo_port.ready_q
         note: 16 registers of the RTL have no partner: u_halo_port.answer_store[6][127], u_halo_port.answer_store[5][127], u_halo_port.answer_store[4][127], u_halo_port.answer_store[3][127], u_halo_port.answer_store[2][127] and 11 more

These are the failures of ``runs/020``, on the netlist of ``893425b``, whose store is one
register per entry. So that form did not keep the constant opcode bits through synthesis
either: the store's bits 127 and 125, which every source writes as 1, are still removed,
although ``flow/pia_top/synth_keep.tcl`` marks every register with ``keep`` after ``proc``.
A reduction in yosys (the machine's, outside the flow) shows where they go: a register
``w`` written ``{1'b1, d}`` under two enables and never reset, with ``keep`` set on its
``$dff`` after ``proc``, loses its constant bit in ``opt_dff``:

.. code-block:: text

   Adding SRST signal on $procdff$7 ($dff) from module t (D = $procmux$2_Y [1], Q = \w [1], rval = 1'1).
   Adding EN signal on $auto$ff.cc:337:slice$8 ($sdff) from module t (D = 1'1, Q = \w [1]).
   Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$13 ($sdffe) from module t.

``opt_dff`` takes the undefined power-up value as free and ties the bit to the one value it
can ever take; ``keep`` does not stop it. ``opt_dff -keepdc`` leaves the bit as a
``$sdffe``, and so does ``synth`` after an ``init`` attribute of 0 on ``w``
(``$_SDFFE_PP1P_`` kept beside the other bit's ``$_DFFE_PP_``). The flow's script gives its
``synth`` passes no ``-keepdc``. One trial of the project's synthesis (outside the build
folder) set an ``init`` of 0 on the store's ``entry[*].word`` wires in
``flow/pia_top/synth_keep.tcl`` after ``proc``: bits 127, 125, 123 and 122 of every entry
were still gone from the netlist, and the store's flops took the names ``entry[k].word[b]``
in place of ``answer_store[k][b]``, so that form does not serve. The top needs a synthesis,
or an RTL form, that keeps these bits, and a new build.

Own checks
----------

``make -k own-checks`` at 3 threads beside the sign-off: ``four_state``, ``slvt_share``
(both levels) and ``mesh_latency`` pass. ``check-floorplan`` fails on the top's placed
database:

.. code-block:: text

   FAIL: g_bank\[3\].u_forces/u_macro read data travels 155.5 um to the injector, above 150.0

Flat timing so far:

.. code-block:: text

   flat_timing: func SS setup WNS 9.8 ps TNS 0.0 ps
   flat_timing: func SS hold WNS 3.6 ps TNS 0.0 ps
   flat_timing: PASS
   flat_timing: func FF setup WNS 153.1 ps TNS 0.0 ps
   flat_timing: func FF hold WNS 2.4 ps TNS 0.0 ps
   flat_timing: PASS

The rest of both runs had not reported when this record was written.

CI
==

The README's test command in a clean clone at ``3c71b1c`` with an empty ``HOME``
(``.ci/run``) printed "ci: 5 passed, 0 failed" and exited 0 after 12 min 38 s, beside the
top's first ECO session.

Top sign-off, end of the run
----------------------------

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 5556 s
         fail port_skew/func/SS/core_clk: 0.061834 ns (at most 0.04444), u_mesh_port_east/out_data[49]$_DFF_P_/CLK at 0.4607, mean 0.5225; 133 of 538 port registers over
   SIGNOFF FAIL pia_top: failed structure, rtl, clocks

Passed: lock, size, design, bench, coverage, equiv, gatesim, mutants, grid, electrical,
parasitics, slack (36 of 36), corners, exceptions, constrained, sdc, lvs, power,
placement, macros, drc, ir, crossings, routing, levels, goals. The own checks passed but
``check-floorplan``: flat timing in all four runs, and the scan shift of both levels.
