===================================================================
022: top rebuilt with the reset answer header, spaced clock nets
===================================================================

The top built again from its synthesis in ``/work/main`` on 15 cores, 10 threads a stage,
with the tile of ``runs/020`` (every tile stage matched its inputs). Synthesis and the
stages up to the clock tree ran at the working tree of ``f9f9245``, the global route and
later stages at ``56c6cf9``. This is not a release run: its stages ran at two commits
and the checks ran by hand. Nothing generated here is committed.

Changes against ``runs/021``
============================

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause in ``runs/021``
   * - ``09700e4``
     - the answer store's and output register's opcode bits (127:124) reset to 0
     - sign-off's ``structure`` and ``rtl`` failed: synthesis tied the store's bits 127
       and 125, which every answer sets, to 1
   * - ``09700e4``
     - ``[[allow]] constant_output`` for ``halo_out_data[123:122]``
     - zero in every answer flit
   * - ``f9f9245``
     - force pairs 75 um from the middle (85 um before)
     - ``check-floorplan``: 155.5 um from ``g_bank[3].u_forces`` to the injector
   * - ``f9f9245``
     - every net of a buffer that ``cts.tcl`` lays keeps three spacings on M4 to M7
     - sign-off's ``clocks``: port register skew 61.8 ps at the east end column
   * - ``56c6cf9``
     - resistance-aware global route, 10% critical nets first
     - this run's first global route (below)

The answer header
=================

The rate bench checks ``halo_out_data[127:124]`` in the first cycle after every reset.
Verilator 5.046, outside the build folder, on the RTL before and after ``09700e4``:

.. list-table::
   :header-rows: 1

   * - RTL
     - initial values
     - ``test=rate``
     - ``test=mix``
   * - ``80d7747``
     - zero
     - pass
     - BENCH FAIL halo_out_data opcode b after reset, 0 expected (cycle 2896, the
       mid-traffic reset)
   * - ``80d7747``
     - all ones
     - BENCH FAIL (opcode f, cycle 23)
     - BENCH FAIL (opcode f, cycle 23)
   * - ``80d7747``
     - random
     - BENCH FAIL (opcode a, cycle 23)
     - BENCH FAIL (opcode a, cycle 23)
   * - ``09700e4``
     - zero, all ones, random
     - pass
     - pass

``signoff run signoff/pia_top.toml --only lock,design,bench,coverage,mutants,structure``
on the new RTL (4 jobs, beside the flow): ``lock``, ``design``, ``bench``, ``coverage``
(99.8% lines and branches) and ``mutants`` (the three survivors of ``runs/021``) pass;
``structure`` read the netlist of ``runs/021`` and listed the two allowed outputs ("constant
outputs that are listed: 2").

The synthesis keeps 126 flops of each store entry and of the output register: the four
header bits as ``$_SDFFE_PN0P_``, and bits 123:122 tied. It holds 39,648 cells with the
17 macros (40,172 in ``runs/021``).

Floorplan
=========

With the force pairs 75 um from the middle the macros span 203.3 um, from 389.664 um to
593.008 um, and ``check-floorplan`` passes on the placed database:

.. code-block:: text

   west feeder hops: 60.5 161.4 201.4 um
   east feeder hops: 199.8 161.4 73.0 um
   g_bank\[3\].u_forces/u_macro read data reaches the injector within 136.1 um
   memory cluster 203.3 um wide
   utilization 52.27%, core 981.504 x 171.450 um
   floorplan check: passed for build/pia_top/placed.odb

The clock nets
==============

On ``runs/021``'s final database the H-tree's two repeater branches, each a straight 120 um
M6 wire, extracted at 25.7 fF (west) and 13.2 fF (east) of wire capacitance, and from
the repeaters on the east half ran 25 ps ahead at SS (``clock_htree_east/Y`` at 191.9 ps,
``clock_htree_west/Y`` at 216.6 ps). At the placement estimates of the clock tree stage
the tile pins had been within 1.8 ps; after detailed routing the east tiles' pins were
30 ps early and the east end column's registers 60 ps ahead of the mean. The scripted
clock nets now carry a rule of three spacings on M4 to M7 (``clock_spacing``).

Global route
============

The first global route of this run, on the placement above:

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - as committed, before repair
     - -152.9 / -20,228
     - -13.7
   * - as committed, after repair
     - -82.0 / -5,760
     - -1.9
   * - resistance-aware, before repair
     - -17.8 / -167
     - +3.2
   * - resistance-aware, after repair
     - -36.4 / -251
     - +2.8

The worst path of the committed route ran from ``u_collector/p3_index[0]`` to
``u_collector/r1_word[98]`` through a net from a buffer at (423.1, 30.0) um, beside the west
force pair, to a ``NAND2x1`` at (558.5, 30.2) um, beside the east one. Its route guide
went down to the south edge of the core and along it on M2, under the SRAMs, whose
obstructions cover M1 to M4; the net took 230.8 ps at SS. The detailed route of that
database was stopped after 10 minutes, and the stage ran again with both full routes
resistance-aware (``56c6cf9``). Overflow was 0 in every route.

Route and final stage
=====================

The main route started at 10,640 violations (11,922 in ``runs/021``) and ended at 0 after
7 passes, in 70 min. The final stage holds 47,993 cells, 16.9% SLVT, at 53% utilization.

.. list-table:: Flow stages (the flow's own report, both corners in one session)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - global route
     - -36.4 / -251
     - +2.8
   * - final
     - -3.0 / -5.7
     - -0.4

With the clock spacing rule the tile pins are within 11.7 ps at SS after detailed routing
(37.2 ps in ``runs/021``), and the two end columns within 1.1 ps of each other (462.9 and
500.7 ps in ``runs/021``). The strip's registers, though, came out 55 ps later than the
tiles' mean, where the clock tree stage had balanced them on placement estimates:

.. code-block:: text

   slow tile pins 274.4 273.5 270.1 270.2 262.8 262.7 268.6 269.4 ps
   slow tile pin skew 11.7 ps, tile insertion 181.8 to 218.9 ps
   slow tile registers 444.5 to 493.4 ps, mean 469.3 ps
   slow top registers 456.6 to 548.2 ps, mean 517.4 ps, 7026 registers
   slow end_column_east registers 456.6 to 460.9 ps, mean 459.2 ps
   slow strip registers 506.5 to 548.2 ps, mean 524.1 ps
   slow end_column_west registers 459.4 to 461.2 ps, mean 460.3 ps
   fast top registers 284.1 to 329.6 ps, mean 308.2 ps, 7026 registers
   fast end_column_east registers 284.6 to 288.4 ps, mean 286.7 ps
   fast end_column_west registers 286.8 to 288.7 ps, mean 287.8 ps

Sign-off's port register skew takes each port register's distance from the mean of the
top's registers (``runs/021``: mean 522.5 ps, the flow's figure for the 7,010 registers),
so both end columns would have failed it at SS by about 13 ps. The first ECO session now
puts delay buffers ahead of each end column's clock root on the final stage's extraction
before it repairs anything (``flow/pia_top/eco_clock.tcl``, ``092a14f``); the first
session of this run was stopped after 4 minutes and ran again with it:

.. code-block:: text

   port balance: end_column_west registers -57.1 ps (SS) and -20.4 ps (FF) from the mean of the top's registers
   port balance: 1 buffers ahead of clock_end_column_west, -33.9 ps (SS) and -6.9 ps (FF)
   port balance: 2 buffers ahead of clock_end_column_west, -10.3 ps (SS) and +6.8 ps (FF)
   port balance: end_column_east registers -59.1 ps (SS) and -22.0 ps (FF) from the mean of the top's registers
   port balance: 1 buffers ahead of clock_end_column_east, -35.8 ps (SS) and -8.5 ps (FF)
   port balance: 2 buffers ahead of clock_end_column_east, -12.3 ps (SS) and +5.2 ps (FF)

The same step on a copy of the final stage, outside the flow, gave the same figures.

ECO sessions
============

The first session put the four clock buffers above, 106 delay cells for hold (39 of them
moved onto the SRAM pins that they drive) and changed 190 cells in all. Its route stopped
once at a pin without an access point (``u_fprime_table/write_data_q[32]``, routed again)
and then ended its 20 passes at 43 violations, in 1 h 20 min. The second session found no
endpoint under 5 ps of setup and 3 under 5 ps of hold, put 3 delay cells, mended 62 pins
over the slew limit on 10 nets, and routed from 635 violations to 0 in 45 min. The stage
holds 48,181 cells, 16.9% SLVT.

.. list-table:: ECO stages (the flow's own report)
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - final
     - -3.0 / -5.7
     - -0.4
   * - ECO, first session
     - +7.2 / 0
     - -0.9 (``g_bank[2].u_forces/u_macro/wd_in[115]``)
   * - ECO, second session
     - +7.3 / 0
     - +5.5

.. code-block:: text

   u_collector/queue[2][107]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1384.76 1377.45    7.31 (MET)
   g_bank[2].u_forces/u_macro/wd_in[3] (fakeram_256x128)  371.40  376.89    5.49 (MET)

The clock after the ECO, at SS:

.. code-block:: text

   slow tile pin skew 10.3 ps, tile insertion 181.8 to 218.9 ps
   slow tile registers 444.9 to 492.4 ps, mean 469.3 ps
   slow top registers 463.0 to 548.1 ps, mean 519.0 ps, 7026 registers
   slow end_column_east registers 504.9 to 509.2 ps, mean 507.5 ps
   slow end_column_west registers 506.5 to 508.3 ps, mean 507.4 ps
   slow skew across tile and top registers 103.2 ps

The routed top after its ECO is ``doc/images/pia_top_routed_022.png``.

Wall time of the stages, 10 threads each (``build/stage_times.tsv``): global route 14 min
(the second one), main route 1 h 10 min, final stage 5 min, first ECO session 1 h 20 min,
second 45 min, GDS 2 min.

Top sign-off
------------

``make top-signoff TOP_THREADS=13 TOP_RECORD=--record`` at ``86be45d`` started at 20:35 UTC
on the database above, beside the own checks at 2 threads (``make -k check-four_state
check-slvt_share check-mesh_latency check-flat_timing check-scan_shift
CHECK_THREADS=2``). Their results follow below when they have reported.

Own checks
----------

``four_state``, ``slvt_share`` (both levels) and ``mesh_latency`` pass. Flat timing passes
in all four runs, with no unconstrained endpoint and no register without a clock arrival
(func SS: 46,075 registers):

.. code-block:: text

   flat_timing: func SS setup WNS 7.3 ps TNS 0.0 ps
   flat_timing: func SS hold WNS 22.2 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 171.2 ps TNS 0.0 ps
   flat_timing: func FF hold WNS 5.5 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 4668.4 ps TNS 0.0 ps
   flat_timing: shift SS hold WNS 22.2 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 4809.9 ps TNS 0.0 ps
   flat_timing: shift FF hold WNS 5.5 ps TNS 0.0 ps
   flat_timing: tile flops 39008, clock arrival 461.8 to 500.9 ps, skew 39.1 ps (limit 100)

The tile's scan shift passes. **The top's scan shift fails**: Icarus refuses the ECO
netlist, in which each of the four port balance buffers and the net it drives have one
name:

.. code-block:: text

   build/pia_top/7_eco.v:2633990: error: 'clock_port_balance_east_0' has already been declared in this scope.
   scan_shift: FAIL: iverilog failed, see /work/main/build/checks/scan_shift/pia_top/netlist_compile.log

The nets now take a ``_net`` suffix (``489afa0``), as the final stage's renaming
does for the scripted clock nets; the ECO stages have not run again with it, so this
build's netlist keeps the clash, and any sign-off check that reads the netlist in a
Verilog reader may stop on it too.

Sign-off's own netlist reading stops on the same clash (``netlist/final.log`` of the
run):

.. code-block:: text

   layout/final.v:75441: ERROR: Cannot add cell `\clock_port_balance_east_0' because a signal with the same name was already created at layout/final.v:51373.7-51373.32!

so the checks that read the final netlist cannot pass on this build, and this sign-off
run cannot end in SIGNOFF PASS. It was left running for the checks that read the layout
and its parasitics.

Sign-off results so far (13 jobs):

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants, placement, grid, lvs, drc, slack (36 of 36), corners
   FAIL  electrical   7 of 13 items passed, 5205 s
         fail slew/func/SS: 67 pins over; worst u_config/_08915_/B 0.3914 ns (at most 0.32), u_config/_09635_/B 0.3911 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 5214 s
         fail SS: 4 of 52245 loaded nets have no or partial parasitics (unrouted or open?): clock_port_balance_west_0, clock_port_balance_west_1, clock_port_balance_east_0, clock_port_balance_east_1

``parasitics`` fails on the clashing names above. ``electrical`` fails on a real miss of the
flow, which its second ECO session reports and does not stop on: after its route the
``max slew`` table of ``7_eco.log`` lists 67 pins over 320 ps, all in ``u_config``, worst
399.5 ps at FF. Many of them (``u_config/_08915_/B`` among them) hang on
``net12899_slew16525``, a net of about 70 loads behind a buffer that the session's own
slew round had put in; one round of slew repair and its route leave the net over the
limit. ``runs/021``'s second session mended 11 pins on 4 nets and passed ``electrical``.
The slew round needs to split such a net, or to run again on its own route's extraction,
before the next build.

Later in the same run:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6674 s
   PASS  clocks       10 of 10 items passed, 6675 s
   PASS  constrained  19 of 19 items passed, 6675 s
   PASS  sdc          20 of 20 items passed, 6676 s
   PASS  macros       19 of 19 items passed, 7027 s

``clocks`` passes every item, port register skew included, which failed in ``runs/021``.
The four short nets of the port balance buffers were timed there without parasitics (the
``parasitics`` failure above), so this pass is not yet on a complete extraction.

The run ended before ``routing`` reported: the session's stop ended it after ``macros``.
``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` ended in ERROR and
``gatesim`` at 11 of 12 items, each on the netlist clash above (``yosys exited with 1:
... Cannot add cell `\clock_port_balance_east_0'``). No figure of this run went to
``runs/signoff.csv``. ``runs/023`` builds the ECO stages again with the mended names and
slew round.
