==================================
Run 001: first synthesis and N_SEG
==================================

The tile was synthesized by the ORFS flow with the project's settings
(``flow/pia_tile/config.mk``: slow corner, LVT and SLVT, empty adder map,
``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, hierarchical) at three table sizes, using
``VERILOG_TOP_PARAMS`` so that the source was not edited. The top's own logic was
synthesized with the tiles and SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - design
     - ``N_SEG``
     - ABC script
     - cells
     - cell area (um²)
   * - ``pia_tile``
     - 16
     - ``ABC_AREA = 1``
     - 50,637
     - 6,216.9
   * - ``pia_tile``
     - 8
     - ``ABC_AREA = 1``
     - 43,785
     - 5,417.3
   * - ``pia_tile``
     - 24
     - ``ABC_AREA = 1``
     - 58,435
     - 7,064.0
   * - ``pia_tile``
     - 8
     - ``ABC_AREA = 0``
     - 39,089
     - 5,046.7
   * - ``pia_top`` own logic
     - n/a
     - ``ABC_AREA = 1``
     - 31,107
     - n/a

A table segment costs about 860 cells. No accepted value reaches the planned 28,000
cells a tile, and ``N_SEG`` = 8 comes nearest, so the tile's source now sets 8. The
reference model and the generated cases follow (``TAB_SHIFT`` 7, so that eight segments
of 2\ :sup:`19` cover the 2000-unit cutoff of the test systems).

The remaining excess is in the pair pipeline (14,672 cells of a generic mapping at 16
segments), the link stage's record buffer (5,857) and the speed-oriented mapping, which
adds 12% over the area script. The top's own logic is 2.4 times the planned 13,000
cells, mostly in the collector (7,881) and the 64-entry range table in flops (7,718).
Both misses stand open.
