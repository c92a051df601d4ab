==================================================
Run 009: both levels rebuilt, top routed with ECO
==================================================

Both levels were built again from the committed files into an empty build folder: the
tile with ``make tile-final`` (8 threads) and its sign-off run, and the top with ``make
top`` (6 threads), ``make top-cts`` (6 threads) and ``make top-final`` (10 threads).

Tile
====

Every stage of the tile gave the figures of ``runs/006`` again, so the flow repeats
exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - other
   * - synthesis
     - 
     - 
     - 40,452 cells
   * - clock tree and repair
     - +8.9 ps
     - −9.5 ps
     - 44,585 cells, 11.4% SLVT
   * - global route
     - +6.3 ps
     - −9.9 ps
     - no overflow
   * - detailed route
     - 
     - 
     - 13,142 violations after the first pass, 0 after the fourth
   * - ECO (``7_eco``), in the stage's own session
     - +2.8 ps
     - +7.8 ps
     - 2 buffers for slew, 4 delay cells, 3 hold cells moved, the same DRT-1231 retry
   * - sign-off of ``7_eco``
     - +8.6 ps
     - +7.8 ps
     - SIGNOFF PASS, 27 checks, the record of ``runs/006`` matched

The ECO's procedures now stand in ``flow/common/eco.tcl`` for both levels, and the tile's
ECO made the same edits with them.

.. code-block:: text

   figures: bench_pairs_per_kcycle=4000 synth_cells=40452 die_area_um2=9121.7 core_area_um2=8930
   cell_area_um2=5690.9 wire_length_um=2.0927e+05 power_mw=13.107 period_ns=0.8888
   setup_slack_ns=0.008561 hold_slack_ns=0.007845 timed_endpoints=20404 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS pia_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
===

Two changes came from ``runs/007``. The tree stage and its repair ran on views of the
current tile (written from its global-routed database, clock wires on M5), where
``runs/007`` had used the views of the older tile of ``runs/004``. The flow now applies the
libraries' 320 ps slew limit to every pin, because the tile's views carry none, which had
left the reset to the eight tiles at 1.4 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - other
   * - detailed placement, ideal clocks
     - no negative slack
     - +7.7
     - 
     - utilization 51.86%, floorplan check passed
   * - scan chains
     - −5.6 / −43
     - −19.4
     - 40,293
     - 18.7% SLVT; four array chains of 9,753 flops, top chains of 3,088 and 3,089
   * - clock trees
     - −48.4 / −25,275
     - −47.0
     - 41,654
     - 
   * - setup and hold repair
     - +10.1 / 0
     - +6.0
     - 42,532
     - 859 hold cells, 8 of them in the west end column (243 in ``runs/007``)
   * - global route, before repair
     - −176.5 / −35,159
     - −9.4
     - 42,532
     - no overflow
   * - global route
     - −11.3 / −90
     - −1.9
     - 42,707
     - no overflow at 0.15 derating, 5.1% of the resources used; tile pins 24.9 ps apart
       at SS, skew over tile and top registers 95.5 ps at SS and 48.3 ps at FF
   * - detailed route
     - 
     - 
     - 
     - 9,110 violations after the first pass, 796 after the third, then between 21 and
       154 up to the 64th, which left 21
   * - final stage (``6_final``), extracted
     - +3.6 / 0
     - −1.9
     - 42,707
     - 

The setup loss before the global route's repair is the reset again, and is repaired in
the stage. The worst path after repair runs from the east feeder through the collector and
the sequencer into the halo port, through a hold cell that the path does not need:

.. code-block:: text

   u_sequencer/_2178_/Y (NAND2x1_ASAP7_75t_L)   1219.0
   u_halo_port/hold14520/Y (HB4xp67_ASAP7_75t_L)  1374.3
   u_halo_port/answers_held[0]$_SDFF_PN0_/D      1399.2   slack −11.3

Detailed routing took about three hours on 10 threads. Its first pass took 20 minutes and
its second 24, and the last passes moved between 21 and 36 markers on M4 to M6 around.
With the west end column now uncrowded, global route needed no congestion to be allowed.

The scan shift check ran on the scan stage's netlist (``build/pia_top/4_1_scan.odb`` with
the tile's global-routed netlist) as a trial: all six chains shifted 200 bits without an
error, in Icarus (2 h 53 min) and in Verilator (22.5 min, of which 20 to compile), with
identical samples. The top's check now uses Verilator.

The 21 router violations lie where the hop lanes meet the tiles' mesh bands, on M4, M6
and M7 at y = 162 to 169 um: spacing and shorts between a lane's wire and the tile's
obstruction (tiles 2 and 7) and between lanes and a VSS strap in the channel between tiles
3 and 4 (x = 488.3 um):

.. code-block:: text

   violation type: Short
           srcs: inst:g_tile\[7\].u_tile net:wb_data\[929\]
           bbox = (857.0880, 162.0480) - (857.1950, 162.0800) on Layer M6
   violation type: Metal Spacing
           srcs: net:wb_data\[538\] net:VSS
           bbox = (488.2640, 163.1970) - (488.4350, 163.2000) on Layer M6

ECO
===

The ECO stage (``flow/pia_top/eco.tcl``) ran on the final stage's database and
parasitics. It inserted 15 buffers on 14 nets over the slew limit, made no delay cell
smaller (no setup miss under 10 ps ran through one), and added 26 delay cells at the hold
misses under 5 ps: 47 cells new, resized or moved. Its detailed route left 998 violations
after its first pass, which took about 20 minutes while another run shared the machine,
and the stage was stopped there to free memory for the sign-off run below. The ECO
database, its GDS and its sign-off are still to come.

A dry run of the stage's edits on the global-routed database, with placement parasitics,
first stopped where a delay cell at an SRAM pin took its module's path in its name; the
shared procedure now finds the new cell as the load's driver.

Flat timing
===========

``checks/flat_timing.tcl`` ran on the final stage's netlist and parasitics with the tile's
final views (``make check-flat_timing`` with ``CHECK_TOP_NETLIST=build/pia_top/6_final.v``
and ``CHECK_TOP_SPEF=build/pia_top/6_final.spef``, 2 threads):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - tile flop skew (ps)
     - verdict
   * - func SS
     - +3.6
     - +14.7
     - 56.0
     - PASS
   * - func FF
     - +186.9
     - −1.9
     - 41.1
     - FAIL
   * - shift SS
     - +4,658.8
     - +14.7
     - 43.6 over 18,848 flops
     - PASS
   * - shift FF
     - +4,800.6
     - −1.9
     - 32.4 over 18,848 flops
     - FAIL

The hold miss at FF is on the top's own logic, from ``u_collector/r2_word[113]`` to a
force SRAM's ``wd_in[113]``, one of the 26 endpoints under 5 ps that the ECO gave a delay
cell. Every hop between tiles passes with margin in both directions (worst hold at FF
+66.6 ps on ``rec`` from tile 3 to 4, worst setup at SS +103.2 ps on scan from tile 1
to 2).

The shift sessions first stopped on a domain error: in shift, OpenSTA passes no edge
through a clock gate whose SE is held at 1, so 20,160 tile flops have no clock arrival.
The script now leaves them out of the skew, counts them, and fails only in func.

Scan shift
==========

``make check-scan_shift-top`` with ``CHECK_TOP_NETLIST=build/pia_top/6_final.v`` (Verilator,
4 jobs, 23 minutes) shifted every chain of the routed top without an error:

.. code-block:: text

   scan_shift: chain 0 scan_in[0] -> scan_out[0]: 9753 flops, inverting, 200 bits compared, 0 wrong
   scan_shift: chain 4 scan_in[4] -> scan_out[4]: 3088 flops, not inverting, 6865 bits compared, 0 wrong
   scan_shift: chain 5 scan_in[5] -> scan_out[5]: 3089 flops, inverting, 6864 bits compared, 0 wrong
   scan_shift: PASS

Chains 1 to 3 read as chain 0.

Sign-off of the final stage
===========================

The top's first whole sign-off run, on the final stage in func and shift (``make
top-signoff TOP_STAGE_SIGNOFF=6_final TOP_THREADS=2``), reported these checks before it
reached the DRC deck:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  structure    6 of 6 items passed, 118 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  bench        13 of 13 items passed, 597 s
   PASS  coverage     3 of 3 items passed, 603 s
   PASS  crossings    2 of 2 items passed, 634 s
   PASS  placement    4 of 4 items passed, 668 s
   PASS  gatesim      20 of 20 items passed, 900 s
   FAIL  rtl          5 of 6 items passed, 1060 s
           fail registers: 67 of 6178 registers' next states differ from the RTL: u_fprime.read_index[0][0], ...
   PASS  grid         7 of 7 items passed, 1361 s
   PASS  power        3 of 3 items passed, 1845 s

The deck then cut the top's GDS into 357 windows, and with two jobs it would have needed
about four hours, longer than the session had left. The run was stopped at 47 minutes,
and the checks it had not reached were started in a run of their own with five jobs
(``--only``, below). The DRC deck has not run on the top.

Of the run with ``--only`` (mutants, macros, routing, ir, lvs, the timing checks, levels
and record, 5 jobs), ``mutants`` had passed when this record was written (three survivors,
in ``g_tile[0].u_tile.accumulate.start_buffer``, ``u_config.send_cutoff`` and a force
SRAM wrapper's ``rst_n``). Its timing reports agree with the flow and with flat timing:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +3.6 / +147.1 / +203.4
     - +14.7 / +10.4 / −1.9
   * - shift
     - +4,690.1 / +4,775.2 / not yet reported
     - +14.7 / +10.4 / not yet reported

``lvs`` failed on two shorts, both among the router's 21 violations at the hop lanes:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 3204 s
           fail shorts: 2 shorts: VDD to wb_data[284] to wb_data[291] to wb_data[931],
           VSS to eb_data[573] to eb_data[575] to wb_data[528]

Its verdict and the ``routing`` and ``ir`` results were still to come when this record
was written.

The ``rtl`` miss is one of register matching, not of logic: 44 registers of the RTL and
119 of the netlist have no partner (``collector_answer_index``, ``rho_index`` and
``rho_value`` against ``u_halo_port.in_data_q[106]`` and up), and the 67 registers whose
next states differ all read them (``u_fprime.read_index`` and ``read_offset``,
``u_injector.plan_*``, ``u_halo_port.answer_buffer``). The equivalence of the final
netlist to the synthesised one passed.

Not run at this record: the ECO's route to the end, and its GDS and sign-off.
