=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each finding
below came with a failing case, and the plan was fixed as stated. The last column names
the test or run that covers the finding, and its state in this checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A cell of 40 atoms split into batches 100..131 and 132..139, each streaming the
       whole cell, evaluates pair (105, 135) twice.
     - high
     - A tile evaluates a pair only when the record's index exceeds the home atom's and
       r² is under the cutoff. The software clips ranges at the batch's first atom.
     - bench run ``test=batches`` (cells of about 45 atoms split across batches, evaluated
       pairs checked against the all-pairs list)
   * - DR-02
     - Loads for batch b+1 sent in the first free cycles overwrite batch b−1's set about
       120 cycles before its last record has passed tile 7.
     - high
     - A load is an exchange with the slot's result. Group b+1 is sent for tile k in
       frame f\ :sub:`b` + 3 + 3·k, after batch b−1's last home update there
       (``spec.rst``, Exchange window).
     - bench run ``test=batches``; tile assertion on exchanges into a busy set
   * - DR-03
     - A record latency of 18 cycles and a forwarding latency of 2 make an item in frame
       slot p collide at tile k when p = 18·k mod 8.
     - high
     - Record latency 26 and forwarding latency 2, equal modulo 8.
     - tile assertion at the link output register, active in every bench run
   * - DR-04
     - A collector credit rule needs about 85 entries, or the array idles between
       batches.
     - high
     - A rate rule. Force banks are interleaved on index bits 1:0, one
       read-modify-write pipeline takes every update, and a short queue absorbs bursts.
     - collector assertion on queue overflow; run ``test=workload``
   * - DR-05
     - A force pipe that takes a pair every three cycles would still report 4,000 pairs
       per 1,000 cycles if only density passes were timed.
     - medium
     - The workload times density and force passes of B and 2·B batches and reports the
       lower rate. Power is taken from the force passes.
     - run ``test=workload``
   * - DR-06
     - With 1,000 atoms the last batch holds 8, and tiles 2 to 7 keep batch 29's atoms,
       whose results are added twice.
     - high
     - Each home slot has a valid bit. Atoms at or past ``n_local`` are loaded as
       empty slots, which issue no pair and return no result.
     - bench run ``test=batches`` (200 local atoms, last batch of 8)
   * - DR-07
     - Stored Fx of 8,000,000 plus +1,000,000 and −1,000,000 gives 7,388,607 or
       8,000,000 depending on arrival order with 24-bit saturation at each add.
     - medium
     - Force fields are 29 bits wide in the SRAM and saturated to 24 bits at read-out.
     - bench runs ``test=saturate`` and ``test=limits`` (each force field driven to both
       29-bit limits and back)
   * - DR-08
     - The lockup latch launches scan_out at the falling edge, 444.4 ps, against a
       required time of 416.8 ps.
     - high
     - Each array chain passes a rising-edge flop in the east end column. The tile's
       scan_out budget counts from the falling edge.
     - tile sign-off timing in func (``runs/004``: the tile's chains end in lockup latches
       and its scan_out paths meet their budget); at the top, each array chain ends in a
       rising-edge flop ``scan_end_k`` in the east end column, and sign-off meets
       ``scan_out`` with output hold +41.6 ps at FF (``scan_end_1`` to ``scan_out[1]``) in
       both modes (``runs/024``)
   * - DR-09
     - A registered ``halo_in_ready`` is still high for one cycle after ``rst_n`` is
       sampled low, and the flit taken then is lost.
     - medium
     - ``halo_in_ready`` and ``halo_out_valid`` are gated by the port's reset
       register. A flit accepted at that edge is discarded.
     - bench run ``test=reset``
   * - DR-10
     - A tile returns a batch only when the next batch arrives, so the last batch never
       leaves and the pass never completes.
     - high
     - Every pass ends with a drain of two groups of empty loads and an ``END`` item.
     - bench run ``test=drain`` (one-batch pass, two passes of three batches in a row)
   * - DR-11
     - A halo add and the collector read the same force word, and the later write loses
       the other's contribution.
     - high
     - The collector is the only writer of force words, with address compare and
       forwarding. Halo writes wait for the pass's completion.
     - bench run ``test=hazards`` (adds and writes sent in the cycle after a ``PASS``)
   * - DR-12
     - A one-record batch between two full ones brings batch b+2's first record to tile
       7 while set A still sums batch b.
     - high
     - Batches start at least 22 frames apart, padded with idle frames.
     - bench runs ``test=batches`` and ``test=drain`` (one-record batch between full ones)
   * - DR-13
     - A table row accepted one cycle after a pass command reaches some tiles before
       records that are already downstream.
     - high
     - Every flit after a pass command waits in the halo port until the pass's
       completion flit.
     - bench run ``test=hazards`` (a table row sent in the cycle after a ``PASS``)
   * - DR-14
     - With the mirror-symmetric H-tree the westbound hop from tile 5 to tile 4 captures
       late by the same skew as the hop from tile 2 to tile 3, and fails hold above
       about 37 ps of skew.
     - medium
     - Every capturing edge keeps hold margin in the tile's port budgets.
     - ``checks/flat_timing.tcl`` at FF over every hop, on the routed top's ECO stage
       with parasitics and the tiles' port coupling grounded: worst hop hold +84.4 ps at
       FF (``rec``, tile 5 to 6), worst hop setup +112.8 ps at SS (``scan``, tile 3 to
       4), flat timing PASS in func and shift at SS and FF (``runs/024``; +82.5 and
       +104.1 ps in ``runs/018``, +66.5 and +105.2 ps in ``runs/010``)
   * - DR-15
     - At 0.16 um² a cell a tile is about 7,700 um², and the top is then 865 x 160 um
       at 52% (5.4:1), not 6:1.
     - low
     - The outline is derived from measured areas, utilization is the target and the
       aspect reached is reported.
     - the tile's floorplan stage on the eight-segment netlist solves a 114.912 x
       79.380 um tile for 52% and aspect 5.99 with the 2,080 um² estimate of the top's
       logic. The top's floorplan stage and floorplan check reach 982.368 x 172.530 um,
       aspect 5.69, 51.4% at floorplan and 51.86% after placement, because the own cells
       measure 4,967.3 um² and the 256x64 stack sets the strip at 92.544 um (``spec.rst``,
       Outlines)
   * - DR-16
     - Abutted 256x64 macros put their facing M4 supply stripes 0.048 um apart against
       0.072 um.
     - low
     - The upper macro sits one M4 pitch above abutment.
     - the top floorplan places the upper macro one M4 pitch above abutment
       (``floorplan_top.rst``); the top's ECO stage routes with no router violation and
       sign-off's ``routing`` and ``drc`` pass, the deck on 357 of its 1,782 windows
       (``runs/024``)
   * - DR-17
     - The SRAMs' 21 mW on a cluster 150 um wide read 2.7% drop with single-point bumps.
     - medium
     - Bumps are fed as 16 um pads, the cluster is spread over about 300 um, and the
       drop is split 0.3% for the tile and 1.7% for the top.
     - sign-off ``ir``: the tile reads 0.227% against its 0.3% share with the denser grid
       of ``runs/006`` (0.63% in ``runs/004``); the top, with the bumps as points on the
       M9 straps under each 16 um pad (``signoff/pia_top.bumps.toml``), reads 1.226% on
       VDD and 1.438% on VSS against its 1.7% share (``runs/024``)
   * - DR-18
     - Node A has 500 local atoms and streams node B's border atoms, which B also evaluates
       among its own. A pair of A's local atom and B's atom is counted on both nodes when
       both import each other's border atoms, because the local atom has the lower index on
       each side.
     - high
     - Ghost atoms are never home atoms (DR-06), so pairs of two ghosts are left to their
       owners. Each pair across nodes is in the range lists of one node only
       (``spec.rst``, Nodes).
     - bench run ``test=nodes`` (nodes A and B in turn, ghosts 500 to 511 in A's last
       batch, the sums of both nodes checked against one node that owns every atom)
   * - DR-19
     - The top's static IR analysis is given current only for the SRAMs and the top's own
       cells, so the eight tiles, most of the power, draw nothing through the top's grid.
     - high
     - The top's IR analysis counts each hardened tile with the power of the tile's own
       sign-off run.
     - sign-off ``ir`` at the top counts each tile at the 13.38 mW of its own run
       (its note says so) and passes (``runs/024``)
