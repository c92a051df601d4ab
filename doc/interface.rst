==========================
Bontebok-PIA interface
==========================

This page gives what is seen at the ports of ``pia_top`` and ``pia_tile``. Formats,
commands and arithmetic are defined in ``spec.rst``. All ports are synchronous to the
rising edge of ``core_clk``.

pia_top ports
=============

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - south
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least 16 cycles
   * - ``halo_in_valid``
     - in
     - 1
     - south
     - a command flit is offered
   * - ``halo_in_ready``
     - out
     - 1
     - south
     - the flit is taken at this edge
   * - ``halo_in_data``
     - in
     - 128
     - south
     - command flit
   * - ``halo_out_valid``
     - out
     - 1
     - south
     - an answer flit is offered
   * - ``halo_out_ready``
     - in
     - 1
     - south
     - the answer is taken at this edge
   * - ``halo_out_data``
     - out
     - 128
     - south
     - answer flit
   * - ``mesh_eb_in_valid``, ``mesh_eb_in_data``
     - in
     - 1, 128
     - west
     - eastbound mesh channel into the array
   * - ``mesh_eb_out_valid``, ``mesh_eb_out_data``
     - out
     - 1, 128
     - east
     - eastbound mesh channel out of the array, nine cycles later
   * - ``mesh_wb_in_valid``, ``mesh_wb_in_data``
     - in
     - 1, 128
     - east
     - westbound mesh channel into the array
   * - ``mesh_wb_out_valid``, ``mesh_wb_out_data``
     - out
     - 1, 128
     - west
     - westbound mesh channel out of the array, nine cycles later
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 6
     - west (3:0), south (5:4)
     - scan chain inputs; 3:0 thread the tiles
   * - ``scan_out``
     - out
     - 6
     - east (3:0), south (5:4)
     - scan chain outputs

pia_tile ports
==============

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset from the top's port register, registered once more in the tile
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable
   * - ``rec_in_valid``, ``rec_in_kind``, ``rec_in_data``
     - in
     - 1, 2, 176
     - west
     - link from the previous tile, registered at the pins
   * - ``rec_out_valid``, ``rec_out_kind``, ``rec_out_data``
     - out
     - 1, 2, 176
     - east
     - link to the next tile, from registers
   * - ``mesh_eb_in_valid``, ``mesh_eb_in_data``
     - in
     - 1, 128
     - west
     - eastbound mesh stage input, registered at the pins
   * - ``mesh_eb_out_valid``, ``mesh_eb_out_data``
     - out
     - 1, 128
     - east
     - eastbound mesh stage output, from that register
   * - ``mesh_wb_in_valid``, ``mesh_wb_in_data``
     - in
     - 1, 128
     - east
     - westbound mesh stage input, registered at the pins
   * - ``mesh_wb_out_valid``, ``mesh_wb_out_data``
     - out
     - 1, 128
     - west
     - westbound mesh stage output, from that register
   * - ``scan_in``
     - in
     - 4
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - scan chain outputs

The tile has one parameter, ``N_SEG``, the number of table segments. It is 8, the
smallest value the specification accepts (8 to 24), and is set in the tile's source and
never overridden.
