==========================================
Run 008: flat timing across the array
==========================================

``make check-flat_timing`` timed the top's final netlist with eight copies of the routed
tile's netlist in OpenSTA, with the top's SPEF from its final stage and the tile's SPEF
for each instance, one session for each mode and corner. The top's database behind it is
the routed one of ``runs/007``, with 21 router violations left and no sign-off run, so these
figures are a first look and not a sign-off result.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - skew over the tile flops
   * - func SS
     - −276.3 / −6,914.3
     - +13.1 / 0
     - 79.2 ps (492.9 to 572.2 ps)
   * - func FF
     - +53.2 / 0
     - −1.9 / −2.9
     - 62.6 ps (314.0 to 376.6 ps)
   * - shift SS
     - +4,655.3 / 0
     - +13.1 / 0
     -
   * - shift FF
     - +4,796.4 / 0
     - −2.5 / −7.8
     -

The hops between neighbouring tiles pass in both directions (DR-14). Their worst slacks
in func are:

.. code-block:: text

   flat_timing: hop      way   worst setup (ps, tiles)      worst hold (ps, tiles)
   SS rec      east  397.9 (1>2)                  128.8 (3>4)
   SS mesh_eb  east  316.4 (1>2)                  212.1 (3>4)
   SS scan     east  99.7 (1>2)                   522.9 (3>4)
   SS mesh_wb  west  293.6 (4>3)                  223.9 (2>1)
   FF rec      east  607.9 (1>2)                  48.0 (3>4)
   FF mesh_eb  east  553.3 (1>2)                  90.9 (3>4)
   FF mesh_wb  west  538.1 (4>3)                  105.9 (2>1)

The skew over all 39,008 tile flops is 79.2 ps at SS and 62.6 ps at FF, within the
specification's 100 ps. Setup fails at SS on the top's mesh inputs into tile 0
(``mesh_eb_in_data[112]`` to ``g_tile[0].u_tile/mesh_eb/out_data[112]``), the delay-cell
paths of ``runs/007``. Hold misses by 1.9 ps at FF in func, from
``u_sequencer/position_data[41]`` to a position SRAM's ``wd_in[41]``, and by 2.5 ps in
shift, from ``mesh_wb_in_data[61]`` to tile 7's ``mesh_wb/out_data[61]``. Both are for the
top's ECO. The scan shift through the top's chains has not run.
