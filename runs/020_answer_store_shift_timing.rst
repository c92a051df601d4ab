=====================================================================
020: answer store, shift timing of the gated flops, top scan shift
=====================================================================

Both levels built from an empty build folder in ``/work/main`` on 15 cores: the tile's
flow at commit ``4410c5a`` with the tile's ECO script of ``46a6df1`` (the tile's RTL and
every other tile stage input are the same at both), then the top from its synthesis at
``6a1cc4e`` with the ECO scripts of ``46a6df1``, and both sign-off runs with the
constraints of ``508a19c``. This is not a release run: its stages ran at several commits,
and the own checks and the hand-off ran by hand after the sign-off runs. Nothing generated
here is committed.

Halo port rate
==============

The locked bench never offers ``READ`` or ``RPOS`` back to back, so it passed while the
port took them at a quarter of its rate. The new ``tb/pia_rate_tb.sv`` offers them back to
back with ``halo_out_ready`` high and with random stalls, and checks every answer against a
model of the memories kept in the bench. On the RTL of ``4410c5a`` (``+lenient`` prints the
figures instead of stopping at the first refusal):

.. code-block:: text

   BENCH FAIL flit a0000000000000280000000000000000 refused in a back-to-back block (test rate, seed 1, cycle 2443)
   reads back to back: 200 flits taken in 788 cycles, 588 cycles refused
   positions back to back: 200 flits taken in 592 cycles, 392 cycles refused
   alternating back to back: 64 flits taken in 309 cycles, 245 cycles refused

Cause: the port's credit allowed two answering commands in flight, and a ``READ`` holds
its credit for seven cycles from dispatch to the output register; the sequencer also kept
``READ`` and ``RPOS`` from overlapping because they answer after different latencies.
Fix (``6a1cc4e``): a seven-entry answer store in the port, reserved in command order at
dispatch and written by each source at the entry it owes, and the one-source rule removed.
Seven entries cover the ``READ`` loop of seven cycles; with six, 200 ``READ`` took 232
cycles. After the fix:

.. code-block:: text

   reads back to back: 200 flits taken in 200 cycles, 0 cycles refused, last answer taken 207 cycles after the first flit
   positions back to back: 200 flits taken in 200 cycles, 0 cycles refused, last answer taken 205 cycles after the first flit
   alternating back to back: 64 flits taken in 64 cycles, 0 cycles refused, last answer taken 71 cycles after the first flit
   mixed back to back: 200 flits taken in 200 cycles, 0 cycles refused, last answer taken 207 cycles after the first flit
   4045 flits taken, 1755 answers checked, 7709 cycles
   BENCH PASS

The function checks of both levels (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) pass at ``6a1cc4e``: the top's lines 915 of 917 and branches 448 of 449,
mutants 27 of 30 with the three survivors listed in ``tb/README.rst``, control mutants 20
of 20. The top's synthesis grew from 36,105 to 40,119 standard cells; the halo port and the
sequencer are no longer kept as modules in that netlist, so ``doc/spec.rst`` counts them in
the ``pia_top`` row.

Shift timing of the gated flops
===============================

OpenSTA evaluates the ASAP7 clock gate's arc from CLK to GCLK under its condition
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 by case analysis it passes no edge
through the gate, so the 1.0 shift constraints left every flop behind the five clock gates
of a tile unclocked. On the tile's global-routed database of this build (kit Liberty, SS):

.. list-table::
   :header-rows: 1

   * - shift constraints
     - ``check_setup`` unconstrained endpoints
     - SI pins without a timed hold path
     - clock pins without an arrival
   * - 1.0 (``set_case_analysis 1`` on ``scan_en``)
     - 2,520
     - 2,936 of 4,876
     - 2,520 of 4,876
   * - ``508a19c`` (on the flops' SE pins)
     - 0
     - 0 of 4,876
     - 0 of 4,876

Fix (``508a19c``): the shift value is set on the scan-select pins of the scan flops, and
the clock gates' SE stays free under its clock-gating check. The tile's shift model
(``flow/handoff/views_shift.sdc``) takes the same form. The tile's sign-off passes ``sdc``
(20 of 20), ``constrained`` (19 of 19), ``exceptions`` and ``clocks`` with it.

Top scan shift
==============

The 1.0 release run stopped in the top's scan shift compile:
``%Error: Internal Error: ../V3TSP.cpp:355: No unmarked edges found in tour`` (Verilator
5.046). The check now runs in Icarus (``45b72a2``) with each tile instance replaced by a
stand-in of its four chains, made from the tile's chain listing and netlist, and a
cross-check runs the stand-in against the tile's netlist sample for sample. On a
scan-stitched top netlist of this RTL (placed, before the tree):

.. code-block:: text

   scan_shift: chain 0 scan_in[0] -> scan_out[0]: 9753 flops, inverting, 200 bits compared, 0 wrong
   scan_shift: chain 4 scan_in[4] -> scan_out[4]: 3122 flops, not inverting, 6831 bits compared, 0 wrong
   scan_shift: chain 5 scan_in[5] -> scan_out[5]: 3122 flops, not inverting, 6831 bits compared, 0 wrong
   scan_shift: PASS

It failed as it should on a top chain listing with chain 4 two flops short (3,464 wrong
bits), on a tile listing with chain 1's polarity wrong (refused when read), on a tile
chain length of 1,217 in the stand-in (51 wrong bits) and on a top netlist with one SI pin
moved (3,422 wrong bits). The cross-check failed on a tile netlist with one SI pin moved
(200 of 200 bits of chain 2 wrong).

The same check in flat timing, on the top's final-stage netlist (``6_final.v``) with the
1.0 shift SDC in place of the committed one, fails as it should:

.. code-block:: text

   flat_timing: unconstrained g_tile[0].u_tile/accumulate/add_target[2]$_DFF_P_/SI
   flat_timing: shift SS unconstrained endpoints 20160
   flat_timing: shift SS registers 46059, without a clock arrival 20160
   flat_timing: unclocked g_tile[0].u_tile/home[0].atom.fprime[0]$_DFFE_PP_/CLK
   flat_timing: FAIL: g_tile[0].u_tile/home[0].atom.fprime[0]$_DFFE_PP_/CLK has no clock arrival, so the skew can't be taken

That run stopped at the skew; since ``54f1494`` such a flop is left out of the skew and
every failure is listed. With the committed SDC on the same netlist (shift, SS):

.. code-block:: text

   flat_timing: shift SS unconstrained endpoints 0
   flat_timing: shift SS registers 46059, without a clock arrival 0
   flat_timing: shift SS setup WNS 4674.3 ps TNS 0.0 ps
   flat_timing: shift SS hold WNS 19.3 ps TNS 0.0 ps
   flat_timing: scan hops      count setup (ps)   hold (ps)
   flat_timing: inside tiles   39008 4853.3       22.1
   flat_timing: tile to tile      28 4674.3       5083.6
   flat_timing: top to tile        4 7085.1       142.0
   flat_timing: tile to top        4 4764.4       5099.5
   flat_timing: inside top      7006 7167.0       25.9
   flat_timing: tile flops 39008, clock arrival 493.9 to 551.7 ps, skew 57.7 ps (limit 100)
   flat_timing: scan_en to clock gate SE (40 pins) at SS: latest 2506.3 ps at g_tile[0].u_tile/table_bank[0].gate.icg/SE, earliest 991.9 ps
   flat_timing: scan_en to scan select (46018 pins) at SS: latest 2921.4 ps at g_tile[0].u_tile/home[0].atom.position[13]$_DFFE_PP_/SE, earliest 143.2 ps
   flat_timing: PASS

The lockup latch at the end of each tile chain launches on the falling edge, so the hops
between tiles and into the top's end flops hold half a shift period. ``scan_en`` reaches
its last scan-select pin 2.92 ns after its port at SS, because the flow gives its tree four
cycles; ``doc/integration.rst`` derives from these figures how long ``core_clk`` must stay
stopped around a change of ``scan_en``.

Tile
====

The tile's flow ran at 8 threads from 20:59 to 23:05 UTC beside other work. Its ECO, which
now reads its SPEF before the SDC, started at +12.4 ps setup and -7.6 ps hold (FF) and
mended the hold with 4 delay cells. Sign-off at the release bars:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  slack        30 of 30 items passed
   FAIL  record       14 of 15 items passed
   SIGNOFF FAIL pia_tile (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/018``
     - this run
   * - setup, func SS
     - +8.561 ps
     - +8.483 ps (``scan_in[1]`` to ``link.in_data[12]``)
   * - hold, func and shift FF
     - +7.845 ps
     - +7.680 ps (``scan_in[2]`` to a table-bank flop)
   * - setup, shift SS
     - 
     - +4,832 ps (``home[4].atom.index[8]`` to ``scan_lockup_3``)
   * - power
     - 13.107 mW
     - 13.381 mW

``record`` fails on the power alone: the tile's activity comes from the top's bench, whose
reads now run at the port's full rate. The record is written again once the top signs off.
The tile's hand-off views, with the shift models made from the new shift SDC, passed the
layout, netlist and GDS read-back (``make handoff-check-tile``). The tile's own checks
passed: four-state, mesh latency, the tile's scan shift (Icarus) and the stand-in's
cross-check.

Top
===

.. list-table:: Flow stages (the flow's own report, both corners in one session)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - tree and repair
     - +7.7 / 0
     - +10.0
   * - global route, before repair
     - -194.5 / -127,282
     - -17.8
   * - global route
     - -83.9 / -6,101
     - -5.8
   * - final
     - -48.7 / -1,587
     - -9.8
   * - ECO, first session
     - -4.1 / -4.1
     - -1.3
   * - ECO, second session (slew)
     - -4.1 / -4.1
     - -1.1

The main route started at 11,912 violations (9,198 in ``runs/018``) and ended at 0. The
final stage placed 48,907 cells at 53% utilization. After the first ECO session the worst
setup is ``u_collector/r1_word[59]`` (-4.1 ps) and the worst hold two write-data pins of
the first force bank's SRAM (-1.3 ps), where the SRAM's typical-only view carries the
doubled derate.

The second session mended 100 pins over the slew limit on 15 nets (4 drivers resized, 11
buffers) and routed to 0. The worst setup path runs inside the collector, whose RTL is
unchanged: it loses 69 ps of clock skew (launch 500.7 ps, capture 431.7 ps) and ends in an
``AOI21x1`` driving 12.5 fF at 94 ps of slew.

.. code-block:: text

   u_collector/r1_word[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1304.04 1308.14   -4.10 (VIOLATED)
   g_bank[0].u_forces/u_macro/wd_in[118] (fakeram_256x128)  380.84  379.51   -1.33 (VIOLATED)

Flat timing on the ECO netlist
------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - unconstrained, unclocked
     - setup WNS (ps)
     - hold WNS (ps)
     - result
   * - func SS
     - 0, 0
     - -4.1 (``r1_word[59]``)
     - +20.6
     - FAIL
   * - func FF
     - 0, 0
     - +207.7
     - -1.1 (SRAM ``wd_in[118]``)
     - FAIL
   * - shift SS
     - 0, 0
     - +4,676.0
     - +20.6
     - PASS
   * - shift FF
     - 0, 0
     - +4,810.5
     - -1.1 (SRAM ``wd_in[118]``)
     - FAIL

Skew over the 39,008 tile flops is 57.7 ps at SS and 42.9 ps at FF. Every scan hop meets
setup and hold at both corners: the worst hold at FF is +5.9 ps inside a tile, +6.4 ps
inside the top and +30.8 ps from the top into tile 0, and the hops that start at a lockup
latch hold half a shift period. ``scan_en`` reaches its last scan-select pin 2,925 ps (SS)
and 1,992 ps (FF) after its port, and its last clock gate 2,510 ps and 1,653 ps after.

The top's scan shift simulation ran on the ECO netlist in Icarus 13.0 (compile 48 s,
simulation 2,054 s, beside the top's sign-off):

.. code-block:: text

   scan_shift: chain 0 scan_in[0] -> scan_out[0]: 9753 flops, inverting, 200 bits compared, 0 wrong
   scan_shift: chain 4 scan_in[4] -> scan_out[4]: 3503 flops, inverting, 6450 bits compared, 0 wrong
   scan_shift: chain 5 scan_in[5] -> scan_out[5]: 3503 flops, inverting, 6450 bits compared, 0 wrong
   scan_shift: PASS

Chains 4 and 5 hold the top's own flops, 3,503 each in this netlist against 3,122 in
release 1.0.

Top sign-off
------------

Sign-off of this top, against the configuration of ``ed19e7d``, failed ``structure`` and
``rtl`` on the same cause:

.. code-block:: text

   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": halo_out_data[122], halo_out_data[123], halo_out_data[125], halo_out_data[127]
   fail outputs: 2 of 388 outputs differ from the RTL: halo_out_data[125], halo_out_data[127]
   fail registers: 2 of 7173 registers' next states differ from the RTL: u_halo_port.blocked_q, u_halo_port.ready_q
   note: 16 registers of the RTL have no partner: u_halo_port.answer_store[6][125], ...

Every answer has bits 127 and 125 of its opcode set and bits 123:122 clear. The answer
store was a memory array, which synthesis maps to flops after the project's script marks
the registers it keeps, so the store's constant bits and then the output register's were
tied off. The RTL's entries are unknown until written, so the netlist's outputs and the
port's hold logic, which reads the output register's opcode, no longer match the RTL.
Listing the outputs under ``[[allow]]`` (``dfe829b``) passed ``structure`` but leaves
``rtl`` failing, and was taken back. The mend writes the store as one register per entry,
which synthesis keeps with every bit (1,280 enabled flops in the port alone, 7 · 128 of
them the store), so the top has to be built again.

The rest of that sign-off run, as far as it had gone when this record was written (it
had run for 92 minutes beside the own checks and CI):

.. code-block:: text

   PASS  lock, size, bench, design, equiv, coverage, gatesim, placement, mutants, grid, lvs,
         power, crossings, drc, macros
   FAIL  ir           1 of 2 items passed, 5508 s
         fail drop/VDD: 1.7047 % (at most 1.7), 11.9 mV at u_mesh_port_east/out_data[60]$_DFF_P_ (973.809, 164.43)

Later in the same run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6054 s
   PASS  parasitics   3 of 3 items passed, 6057 s
   FAIL  slack        33 of 36 items passed, 6060 s
         fail setup/func/SS: -0.004072 ns (at least 0), u_collector/p3_index[7]$_DFF_P_/QN to u_collector/r1_word[59]$_DFF_P_/D; 1 of 18412 endpoints miss
         fail hold/func/FF: -0.001098 ns (at least 0), u_collector/write_data[118]$_DFF_P_/QN to g_bank[0].u_forces/u_macro/wd_in[118]; 2 of 18412 endpoints miss
         fail hold/shift/FF: -0.001098 ns (at least 0), (the same path); 2 of 18420 endpoints miss
   PASS  corners      11 of 11 items passed, 6060 s

Sign-off reads the same -4.1 ps and -1.1 ps as the flow's second ECO session, which now
picks the port budgets' reference register on its SPEF (``46a6df1``).

The static drop on VDD rose from 1.576% in release 1.0 to 1.705%, at the same east mesh
port registers, with each tile at 13.381 mW against 13.107 mW and the top's answer store
added. Its clock, constraint and record checks had not reported when this record was
written.

Open after this run
===================

* The top is built again at ``893425b`` or later, with the answer store kept as flops.
* The collector path that missed setup by 4.1 ps and the SRAM write-data pins that missed
  hold by 1.1 ps after the ECO need a repair in the ECO stage if they recur, since the
  flow's own report already showed them.
* The drop on VDD is 0.005 points over the top's 1.7% share.
* The sign-off record of both levels is written again once both pass.
* One ``make signoff`` from an empty build folder at one commit, then ``make handoff`` and
  ``make -k handoff-check``, makes the release.
