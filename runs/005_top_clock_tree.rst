==================================================
Run 005: top scan, clock tree and global route
==================================================

The top's back-end stages ran once on a placement that was replaced afterwards, so their
databases are stale and the stages must run again from ``4_1_scan``. The figures still
show where the top stands. Setup is at SS and hold at FF and SS, with the routed tile's
views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold FF (ps)
     - hold SS (ps)
     - cells
     - SLVT
   * - scan chains
     - −10.9 / −28.5
     - −19.5
     - +10.2
     - 34,932
     - 13.4%
   * - clock tree and balancing
     - −38.3 / −6,676
     - −47.1
     - −59.5
     - 42,573
     - 21.1%
   * - setup and hold repair
     - +5.4 / 0
     - +6.0
     - +11.5
     - 43,539
     - 21.3%
   * - global route, before repair
     - −91.2 / −15,654
     - −19.8
     - −22.1
     - 43,539
     - 21.3%
   * - global route
     - +4.5 / 0
     - +5.9
     - +17.8
     - 43,693
     - 21.6%

Global route had no overflow. The loss before its repair came from clock skew on the
estimated wires: the worst path, ``u_fprime/read_offset[2][6]`` to
``u_fprime/product_1[14]``, launched at 606 ps and captured at 502 ps. The H-tree of
BUFx12 buffers reached the eight tile clock pins within 1.8 ps at SS after placement,
and within 23.7 ps on global-routed wires, because the router does not keep the branches
equal. The skew over all registers of the top and the tiles was 49.4 ps after placement
and 69.0 ps after global route at SS, against the specification's 100 ps across the
tiles.

The first detailed route stopped after its first pass with 9,141 violations, mostly
end-of-line, short and spacing markers on M2 and M3. An early sign-off run on the
global-routed database failed ``sdc``, ``constrained`` and ``exceptions`` with "a
macro's lib has no entry for TT, typical or typical", because the tile has no typical
view yet.

Not run: detailed route to completion, fill, GDS, sign-off, flat timing with
parasitics. The next steps are a typical view of the tile, a non-default rule on the
H-tree nets, and the stages again from ``4_1_scan``.
