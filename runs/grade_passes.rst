The 135 MHz grade's first passes
================================

The grade was built through the whole flow as soon as its RAM layer and
pipeline were merged, to find what the layout makes of them. Each run is
``make -j2 signoff NUM_CORES=8 ECO_CORES=8 SIGNOFF_CORES=5`` (g2 also with
``SIGNOFF_ARGS=--record``) on a fresh clone with an empty build folder and
``HOME`` set to an empty folder.

Run g1 (2c37953)
----------------

The bank went through sign-off, and the top stopped at global routing.

Bank. DRC, LVS, antenna, IR drop (0.129%), power (29.4 mW in the workload
window), gatesim, coverage and mutants passed. Four checks failed::

   FAIL  rtl          5 of 6 items passed: 66 of 2426 registers' next states differ from the RTL: u_peak.gen_kind[0], u_peak.gen_start[0], ...
                      1 registers of the RTL have no partner: u_peak.gen_kind[1]
   FAIL  slack        setup/func/slow: -0.5579 ns, u_input.load_line[2] to u_fft.operand_b[15]; 16 of 5239 endpoints miss, by 4.811 ns in all
   FAIL  clocks       slew/func/typ: 352.32 ps (at most 150), u_fftram0.rdata[5]/CLK; 5 of 2409 pins over
   FAIL  electrical   slew/func/slow: 14 pins over; worst u_power.high_word[12]/D 3.34 ns (at most 2.507)

* ``rtl``: the peak detector kept its window kind in two bits, of which the
  second only told the zero window from the end of the pass, which nothing
  reads. Synthesis dropped that bit, and sign-off's register check then had
  no partner for it and could not pair the 66 registers that follow it.
  The kind is now one flag, ``gen_regular`` (445e216); the bench and the
  bank's mutants were run again on it.
* ``slack``: the path is a select from the input unit in the free column to
  the FFT's operand multiplexer in band N. Placement's fanout repair drove
  it through a chain of ``buf_1`` (one of them 207 fF and 1.3 ns of slew).
  The routed bank read -0.010 ns before its ECO, and the ECO's round
  reported +0.157 ns on its own estimate, but sign-off's extraction of the
  rerouted result read -0.558 ns. This is not settled.
* ``clocks`` and ``electrical``: five capture flops of FFT RAM 0, in the
  bank's far corner, on one slow leaf, and 14 long data nets with slow
  slews. Not settled.

The routed bank filled 58.21% of its core (425,916 um2 of cells beside
770,133 um2 of RAMs in 2,054,737 um2): placement to routing grew the cells
by 12% (380,178 to 425,916 um2), where the plan allowed 9%. The outline was
recomputed from these figures at the grade's RTL freeze: 3,920 sites by
302 rows, 1,881.60 x 1,141.56 um (specification, Release 2.0).

The bank's clock tree reached a mean of 1.843 ns at slow from its pin
(L_B, latency sheet), with a spread of 0.568 ns, against release 1.3's
1.479 ns and 0.351 ns.

Top. The tree stage put the bank pins at 1.095 ns and the top's sinks at a
mean of 3.033 ns at slow, with the report flops at 2.934 to 2.974 ns: both
far over the grade's caps of about 2.55 ns and 2.36 ns (specification,
Output flops). Global routing then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the 9-row capture band between the two west RAM
stacks, on the RAMs' read data. The strip now has 184 rows and the outer
bands 8 rows each (445e216).

Run g2 (445e216)
----------------

Run g2 took the freeze outline and the taller strip. It was stopped during
the bank's detailed routing, once the two-round bank ECO below had been
shown on g1's bank, so that the next pass would carry it.

The bank ECO was run by hand on g1's routed bank, with the round-1 changes
of af80faa (buffers on data nets over the slew limit, a buffer at the centre
of each slow clock leaf) and then a second round that only resizes, each
timed on sign-off's extraction of the database before it. Sign-off's
``slack``, ``electrical`` and ``clocks`` on the result::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=7.407 setup_slack_ns=0.20336 hold_slack_ns=0.030426

Run g3 (af80faa)
----------------

Bank. SIGNOFF FAIL with one failed check of 29::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.052947 ns, u_fft.operand_b[23] to u_fft.u_cmult.im_im_low[22]; 1 of 5239 endpoints miss
   SIGNOFF FAIL prach_bank_135 (not signed off): 28 passed; failed: slack

The one path is the shared complex multiplier's partial product, which the
pipeline left as it was (specification, Pipeline). The register check, the
clock slews and the electrical checks that failed in g1 pass, and so do DRC
(0 markers) and LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - g1 (first outline, one ECO round)
     - g3 (freeze outline, two rounds)
   * - setup / hold at sign-off
     - -0.558 / +0.031 ns
     - -0.053 / +0.032 ns
   * - utilization, routed
     - 58.21%
     - 55.78%
   * - cell area
     - 425,916 um2
     - 428,048 um2
   * - L_B, mean from the bank pin at slow (spread)
     - 1.843 ns (0.568)
     - 1.897 ns (0.521)
   * - clock slew at typical
     - 352 ps
     - 128 ps
   * - IR drop, power in the workload window
     - 0.129%, 29.4 mW
     - 0.158%, 29.9 mW

Top. The strip of 184 rows routed globally without overflow. Detailed
routing took 24 iterations and went from 413 violations down to 0, mostly
Metal4 shorts on the way. Before its ECO the routed top read +0.130 ns of
setup and +0.031 ns of hold on sign-off's extraction, with the strip's
sinks at 2.583 to 3.118 ns (mean 2.785 ns). The first ECO round's clock
trim padded 724 leaves with 998 cells into its 0.12 ns window at the latest
end, which moved the top's mean to about 3.04 ns. Sign-off::

   FAIL  levels       0 of 1 items passed: prach_bank: build/signoff/prach_bank_135/report.json says FAIL
   SIGNOFF FAIL prach_top_135 (not signed off): 29 passed; failed: levels

Every other check of the top passed: setup +0.237 ns and hold +0.033 ns,
DRC with 0 markers, LVS, antenna, IR drop 0.167%, clock slew 130 ps at
typical, the rtl and equiv checks, gatesim, 26 of 30 and 18 of 20 mutants,
and both die-area and cycle goals. Power in the workload window is 167.2 mW
(121.0 mW in the RAMs, 25.1 mW in the clock), against release 1.3's
156.0 mW.

Own scripts (o13). The run's own ``clock_metrics`` stopped on a path-end
property that does not exist, and so counted as failed; the corrected
script (de382fc) was run again on g3's databases::

   MISS flat_timing func/slow: setup: worst slack -0.053 ns, total -0.212 ns
   MISS clock_metrics func/slow: output flops: nearest to its limit rpt_data[14]: insertion 2.663 ns, t_out 1.745 ns, limit 1.212 ns
   MISS clock_metrics func/slow: report lead: top mean 3.021 ns over 4972 sinks, report flops 2.658 to 2.689 ns, lead 0.363 ns, limit 0.2 ns
   MISS clock_metrics func/slow: top mean: 3.021 ns, cap 2.55 ns
   ok   clock_metrics func/slow: skew clk: 0.539 ns (arrivals 2.591 to 3.131 ns), limit 0.8 ns
   ok   flat_timing func/fast: hold: worst slack 0.004 ns, total 0.000 ns
   ok   scan_shift prach_top: 21 chains, 14675 of 14675 flops shifted
   ok   reset_xstate: PASS
   ok   utilization: 55.78% (cells 428048 um2 in 29980 instances, macros 770133 um2 in 8, core 2147959 um2), target 56% within 0.5 points
   ok   hold_share: flat 3016 hold cells, 47826 of 2342153 um2 = 2.04%, limit under 10%
   ok   spare_cells prach_top: ... 130 clusters, 1560 cells, 18870 um2 ... every cell within 94 um of a cluster centre

The bank budgets passed in all four copies, both modes and both corners,
and each copy's mean lies within 24 ps of the latency sheet's L_B at slow.

What was left after g3
----------------------

* The bank's one path, -0.053 ns, in the shared complex multiplier: the
  same path sets the flat setup miss, and the top's ``levels`` check fails
  only on the bank's verdict.
* Review item G2, the output-flop rule and the caps on the top's mean and
  the report lead. The bank pins are reached at about 1.26 ns and L_B is
  1.897 ns, so the banks' sinks sit near 3.1 ns at slow and the strip is
  balanced to them; the cap of 2.55 ns needs about 0.5 ns out of the trunk,
  the bank tree or both. The report flops are placed with the merge, not at
  the east pins, so each drives 180 fF through a ``buf_1`` (t_out 1.745 ns
  against the 0.6 ns planned). This was the first attempt at these
  targets.

Hand-off from g3. ``make handoff`` was run on g3's databases, as the
requirements let the hand-off go on from the best routed database of a
design not yet signed off. It wrote and checked every view into
``build/handoff_135/prach_top_135`` and ``prach_bank_135``, each file
named with the grade, and the cross-check of the top's timing model found
no gain against flat timing on any port at either corner: every setup and
hold gain is -0.001 ns.

The bank's one path
-------------------

The path of g3's miss ran from ``u_fft.operand_b[23]`` through four
``buf_1`` to the multiplier's partial products. Timed again on sign-off's
extraction of each ECO round's output, it read +0.339 ns after the first
round and -0.053 ns after the second: the second round had put a ``buf_1``
(``fanout7816``) on it, worth 0.39 ns. The first round's antenna repair had
added a diode to a net of eight loads, and a diode is a load, so the net
stood over the kit's fanout limit of 8. The second round's
``repair_design`` split it with the smallest buffer on a new net, which
that round timed with no wire, since only the nets it inherits carry
sign-off's extraction, and its setup repair then saw nothing to mend.

Each ECO round now splits any net that the timer reads over the fanout
limit after its antenna repair, with a ``buf_4`` for each group of
neighbouring loads, and routes it, so that the next round times it on its
extraction (10d60da). On g3's routed bank (probe x1) the first round split
that one net into two groups, the second round inserted nothing and
resized ten cells, and sign-off's extraction of the result read +0.172 ns
of setup at slow (``u_power.high_word[17]`` to
``u_power.low_square[3][13]``) and +0.032 ns of hold at fast. A sign-off
run on that bank passed every check but two: ``slack``, only because
``tb/pending`` still held the row for g3's miss, which sign-off fails once
nothing fails under it, and ``record``, whose figures were g3's. Both rows
of ``tb/pending`` that the fix clears were then removed (7f5073e).

Run g4 (7f5073e)
----------------

Run g4 is ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=5`` on a clean clone of 7f5073e, with an empty build folder
and ``HOME`` set to an empty folder. It took 2 h 16 min, the top's detailed
route 55 min of it. ``runs/signoff.csv`` holds its figures.

Every stage up to the bank's routed database equals g3's: the bank's
``final.def`` is g3's byte for byte, and so are the top's ``final.def``,
``eco1/final.def`` and ``eco/final.def``: the bank's new views moved its
Liberty figures by about 1 ps, and the top's flow came to the same layout.
Only the bank's ECO changed::

   SIGNOFF PASS prach_bank_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup at slow / hold at fast, sign-off
     - +0.172 / +0.032 ns
     - +0.237 / +0.033 ns
   * - cell area, utilization
     - 428,070 um2, 55.78%
     - 629,961 um2
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
   * - power in the workload window, IR drop
     - 29.93 mW, 0.158%
     - 167.2 mW, 0.167%
   * - mutants, all / control
     - 90% / 85%
     - 86.7% / 90%
   * - L_B at slow (spread)
     - 1.897 ns (0.520)
     - -

Own scripts (o14), from the same ``make signoff``: flat timing now passes
in both modes and corners (setup +0.172 ns at slow, hold +0.004 ns at
fast), and so do scan
shift through all 21 chains (14,675 flops), the four-state reset
simulation, utilization (55.78%), the hold share (2.04%), the bank budgets
in all four copies, the latency sheet (each copy within 24 ps of L_B) and
the spare check. The clock metrics script still misses review item G2's
three targets at slow, with the figures of g3, since the top is the same
layout::

   MISS clock_metrics func/slow: output flops: nearest to its limit rpt_data[14]: insertion 2.663 ns, t_out 1.745 ns, limit 1.212 ns
   MISS clock_metrics func/slow: report lead: top mean 3.021 ns over 4972 sinks, report flops 2.658 to 2.689 ns, lead 0.363 ns, limit 0.2 ns
   MISS clock_metrics func/slow: top mean: 3.021 ns, cap 2.55 ns
   ok   clock_metrics func/slow: skew clk: 0.539 ns (arrivals 2.591 to 3.131 ns), limit 0.8 ns

At the fast corner the output-flop rule and the report lead are met
(``rpt_data[14]`` at 1.192 ns against 2.332 ns, lead 0.150 ns).

Release runs and hand-off. On g4's checkout and build::

   $ signoff run -j 4 --release signoff/prach_bank_135.toml --out build/release_bank_135
   SIGNOFF PASS prach_bank_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 8 --release signoff/prach_top_135.toml --out build/release_top_135
   SIGNOFF PASS prach_top_135: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_CORES=3`` on the same build rebuilt nothing of the
layout and wrote and checked every view into ``build/handoff_135``. The
cross-check of the top's timing model against flat timing found no gain
on any port at either corner (every setup and hold gain -0.001 or -0.000
ns), and its clock insertion within 2 ps of flat timing's.

Review item G2 after g4
-----------------------

G2's caps are not met, and g4 made no new attempt at them: its top is g3's
layout. What sets the top's mean was measured on g3's databases and, where
marked, in probes on g3's placed bank:

* The banks' flops. The top balances its strip to them, and they sit at
  the bank pin's arrival (0.96 ns at slow in g4, on sign-off's extraction) plus L_B, 1.897 ns. The
  specification expected an L_B no smaller than release 1.3's 1.479 ns,
  and the grade's is 0.418 ns more. Of the grade's
  L_B, the tree stage's pads on early leaves give 0.173 ns on average
  (2,315 of the 2,425 sinks lie behind one or two ``buf_2`` pads) and the
  tree builder's delay buffers 0.199 ns, both put in to hold the bank's
  spread (sign-off's extraction of g3's bank).
* Without the pads (probe x3, ``CTS_LEAF_SPREAD=5``) the bank's mean at
  the tree stage fell from 2.202 to 2.079 ns and its spread grew from 0.752
  to 0.874 ns, on placement's estimate. With buffers 600 um apart instead
  of 300 (probe x2, ``CTS_BUF_DISTANCE=600``) the mean was 2.182 ns, and
  with the tree builder's insertion-delay balancing off (probe x4,
  ``-no_insertion_delay``) it rose to 2.686 ns, with a spread of 1.553 ns.
* The strip's trim. The top's first ECO round pads the strip's early
  leaves into a window 0.12 ns wide that ends at its latest sink, so that
  the strip's own spread stays near the 0.15 ns of review item F2; in g3
  that moved the strip's mean from 2.785 to about 3.04 ns. Its latest
  sinks are the groups behind the clock gates.
* The report flops. They are placed with the merge, not at the east pins,
  and ``rpt_data[14]``'s flop drives 180 fF through a ``buf_1``, so its
  t_out is 1.745 ns against the 0.6 ns planned.

With the report flops at t_out 0.6 ns, the rule and the lead leave them a
window from the top's mean less 0.2 ns to 2.357 ns, which is 7 ps wide at
a mean of 2.55 ns and opens only as the mean falls below it. Meeting all
three needs the strip's latest sinks, and with them the banks' flops,
about 0.5 ns earlier: a bank tree with fewer levels or without the pads,
and clock gates fed higher on the spine. That is the next attempt; of the
three that the requirements ask before a target may stand missed, one has
been made.

What is left
------------

* Review item G2, above, in ``tb/pending``.
* The twelve mutant survivors of g4 at both levels have no better test
  yet (runs/mutants.rst, The grade's survivors).
