=====================================
Bontebok-PIA block specification
=====================================

Bontebok-PIA is the pair interaction array of a molecular dynamics node. It evaluates a
single-element embedded-atom (EAM) potential over a half-shell neighborhood in two passes,
a density pass and a force pass. The array is eight copies of one hardened tile,
``pia_tile``, under a top level, ``pia_top``, which holds nine SRAMs, the halo port and the
units that feed and drain the tiles. It runs from one clock, ``core_clk``, at 1.125 GHz on
ASAP7.

Each tile holds four home atoms and one pair pipeline. Atom records stream from the
injector through tile 0 to tile 7 and back to the collector. A record enters each tile
every eight cycles and the pipeline takes a pair every two, so the array evaluates four
pairs per cycle.

The port and register tables are in ``interface.rst``. Notes for chip integration are in
``integration.rst``.

Operation
=========

The node's software loads positions, tables and parameters through the halo port, then
runs the following steps for each time step.

#. ``CLEAR`` zeroes the density, force and F′ fields of every atom.
#. A density pass (``PASS`` with kind 0) adds ρ(r) of every pair within the cutoff to
   both atoms.
#. The software reads the partial densities of ghost atoms (``READ``), trades them with
   the neighbor nodes and adds the neighbors' partials into the local atoms
   (``ADDRHO``).
#. ``FEVAL`` computes F′(ρ) of every local atom from the F′ table and writes it beside ρ.
   F′ of ghost atoms is written by ``WFPRIME``.
#. A force pass (``PASS`` with kind 1) adds s·d to the home atom's force and subtracts it
   from the record's force, where s = φ′(r)/r + (F′i + F′j)·ρ′(r)/r and d is the
   difference vector.
#. Forces are read out by ``READ`` and ghost reactions are traded as in step 3
   (``ADDFORCE``).

Atoms are numbered in cell order, local atoms first (indices below ``n_local``) and ghost
atoms after them. Home atoms are taken in batches of 32 consecutive local atoms. For each
batch the configuration holds a list of index ranges, the cells within the cutoff of the
batch's cells, clipped by the software to indices at or above the batch's first atom. The
injector streams those ranges.

Pair rule
---------

A tile evaluates the pair of home atom i and streamed atom j only when all of these
hold:

* the home slot is valid,
* index(j) > index(i),
* each component of d = pos(j) − pos(i) lies in −2048 to 2047,
* r² = dx² + dy² + dz² is below the cutoff ``rc2``,
* the segment r² >> shift is below ``N_SEG``.

Every unordered pair within the cutoff with at least one local atom is then evaluated
exactly once, in the batch of its lower-indexed atom, provided each index appears at most
once in a batch's range list. A record never meets itself, and a cell split between two
batches needs no special case.

Ghost atoms are never home atoms. The last batch of a node whose ``n_local`` is not a
multiple of 32 loads its slots at or past ``n_local`` as empty, so a pair of two ghosts is
never evaluated here. Such a pair belongs to the nodes that own its atoms.

Nodes
-----

A pair whose atoms are owned by two different nodes must be evaluated on exactly one of
them. The software ensures this by putting the other node's atom into the range lists of
one node only, either by importing it as a ghost on one side alone or by leaving it out of
the other side's ranges. If both nodes streamed each other's border atoms, each node's
local atom would have the lower index, and the pair would be counted on both. The node
that evaluates the pair returns the ghost's partial density (``ADDRHO``) and reaction
(``ADDFORCE``) to its owner, which sends back the ghost's F′ (``WFPRIME``).

Arithmetic
==========

Every quantity is a two's-complement integer. Two operations narrow values:

* rnd\ :sub:`k`\ (x) = floor((x + 2\ :sup:`k−1`) / 2\ :sup:`k`), round to nearest with
  ties toward +∞, done as an add and an arithmetic right shift;
* sat\ :sub:`n`\ (x) clamps x to −2\ :sup:`n−1` … 2\ :sup:`n−1` − 1.

Fields
------

.. list-table::
   :header-rows: 1

   * - field
     - width
     - format
   * - x, y, z
     - 16
     - signed position, one unit of length per LSB
   * - index
     - 10
     - atom index, 0 to 1023
   * - F′
     - 16
     - signed embedding derivative
   * - ρ (record, home slot, SRAM)
     - 24
     - signed partial density, saturating
   * - Fx, Fy, Fz (record, home slot)
     - 24
     - signed partial force, saturating
   * - Fx, Fy, Fz (force SRAM)
     - 29
     - signed force sum, saturating at 29 bits
   * - table coefficients c0, c1, c2
     - 16
     - signed
   * - F′ table coefficients
     - 16, 15, 15
     - signed c0, c1, c2
   * - rc2
     - 24
     - unsigned cutoff on r²
   * - u
     - 12
     - unsigned segment offset, a fraction of 2\ :sup:`12`

Tile tables
-----------

Each tile holds three tables of ``N_SEG`` segments, each segment three coefficients.
``N_SEG`` is 8. The first synthesis gave 50,637 cells a tile at 16 segments and about 860
cells a segment, and 8 is the accepted value nearest the planned 28,000 cells (``runs/``).
With eight segments of at most 2\ :sup:`19` each, the tables reach r² = 2\ :sup:`22`, which
is also the reach of the ±2048 component check.

.. list-table::
   :header-rows: 1

   * - bank
     - table
     - used in
   * - 0
     - ρ(r)
     - density pass
   * - 1
     - φ′(r)/r
     - force pass
   * - 2
     - ρ′(r)/r
     - force pass

With the shift s = 12 + ``tab_shift`` (12 to 19), a pair's segment and offset are
seg = r² >> s and u = (r² >> (s − 12)) mod 4096. The interpolation of bank b is

.. code-block:: text

   p1 = c2 * u
   a1 = c1 + rnd12(p1)
   p2 = a1 * u
   y  = sat16(c0 + rnd12(p2))

The software keeps ``rc2`` at or below ``N_SEG`` << s so that no pair inside the cutoff
falls past the last segment. A pair whose segment is ``N_SEG`` or more is skipped.

Density pass
------------

The contribution of a pair is c = max(0, y\ :sub:`ρ`). A density contribution is never
negative, so every in-pass sum of densities is a saturated sum of non-negative terms and
does not depend on the order of its terms. Then

.. code-block:: text

   home.rho   = sat24(home.rho + c)
   record.rho = sat24(record.rho + c)

Force pass
----------

.. code-block:: text

   q  = (home.fprime + record.fprime) * y_rhop
   s  = sat16(y_phi + rnd12(q))
   fx = rnd8(s * dx)                     (likewise fy, fz)
   home.fx   = sat24(home.fx + fx)
   record.fx = sat24(record.fx - fx)

Each of fx, fy and fz lies within ±2\ :sup:`18`, because \|s\| ≤ 2\ :sup:`15` and
\|d\| ≤ 2\ :sup:`11`.

Order of accumulation
---------------------

A record meets home slots 0, 1, 2 and 3 of one set, in that order. Saturating adds are
applied one pair at a time: into the record in slot order, and into each home slot in
stream order. The reference model applies them in the same order, so the two agree bit
for bit even where a sum saturates.

F′ evaluator
------------

With the shift t = 12 + ``fp_shift`` and r = max(0, ρ), the segment is
seg = r >> t and u = (r >> (t − 12)) mod 4096. When seg exceeds 31, seg = 31 and
u = 4095. The interpolation is the tile's, with c1 and c2 sign-extended from 15 bits, and
its result F′ = sat16(…) is written to the atom's F′ field.

Record and link
===============

The tile-to-tile link carries at most one item a cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rec_valid``
     - 1
     - an item is on the link this cycle
   * - ``rec_kind``
     - 2
     - 0 density record, 1 force record, 2 home item, 3 configuration item
   * - ``rec_data``
     - 176
     - the item

Atom record
-----------

Kinds 0 and 1 carry an atom record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 175:160
     - x
   * - 159:144
     - y
   * - 143:128
     - z
   * - 127:112
     - tag
   * - 111:96
     - F′
   * - 95:72
     - ρ
   * - 71:48
     - Fx
   * - 47:24
     - Fy
   * - 23:0
     - Fz

The tag of an atom record holds the index in bits 9:0, the batch parity in bit 14 and the
ghost flag in bit 15. Bits 13:10 are zero. The injector forms the tag from the SRAM address
it read, and sets the ghost flag when the index is ``n_local`` or more. The tag stored in
the position SRAM is returned by ``RPOS`` and used nowhere else. A record leaves the
injector with ρ, Fx, Fy and Fz at zero, and with F′ at zero in a density pass.

Home items
----------

Kind 2 is a home load or a home result, told apart by tag bit 13.

.. list-table::
   :header-rows: 1

   * - item
     - tag bit 13
     - contents
   * - load
     - 0
     - x, y, z, index (tag 9:0) and F′ of the new home atom. Bits 4:0 of the ρ field hold
       the address 4·k + slot, bit 5 the set, bit 6 the empty flag. Every other bit is zero.
   * - result
     - 1
     - the slot's x, y, z, index, F′, ρ, Fx, Fy and Fz, with tag bit 13 set and the other
       tag bits above 9 zero

A load is an exchange. A tile that receives a load with an address of 4 or more subtracts
4 from the address and forwards it. A tile that receives a load with an address below 4
writes the new atom into that slot of the named set, with ρ and the forces at zero, and
in the same link slot sends the slot's old contents on as a result. A load with the empty
flag set marks the slot empty instead. An empty slot returns no result, and the link slot
stays idle. Results pass the remaining tiles unchanged.

The set is named in every load and is the parity of its load group, and each record
selects its set by its batch parity. A tile has no notion of a current or idle set, so a
short or empty batch cannot move a group of exchanges onto the set of the batch that
follows it.

Configuration items
-------------------

Kind 3 carries configuration. Bits 175:172 give the subtype, and every other bit not
listed is zero. Each tile applies a configuration item and forwards it.

.. list-table::
   :header-rows: 1

   * - subtype
     - name
     - fields
   * - 1
     - ``TABLE``
     - bank (169:168), segment (164:160), c0 (47:32), c1 (31:16), c2 (15:0)
   * - 2
     - ``CUTOFF``
     - ``tab_shift`` (26:24), ``rc2`` (23:0)
   * - 3
     - ``END``
     - none; marks the end of a pass for the collector

A ``TABLE`` item with a segment of ``N_SEG`` or more, or for bank 3, is ignored. Other
subtypes are forwarded with no effect. When the link is idle (``rec_valid`` low) the kind
and data are don't-care.

Tile latencies
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - meaning
   * - forwarding latency L\ :sub:`f`
     - 2 cycles
     - a home or configuration item on ``rec_in`` in cycle n is on ``rec_out`` in cycle
       n + 2 (for a load taken here, its result)
   * - record latency L\ :sub:`r`
     - 26 cycles
     - an atom record on ``rec_in`` in cycle n is on ``rec_out`` in cycle n + 26
   * - home settle time
     - 25 cycles
     - the last home-slot update of a record that arrived in cycle n is made by the end of
       cycle n + 24

L\ :sub:`r` equals L\ :sub:`f` modulo 8 (26 = 2 + 3·8). Records occupy slot 0 of each
eight-cycle frame and every other item slots 1 to 7, so a record leaves a tile in the
frame slot where a forwarded item entering in slot 0 would have left, and that slot is
free. Nothing meets on the link, at any tile, however far the items have come.

Slot 0 of every frame of a pass is reserved for atom records, also when a padded or empty
batch sends no record in it. A load, a result or an ``END`` item placed in an idle record
slot would reach some later tile's output register together with an earlier record,
because the link has no backpressure. An assertion in the injector checks the reservation,
and configuration items are never sent during a pass.

The pair pipeline issues the pairs of a record arriving in cycle n at cycles n + 1,
n + 3, n + 5 and n + 7. Slot k's pair of that record accumulates in cycle n + 18 + 2·k,
and the record enters the output register at the end of cycle n + 25. Because pairs issue
at least two cycles apart, one squarer, the interpolator and one force multiplier each
serve a pair in two consecutive stages.

.. list-table:: Pair pipeline
   :header-rows: 1

   * - stage
     - work
   * - 0
     - operand select: the record from the input register or the record buffer, the home
       slot by set and slot
   * - 1
     - d = record − home at 17 bits, the ±2048 range check, the index rule
   * - 2
     - dx², dy²
   * - 3
     - dz² on the squarer that took dx², and dx² + dy²
   * - 4
     - r²
   * - 5
     - cutoff compare, segment and u, segment below ``N_SEG``
   * - 6
     - segment and u held
   * - 7
     - c2 of ρ′(r)/r into the interpolator
   * - 8
     - p1 = c2·u of ρ′(r)/r, and c2 of the pass's table (ρ(r) or φ′(r)/r) into the
       interpolator
   * - 9
     - a1 = c1 + rnd12(p1) of ρ′(r)/r, p1 of the pass's table
   * - 10
     - p2 = a1·u of ρ′(r)/r, a1 of the pass's table
   * - 11
     - y = sat16(c0 + rnd12(p2)) of ρ′(r)/r, p2 of the pass's table, F′ home + F′ record
       read from the home slot and the record buffer
   * - 12
     - q = (F′ home + F′ record)·y of ρ′(r)/r, y of the pass's table
   * - 13
     - s = sat16(y of φ′(r)/r + rnd12(q)), or max(0, y of ρ(r)) in a density pass, and d
       read again from the home slot and the record buffer (zero in a density pass)
   * - 14
     - s·dx, s·dy
   * - 15
     - s·dz on the multiplier that took s·dx, f = rnd8(s·d) for x and y
   * - 16
     - f = rnd8(s·dz), home operand read, record accumulator start value
   * - 17
     - saturating accumulate of f into the home slot and of −f into the record

The record buffer holds three records. A record's ρ and forces as it arrives are the start
of its accumulation. The tile's assertions check that no exchange reaches a set within 23
cycles of a record of that set's parity, that no two items meet at the link output
register, and that records arrive at least eight cycles apart.

Pass schedule
=============

The injector works in frames of eight cycles, counted from the start of the pass. In each
frame:

.. list-table::
   :header-rows: 1

   * - frame slot
     - item
   * - 0
     - an atom record of the current batch, or nothing
   * - 1 to 4
     - the four exchanges of one tile, slots 0 to 3 in order
   * - 5
     - the ``END`` item
   * - 6, 7
     - nothing

A pass has B = ceil(``n_local`` / 32) batches. Batch b holds home atom 32·b + 4·k + s in
slot s of tile k, in set b mod 2. Load group g (g = 0 to B + 1) writes set g mod 2 of
every tile: for g < B it loads batch g's atoms, and a home atom at or past ``n_local`` is
an empty load. Groups B and B + 1 are empty loads throughout and form the drain, which
returns the last two batches' results and leaves every slot empty.

* Group 0 is sent for tile k in frame k. Batch 0 starts in frame f\ :sub:`0` = 8.
* Batch b streams its R\ :sub:`b` records in frames f\ :sub:`b` onwards, one a frame,
  and is padded with empty frames to S = 22 frames when it is shorter.
  f\ :sub:`b+1` = f\ :sub:`b` + max(R\ :sub:`b`, 22). After the last batch,
  f\ :sub:`B` = f\ :sub:`B−1` + max(R\ :sub:`B−1`, 22).
* Group b + 1 is sent for tile k in frame f\ :sub:`b` + 3 + 3·k, for b = 0 to B.
* ``END`` is sent in frame f\ :sub:`B` + 25.

Exchange window
---------------

Take the injector's output as time zero. A record sent in frame f reaches tile k in cycle
8·f + 26·k. An exchange sent in frame g, slot s, reaches it in cycle 8·g + s + 2·k.

*After the previous use of the set.* Group b + 1 writes the set that batch b − 1 used.
Batch b − 1's last record is sent in frame f\ :sub:`b` − 1 at the latest, so its last
home update at tile k is made by cycle 8·(f\ :sub:`b` − 1) + 26·k + 24. The exchange
arrives in cycle 8·(f\ :sub:`b` + 3 + 3·k) + s + 2·k = 8·f\ :sub:`b` + 26·k + 24 + s,
which is 8 + s ≥ 9 cycles later.

*Before the next use of the set.* Batch b + 1's first record reaches tile k in cycle
8·f\ :sub:`b+1` + 26·k ≥ 8·f\ :sub:`b` + 176 + 26·k. The last exchange of group b + 1
arrives in cycle 8·f\ :sub:`b` + 26·k + 28, well before.

*Minimum batch spacing.* Group b + 1 uses frames f\ :sub:`b` + 3 to f\ :sub:`b` + 24 and
group b + 2 starts in frame f\ :sub:`b+1` + 3. The groups never share a frame when
f\ :sub:`b+1` − f\ :sub:`b` ≥ 22, which is S. A batch of 22 records or more loses no
cycle, so only batches of very few records lose throughput.

*End of pass.* The last result of group B + 1 leaves the injector in frame
f\ :sub:`B` + 24, slot 4, and ``END`` follows in frame f\ :sub:`B` + 25. Forwarded items
keep their order, and every record was sent before frame f\ :sub:`B` and arrives earlier
still, so ``END`` reaches the collector behind every record and result of the pass.

Throughput
----------

A batch of R ≥ 22 records takes 8·R cycles for 32·R pair slots, which is four pairs a
cycle. Fill and drain are the same for every pass, so the rate between passes of B and of
2·B batches with the same ranges is the sustained rate. When no earlier command is
still running, a ``PASS`` offers its ``DONE`` 306 + 8·Σ max(R\ :sub:`b`, 22) cycles after
it is taken. Behind writes it starts once they have completed, up to 17 cycles later.

Top level
=========

Halo port
---------

The halo port carries 128-bit flits each way under valid/ready. Bits 127:124 of a flit
hold its opcode. The top executes commands one at a time in the order they are accepted,
and answers them in the same order. A command that runs a pass, a clear or an F′
evaluation holds every later flit in the halo port, with ``halo_in_ready`` low, until its
completion flit has been accepted. Writes that arrive during a pass therefore take effect
only in the next one.

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - 0
     - ``NOP``
     - none
     - nothing
   * - 1
     - ``WPOS``
     - index (73:64), word (63:0)
     - writes {x, y, z, tag} of an atom
   * - 2
     - ``WTAB``
     - bank (81:80), segment (68:64), c0 (47:32), c1 (31:16), c2 (15:0)
     - sends a ``TABLE`` item to every tile
   * - 3
     - ``WFTAB``
     - segment (68:64), c0 (45:30), c1 (29:15), c2 (14:0)
     - writes a row of the F′ table
   * - 4
     - ``WPARAM``
     - select (71:64), value (23:0)
     - writes a parameter (below); ``rc2`` and ``tab_shift`` also send a ``CUTOFF`` item
   * - 5
     - ``WRANGE``
     - entry (69:64), last (20), high (19:10), low (9:0)
     - writes range table entry; the batch streams indices low to high inclusive, and
       ``last`` closes the batch's list
   * - 7
     - ``ADDRHO``
     - index (73:64), value (23:0)
     - ρ = sat24(ρ + value)
   * - 8
     - ``ADDFORCE``
     - index (105:96), Fx (71:48), Fy (47:24), Fz (23:0)
     - each force field = sat29(field + value)
   * - 9
     - ``WFPRIME``
     - index (73:64), value (15:0)
     - F′ = value
   * - 10
     - ``READ``
     - index (73:64)
     - answers with the atom's force word
   * - 11
     - ``RPOS``
     - index (73:64)
     - answers with the atom's position word
   * - 12
     - ``CLEAR``
     - tag (7:0)
     - zeroes ρ, forces and F′ of all 1,024 atoms, then answers ``DONE``
   * - 13
     - ``PASS``
     - kind (64), tag (7:0)
     - runs a density (0) or force (1) pass, then answers ``DONE``
   * - 14
     - ``FEVAL``
     - tag (7:0)
     - writes F′(ρ) of atoms 0 to ``n_local`` − 1, then answers ``DONE``

Opcodes 6 and 15 are ignored, like ``NOP``, and so is a ``WTAB`` to bank 3. Bits that a
command does not name are ignored. Every command sees the effect of every command
accepted before it: a ``READ`` after an ``ADDRHO`` to the same atom returns the sum, and a
``RPOS`` after a ``WPOS`` returns the new word. A ``READ`` sent straight after a ``PASS``
returns the sums of the whole pass, a ``PASS`` sent straight after ``FEVAL`` uses the new
F′ values, and a ``WFTAB`` sent straight after ``FEVAL`` takes effect only in the next
``FEVAL``. An assertion
in the halo port checks that no flit is taken while one of the three long commands runs.

When no earlier command is still running, ``CLEAR`` offers its ``DONE`` 1,290 cycles after
it is taken (up to 1,296 behind writes), and ``FEVAL`` between 14 + 3.5·``n_local`` and
29 + 3.5·``n_local`` cycles after, and 5 cycles after at ``n_local`` 0 (137 cycles at 32
atoms, 3,612 at 1,024). ``READ`` and ``RPOS`` are taken one a cycle in any mix, and their
answers leave in command order; the integration notes (Halo port) give their latencies.
``ADDRHO``, ``ADDFORCE`` and ``WFPRIME`` each read and write one single-port bank, so they
are taken about one every 1.2 cycles with the banks in turn and one every two cycles on one
bank.

An ``n_local`` above 1024 is taken as 1024, and parameter selects above 3 are ignored.
A ``CUTOFF`` item always carries the current values of both ``rc2`` and ``tab_shift``.

.. list-table:: Parameters
   :header-rows: 1

   * - select
     - name
     - width
     - after reset
   * - 0
     - ``rc2``
     - 24
     - 0
   * - 1
     - ``tab_shift``
     - 3
     - 0
   * - 2
     - ``fp_shift``
     - 3
     - 0
   * - 3
     - ``n_local``
     - 11 (0 to 1024)
     - 0

``tab_shift`` and ``fp_shift`` take bits 2:0 of the value.

.. list-table:: Answers
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 10
     - ``READ`` data
     - index (121:112), F′ (111:96), sat24(ρ) (95:72), sat24(Fx) (71:48), sat24(Fy)
       (47:24), sat24(Fz) (23:0)
   * - 11
     - ``RPOS`` data
     - index (73:64), word (63:0)
   * - 15
     - ``DONE``
     - command opcode (119:116), tag (7:0)

Every answer bit not listed is zero.

Range table
-----------

The range table holds 64 entries. A pass walks it from entry 0: batch 0 takes entries up
to and including the first with ``last`` set, batch 1 the following ones, and so on. The
walk wraps from entry 63 to entry 0, and a batch ends after 64 entries even where none
has ``last`` set. A batch streams its ranges in entry order and each range from low to
high. A range whose high index is below its low one streams nothing. The walk takes two
cycles for each entry and one for each index, and keeps up to eight records queued ahead of
the frames. A run of empty ranges leaves frames without a record only once it outlasts that
queue, one frame for every four entries more. This lengthens the batch without changing its
results.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - bank and address
     - word
   * - positions
     - ``fakeram_256x64``
     - 4
     - index 1:0, index 9:2
     - x (63:48), y (47:32), z (31:16), tag (15:0)
   * - forces
     - ``fakeram_256x128``
     - 4
     - index 1:0, index 9:2
     - F′ (126:111), ρ (110:87), Fx (86:58), Fy (57:29), Fz (28:0); bit 127 zero
   * - F′ table
     - ``fakeram_32x46``
     - 1
     - segment
     - c0 (45:30), c1 (29:15), c2 (14:0)

The macros are single-port, with no write mask, and give read data one cycle after the
read. A read in the cycle of a write returns the old word.

Home slot s of every tile holds an atom whose index ends in s, so the four exchanges of
one tile read four different banks in one cycle.

Collector
---------

The collector is the only writer of force words. Every update passes through one
read-modify-write pipeline, which compares addresses and forwards a word still being
written to a later read of it. Its sources are the returning link items, ``ADDRHO``,
``ADDFORCE``, ``WFPRIME``, ``CLEAR`` and the F′ evaluator.

.. list-table::
   :header-rows: 1

   * - link item
     - update of the word at its index
   * - atom record, home result
     - ρ = sat24(ρ + item.ρ), each force = sat29(force + item.force)
   * - ``END``
     - none; the pass completes once every earlier update is written
   * - any other
     - none

*Bound on contributions.* A local atom receives at most one home result and one returning
record per batch in a pass. Each brings a force of at most 2\ :sup:`23` in magnitude, so a
29-bit field cannot saturate within a pass while an atom gets no more than 31
contributions, that is while it is streamed by at most 30 batches and is home in one.
The software must respect this bound, and sums within it do not depend on the order in
which results return.

ρ is stored at 24 bits and every add saturates. Every term that reaches it within a pass
is a sum of non-negative contributions, so the stored value is
min(2\ :sup:`23` − 1, ρ\ :sub:`start` + Σ terms) in any order of return. For example, a
home result of 5,000,000 and returning records of 5,000,000 leave 8,388,607. ``ADDRHO``
may add a negative value, but it runs as a command of its own, in command order.

*Queue depth.* Per frame the collector receives at most one record (any bank) in slot 0
and four results in slots 1 to 4, result s to bank s − 1, and ``END`` in slot 5. So each
bank sees at most two updates a frame. An update reads its bank when it issues and writes
it four cycles later, and the injector reads the record's bank and then all four banks in
consecutive cycles of each force-pass frame. An update issues only when its bank is free
for the read and for the write four cycles later. The queue lets its second entry issue
ahead of the first when the two name different banks, so each atom's updates stay in
order. An exhaustive search over every combination of record banks, injector reads and
results per frame reached at most five entries in a force pass and two in a density
pass, so the queue has five entries. An assertion checks that it never overflows.

Memory access
-------------

Commands run one at a time, so each SRAM is shared only within a command.

.. list-table::
   :header-rows: 1

   * - memory
     - users
     - who wins
   * - positions
     - injector in a pass; ``WPOS`` and ``RPOS`` otherwise
     - never meet
   * - forces
     - injector's F′ reads and the collector in a force pass; the collector and
       ``READ``, ``FEVAL`` otherwise
     - the injector's read wins; the collector waits a cycle
   * - F′ table
     - ``WFTAB``; the F′ evaluator
     - never meet

Reset
=====

There is one clock domain and one reset, ``rst_n``, active low and synchronous. It must be
held for at least 16 cycles. It is registered at the top's port and again in each tile and
in the top's own logic, so the whole array leaves reset at the same edge, two cycles
after the first edge that samples ``rst_n`` high.

``halo_in_ready`` and ``halo_out_valid`` are gated by the port's reset register. They fall
at the first edge that samples ``rst_n`` low and stay low until the array has left reset.
A flit accepted at that edge is discarded. ``halo_in_ready`` is first high after the third
edge that samples ``rst_n`` high, so the first flit after reset is taken at the fourth.

Reset clears every valid bit, state machine, counter and parameter, the home slots' valid
bits included, so all home slots are empty. It leaves the tile tables, the range table and
the SRAM contents as they are, but a reset in the middle of a command can leave any of
them partly written. The mesh stages are not reset (see ``integration.rst``).

Mesh channel
============

The node's east-west mesh channel crosses the array through the tiles. Each direction is
128 bits of data and a valid bit, registered once in each tile and once more in the mesh
output port at the far end of the row, so a flit crosses the array in nine cycles. The
stages forward in every cycle, in reset and out of it.

Scan and clock gating
=====================

Four scan chains run west to east through all eight tiles, and two through the top's own
flops. The RTL declares the scan ports and ties the scan outputs low; the chains are
stitched after placement. Each home-slot set and each table bank of a tile is behind a
clock gate whose test enable is ``scan_en``.

Floorplan and clocking
======================

The tiles stand in one row along the north edge of the top, all in R0, with 6 um
channels and 10 um end columns, above a strip that holds the SRAM cluster, the feeders
and the halo port. Every signal between two tiles is a one-cycle hop from a register to a
register at the input edge of the next tile, on pins that face each other at the same
height. The outlines are derived from the measured areas in ``floorplan.rst`` (tile) and
``floorplan_top.rst`` (top), which also give the pins, the mesh band, the power grid and
the port budgets of the tile.

``core_clk`` enters at the middle of the south edge. The top's tree reaches the eight
tile clock pins with equal wire, and the strip's registers and SRAMs hang on a tree from
the same root balanced to a tile pin's arrival plus the tile's own insertion delay.

Planned size
------------

The specification estimates 28,000 cells a tile and 13,000 for the top's own logic, about
237,000 cells with the nine SRAMs. At ``N_SEG`` = 8 both levels synthesize larger:

.. list-table:: Planned size
   :header-rows: 1

   * - level
     - specification
     - at synthesis
     - placed and routed
   * - ``pia_tile``
     - 28,000
     - 40,452
     - 44,600 (64.1% utilization)
   * - ``pia_top``, own logic
     - 13,000
     - 39,631 standard cells, with nine SRAMs and eight tile instances besides
     - 48,178 (52.5% utilization)
   * - array
     - about 237,000
     - 8 · 40,452 + 39,631 = 363,247
     - 8 · 44,600 + 48,178 = 404,978

The figures are those of release 1.0.1 (``runs/024``); the tile's are also those of release
1.0 (``runs/018``). Release 1.0's top, without the answer store, had 36,105 standard cells at
synthesis and 44,758 placed cells at 52.2% utilization (``runs/018``). The top's netlist keeps every register apart and under its RTL
name (``flow/pia_top/synth_keep.tcl``). The placed figures are the count of placed cells
after the ECO, which adds the clock trees and the repair and hold cells to the synthesized
ones.

The tables below list the cells of each level by module at the end of synthesis. Each
module counts the cells of its own section of the Yosys report, without its kept
submodules: buffers, inverters and tie cells count, each SRAM macro counts once inside its
wrapper, and each tile counts once in the top. Flops are the ``DFFHQNx1`` cells. Sign-off's
size check leaves buffers and ties out (38,070 of the tile's 40,452 cells in ``runs/009``).
The tables are generated by ``doc/cell_table.py`` from the synthesis reports
(``python3 doc/cell_table.py build/pia_tile/1_synth_stat.txt``) and are regenerated rather
than edited.

The tile keeps only the accumulate unit and the two mesh stages as modules, so its pair
pipeline, table banks, home slots and link stage form the ``pia_tile`` row. The tile is 12,452
cells over its estimate, and that row alone holds 7,712 cells more than the whole
estimate. By register name in the tile's netlist
(``build/pia_tile/1_synth.v``), its 4,416 flops are the home slots (1,368, two sets of four
slots of 171 bits), the tables (1,152, three banks of eight segments of three 16-bit
coefficients), the link stage (1,098) and the pair pipeline (797). The link stage's record
buffer takes 704 of them, because Yosys builds its three records as four words of 176 bits.
The row's other 31,296 cells are logic, which the report does not divide further.

.. generated by doc/cell_table.py from build/pia_tile/1_synth_stat.txt

.. list-table:: Cells of ``pia_tile`` at synthesis, by module
   :header-rows: 1

   * - module
     - instances
     - cells each
     - flops each
     - macros each
     - cells in all
   * - ``pia_tile``
     - 1
     - 35,712
     - 4,416
     - 0
     - 35,712
   * - ``pia_accumulate``
     - 1
     - 4,224
     - 202
     - 0
     - 4,224
   * - ``pia_mesh_stage``
     - 2
     - 258
     - 129
     - 0
     - 516
   * - total
     -
     -
     - 4,876
     - 0
     - 40,452
   * - standard cells
     -
     -
     -
     -
     - 40,452

In the top, the collector, the configuration decoder and the F′ evaluator alone take 24,117
cells, more than the whole estimate of 13,000, and the whole top exceeds it by 26,631 cells. The
configuration decoder holds the 64-entry range table in flops (1,344 of its 1,443). The
``pia_top`` row counts the eight tiles and 8,012 standard cells: the halo port with its
answer store and the sequencer, which this netlist does not keep as modules, the port and
reset registers, and the glue between modules. The feeder with ``STAGES`` = 2 in its name is the
west feeder (179 bits a stage), and the one with hashed parameters is the east feeder
(``WIDTH`` = 111, 114 bits a stage).

.. generated by doc/cell_table.py from build/pia_top/1_synth_stat.txt

.. list-table:: Cells of ``pia_top`` at synthesis, by module
   :header-rows: 1

   * - module
     - instances
     - cells each
     - flops each
     - macros each
     - cells in all
   * - ``pia_collector``
     - 1
     - 9,229
     - 1,474
     - 0
     - 9,229
   * - ``pia_config``
     - 1
     - 8,140
     - 1,443
     - 0
     - 8,140
   * - ``pia_top``
     - 1
     - 8,020
     - 1,560
     - 8
     - 8,020
   * - ``pia_fprime``
     - 1
     - 6,748
     - 292
     - 0
     - 6,748
   * - ``pia_injector``
     - 1
     - 3,066
     - 458
     - 0
     - 3,066
   * - ``pia_sram_256x64``
     - 4
     - 359
     - 75
     - 1
     - 1,436
   * - ``pia_sram_256x128``
     - 4
     - 279
     - 138
     - 1
     - 1,116
   * - ``pia_feeder`` (STAGES=2)
     - 1
     - 718
     - 358
     - 0
     - 718
   * - ``pia_mesh_port``
     - 2
     - 258
     - 129
     - 0
     - 516
   * - ``pia_feeder`` (hashed parameters)
     - 1
     - 458
     - 228
     - 0
     - 458
   * - ``pia_sram_32x46``
     - 1
     - 201
     - 99
     - 1
     - 201
   * - total
     -
     -
     - 7,022
     - 17
     - 39,648
   * - standard cells
     -
     -
     -
     -
     - 39,631

Outlines
--------

Both outlines are solved by the flow from the synthesized netlists. The figures here come
from the tile's floorplan stage on the eight-segment netlist and from the top's floorplan
stage and floorplan check, which were run on that tile's placed abstract.

The tile's core holds its synthesized cells at 58%, with every flop counted at the area of
its scan twin. Synthesis gives 4,818.8 um² of cells, and the swap to SDFH adds 355.5 um².

.. code-block:: text

   A_core = (4,818.8 + 355.5) / 0.58 = 8,921.1 um²

The tile's width w is chosen for the top. With A the tile's footprint, the top holds eight
footprints, the nine SRAMs and its own logic at 52%, and has 62 um of channels and end
columns across its width.

.. code-block:: text

   A_sram  = 4·16.72·42 + 4·16.72·84 + 6.08·11.2    = 8,495.0 um²
   A_logic = 13,000 cells · 0.16 um²                = 2,080 um² (estimate)
   A_top   = (8·A + A_sram + A_logic) / 0.52
   W_top   = 8·w + 7·6 + 2·10

w is the width at which W_top = √(6·A_top). Where the strip W_top/6 − A/w would then be
lower than 84 um, the height of a force SRAM, the strip is set to 84 um and w is the
larger root of

.. code-block:: text

   8·84·w² + (8·A + 62·84 − A_top)·w + 62·A = 0

which keeps 52% at the largest aspect that the strip allows. The width is snapped to
0.432 um and the core height A_core / (w − 0.864) to 0.54 um (two rows), and the die adds
0.432 um at the sides and 0.54 um at top and bottom. The solve runs three times, each on
the footprint snapped by the one before. The strip limits the first, but the snapped tile
is taller, so the later ones reach 6:1 above an 84 um strip and settle at w = 114.912 um.
For this tile the stage predicts a top of 981.3 x 163.7 um with an 84.4 um strip, aspect
5.99, which falls short of 6.00 by the snapping alone.

The top is built on the tile as placed. Its grids make the end columns and the tile pitch
whole multiples of 0.432 um, and its strip is the taller of two heights: the strip that
gives 52% and S_min, the height of a 256x64 stack with 4.32 um below it and 4 um of rows
above. A_used is the area of the top's own cells with scan twins (4,967.3 um²), the SRAMs
and the eight tile footprints.

.. code-block:: text

   end column = 0.432·⌈10 / 0.432⌉                                   = 10.368 um
   pitch      = 0.432·⌈(114.912 + 6) / 0.432⌉                        = 120.960 um
   W          = 0.432·⌈(10.368 + 7·120.960 + 114.912 + 10) / 0.432⌉  = 982.368 um
   A_used     = 4,967.3 + 8·114.912·79.380 + 8,495.0                 = 86,436.0 um²
   strip_52   = A_used / 0.52 / (982.368 − 0.864) − 79.380 + 0.54    = 90.5 um
   S_min      = 4.32 + 2·42 + 0.048 + 4                              = 92.368 um
   strip      = 0.192·⌈max(S_min, strip_52) / 0.192⌉                 = 92.544 um
   H          = 0.27·⌈(92.544 + 79.380 − 0.54) / 0.27⌉ + 1.08        = 172.530 um

.. list-table:: Outlines
   :header-rows: 1

   * - item
     - tile
     - top
   * - die
     - 114.912 x 79.380 um, 9,121.7 um²
     - 982.368 x 172.530 um, 169,488.0 um²
   * - core
     - 114.048 x 78.300 um, 8,930.0 um²
     - 981.504 x 171.450 um, 168,278.9 um²
   * - aspect
     - 1.45
     - 5.69
   * - south strip
     -
     - 92.544 um
   * - channels
     -
     - 6.048 um
   * - end columns
     -
     - 10.368 um each
   * - utilization
     - 58.8% after placement (``runs/002``)
     - 51.4% at floorplan, 51.86% after placement

The top's own logic came out larger than the estimate that the tile's outline uses. Its
floorplan stage measures 4,967.3 um² of own cells, 2.4 times the 2,080 um² of the tile's
settings. At 52% these cells alone need a strip of 90.5 um rather than the 84.4 um that
the tile's solve expects, and the 256x64 stack with its bands needs 92.544 um, which the
tile's solve does not count either. The strip is therefore 92.544 um, 8.5 um taller than
the force SRAMs, and the top reaches an aspect of 5.69 instead of 6.0. Its core is filled
to 51.4% at floorplan and to 51.86% after placement, short of 52% because the stack and
not the utilization sets the strip.
