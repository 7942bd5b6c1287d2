Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns. Area is the standard-cell area in
um2 without fill; utilization counts standard cells and macros over the core.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - p1
     - 07121e4 with ALIGN_DEPTH 8
     - prach_bank
     - placed
     - -0.086
     - -0.143
     - -
     - -
     - -
     - 53.9% utilization
     - `Bank size and ALIGN_DEPTH <p1_p2_bank_size.rst>`_
   * - p2
     - 942e158
     - prach_bank
     - placed
     - -0.205
     - -0.408
     - -
     - -
     - -
     - 322,103 (53.0%)
     - `Bank size and ALIGN_DEPTH <p1_p2_bank_size.rst>`_
   * - p3
     - ca63856
     - prach_top
     - placed
     - -0.465
     - -2.078
     - -
     - -
     - -
     - -
     - `Top CORDIC timing <p3_p4_top_cordic.rst>`_
   * - p4
     - c261bd8
     - prach_top
     - placed
     - -0.008
     - -0.008
     - -
     - -
     - -
     - 344,171 synthesized
     - `Top CORDIC timing <p3_p4_top_cordic.rst>`_
   * - c1
     - 942e158 with the clock-tree stage
     - prach_bank
     - tree, before repair
     - -
     - -
     - -
     - -
     - -
     - insertion 2.730 mean, 0.562 spread
     - `Bank clock tree <bank_clock_tree.rst>`_
   * - c2
     - 942e158 with the clock-tree stage
     - prach_bank
     - tree and repair
     - -0.123
     - -0.183
     - +0.029
     - -
     - -
     - 347,895 (54.5%)
     - `Bank clock tree <bank_clock_tree.rst>`_
   * - c3
     - 942e158 with the clock-tree stage
     - prach_bank
     - tree and repair
     - -1.355
     - -2.402
     - +0.025
     - -
     - -
     - 363,190 (55.4%)
     - `Bank clock tree <bank_clock_tree.rst>`_
   * - c4
     - 942e158 with the clock-tree stage
     - prach_bank
     - tree and repair
     - -0.041
     - -0.041
     - +0.025
     - -
     - -
     - 348,931 (54.6%)
     - `Bank clock tree <bank_clock_tree.rst>`_
   * - r1
     - 942e158 with the route stages
     - prach_bank
     - routed, extracted
     - +0.160
     - 0
     - +0.026
     - 0
     - 0
     - 349,940 (54.6%)
     - `Bank routing <bank_route.rst>`_
   * - r2
     - 942e158 with the route stages
     - prach_bank
     - routed, extracted
     - +0.426
     - 0
     - +0.034
     - 0
     - 0
     - 350,702 (54.7%)
     - `Bank routing <bank_route.rst>`_
   * - r3
     - 942e158 with the route stages
     - prach_bank
     - stopped in detailed route
     - -
     - -
     - -
     - 0
     - -
     - -
     - `Bank routing <bank_route.rst>`_
   * - r4
     - 942e158 with the route stages
     - prach_bank
     - routed, extracted
     - +0.420
     - 0
     - +0.033
     - 0
     - 0
     - 350,912 (54.7%)
     - `Bank routing <bank_route.rst>`_
   * - r5
     - 942e158 with the route stages
     - prach_bank
     - routed, extracted, views, GDS
     - +0.463
     - 0
     - +0.032
     - 0
     - 0
     - 351,070 (54.7%)
     - `Bank routing <bank_route.rst>`_
   * - t1
     - c261bd8 top netlist, r4 bank views
     - prach_top
     - tree and repair
     - +0.044
     - 0
     - +0.040
     - -
     - -
     - 513,570
     - `Top clock tree <top_clock_tree.rst>`_
   * - t2
     - c261bd8 top netlist, r4 bank views
     - prach_top
     - global route failed
     - -
     - -
     - -
     - 23,806
     - -
     - -
     - `Top clock tree <top_clock_tree.rst>`_
   * - s1
     - 24cc3e6, bank of r4
     - prach_bank
     - whole sign-off run
     - +0.226
     - 0
     - +0.034
     - 0
     - 0
     - 350,912 (54.7%)
     - `First whole sign-off run of the bank <s1_bank_signoff.rst>`_
   * - r6
     - working tree after 5f70709
     - prach_bank
     - routed, extracted, views, GDS
     - +0.361
     - 0
     - -0.109
     - 0
     - 0
     - 352,210 (56.07%)
     - `Bank outline and strip-side pins <bank_outline_pins.rst>`_
   * - r7
     - working tree after 5f70709
     - prach_bank
     - routed, extracted, views, GDS
     - +0.377
     - 0
     - +0.029
     - 0
     - 0
     - 353,338 (56.14%)
     - `Bank outline and strip-side pins <bank_outline_pins.rst>`_
   * - t3
     - working tree after 5f70709, r6 bank views
     - prach_top
     - global route failed
     - +0.136
     - 0
     - +0.031
     - 144
     - -
     - 530,443
     - `Top floorplan, clock structure and route <top_route.rst>`_
   * - t4
     - working tree after 5f70709, r7 bank views
     - prach_top
     - global route failed
     - +0.119
     - 0
     - +0.006
     - 13
     - -
     - 531,324
     - `Top floorplan, clock structure and route <top_route.rst>`_
   * - t5
     - working tree after 5f70709, r7 bank views
     - prach_top
     - routed, extracted, GDS
     - -0.292
     - -0.292
     - -0.074
     - 0
     - 0 (2 antenna)
     - 537,781
     - `Top floorplan, clock structure and route <top_route.rst>`_
   * - e1
     - working tree after e0cd453, ECO on t5
     - prach_top
     - ECO routed, extracted, GDS
     - +0.308
     - 0
     - +0.033
     - -
     - 0 (0 antenna)
     - 538,075
     - `Timing and antenna ECO on the routed top <eco_top.rst>`_
   * - s2, s4
     - b70d9b5 (s2), b77db90 (s4), bank of r7
     - prach_bank
     - whole sign-off run
     - -0.072
     - -0.489
     - +0.029
     - 0
     - 0
     - 353,338 (56.1%)
     - `Whole sign-off runs <s2_s4_signoff.rst>`_
   * - s3
     - b70d9b5, top of t5
     - prach_top
     - whole sign-off run, DRC not finished
     - -0.836
     - -4.354
     - -0.070
     - 0
     - -
     - -
     - `Whole sign-off runs <s2_s4_signoff.rst>`_
   * - s5
     - 5568366, top of e1
     - prach_top
     - sign-off without function, DRC and LVS
     - +0.074
     - 0
     - +0.032
     - 0
     - 0
     - 538,075
     - `Whole sign-off runs <s2_s4_signoff.rst>`_
   * - s6, s7
     - be5ddd5
     - both
     - make signoff: bank whole run, top stopped in drc
     - +0.153 / -0.321
     - -
     - +0.030
     - 0
     - -
     - bank 353,367
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - w6, w7
     - 9e2636d; working tree with the peak gate fix
     - prach_top
     - gate-level runs only
     - -
     - -
     - -
     - -
     - -
     - -
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - s8, s9, o3
     - c3729d0
     - both
     - make signoff: bank PASS, top fails drc only; own scripts
     - +0.312 / +0.106
     - 0
     - +0.046 / +0.030
     - 0
     - 0 / 321
     - bank 354,539, top 529,017
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - s10, s11, o4
     - e74ff69 (floorplan taken back in cd249af)
     - both
     - make signoff: bank PASS; top with RAM gap fails slack, electrical, clocks
     - +0.312 / -0.260
     - 0 / -1.018
     - +0.046 / -0.054
     - 0
     - 0 / see record
     - -
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - f0
     - 756c530 with the host_clk registers fixed in the channel
     - prach_top
     - global route
     - -
     - -
     - -
     - 836
     - -
     - -
     - `RAMs off the banks <ram_separation.rst>`_
   * - f1
     - 756c530 with no channel blockage
     - prach_top
     - global route
     - -
     - -
     - -
     - 11
     - -
     - -
     - `RAMs off the banks <ram_separation.rst>`_
   * - f2
     - 9324f7d
     - prach_top
     - global route
     - +0.051
     - 0
     - +0.040
     - 0
     - -
     - -
     - `RAMs off the banks <ram_separation.rst>`_
   * - k1
     - 60c9f42
     - prach_bank
     - sign-off
     - +0.140
     - 0
     - +0.041
     - 0
     - 0
     - 355,180
     - `Flow against sign-off wires <rc_correlation.rst>`_
   * - k2
     - 8cca37d
     - prach_top
     - sign-off, drc not finished
     - +0.019
     - 0
     - +0.031
     - 0
     - not finished
     - -
     - `RAMs off the banks <ram_separation.rst>`_
   * - k3
     - b045f5d
     - prach_top
     - sign-off without drc, lvs and function
     - +0.115
     - 0
     - +0.030
     - 0
     - -
     - 529,640
     - `RAMs off the banks <ram_separation.rst>`_
   * - s12, o5
     - afae0c9, clean checkout
     - both
     - make signoff: SIGNOFF PASS at both levels, own scripts pass
     - +0.140 / +0.141
     - 0 / 0
     - +0.041 / +0.032
     - 0
     - 0 / 0
     - 355,182 / 529,986
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - v1
     - ce7a848 with a tighter tree balance, not kept
     - prach_top
     - tree, placement estimate
     - -
     - -
     - -
     - -
     - -
     - strip 3.30 to 3.81 ns
     - `Strip clock spread <clock_trim.rst>`_
   * - v2
     - ce7a848 with 4232f68's RAM clock buffers
     - prach_top
     - global route
     - +0.026
     - 0
     - +0.041
     - 0
     - -
     - strip 2.738 to 3.198 ns
     - `Strip clock spread <clock_trim.rst>`_
   * - v3 to v6, v8
     - drafts of 4232f68's trim on s12's routed top
     - prach_top
     - ECO rounds, sign-off extraction
     - -
     - -
     - -
     - -
     - -
     - strip 0.425 (v3) to 0.268 ns (v6)
     - `Strip clock spread <clock_trim.rst>`_
   * - v7
     - v2 with a draft of 4232f68's trim, report flops' cap 3.15 ns
     - prach_top
     - both trim rounds, sign-off timing alone
     - +0.231
     - 0
     - +0.041
     - 0
     - -
     - strip 0.238 ns, flat skew 0.330 ns
     - `Strip clock spread <clock_trim.rst>`_
   * - v9
     - v2 with late gates moved at 0.08 ns, not kept
     - prach_top
     - global route
     - -0.010
     - -0.010
     - +0.042
     - 0
     - -
     - strip 2.670 to 3.288 ns
     - `Strip clock spread <clock_trim.rst>`_
   * - s13, o6
     - 4232f68, clean checkout
     - both
     - make signoff: SIGNOFF PASS at both levels, own scripts pass
     - +0.140 / +0.267
     - 0 / 0
     - +0.041 / +0.042
     - 0
     - 0 / 0
     - 355,182 / 537,389
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - h1
     - 4232f68 on a copy of s13's placed top
     - prach_top
     - global route
     - +0.026
     - 0
     - +0.041
     - 0
     - -
     - ``host_clk`` late mean 1.692 ns
     - `Host clock insertion <host_clk_insertion.rst>`_
   * - h2
     - h1 with the host clock's foot buffer
     - prach_top
     - global route
     - +0.034
     - 0
     - +0.040
     - 0
     - -
     - ``host_clk`` late mean 1.155 ns
     - `Host clock insertion <host_clk_insertion.rst>`_
   * - e1
     - 43e5079 on s13's floorplan and grid, stage by stage
     - both
     - global route, 20 bank and 42 top spare clusters
     - +0.002 / +0.005
     - 0 / 0
     - +0.053 / +0.040
     - 0
     - -
     - spares present, unmoved, tied
     - `Spare cells <spare_cells.rst>`_
   * - e2
     - e1's placed top with the host clock's foot buffer and the trunk's two buffers
     - prach_top
     - global route
     - +0.003
     - 0
     - +0.041
     - 0
     - -
     - ``clk`` mean 2.482 ns (s13 2.948)
     - `Host clock insertion <host_clk_insertion.rst>`_
   * - s14a
     - 14d977c, clean checkout
     - prach_bank
     - make signoff: stopped at the bank's sign-off extraction, 57 tie nets without parasitics
     - -
     - -
     - -
     - -
     - -
     - -
     - `Spare cells <spare_cells.rst>`_
   * - s14
     - 27d82a9, clean checkout; the top from its first ECO round on at 8103b87
     - both
     - make signoff: the top's first ECO round stopped on an unclocked spare flop; after the fix, both levels pass every check but the record comparison, own scripts pass
     - +0.141 / +0.025
     - 0 / 0
     - +0.041 / +0.037
     - 0
     - 0 / 0
     - 358,036 / 542,319
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - s15, o8
     - 8103b87, clean checkout
     - both
     - make signoff: SIGNOFF PASS at both levels, own scripts pass
     - +0.141 / +0.025
     - 0 / 0
     - +0.041 / +0.037
     - 0
     - 0 / 0
     - 358,036 / 542,319
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - e1
     - 980bac1, on s15's top
     - prach_top
     - BANK_ENABLE patch in 63 spares: routed with no violation, frozen and equiv pass, one antenna violation (ratio 211)
     - -
     - -
     - -
     - 0
     - 0 / -
     - 0 cells added
     - `BANK_ENABLE in spare cells <bank_enable_eco.rst>`_
   * - e2, o9
     - 980bac1 with the antenna load and load split, on s15's top
     - prach_top
     - patch in 66 spares: every sign-off check passes but power and IR (run name) and record; own scripts pass
     - +0.159
     - 0
     - +0.039
     - 0
     - 0
     - 0 cells added
     - `BANK_ENABLE in spare cells <bank_enable_eco.rst>`_
   * - f1, f2
     - 062daee (f1), 58e4db8 (f2), ``make bank-enable-flow``
     - both, patched RTL
     - f1 stopped in the top's tree stage (EST-0104); f2 with flow.patch to GDS, sign-off slack only
     - +0.137 (f2)
     - 0
     - +0.007 (f2)
     - 0
     - -
     - -
     - `BANK_ENABLE in spare cells <bank_enable_eco.rst>`_
   * - s16
     - 062daee, clean checkout, HOME unset
     - both
     - make signoff: LVS crashed in Magic at both levels for want of HOME; every other check passed, the top's DRC stopped unfinished
     - +0.141 / +0.159
     - 0 / 0
     - +0.041 / +0.039
     - 0
     - - / -
     - 358,036 / 542,319
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - s17, o11
     - a347d1c, clean checkout
     - both, the patched top
     - make signoff: SIGNOFF PASS at both levels, own scripts pass; frozen 0 cells added, removed, resized or moved, 215 nets rerouted
     - +0.141 / +0.159
     - 0 / 0
     - +0.041 / +0.039
     - 0
     - 0 / 0
     - 358,036 / 542,319
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - s18, o12
     - 04a3d68, clean checkout, release 1.3 under release/1.3
     - both, the patched top
     - make signoff-1.3: SIGNOFF PASS at both levels, own scripts pass; every final.def equal to s17's
     - +0.141 / +0.159
     - 0 / 0
     - +0.041 / +0.039
     - 0
     - 0 / 0
     - 358,036 / 542,319
     - `Sign-off from make signoff <make_signoff.rst>`_
   * - g1
     - 2c37953, the grade's first full pass
     - both (grade)
     - bank through sign-off (FAIL: rtl, slack, clocks, electrical); top stopped at global route, overflow in the capture band
     - -0.558 / -
     - -4.811 / -
     - +0.031 / -
     - 0 / overflow
     - 0 / -
     - 425,916 / -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g3, o13
     - af80faa, clean checkout, the grade at its freeze outline
     - both (grade)
     - make signoff: bank SIGNOFF FAIL on slack alone (one path, -0.053 ns); top 29 checks pass, levels fails on the bank's verdict; own scripts miss flat setup and the G2 clock targets
     - -0.053 / +0.237
     - -0.053 / 0
     - +0.032 / +0.033
     - 0
     - 0 / 0
     - 428,048 / 629,961
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - x1
     - 10d60da's eco.tcl on g3's routed bank
     - prach_bank_135
     - both ECO rounds and sign-off (without --record): every check passes but slack, which fails only on g3's stale pending row, and record
     - +0.172
     - 0
     - +0.032
     - 0
     - 0
     - 428,070
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - x2, x3, x4
     - g3's placed bank, 99bb275 with CTS_BUF_DISTANCE=600 (x2), 7f5073e with CTS_LEAF_SPREAD=5 (x3), 99c64cb with -no_insertion_delay added to the bank's clock_tree_synthesis call, not committed (x4); the clock tree scripts are otherwise the same
     - prach_bank_135
     - clock tree stage: mean arrival 2.182 ns (x2), 2.079 ns with spread 0.874 ns (x3), 2.686 ns with spread 1.553 ns (x4), against 2.202 and 0.752 ns in g3
     - -
     - -
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g4, o14
     - 7f5073e, clean checkout
     - both (grade)
     - make signoff: SIGNOFF PASS at both levels, --release PASS at both; the top's layout equals g3's; own scripts pass but for the G2 clock targets
     - +0.172 / +0.237
     - 0 / 0
     - +0.032 / +0.033
     - 0
     - 0 / 0
     - 428,070 / 629,961
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - y1, y2
     - g4's placed bank, e9c4a77's clock tree scripts before commit: pads against the 99th-percentile sink at the spread of 0.28 ns (y1, with a step that moved late clock gates up their feed, not kept) and 0.45 ns (y2, as committed)
     - prach_bank_135
     - clock tree stage: mean 2.190 ns, spread 0.855 ns, 371 of 441 leaves padded (y1); mean 2.106 ns, spread 0.877 ns, 48 leaves padded (y2); against 2.202 and 0.752 ns, 413 leaves, in g4
     - -
     - -
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - y3, y4, y5
     - as y2, not committed: the tree builder's 12 delay buffers bypassed (y3), and the five clock gates also fed from the output (y4) or the input (y5) of the tree's root buffer
     - prach_bank_135
     - clock tree stage: mean 2.130 ns, spread 0.752 ns (y3); 2.039 and 0.756 ns (y4); 1.974 and 1.553 ns (y5)
     - -
     - -
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - z1 to z5
     - g4's placed top and bank views, the bank's latency sheet 0.13 ns shorter; e9c4a77's top scripts as they were written: no root buffer, spine split in four, report flops at their pins (z1), bank branch buffers at the centre and report output buffers (z2), constraints read again before repair (z3, as committed); not committed: late gates sharing a buffer on the spine (z4), tap roots removed (z5)
     - prach_top_135
     - global route: strip mean 2.406 ns, spread 0.863 ns, bank pins 0.06 ns apart (z1); 2.390 ns, bank pins 0.727 to 0.739 ns (z2); 2.386 ns, setup +0.022 ns (z3); 2.356 ns, spread 0.628 ns (z4); 2.402 ns, 14 of 16 taps without a root (z5); against 2.836 ns in g4
     - -0.031 (z1), -0.005 (z2), +0.022 (z3)
     - -
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g5
     - e9c4a77, clean checkout
     - prach_bank_135
     - make signoff, stopped during the top's detailed route: the bank failed sign-off's slack check only, -0.036 ns on one endpoint (u_power.high_word[17] to u_power.low_square[3][14]); L_B 1.790 ns, spread 0.471 ns
     - -0.036
     - -0.036
     - -
     - 0
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - x5
     - 28d4571's eco.tcl on g5's routed bank
     - prach_bank_135
     - both ECO rounds, then sign-off's slack check alone: pass
     - +0.223
     - 0
     - +0.031
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g6, o15
     - 28d4571, clean checkout
     - both (grade)
     - make signoff: bank SIGNOFF PASS and --release PASS; top SIGNOFF PASS (--release not run); own scripts: the top's mean meets G2's cap (2.426 ns), the report lead (0.200 ns) and the output-flop rule (0.064 ns over) miss, flat setup misses by 0.090 ns; not adopted, the flow restored in e806ef4
     - +0.223 / +0.025
     - 0 / 0
     - +0.031 / +0.030
     - 0
     - 0 / 0
     - 426,101 / 616,101
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - z6
     - f9e3688 from the tree stage on g6's placed top and bank (build folder copied from g6, without --record)
     - prach_top_135
     - make signoff: own scripts all pass, G2's three targets among them (mean 2.402 ns, lead 0.173 ns, rpt_data[38] 2.276 against 2.282 ns); sign-off fails only record (no --record) and levels (through the bank's record); the routed and final tops equal g7's byte for byte
     - +0.170
     - 0
     - +0.039
     - 0
     - 0
     - 624,215
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g7, o16
     - f9e3688, clean checkout
     - both (grade)
     - make signoff: SIGNOFF PASS at both levels and --release PASS at both; the bank equals g6's byte for byte; own scripts all pass, G2's three targets met; adopted (signed off again as g8)
     - +0.223 / +0.170
     - 0 / 0
     - +0.031 / +0.039
     - 0
     - 0 / 0
     - 426,101 / 624,215
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g8
     - 7f06f11 on a copy of g7's build (survivor cases in both sign-off benches)
     - both (grade)
     - make signoff: only the six extractions redone, same parasitics; SIGNOFF PASS and --release PASS at both levels; own scripts all pass; mutants 28/30 and 18/20 (bank), 27/30 and 19/20 (top); the signed-off record of the merge before its mend
     - +0.223 / +0.170
     - 0 / 0
     - +0.031 / +0.039
     - 0
     - 0 / 0
     - 426,101 / 624,215
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g9, o17
     - f6ff116, the bank's stages built at 7e57b53 with the same inputs
     - both (grade)
     - make signoff: SIGNOFF PASS at both levels and --release PASS at both levels; the bank's figures equal g7's; own scripts miss flat setup (-0.151 ns on rpt_ready), flat skew (0.838 ns) and the report lead (0.222 ns) at slow; the top's detailed route took 39 iterations; the mended merge's first layout, whose routed top g10 keeps
     - +0.223 / +0.063
     - 0 / 0
     - +0.031 / +0.031
     - 0
     - 0 / 0
     - 426,101 / 632,836
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - e0 to e3
     - e0 to e2 the working tree before b775bfe, e3 b775bfe's scripts; both ECO rounds of the top run by hand into a scratch folder on g9's routed top and its sign-off extraction (8 threads; e3 with 7), each round extracted by sign-off and read by the own clock-metrics and flat-timing scripts at slow
     - prach_top_135
     - e0: first round, leaf sizing read stale arrivals: flat setup -0.174 ns on rpt_data[63], skew 0.601 ns; e1: first round +0.223 ns, skew 0.579 ns, lead 0.185 ns, second round lead 0.205 ns (missed); e2: parents sized too, rpt_data[38] 2.272 against 2.254 ns (missed); e3: cap 2.21 ns and repeated leaf passes, every target met (lead 0.196 ns, rpt_data[15] 2.198 against 2.222 ns)
     - +0.223 (e1 to e3)
     - 0
     - +0.140 (e1, e3)
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g10, o18
     - b775bfe on g9's build folder: the bank's ECO rounds rerun (the same database byte for byte), the top's two ECO rounds on g9's routed top
     - both (grade)
     - make signoff: SIGNOFF PASS at both levels and --release PASS at both levels; own scripts all pass, G2's targets met again (lead 0.195 ns, skew 0.579 ns, rpt_data[15] 2.196 against 2.219 ns), flat setup +0.223 ns; the signed-off record of the mended merge
     - +0.223 / +0.307
     - 0 / 0
     - +0.031 / +0.032
     - 0
     - 0 / 0
     - 426,101 / 631,451
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g11, o19
     - 523bbbf (a diode at every crossing) on an empty build folder, the bank's stages built first from the same inputs
     - both (grade)
     - make signoff: SIGNOFF PASS and --release PASS at both levels; the strict antenna deck on the top's GDS passes with two inputs standing at 201.7 and 200.7; own scripts miss the output-flop rule by 7 ps (rpt_data[17] 2.255 against 2.248 ns), flat setup +0.058 ns, skew 0.629 ns, lead 0.171 ns; the top's detailed route took 1 h 25 min
     - +0.058 / +0.302
     - 0 / 0
     - +0.031 / +0.033
     - 0
     - 0 / 0
     - 430,964 / 644,319
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - a1
     - 523bbbf, g11's routed top before its ECO rounds, streamed to GDS with g11's bank by scripts/stream_gds.sh in a scratch folder holding a copy of the DEF (the streamed technology file finds the bank's LEF relative to the DEF)
     - prach_top_135
     - the strict antenna deck (scripts/signoff/antenna_gds.py, 4 threads): no gate over the limit, the same two inputs standing at 201.7 and 200.7 as in g11's final GDS; g11's bank GDS alone: no marker
     - -
     - -
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - trim probes b1 to b3
     - the working tree before d1164b8 (b1: its first weighing; b3: the worst port leaf first), d1164b8's clock_trim.tcl before its last refactor (b2); both ECO rounds of the top by hand on g11's routed top into scratch folders (6 threads), b2 and b3 their second round on b1's first; each round extracted by sign-off and read by the own clock-metrics script at func/slow; not the long-bench runs b1 and b2 below
     - prach_top_135
     - b1: report flops 2.205 to 2.237 ns, rpt_data[17] 2.236 against 2.247 ns, lead 0.174 ns; b2: b1's database byte for byte; b3: rpt_data[15] 2.227 against 2.221 ns (missed, t_out 0.736 ns), lead 0.198 ns
     - +0.058 (b1)
     - 0
     - -
     - -
     - -
     - -
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - g12, o20
     - d1164b8 in g11's build folder: the bank's and the top's routes rerun for diodes.tcl's new comment at e799314 (g11's databases byte for byte), the top's two ECO rounds with the mended trim (6 threads)
     - both (grade)
     - make signoff: SIGNOFF PASS and --release PASS at both levels; own scripts all pass, the output-flop rule met by 8 ps (rpt_data[17] 2.238 against 2.246 ns), lead 0.175 ns, skew 0.628 ns, flat setup +0.058 ns; the strict antenna deck passes with g11's two standing inputs
     - +0.058 / +0.302
     - 0 / 0
     - +0.031 / +0.033
     - 0
     - 0 / 0
     - 430,964 / 644,192
     - `The 135 MHz grade's first passes <grade_passes.rst>`_
   * - b1, b2
     - 31a9669 (b1), 7b7fbc7 (b2)
     - prach_top
     - make bench-long: lock, design, bench, coverage and mutants pass (29 of 30, 19 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
     - `Long top bench <long_bench.rst>`_

Placed timing uses placement parasitics, the slow corner, scan flops and
clock gates in, 5% derates and 250 ps of setup uncertainty, with ideal
clocks. At the top the banks are timed by Liberty views written from the
placed bank, so paths inside a bank are not part of the top's figures.

Mutant survivors and the tests added for them are recorded in
`Mutant survivors <mutants.rst>`_.

From c2 on, slack after the tree is on placement parasitics with the clock
propagated, both corners loaded. Routed runs (r) give extracted slack at a
nominal extraction, and the top's t1 is on placement parasitics with the
routed bank's views. The top's t3 and t4 give slack after the tree and
repair, on placement parasitics.

``runs/signoff.csv`` is written by ``signoff run --record`` from ``make
signoff`` and holds both levels' sign-off figures. In rows with two levels,
figures read bank / top; sign-off's slack is at maximum RC (slow) and
minimum RC (fast).
