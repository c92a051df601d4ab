==================
Integration notes
==================

``pia_top`` is a hardened block with one clock, one reset, the halo port to the node and
the two directions of the node's east-west mesh channel. Each node chip carries four
copies. This page lists what the chip must provide and what it can rely on.

Clock
=====

``core_clk`` enters at the middle of the south edge and runs at up to 1.125 GHz
(888.8 ps). It is the only clock. Scan shift uses the same pin at 100 MHz with
``scan_en`` high. The block's own tree balances the eight tiles and the south strip, so
the chip delivers the clock to one pin and needs no skew budget inside the block.

Reset
=====

``rst_n`` is synchronous and active low. It must be held low for at least 16 cycles of a
running clock. The block leaves reset two cycles after the first edge that samples
``rst_n`` high, and ``halo_in_ready`` rises no earlier than that edge. A flit that the
node offers in the cycle when ``rst_n`` is first sampled low may be handshaken and is
then discarded, so the node must treat every command that was not answered before reset
as lost.

Reset keeps SRAM contents, tile tables and the range table, but a command that was
running when reset arrived may have written part of them. After a reset the software
must write the parameters, the tables and the range table again and issue ``CLEAR``
before the next pass.

Mesh channel
============

The mesh stages belong to the network and are not reset. They forward a flit in every
cycle, in reset and out of it, and a flit crosses the array in nine cycles. The network
must hold its valid bits low while it is in reset, which flushes the stages within the
minimum reset length. Both mesh directions are timed with 445 ps of input and output
delay at the block's pins.

Halo port
=========

The halo port is a valid/ready pair in each direction with 128-bit flits. Both
directions are registered at the pins and timed with 400 ps of input and output delay.
Commands run in order and answers return in order. A ``PASS``, ``CLEAR`` or ``FEVAL``
holds ``halo_in_ready`` low from the cycle after its acceptance until its ``DONE`` flit
has been taken, so the node should queue its next commands rather than wait on
``halo_in_ready`` for progress. ``halo_out_ready`` never stalls a pass, because reads are
separate commands.

Power
=====

The block takes its supply from the node's bump array through an M8/M9 mesh, one bump a
rail every 50 um. The static IR drop inside the block is held to 1.7% for the top level
and 0.3% inside each tile, which leaves the rest of the 2% per rail to the chip.

Software limits
===============

* Each atom must receive at most 31 contributions in a pass (streamed by at most 30
  batches and home in one), so that the 29-bit force sums cannot saturate.
* ``rc2`` must be at or below 8 << (12 + ``tab_shift``) with the eight-segment tables, so
  the cutoff can reach at most r² = 2\ :sup:`22` (``tab_shift`` = 7).
* Each index must appear at most once in a batch's range list.
