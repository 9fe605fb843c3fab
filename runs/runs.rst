Runs
====

Each row is one run of the flow that decided something. Slack is in ps at
the slow corner for setup and the fast corner for hold. Hold at placement is
judged with ideal clocks. Area is the placed standard-cell count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - T1
     - tile
     - 5d7bcd7
     - synthesis at RF_DEPTH 24, 32, 48
     - 
     - 
     - 
     - 
     - 
     - 13,186 / 15,458 / 20,493
     - t1_tile_depth
   * - T2
     - tile
     - 99a7e60
     - placement
     - +76.8
     - 0
     - 0.0
     - not run
     - not run
     - 23,503
     - t2_p2_placement
   * - T3
     - tile
     - 35d4abe
     - global route, stopped
     - 
     - 
     - 
     - not removed after 250 iterations
     - not run
     - 3,497 hold buffers added
     - t3_tile_cts_route
   * - P2
     - top
     - 99a7e60
     - placement
     - +64.5
     - 0
     - -13.1 (ideal clock)
     - not run
     - not run
     - 32,165
     - t2_p2_placement
   * - T4
     - tile
     - 730f8ea
     - final report after detailed routing
     - -23.4
     - -109.2
     - -2.5
     - 0
     - 0
     - 1,026 hold buffers added, 55% utilization
     - t4_tile_cts_hook
   * - T5
     - tile
     - 97371a1
     - GDS and sign-off
     - +1.3
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 22,532, 53.4% utilization, 1,715 hold buffers
     - t5_tile_signoff
   * - T6
     - tile
     - 97371a1 with a scan_out buffer and 20% slew margin
     - final report after detailed routing
     - -22.5
     - -79.8
     - 0 violations
     - 0
     - 0
     - 22,621, 53.5% utilization
     - t5_tile_signoff
   * - P3
     - top
     - 97371a1
     - clock tree, then global route
     - -162.1
     - -8,006
     - -143.9 (estimated, FF)
     - 0
     - not run
     - 23,040 hold buffers added
     - p3_top_clock
   * - P4
     - top
     - ad9e323
     - GDS and sign-off
     - -293.1
     - -94,238
     - -120 (sign-off, FF)
     - 0
     - 0 (router)
     - 50,371, 53.4% utilization
     - p4_top_signoff
   * - T7
     - tile
     - 0e39a89
     - GDS
     - +31.6
     - 0
     - 
     - 0
     - 0
     - 1,670 hold buffers
     - t7_t8_tile_tree
   * - T8
     - tile
     - f0d2139
     - GDS and sign-off
     - +21.3
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0
     - 21,721, 51.0% utilization, 1,535 hold buffers
     - t7_t8_tile_tree
   * - P5
     - top
     - 2344357
     - clock tree, judged there
     - -788.0
     - -10,735
     - 
     - not run
     - not run
     - 18,818 hold buffers added
     - p5_top_tree
   * - T9
     - tile
     - 8b892c9
     - GDS, ECO and sign-off (to ir)
     - +19.4
     - 0
     - +13.9 (ECO stage, FF)
     - 0
     - 
     - 3,465 hold buffers
     - t9_t10_tile_signoff
   * - P6
     - top
     - 97a4f2b
     - clock tree, judged there
     - 
     - 
     - 
     - not run
     - not run
     - 14,101 hold buffers added
     - p6_top_tree
   * - T10
     - tile
     - 97a4f2b
     - GDS, ECO and sign-off
     - +66.0 (sign-off)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 26 sign-off checks pass; IR drop 0.559% fails
     - t9_t10_tile_signoff
   * - P7
     - top
     - 5a716ed, 9eddca6
     - clock tree alone, five trials in a scratch copy
     - -88.3 (after the stage's repair)
     - 
     - 0 misses after repair
     - not run
     - not run
     - 1,969 hold buffers with delay cells (12,583 without)
     - p7_top_tree
   * - P8
     - top
     - 9eddca6
     - global route, stopped on congestion at the tile clock feeds
     - 
     - 
     - 
     - 1,345 (all on the 16 center-pin feeds)
     - not run
     - 2,176 hold buffers at the tree stage
     - p8_top_route
   * - T11
     - tile
     - 5a716ed, 5820b16
     - GDS, ECO and sign-off
     - +13.2 (sign-off)
     - 0
     - +10.5 (sign-off, FF)
     - 0
     - 0
     - 26 sign-off checks pass, IR drop 0.277%; clock pin slew fails (64.7 ps at TT)
     - t11_tile_signoff
   * - T12
     - tile
     - e844e0e
     - GDS, ECO and sign-off
     - +25.5 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 27 sign-off checks pass; clock pin slew fails on 1 pin (74.1 ps at TT)
     - t12_t13_tile_tree
   * - T13
     - tile
     - 0eb12db (tree stage), T12 placement
     - routing; ECO stopped
     - -20.5 (flow, before ECO)
     - -113.0
     - +12.4 (flow, FF)
     - 0
     - 151 after the ECO's route
     - far-sink leaf copy; not signed off, step taken out
     - t12_t13_tile_tree
   * - T14
     - tile
     - acc2f14 (ECO stage), T12 base
     - ECO and sign-off
     - +24.7 (sign-off)
     - 0
     - +4.25 (sign-off, FF)
     - 0
     - 0
     - SIGNOFF PASS (27 checks); clock pin slew 54.3 ps at TT; far clock sink buffered at the ECO stage
     - t14_tile_signoff
   * - P9
     - top
     - e844e0e
     - GDS (no ECO stage); partial sign-off
     - -94.3 (sign-off)
     - -2,887
     - -29.5 (sign-off, FF)
     - 0
     - 6 (Rect Only on clk at the port)
     - clocks, IR drop (1.15%), equivalence and LVS pass; 2,023 hold buffers at the tree stage
     - p9_top_route
   * - P10
     - top
     - 4e2d1cf (RTL), acc2f14 (flow), T12 views to routing, T14 after
     - GDS; ECO stage: incremental route stopped (DRT-1231 twice); full route; twice "design has unrouted nets" (the edit's nets had no global route, fixed in a049065); fifth ECO (cc8a638) through, 26 checks pass; threshold-voltage stage (d9e49cb): SIGNOFF PASS
     - +3.9 (sign-off, threshold-voltage stage; fifth ECO +4.6; base -6.1)
     - 0
     - +5.2 (sign-off, threshold-voltage stage, FF; fifth ECO -1.5; base -17.6)
     - 0
     - 0
     - SIGNOFF PASS (29 checks) at d9e49cb after the threshold-voltage stage (15 leaf clock buffers and 4 flops swapped); port registers 39.4 of 44.4 ps at SS (fifth ECO 46.0, base 41.4); 0 slew pins (base 156); about 4,965 ECO hold buffers
     - p10_top_route
   * - P11
     - top
     - 0e022a2 (flow through the ECO stage), T14 views
     - GDS; ECO and threshold-voltage stages (route clean); clean-checkout reproduction of the flow
     - -68.7 (flow, after the ECO; base -29.0)
     - -722.6 (flow)
     - +1.1 (flow, FF, after the ECO)
     - 0
     - 0
     - sign-off slack (partial, after the threshold-voltage stage): setup -67.2 ps at SS, rst_n into m_out_tvalid through the ECO's slew-repair wire buffer; port skew 45.2 of 44.4 ps on a scan chain's first flop; merge entry gates lead the tile branch; tree not judged at the tree stage
     - p11_top_route
   * - P12
     - top
     - e0b1278 and 867e2b9 (tree trim), eb9f941 (ECO edit), 9597409 (threshold-voltage stage), P11's placement, T14 views; ``make signoff`` at b6e85df
     - GDS; ECO stage (route clean); threshold-voltage stage; sign-off
     - +17.8 (sign-off; flow after the ECO +16.3; base +17.6; first ECO, with the rst_n repeaters of ba7b7a8, -12.7)
     - 0
     - +4.8 (sign-off, FF; flow after the ECO -1.3, after the threshold-voltage stage +7.7)
     - 0
     - 0
     - SIGNOFF PASS (29 checks) with the release bars at b6e85df (``signoff run --release``), 296.6 mW, IR drop 1.15% VDD; tree trimmed at the tree stage, every register branch within 2 ps of its aim at SS; port registers 37.9 of 44.4 ps at SS with no clock swap; one slew pin of the second ECO (wire28188/Y, 324.2 of 320 ps) cleared by a threshold-voltage swap; flat clock 610.1 ps insertion and 140.4 ps spread at SS
     - p12_top_route
   * - T15
     - tile
     - 9088294, ``make signoff`` from an empty build folder
     - ECO, views and sign-off
     - +24.7 (sign-off)
     - 0
     - +4.25 (sign-off, FF)
     - 0
     - 0
     - SIGNOFF PASS (27 checks) in ``make signoff`` and with the release bars (``signoff run --release``) at 9088294; every sign-off figure equal to T14's
     - p13_clean_build
   * - P13
     - top
     - 9088294, ``make signoff`` from an empty build folder, on T15's views
     - GDS; ECO and threshold-voltage stages; sign-off (release 1.0)
     - +17.8 (sign-off; flow base +17.55)
     - 0
     - +4.8 (sign-off, FF; flow +7.7 after the threshold-voltage stage)
     - 0
     - 0
     - SIGNOFF PASS (29 checks) in ``make signoff`` from an empty build folder (second invocation, every stage kept) and with the release bars (``signoff run --release``) at 9088294; every stage and sign-off figure equal to P12's; top-vt-util, scan-sim, reset-x, reset-random and handoff pass; flat clock fails as on P12 (610.1 ps, 140.4 ps at SS)
     - p13_clean_build
   * - T16
     - tile
     - 949658f, ``make tile-eco`` on a copy of T15 with ``eco`` as base and ``eco2`` as result (experiment, not in the flow)
     - second ECO round; sign-off slack, electrical and clocks only
     - +24.2 (sign-off, ``--only``)
     - 0
     - +10.4 (sign-off, FF, ``--only``)
     - 0
     - 0
     - 11 hold buffers; flow hold at FF 4.3 to 10.4 ps; full sign-off, views and the top not run
     - t16_tile_second_eco
   * - T17
     - tile
     - 1ff0ee1, ``make signoff`` (``tile-eco2`` in the flow) on a copy of release 1.0's build folder
     - second ECO round as a flow stage; views; sign-off
     - +24.2 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - SIGNOFF PASS (27 checks) in ``make signoff`` and with the release bars (``signoff run --release``); 11 hold buffers; database equal to T16's; the hold aim of 6 ps is met
     - t17_p14_second_tile_eco
   * - P14
     - top
     - 1ff0ee1, ``make signoff``: stages to the final report kept, ECO and threshold-voltage stages on T17's views
     - ECO and threshold-voltage stages; sign-off (release 1.1)
     - +18.1 (sign-off; flow +16.5 after the threshold-voltage stage)
     - 0
     - +4.5 (sign-off, FF; flow +7.0 after the threshold-voltage stage)
     - 0
     - 0
     - SIGNOFF PASS (29 checks) in ``make signoff`` and with the release bars (``signoff run --release``); top-vt-util, scan-sim, reset-x, reset-random and handoff pass; flat clock fails as on P13 (610.1 ps, 140.0 ps at SS); worst slew 318.7 of 320 ps at SS
     - t17_p14_second_tile_eco
   * - T18
     - tile
     - 5553911 (tile flow and RTL as at 1ff0ee1), from an empty build folder on a new machine
     - final report, both ECO rounds, views; sign-off
     - +24.2 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - SIGNOFF PASS (28 checks) after the record took the shift mode's new figures (19,526 timed endpoints, 5 exceptions); ECO rounds equal to T15 and T17; tile-clock fails as on T17
     - t18_p15_strip_buffer
   * - P15
     - top
     - 5553911 (strip buffer of 3bc507b, scan_en constraints of bfded18), from an empty build folder; ECO and threshold-voltage stages at 7155c5f
     - threshold-voltage stage (base: -59.4 ps, TNS -3208.7)
     - -58.0 (after the ECO and Vt stage)
     - -725.9
     - +9.4 (FF)
     - 0
     - 0 (ECO's detailed route)
     - 26,183 synthesized; 13.1% SLVT of 30,448 cells at placement; the ECO's head clock delays mend m_out_tready into the heads, and tile 0's out_valid into a far merge entry gate misses instead
     - t18_p15_strip_buffer
   * - P16
     - top
     - fe74b38 (strip buffer that alternates banks, scan_en multicycle targets in the flow); second ECO at 6242d01 (entry gates delayed up to 60 ps, port-input hold margin), threshold-voltage stage after it
     - threshold-voltage stage (base: -27.9 ps, TNS -940.8; first ECO at a435d3c: -29.8)
     - +12.7 (sign-off, SS)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0 (ECO's detailed route)
     - 31,646 instances at the floorplan; 8.6% SLVT of 50,114 cells after the Vt stage; SIGNOFF PASS (30 checks) in signoff run --release at 6242d01, after --record; flat clock fails (616.4 ps, 146.0 ps at SS)
     - p16_strip_rate
