====
Runs
====

One row a run that decided something. Setup WNS and TNS are at SS, hold at FF, both with
ideal clocks before the clock tree. Area is standard-cell area after the last stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um²)
   * - ``001_first_synthesis``
     - tile, top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,216.9 (tile, 16 segments); 4,818.8 (8 segments, shared)
   * - ``002_tile_placement`` (16 segments)
     - tile
     - detailed placement
     - +22.6
     - 0
     - −30.7
     - not run
     - not run
     - 6,794.5
   * - ``002_tile_placement`` (8 segments)
     - tile
     - detailed placement
     - +32.3
     - 0
     - −30.7
     - not run
     - not run
     - 5,252.2
   * - ``003_top_placement``
     - top
     - detailed placement
     - −5.7
     - −66.4
     - +7.8 (SS)
     - not run
     - not run
     - 86,557 (with macros and tiles)
   * - ``004_tile_signoff``
     - tile
     - sign-off
     - −24.1
     - −102 (6 endpoints)
     - −13.6
     - 0
     - 0
     - 5,635.9
   * - ``005_top_clock_tree``
     - top
     - global route (stale placement)
     - +4.5
     - 0
     - +5.9
     - 0
     - not run
     - n/a
   * - ``006_tile_grid_eco_signoff``
     - tile
     - sign-off after ECO, SIGNOFF PASS
     - +8.6
     - 0
     - +7.8
     - 0
     - 0
     - 5,690.9
   * - ``007_top_route``
     - top
     - detailed route
     - −177.3 (global route)
     - −4,618
     - +0.7
     - 0
     - 21 router violations after 65 passes
     - 87,324.8 (with macros and tiles)
   * - ``008_flat_timing``
     - tile and top, flat
     - flat timing with parasitics
     - −276.3
     - −6,914.3
     - −1.9
     - n/a
     - n/a
     - n/a
   * - ``009_rebuild_top_route``
     - tile, top
     - tile sign-off (repeated), top detailed route
     - tile +8.6, top −11.3 (global route)
     - top −90
     - tile +7.8, top −1.9 (global route)
     - 0
     - tile 0; top about 21 router violations after 64 passes
     - tile 5,690.9; top 87,319.6 (with macros and tiles)
   * - ``010_top_eco_signoff``
     - top
     - ECO, whole sign-off run, flat timing, scan shift
     - top +11.4
     - 0
     - top +5.2
     - 0
     - 0 router violations; DRC deck passed on 357 windows; LVS passed
     - 87,322.2 (with macros and tiles)
   * - ``011_top_eco_delay_cells``
     - top
     - ECO with delay cells at macro pins; electrical, clocks and slack only
     - top +12.4
     - 0
     - top +0.2
     - 0
     - 0 router violations; other checks not run
     - 87,322.2 (with macros and tiles)
   * - ``012_top_rebuild``
     - tile, top
     - tile sign-off (repeated), top rebuilt from synthesis to the ECO
     - top +3.5 (final stage)
     - 0
     - top −11.9 (final stage)
     - 0
     - main route 0 after 7 passes
     - 87,510.9 (with macros and tiles)
   * - ``013_top_clock_layers``
     - top
     - top rebuilt from its floorplan with clock nets on M5-M7, to the final stage; ECO cut off
     - top −6.4 (final stage)
     - 
     - top −11.7 (final stage)
     - 0
     - main route 0 after 78 minutes
     - not kept
   * - ``014_signoff_from_empty``
     - tile, top
     - ``make signoff`` from an empty build folder: tile signed off, top to its ECO, own checks, top's sign-off
     - tile +8.6 (sign-off); top +12.1 (ECO, flow's report)
     - 0
     - tile +7.8 (sign-off); top +9.2 (ECO, flow's report)
     - 0
     - tile 0, DRC and LVS passed; top route 0 after 11 passes, ECO route 0
     - tile 5,690.9; top 87,523.0 (standard cells)
   * - ``015_routed_slew``
     - tile, top
     - top's ECO with the routed-slew round, tile sign-off at the release bars, top's GDS streamed without stub wire ends, top sign-off, flat timing with the tiles' port coupling grounded, hand-off views
     - tile +8.6 (sign-off); top +12.1 (ECO, flow's report)
     - 0
     - tile +7.8 (sign-off); top +9.2 (ECO, flow's report)
     - 0
     - tile 0, DRC and LVS passed; top ECO route 0, slew round's route 0 after 2 passes; top sign-off FAIL on lvs (2 stub ends) and drc (4 rules), electrical passes
     - top 87,523.5 (standard cells)
   * - ``016_eco_route_damage``
     - tile, top
     - ``make signoff`` from an empty build folder at ``8d427ae``, stopped at the top ECO's second session (segmentation fault); router's checker on the first session's database
     - tile +8.6 (sign-off); top +12.1 (ECO first session, flow's report)
     - 0
     - tile +7.8 (sign-off); top +9.3 (ECO first session, flow's report)
     - 0
     - tile 0, SIGNOFF PASS at the release bars; top main route 0 after 11 passes, ECO route 1 after 20 passes, database damaged (6,063 to 23,315 checker markers in each of four windows)
     - tile 5,690.9
   * - ``017_eco_extraction_order``
     - tile, top
     - ``make signoff`` from an empty build folder at ``8a29040`` with the ECO written before extraction (``baae193``); second ECO session rebuilt with the leftover route repair (``95aee34``); top sign-off at ``a3fc206``
     - tile +8.6 (sign-off); top +12.1 (sign-off)
     - 0
     - tile +7.8 (sign-off); top +5.6 (sign-off, func FF)
     - 0
     - tile 0, SIGNOFF PASS at the release bars; top main route 0 after 11 passes, ECO routes 1 and then 0; checker windows as on the final stage; top SIGNOFF PASS, 29 checks, routing, drc and lvs clean
     - tile 5,690.9
   * - ``018_release_run``
     - tile, top
     - one ``make signoff`` from an empty build folder in a clean clone at ``2fbb1e8``, 3 h 29 min 21 s; hand-off views from that build at ``43d7cd2`` (``runs/019``)
     - tile +8.6 (sign-off); top +12.1 (sign-off)
     - 0
     - tile +7.8 (sign-off); top +5.6 (sign-off, func FF)
     - 0
     - tile 0, top 0 (routes, ECO routes 1 then 0); SIGNOFF PASS at the release bars at both levels (28 and 30 checks); every own check passes
     - tile 5,690.9; top 6,062.6 (the top's own standard cells)
   * - ``019_handoff_readback``
     - tile, top
     - ``make handoff`` and ``make -k handoff-check`` on the build of ``runs/018`` at ``43d7cd2``; the tile's timing model for scan shift added
     - top with tile Liberty +12.1, flat +12.1 (handed-off SDC)
     - 0
     - top with tile Liberty +5.6, flat +5.6 (func FF)
     - 0
     - layout, netlist and GDS read-back PASS at both levels; model against flat timing within 3.6 ps on 90 paths in each of func and shift at SS and FF (shift SS 19.4 ps apart with the functional model)
     - n/a
   * - ``020_answer_store_shift_timing``
     - tile, top
     - both levels from an empty build folder with the answer store (``6a1cc4e``), the shift constraints on the scan-select pins (``508a19c``) and the ECO's SPEF read first (``46a6df1``); stages at several commits, checks by hand
     - tile +8.5 (sign-off); top -4.1 (flow, first ECO session)
     - 0
     - tile +7.7 (sign-off); top -1.3 (flow, first ECO session)
     - 0
     - tile 0, sign-off passes but ``record`` (power 13.381 against 13.107 mW); top main route 0 after a first pass of 11,912; flat timing in shift SS 0 unconstrained endpoints on the final-stage netlist
     - tile 5,690.9
   * - ``021_top_rebuild_grid_routed_timing``
     - top
     - the top from synthesis at ``893425b`` with the end columns' M5 pairs (``4281a0d``) and the second ECO session's routed timing round (``3c71b1c``, ``036d801``); tile of ``runs/020`` signed off at the release bars with its power recorded
     - tile +8.5 (sign-off); top +9.8 (flow, second ECO session), +9.8 flat func SS
     - 0
     - tile +7.7 (sign-off); top +5.3 (flow), +2.4 flat func FF
     - 0
     - tile SIGNOFF PASS (28 checks, record 15 of 15); top routes 0; top sign-off fails ``structure`` and ``rtl`` on the store's constant opcode bits again; ``check-floorplan`` fails (155.5 um against 150)
     - tile 5,690.9

   * - ``022_top_rebuild_store_reset_clock_spacing``
     - top
     - the top from synthesis with the answer header reset (``09700e4``), the force pairs at 75 um and the scripted clock nets spaced (``f9f9245``), a resistance-aware global route (``56c6cf9``) and the end columns' clock balanced in the first ECO session (``092a14f``)
     - top +7.3 (flow, second ECO session)
     - 0
     - top +5.5 (flow, second ECO session)
     - 0
     - top main route 0 after a first pass of 10,640, both ECO sessions end at 0; ``check-floorplan`` passes
     - top: 48,181 cells after the ECO
   * - ``023_top_eco_split_slew``
     - top
     - the top's ECO sessions again on ``runs/022``'s final stage, with the balance nets' names mended (``489afa0``) and the slew round's split nets (``05892d1``, ``9c35adf``); top sign-off with ``--record``
     - top +7.3 (sign-off)
     - 0
     - top +5.5 (sign-off)
     - 0
     - top ECO routes 43, then 0; sign-off passes 28 checks and fails ``levels`` (the tile's report predates ``09700e4``)
     - top 6,608.7 (standard cells)
   * - ``024_release_run``
     - tile, top
     - release 1.0.1: one ``make signoff`` from an empty build folder in a clean clone at ``5f4dbe5``, in two parts across a session stop, 7 h 52 min 09 s of stages on the critical path; ``make handoff`` and ``make -k handoff-check`` on that build
     - tile +8.5 (sign-off); top +7.3 (sign-off)
     - 0
     - tile +7.7 (sign-off); top +5.5 (sign-off, func and shift FF)
     - 0
     - tile 0, top 0 (main route 0; ECO routes 43 at the cap, then 0); SIGNOFF PASS at the release bars at both levels (28 and 30 checks); every own check passes; hand-off read-back passes
     - tile 5,690.9; top 6,608.7 (the top's own standard cells)
