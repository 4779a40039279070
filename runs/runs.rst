Runs
====

One row per run of the flow that decided something. Slack is setup slack at the
slow corner (SS, 0.63 V, 100 C) in the flow's SDC with 5% OCV and the clock
uncertainties, on placement parasitic estimates with ideal clocks. Cell counts are
instances in the database, taps and fill cells included where placed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - lclk WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
     - Record
   * - P1
     - working tree after 0b9d195
     - legal placement
     - -3,336, then -984
     - -445
     - not run
     - not run
     - not run
     - 14,497 (synthesis, with scan)
     - 103,470 (synthesis)
     - p1_clock_mux_select.rst
   * - P2
     - 9b871ad
     - legal placement
     - -571
     - -160
     - not run
     - not run
     - not run
     - 14,956 (synthesis, with scan)
     - 111,512
     - p2_reset_and_boundaries.rst
   * - P3
     - working tree of 18:41 (between 71cfec8 and 108c75d)
     - legal placement
     - -909
     - -317
     - not run
     - not run
     - not run
     - 16,730
     - 116,424
     - p3_release_path.rst
   * - P4
     - d0e2ea8 (``BYPASS_WINDOW`` 64)
     - legal placement; setup repair started
     - -594 (fclk -69)
     - -149
     - not run
     - not run
     - not run
     - 15,955 (synthesis, with scan)
     - 109,955 (synthesis)
     - p4_registered_boundaries.rst
   * - P5
     - b7b9795 (``BYPASS_WINDOW`` 32)
     - placement with setup repair (``4_repair``)
     - -165 before repair, +0.3 after (fclk +0.6)
     - -7.6 before, 0 after
     - not run
     - not run
     - not run
     - 16,305
     - 112,316
     - p5_placed_timing_met.rst
   * - P6
     - 38d5e82 clock tree stage on the P5 database
     - clock trees with setup and hold repair (``5_cts``), first look
     - -3.5 (propagated clocks)
     - -0.012
     - -174 ps after repair (shift paths)
     - not run
     - not run
     - 18,007
     - 126,096
     - p6_first_clock_trees.rst
   * - P7
     - trial RTL of b7b9795, flow of 6c27cf1
     - own clock trees with setup and hold repair (``5_cts``), global route
     - +0.41 (propagated clocks)
     - 0
     - -0.39 ps after repair
     - 125 after 30 iterations
     - not run
     - 17,132
     - 117,698
     - p7_own_clock_trees.rst
   * - P8
     - frozen RTL of 3e0a772, flow of 13e2678 (22 um bank channels)
     - clock trees with repair; global route stopped after 17 iterations
     - -3.77 (propagated clocks)
     - -0.014
     - -0.53 ps after repair
     - 3,815 after 15 iterations; a trial with 15 um channels gave 1,050 after 5
     - not run
     - 18,082
     - 126,716
     - p8_frozen_rtl.rst
   * - P9
     - frozen RTL of 3e0a772, flow of 33eebb3 to global route, d282eb7 after it (15 um bank channels)
     - detailed route with 0 violations, fill, GDS, full sign-off run
     - -2.50 after the trees; -545.8 on global routes (propagated clocks)
     - -0.004 after the trees; -384.6 on global routes
     - -0.84 ps after repair (placement estimates)
     - 68 after 15 iterations
     - 0 router violations; sign-off drc passed
     - 18,059
     - 126,381 without fill (965,334 fillers)
     - p9_first_route.rst
   * - P10
     - frozen RTL of 3e0a772, flow of 6f49404, from an empty build folder
     - detailed route with 0 violations, fill, GDS, full sign-off run and own checks
     - -298.5 at placement, +0.01 after the trees; -468.5 on global routes; -606.4 at sign-off (propagated clocks)
     - -29.4 at placement; -361.0 on global routes
     - -46.6 ps at SS, -78.7 ps at FF at sign-off
     - 56 after 15 iterations
     - 0 router violations; sign-off drc and routing passed
     - 17,950
     - 125,957 without fill (969,064 fillers)
     - p10_channel_trees.rst
   * - P10 tree trials
     - frozen RTL of 3e0a772, run P10's repair database, tree script of 11bc35d
     - clock trees with repair (T3), global route of run P10's own trees again
     - +0.34 before hold repair; -0.93 after it (placement estimates)
     - -0.93
     - -0.50 ps, 1,672 hold buffers
     - 56 (run P10's trees)
     - not run
     - not compared
     - not compared
     - lclk_tree.rst
   * - P10 line trials F, G, F2, F3, K, L, M
     - frozen RTL of 3e0a772, run P10's power grid database; placement of the line
       registers as one block under the north row or in the keep-out gap (K),
       per-layer routing capacity (all but F), T3 tree (F2, F3, K, L)
     - global route
     - L: -298.5 at placement, -0.93 after the trees; -179.0 on global routes (K -247.8, F2 -555.4, F3 -604.9)
     - L: -29.4 at placement; -15.3 on global routes (K -59.3, F3 -248.3)
     - L: -26.1 ps on global routes, 1,672 hold buffers (K: -9.8 ps)
     - F 26,324; G 2,911; F2 8,070; F3 8,245; K, L and M 0 (M: -192.5 ps, -55.0 ns)
     - not run
     - 17,999 (F3, after repair)
     - not counted
     - p11_line_registers.rst
   * - P11
     - RTL of 65b20cc (order engine fix), flow of 69e431b (F3's placement, register-file grid, T3 tree), from an empty build folder
     - global route; not routed, since it overflowed
     - -141.1 at placement, -2.43 after the trees; -733.6 on global routes
     - -31.0 at placement; -218.1 on global routes
     - -104.7 ps on global routes, 1,272 hold buffers
     - 17,772 after 15 iterations
     - not run
     - 18,024 (after repair)
     - not counted
     - p11_line_registers.rst
   * - P12
     - RTL of 65b20cc, flow of d4a2af8 (trial L's placement, register-file grid, T3 tree, capacity by layer), from an empty build folder
     - global route; not routed, since setup is 236 ps from zero
     - -301.1 at placement, -0.43 after the trees; -235.7 on global routes
     - -48.7 at placement; -34.7 on global routes
     - -30.8 ps on global routes, 1,801 hold buffers
     - 0 (global route in 11 minutes)
     - not run
     - 17,539 (after repair)
     - not counted
     - p11_line_registers.rst
   * - P12 trial N
     - RTL of 65b20cc, run P12's power grid database; placement repair with 150 ps of setup margin and a 100 um wire length limit, 15 ps of hold margin at the tree stage
     - global route
     - -304.8 at placement, +18.2 after repair, +0.40 after the trees; -183.3 on global routes
     - -49.3 at placement; -12.3 on global routes
     - -61.1 ps after the trees with 11,873 hold buffers; -68.4 ps on global routes
     - 0
     - not run
     - 17,675 (after repair)
     - not counted
     - p11_line_registers.rst
   * - P13
     - RTL of 65b20cc, flow of 7bbe474 (trial N's placement repair, tree stage hold without margin, two rounds of repair on the global routes), from an empty build folder
     - detailed route, fill, final, GDS, views; sign-off timing and ir groups only
     - -262.2 on global routes before their repair, +14.2 after it; -44.2 at sign-off (SS, 52 endpoints)
     - -8.45 on global routes before their repair, 0 after it; -0.56 at sign-off
     - -1.5 ps on global routes (1,800 hold buffers at the tree stage, 162 on global routes); -3.0 ps at sign-off (FF, 57 endpoints)
     - 0 (global route and its repair in 37 minutes)
     - 0 router violations after 26 iterations (73 minutes at 14 threads); sign-off drc not run
     - 17,675 after repair, 18,146 final
     - 126,871 final, without fill
     - p13_grt_repair.rst
   * - P14
     - RTL of 65b20cc, flow of 3e7ecd8 (run P13's flow, ECO with a full route), from an empty build folder on a new machine
     - detailed route; ECO stopped by the memory killer during its route
     - +14.2 on global routes after their repair; -44.19 on the flow's extraction of the route
     - 0 on global routes; -0.56 routed
     - -2.98 ps routed (flow's extraction)
     - 0 (global route and its repair in 17 minutes)
     - 0 router violations (27 minutes at 14 threads)
     - as run P13
     - as run P13
     - p13_grt_repair.rst
   * - P14 trial R
     - as run P14, with the wide-wire rule clock_wide on 83 upper clock nets (c5729fc, reverted in 88e381d)
     - detailed route; ECO route stopped at 2 violations
     - +12.2 on global routes; -46.38 routed
     - 0 on global routes; -0.95 routed
     - -30.4 ps routed (1,173 endpoints)
     - 0
     - 2 router violations
     - not counted
     - not counted
     - lclk_tree.rst
   * - P15
     - RTL of 65b20cc, flow of 6e7430c (ECO with capped router iterations, hold buffers that cost setup removed), from an empty build folder
     - ECO with a full route, final, views and sign-off
     - -44.19 routed (flow's extraction); -16.30 after the third ECO
     - -0.56 routed; -0.04 after the third ECO
     - -2.98 ps routed; +1.77 ps after the third ECO (862 hold buffers)
     - 0 (global route and its repair in 18 minutes)
     - 0 router violations (32 minutes at 14 threads); ECO route 0 in 28 minutes
     - 18,252 final (sign-off figure cell_area_um2)
     - 127,937 final, without fill
     - p13_grt_repair.rst
   * - P16
     - RTL of 65b20cc, flow of 9ac49a6 (run P15's ECO database, then the trim ECO's threshold voltage swaps, no wire changed)
     - trim ECO, final, views and sign-off
     - +3.61 (flow's extraction and sign-off, func SS)
     - 0
     - +1.77 ps (flow's extraction); sign-off +3.1 ps at FF
     - 0 (run P15's)
     - 0 (run P15's wires); sign-off drc, lvs and routing pass
     - 18,252 final (sign-off figure cell_area_um2)
     - 127,937 final, without fill (71 cells swapped, none added)
     - p13_grt_repair.rst
   * - P17
     - RTL of 65b20cc, flow of 97d4058 with the clock tree stage of 6bdc96f (scan enable buffers for the gate clones), from an empty build folder on a new machine
     - route and the flow's extraction; ECO trials with the incremental route (not finished)
     - -47.66 routed (flow's extraction)
     - -0.42 routed
     - -7.09 ps routed
     - 0 (global route and its repair in 35 minutes)
     - 0 router violations (71 minutes at 14 threads); the ECO's incremental route left 11,643 after its first iteration
     - not counted
     - 126,943 after global route
     - p17_incremental_eco.rst
   * - P18
     - as run P17, with the power grid of 6bdc96f (no register-file halo above and below), in a second build folder
     - global route
     - -14.33 after the global-route repair (run P17: +13.80)
     - -0.01 after that repair
     - -5.23 ps after that repair (run P17: +0.13 ps)
     - 0
     - not run
     - not counted
     - not counted
     - p17_incremental_eco.rst
   * - P19
     - RTL of 65b20cc, flow of a4aa8bf (the grid and clone scan enable buffers of 6bdc96f; ECO route in a session per attempt, ``ECO_ROUTE=incremental``), from an empty build folder on a new machine
     - route, the flow's extraction, timing ECO with the incremental route and its extraction
     - -56.03 routed (flow's extraction); -157.06 after the ECO
     - -0.37 routed; -2.82 after the ECO
     - -8.96 ps routed; -11.25 ps after the ECO
     - 0 (global route and its repair in 43 minutes; -14.33 / -5.23 ps, as run P18)
     - 0 router violations (74 minutes at 12 threads); ECO route 0 after a DRT-1231 restart (69 minutes, two attempts)
     - not counted
     - not counted
     - p17_incremental_eco.rst
   * - P20
     - RTL of 65b20cc, flow of 362e4ae: run P19's build folder, a second ECO round as the first on run P19's ECO and its extraction, then the trim ECO
     - second ECO round, trim ECO, final, GDS; sign-off parasitics, slack, electrical and clocks only
     - -58.96 after the round (flow's extraction); -44.36 after the trim ECO; sign-off -44.37 at SS (func), 1 of 46,048 endpoints
     - -0.076 after the round; -0.044 after the trim ECO
     - +4.88 ps (flow's extraction and sign-off)
     - not run again
     - ECO route 0 after a DRT-1231 restart (53 minutes, two attempts); sign-off slew 19 / 7 / 7 pins at SS / TT / FF, capacitance 1 pin (23.08 fF against 23.04); clocks 16 of 16
     - not counted
     - not counted
     - p20_eco_rounds.rst
   * - P21
     - RTL of 65b20cc, flow of c4838c2: run P20's second round, then a third round that sizes only, then the trim ECO
     - third ECO round, trim ECO, final, GDS; sign-off parasitics, slack and electrical only
     - +8.11 after the round (flow's extraction); +14.00 after the trim ECO; sign-off +14.00 (slack 42 of 42 items)
     - 0
     - +4.87 ps (flow's extraction and sign-off)
     - not run again
     - ECO route 0 in one attempt (32 minutes); sign-off slew none over 320 ps at any corner, capacitance 1 pin (``_190842_/Y``, 23.07 / 23.11 / 23.17 fF against 23.04)
     - not counted
     - not counted
     - p20_eco_rounds.rst
   * - P22
     - RTL of 65b20cc: run P21's third round, then a fourth with buffers beside flops and largest-size gates (``ECO_DRIVER_BUFFERS=1``); dropped
     - fourth ECO round and its extraction
     - +7.86 (flow's extraction)
     - 0
     - -2.00 ps at a completion SRAM's write data input
     - not run again
     - ECO route 0 in one attempt (28 minutes); no slew or capacitance miss on the flow's extraction
     - not counted
     - not counted
     - p20_eco_rounds.rst
   * - P23
     - RTL of 65b20cc, flow of dfb46a8: run P21's trim database, then the capacitance ECO (one buffer beside ``_190842_``)
     - capacitance ECO, final, GDS; sign-off parasitics, slack and electrical only
     - +14.13 (flow's extraction); sign-off +14.12 (slack 42 of 42 items)
     - 0
     - +4.87 ps (flow's extraction and sign-off)
     - not run again
     - ECO route 0 in one attempt (33 minutes, 2 nets); sign-off electrical: every slew, capacitance and fanout item passes at SS, TT and FF in both modes
     - not counted
     - not counted
     - p20_eco_rounds.rst
   * - P24
     - RTL of 96b4a62 (hold register, timeout wait, function arguments), flow of 38a5039, fresh clone and empty build folder; stopped after the route
     - route and its extraction
     - +10.05 on global routes; -60.43 (flow's extraction)
     - -4.26 (flow's extraction)
     - -4.83 ps (flow's extraction)
     - 0
     - 1 router violation after 60 iterations (33 minutes at 12 threads)
     - not counted
     - 118,734 synthesized
     - p25_release.rst
   * - P25
     - RTL of ecc1eb2 (finished bit per slot), flow of 38a5039, fresh clone and empty build folder; stopped after the route
     - route and its extraction
     - +12.50 on global routes; -79.87 (flow's extraction, slot map gate enable)
     - -1.65 (flow's extraction)
     - -10.52 ps (flow's extraction)
     - 0
     - 0 router violations after 5 iterations (30 minutes at 12 threads)
     - not counted
     - 119,691 synthesized
     - p25_release.rst
   * - P26
     - RTL of 6f2e789 (slot map enable register, posted buffer write data select), flow of 38a5039 to the route and 22a5db5 from the ECO on, fresh clone and empty build folder; outline sized from the synthesized area (die 69,517 um2, over the specification's 68,822), so not carried to a full sign-off
     - route, three ECO rounds (the first routed in full), trim ECO, final, views; sign-off parasitics, slack and electrical only
     - +10.16 on global routes; -75.06 on the route, -164.88 / -25.67 / +14.17 after the ECO rounds (flow's extraction); sign-off +14.17 (slack 42 of 42 items)
     - 0 after the third round
     - +5.01 ps (flow's extraction and sign-off)
     - 0
     - 0 router violations on the route and every ECO round; sign-off slew 2 pins over 320 ps at SS (341.0 and 322.7 ps), none at TT and FF
     - not counted
     - 118,264 synthesized
     - p25_release.rst, p26_paths.txt
   * - P27
     - RTL of 6f2e789, flow of cfb90df (outline as fixed at the RTL freeze: core 315.900 x 210.600 um) to the second ECO round, 734291a for the third (23 nets freed before its route), 4507856 for the capacitance ECO and final, views at cd9132b; fresh clone and empty build folder
     - route, three ECO rounds, trim and capacitance ECO, final, views; full sign-off at cd9132b (SIGNOFF FAIL: 28 passed, crossings failed on one unlisted register; --only crossings with commit 0f5a71b's entry passes); release run at 99443e4: SIGNOFF PASS, 30 passed (release 1.2); own checks
     - +15.73 on global routes; -40.67 on the route, -152.52 / -27.36 / +11.59 after the ECO rounds (flow's extraction); sign-off +11.6 at SS (slack 42 of 42 items)
     - 0 after the third round (flow's extraction and sign-off)
     - +1.8 ps (sign-off, shift at FF; func +4.6 at FF)
     - 0
     - 0 router violations on the route and every ECO route (the third round's after 23 nets were freed, runs/p27_eco3.rst); sign-off electrical, drc, lvs, routing pass; own clock tree report: lclk skew 92.1 ps and insertion 423.7 ps, missed
     - 18,762.1 (sign-off, final)
     - 118,242 synthesized, 131,128 placed without fill
     - p27_eco3.rst, p27_signoff.rst, p27_paths.txt, route_p27.png
   * - P28
     - RTL of 6f2e789; run P27's capacitance ECO database carried on with the flow of f53eb91 (clock ECO and its sizing and hold round), final and views, in a copy of run P27's build folder; views committed at bd7ec3f
     - clock ECO (four channel branch buffers moved one level up the lclk tree), sizing and hold ECO round, final, views; full sign-off at bd7ec3f (SIGNOFF PASS, 29 passed); release run at f843e97: SIGNOFF PASS, 30 passed (release 1.3); own checks
     - -12.46 after the clock ECO, +13.87 after its ECO round (flow's extraction); sign-off +13.9 at SS (slack 42 of 42 items)
     - 0 after the ECO round (flow's extraction and sign-off)
     - +3.6 ps (sign-off, func at FF; shift +5.0 at FF)
     - not run again (run P27's global route)
     - 0 router violations on both ECO routes; sign-off electrical, drc, lvs, routing pass; own clock tree report: lclk skew 56.5 ps (met), insertion 388.8 ps (missed)
     - 18,774.0 (sign-off, final)
     - 118,242 synthesized (run P27's synthesis), 131,237 placed without fill
     - p28_clock_eco.rst, p28_paths.txt
   * - P29
     - RTL of 6f2e789, flow of 8ce656d (the power grid stage removes the doubled via arrays at the header queue's top edge); fresh checkout and empty build folder
     - synthesis to the clock ECO's round, final, GDS and views; full sign-off at 4486b00 (SIGNOFF PASS, 29 passed, the same 17 figures as run P28's); release run at 4486b00: SIGNOFF PASS, 30 passed, record 19 of 19 (release 1.4); own checks
     - -319.04 placed, -2.33 repaired, +2.95 after the clock trees, +15.73 on global routes; -40.67 on the route, -152.52 / -27.36 / +11.59 after the ECO rounds, +13.87 after the clock ECO's round (flow's extraction), each equal to runs P27 and P28; sign-off +13.9 at SS (slack 42 of 42 items), worst path excerpts equal to runs/p28_paths.txt
     - -0.84 on the route (flow's extraction); 0 after the clock ECO's round (sign-off)
     - +3.6 ps (sign-off, func at FF; shift +5.0 at FF)
     - 0
     - 0 router violations on the route and every ECO route (the clock ECO round's after one DRT-1231 restart); cut spacing of V4 to V9 on the final GDS: PASS, 693,253 cuts, none closer than the kit's rule and none overlapping (on the power grid stage before the change: 14 V6 and 42 V7 groups of overlapping cuts); sign-off drc (146 of the die's 726 windows), lvs, grid and routing pass, and --only drc --seed 14 (the windows over the first reported place) passes too; own clock tree report: lclk skew 56.5 ps (met), insertion 388.8 ps (missed); views: LEF and the SS, TT and FF models equal to run P28's, byte for byte
     - 18,774.0 (sign-off, final)
     - 118,242 synthesized, 131,237 placed without fill
     - p29_cut_spacing.txt, p29_signoff.txt
