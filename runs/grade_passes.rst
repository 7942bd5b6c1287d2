The 135 MHz grade's first passes
================================

The grade was built through the whole flow as soon as its RAM layer and
pipeline were merged, to find what the layout makes of them. Each run is
``make signoff NUM_CORES=8 ECO_CORES=8 SIGNOFF_CORES=5`` (g2 and the later
record runs also with ``SIGNOFF_ARGS=--record``) on a fresh clone with an
empty build folder and ``HOME`` set to an empty folder. Where a run's
section gives its make command, that command includes its job count
(``-j3``); for g1 and g2 the job count is not recorded.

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

Review item G2: the second attempt
----------------------------------

The first attempt (g3, with the same top in g4) left the top's mean clock
arrival at 3.021 ns against the cap of 2.55 ns. The second attempt took
out the latency that balances nothing, after measuring where each
nanosecond of g4's arrivals goes on sign-off's extraction at slow
(derated, as the clock metrics script reads them):

* The top's own sinks: 0.049 ns at the port, 0.409 in the two trunk
  buffers, 0.230 in the root buffer at the die centre, 0.314 in the
  spine's foot, 0.811 in the four spine levels to the 16 taps, 0.441 in the
  tree builder's local trees, 0.099 in fanout splits and 0.140 in gate feeds
  and gates: 2.494 ns before any delay. Then 0.145 ns of group delays,
  0.132 of tree-stage pads and 0.250 of clock trim.
* The banks' flops: the bank pins at 0.96 ns, of which a branch buffer
  added to meet the strip took 0.11 ns, then L_B 1.897 ns, of which the
  tree stage's pads took 0.174 ns. The tree builder's delay buffers stand
  ahead of the ungated flops (three), the peak gate (two) and the input
  gates (up to six), to match the FFT's and power unit's gated trees, which
  are four to five levels deep behind their gates.
* The pads were the waste: set against the latest sink, which was a few
  outlying sinks (2.719 ns in the bank on placement's estimate, against
  2.505 ns at the 99th percentile), they went on 413 of the bank's 441
  leaves and 812 of the top's and raised each tree by a pad without
  narrowing it. The clock trim's window ended at the strip's latest sink
  and lifted the strip's mean from 2.785 to 2.917 ns in the ECO
  rounds' reports.

The changes (e9c4a77):

* Pads are set against the 99th-percentile sink, and the bank's allowed
  spread is 0.45 ns (probes y1 and y2: 48 of the bank's leaves padded, mean
  2.106 ns against 2.202 at the tree stage).
* The top has no root buffer: the last trunk buffer drives the four bank
  branch buffers, which now stand at the die centre, and the spine's foot.
  With the branch buffers beside the pins, the northern pins came 0.06 ns
  after the southern (probe z1); at the centre they are within 0.012 ns
  (z2).
* The spine splits each span in four, so the taps are three buffers from
  the trunk, not five.
* The trim window is centred on the strip's median sink (or ends at the
  latest sink where that comes first), in both ECO rounds.
* The report flops move beside their east pins before the tree, their
  output buffers become ``buf_4`` and each flop's other loads (the next
  scan input and the enable's hold logic) get a buffer of their own.
* The constraints are read again before the tree stage's repair, so that
  the port budgets' reference register is the balanced tree's.

On g4's placed top with its bank views and a latency sheet 0.13 ns shorter,
global routing read the strip's mean at 2.386 ns against 2.836 ns in g4
(probe z3). Two probes were not committed: late clock gates sharing a
buffer on the spine instead of a fanout split in front of the spine's own
taps (z4: mean 2.356 ns, spread 0.628 against 0.784 ns), and the taps
driving their local trees' loads without the tree builder's root buffer
(z5: 2.402 ns, since the strip is then delayed up to the banks' flops
anyway, 2.886 ns on the tree stage's estimate against the strip's 2.915).
In the bank, bypassing the tree builder's delay buffers and feeding the five
gates from the tree's root buffer (y4) gave 2.039 ns at the tree stage
against y2's 2.106, with a spread of 0.756 ns; feeding them from its
input (y5) doubled the spread.

Run g5 (e9c4a77) built the bank with these trees: L_B 1.790 ns, spread
0.471 ns, against 1.897 and 0.520 ns in g4. Its sign-off failed the slack
check on one endpoint, -0.036 ns from ``u_power.high_word[17]`` to
``u_power.low_square[3][14]``: an ``o21ai_1`` drove 360 um of wire and an
antenna diode at 1.89 ns of slew, and the ECO's setup repair could not
rebuffer the routed net (RSZ-0075, makeBufferedNet failed). The run was
stopped during the top's detailed route. Each ECO round now puts a
``buf_4`` beside the driver of every net that reaches an input on a path
with less than 0.15 ns of setup slack at over 1.0 ns of slew (28d4571).
On g5's routed bank both rounds found four such nets each, and sign-off's
slack check then passed at +0.223 ns setup and +0.031 ns hold (probe x5).

Run g6 (28d4571)
----------------

Run g6 is ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=5`` on a clean clone of 28d4571, with an empty build folder
and ``HOME`` set to an empty folder. Its bank equals g5's up to the routed
database, and its ECO rounds equal probe x5's.

Bank: SIGNOFF PASS, 29 checks, and ``signoff run -j 4 --release`` PASS, 30
checks; setup +0.223 ns, hold +0.031 ns, L_B 1.790 ns with a spread of
0.471 ns, 426,101 um2 of cells (55.69%), 29.3 mW in the workload window.

Top: SIGNOFF PASS, 30 checks; setup +0.025 ns, hold +0.030 ns, 616,101 um2
of cells, 162.4 mW in the workload window, DRC and LVS clean. Its worst
setup path is ``rpt_ready`` into ``u_egress.rpt_data[0]``, the path that
flat timing reads below. ``--release`` was not run at the top, since the
run was not adopted.

Own scripts (o15), from the same ``make signoff``::

   ok   clock_metrics func/slow: top mean: 2.426 ns, cap 2.55 ns
   MISS clock_metrics func/slow: report lead: top mean 2.426 ns over 4972 sinks, report flops 2.226 to 2.261 ns, lead 0.200 ns, limit 0.2 ns
   MISS clock_metrics func/slow: output flops: nearest to its limit rpt_data[17]: insertion 2.250 ns, t_out 0.771 ns, limit 2.186 ns
   ok   clock_metrics func/slow: skew clk: 0.739 ns (arrivals 2.156 to 2.895 ns), limit 0.8 ns
   MISS flat_timing func/slow: setup: worst slack -0.090 ns, total -0.617 ns

Every other own script passed: flat hold (+0.030 ns at fast), flat timing
in shift, scan shift through the 21 chains, the four-state reset,
utilization (55.69%), the hold share, the bank budgets in all four copies,
the latency sheet (each copy within 44 ps of L_B) and the spare check.

* The top's mean met its cap for the first time, 2.426 ns against 3.021 ns
  in g4.
* The report flops' window is empty by 0.040 ns. Their lead allows no
  insertion under 2.226 ns (the mean less 0.2 ns), and their output-flop
  rule none over 2.186 ns (7.407 - 0.25 - 4.2 - t_out, with t_out 0.771 ns
  through the ``buf_4`` at the pin). The trim put them at 2.226 to
  2.261 ns, against its port cap of 2.25 ns, so the lead reads 0.200 ns and
  fails at the limit. A ``buf_8`` at the pin took 0.074 ns off t_out on
  probe z3's database, which would open the window by 0.034 ns.
* Flat timing misses setup on ``rpt_ready`` into the moved report flops,
  by up to 0.090 ns at 16 endpoints (-0.617 ns in all). Each flop's enable
  logic stayed with the egress unit, up to 820 um from the pin, so ``rpt_ready`` runs from the
  east pin to the egress unit and back. The top's own sign-off passes the
  same paths: its port budgets count from the mean of the top's own
  registers, 2.426 ns, while flat timing counts them from the mean of every
  register of both levels, which the banks' flops (centred about
  2.52 ns) move later.
* The output hold sets a floor under t_out. The report ports' minimum
  output delay is 0 ns from the mean arrival, so at fast each report flop
  needs a clock-to-pin delay over its lead there; on probe z3's database
  the flop and a ``buf_4`` gave 0.127 ns against a lead of 0.18 ns, and hold
  repair put a ``dlygate4sd3`` (0.71 ns at slow) in the path. In g6 the lead
  at fast was 0.063 ns and t_out at slow 0.771 ns.

Run g4 stays the signed-off record: g6 trades the mean's miss for a flat
setup miss, and two of G2's three targets still miss. The flow is back to
g4's (e806ef4), and g6's figures are not in ``runs/signoff.csv``. This was
the second attempt at G2's targets.

The next attempt, from these measurements:

* Move each report flop's enable logic with it, or feed ``rpt_ready`` to the
  egress unit through a register, so that the east pin's paths stay short.
* A ``buf_8`` at each report pin, and the trim's port window set from the
  strip's mean (from 0.15 to 0.05 ns before it) instead of a fixed 2.25 ns.
* Late clock gates sharing one buffer on the spine (probe z4) and the
  bank's gates fed from the root of its gate tree without the delay
  buffers (probe y4), for a further 0.05 to 0.1 ns off the mean and the
  strip's spread.

Review item G2: the third attempt
---------------------------------

The third attempt keeps g6's clock trees and ECO (e9c4a77 and 28d4571,
applied again) and takes on what g6 measured (f9e3688):

* The report flops' data logic moves with them. Each report flop holds its
  word until ``rpt_ready``, so its D input is a multiplexer of its own
  output and the next word, selected by logic on ``rpt_ready``. In g6 that
  multiplexer stayed with the egress unit, and its ``a21oi_2`` drove
  169 fF at 0.9 ns back to the flop at the pin. The tree stage now moves
  every cell that drives only report flops' D inputs and cells already
  moved, from the flops backwards, to the centre of its loads: 114 cells.
  Cells with other loads stay, so the long wires carry register outputs and
  the shared select net.
* Each report flop becomes an ``sdfrbpq_2`` and its output buffer a
  ``buf_8``. On g6's routed top with sign-off's extraction, t_out was
  0.771 ns with the ``buf_4`` and ``sdfrbpq_1``, 0.725 ns with a ``buf_8``
  and 0.662 ns with both, while the report ports' hold at fast kept
  0.11 ns of slack.
* Late clock gates that move up the spine share one buffer on a spine net
  where they would put it over the fanout limit (probe z4's change), so
  that the fanout repair puts no buffer ahead of the spine's own taps.
* The clock trim pads the report and ingress-ready leaves to start 0.17 ns
  before the strip's mean (``CLOCK_TRIM_PORT_LEAD``) where their cap of
  2.25 ns leaves room, so that their lead stays under 0.2 ns.

Probe z6 ran the top from the tree stage on g6's placed top and bank
(``make -j2 signoff NUM_CORES=7 ECO_CORES=7 SIGNOFF_CORES=4`` on a clone
of f9e3688 whose build folder held g6's, without ``--record``). Global
routing read the strip's mean at 2.380 ns with a spread of 0.644 ns
(g6: 2.409 and 0.739 ns) and setup at +0.003 ns (g6: -0.021 ns). Its
own scripts passed all three of G2's targets, and its sign-off failed only
``record`` (no ``--record``) and, through the bank's report, ``levels``.
Run g7 then repeated it from a clean checkout.

Run g7 (f9e3688)
----------------

Run g7 is ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=5`` on a clean clone of f9e3688, with an empty build folder
and ``HOME`` set to an empty folder. Its bank equals g6's byte for byte
(the bank's scripts are g6's), and its routed and final tops equal probe
z6's.

Bank: SIGNOFF PASS, 29 checks; setup +0.223 ns, hold +0.031 ns, L_B
1.790 ns, 426,101 um2 of cells (55.69%), 29.3 mW in the workload window,
clock slew 147 ps against the 150 ps limit.

Top: SIGNOFF PASS, 30 checks, ``levels`` among them; setup +0.170 ns,
hold +0.039 ns, 624,215 um2 of cells, 162.4 mW in the workload window
(118.5 mW in the RAMs, 22.9 mW in the clock), IR drop 0.158%, DRC 0
markers and LVS pass.

Release runs, on g7's checkout and build::

   $ signoff run -j 4 --release signoff/prach_bank_135.toml --out build/release_bank_135
   SIGNOFF PASS prach_bank_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 8 --release signoff/prach_top_135.toml --out build/release_top_135
   SIGNOFF PASS prach_top_135: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_CORES=3`` on the same build rebuilt nothing of the
layout and wrote and checked every view into ``build/handoff_135``. The
cross-check of the top's timing model against flat timing found no gain
on any port at either corner (every setup and hold gain between -0.005 and
-0.000 ns), and its clock insertion within 5 ps of flat timing's.

Own scripts (o16), from the same ``make signoff``, every one passing::

   ok   clock_metrics func/slow: insertion clk: 2.819 ns at most over 14672 sinks, limit 5.1 ns
   ok   clock_metrics func/slow: skew clk: 0.670 ns (arrivals 2.149 to 2.819 ns), limit 0.8 ns
   ok   clock_metrics func/slow: output flops: nearest to its limit rpt_data[38]: insertion 2.276 ns, t_out 0.675 ns, limit 2.282 ns
   ok   clock_metrics func/slow: report lead: top mean 2.402 ns over 4972 sinks, report flops 2.228 to 2.278 ns, lead 0.173 ns, limit 0.2 ns
   ok   clock_metrics func/slow: top mean: 2.402 ns, cap 2.55 ns
   ok   flat_timing func/slow: setup: worst slack 0.030 ns, total 0.000 ns
   ok   flat_timing func/fast: hold: worst slack 0.030 ns, total 0.000 ns

The rest: flat timing in shift (setup +3.331 ns at slow, hold +0.030 ns at
fast), scan shift through the 21 chains (14,675 flops), the four-state
reset, utilization (55.69%), the hold share (2.35%), the bank budgets in
all four copies, the latency sheet (each copy within 41 ps of L_B) and the
spare check (92 and 94 um). At fast the report flops lead the mean by
0.049 ns and the output-flop rule has 1.58 ns to spare.

* Flat timing's worst path is ``rpt_ready`` into ``u_egress.rpt_data[57]``
  at +0.030 ns: the multiplexer (``nor2_1`` and ``a21oi_1``) now sits beside
  the flop, and the path's long wire is the shared select net, driven by
  two ``buf_2`` fanout buffers at 0.43 and 0.37 ns. The flop's setup time
  fell from 0.581 to 0.367 ns with the sharper slew at D. Flat timing still
  counts the input budget from a bank flop (2.542 ns), the top's sign-off
  from the top's mean, and the same path reads +0.170 ns or more there.
* The output-flop rule is met by 6 ps at ``rpt_data[38]``. The trim caps
  the report leaves at 2.25 ns on the extraction that it reads; after the
  last reroute they read 2.228 to 2.278 ns. A reroute near the east pins
  can undo it; the clock metrics script reads it on every sign-off run.
* The bank's clock slew at typical, 147 ps, is 3 ps under its limit (g4:
  128 ps), from g6's bank tree, which g7 keeps.

Run g7's layout was the grade's signed-off layout, signed off again as g8
below, until run g9 laid out the mended merge. This was the third attempt at G2's
targets, and all three are met.

Run g8 (7f06f11)
----------------

Run g8 is the command of g7 on a copy of g7's build, at 7f06f11. That
commit adds the cases written for mutant survivors (runs/mutants.rst) to
both levels' sign-off benches as an extra bench, and keeps the hash of each
extraction's parasitics in the stamps of the stages after it, so that a
sign-off configuration change redoes only the extractions. Before that
change, the same edit had rebuilt both ECO rounds of the bank, its views
and the whole top from its floorplan, since those stages waited on the
extraction's date. The flow redid the six extractions, which gave the same
parasitics, and nothing else::

   $ make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8 SIGNOFF_CORES=5
   SIGNOFF PASS prach_bank_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
   $ signoff run -j 4 --release signoff/prach_bank_135.toml --out build/release_bank_135
   SIGNOFF PASS prach_bank_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 6 --release signoff/prach_top_135.toml --out build/release_top_135
   SIGNOFF PASS prach_top_135: 31 passed; not applicable: frozen, rebuilt, faults

The own scripts all passed with g7's figures. Sign-off's mutants caught
28 of 30 and 18 of 20 at the bank and 27 of 30 and 19 of 20 at the top
(g7: 27 and 17, 26 and 18). The whole run took 52 minutes.

Every figure but the mutants equals g7's, so ``runs/signoff.csv`` did not
change. On a copy of g8's bank with its extractions, ECO rounds, views and
latency sheet removed, the new rules rebuilt them in 8 minutes, equal to
g7's byte for byte, and a second ``make`` redid nothing.

The merge and STATUS mends (run g9)
-----------------------------------

Two faults of ``prach_top`` were mended at 5385afd.

* With N_CS 1 to 3 windows close on consecutive bins, so all four banks
  present results in consecutive cycles. The merge held one queued result
  per bank and took one a cycle, and a bank's next result overwrote one
  not yet taken (its assertion ``no_queue_overrun`` fired). The banks walk
  in step, so the results of one cycle belong to one window. They are now
  registered and reduced to the best one by the merge rule in bank order,
  and the table takes one reduced result a cycle at any layout. A drop
  counts every bank result that it holds. ``same_window`` and ``one_best``
  check the reduction.
* STATUS busy was ``sequencer_busy || !merge_idle``, which read 0 in the
  cycle of the final root's pass pulse: the sequencer goes idle on that
  edge and the merge leaves idle one edge later. The pass pulse now counts
  as busy.

Three cases in ``tests/cases/defects`` (``model/gen_defect_cases.py``) run
in both levels' sign-off benches. Each failed on the RTL before the mend
(7e57b53) and passes after it:

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - before the mend
   * - ``adjacent_windows``
     - N_CS 1, Z 2, G 1, d_start 838, THRESHOLD 0, four random occasions
       whose winners cover every bank
     - ``no_queue_overrun`` fired; with the assertion taken out, word 1 came
       from bank 0 (d -2) where the model gives bank 3 (d +1)
   * - ``ncs1_windows``
     - N_CS 1, Z 64: two random occasions at THRESHOLD 0 (252 results in 77
       cycles, 192 drops each) and two with 20 arrivals, DROPPED read at the
       end (398)
     - ``no_queue_overrun`` fired; without it, word 3 had d -2 for -1
   * - ``status_sweep``
     - 120 all-zero one-root occasions, one STATUS read each, stepped a
       cycle at a time over 30 cycles across the final pass's start at four
       ``host_clk`` phases
     - three reads, exactly those on the pass cycle, returned 0

Run g9 is ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=5`` at f6ff116 with ``HOME`` set to an empty folder, in a
build folder that started empty. The bank's stages had been built there
from 7e57b53 by ``make -j3 NUM_CORES=8 ECO_CORES=8
build/prach_bank_135/eco/final.gds views-bank latency-bank``, and since
their inputs are the same at f6ff116, the sign-off command found them
current and rebuilt only the top. The run took about three hours, 2 h 12
min of it in the top's detailed route (39 iterations from 10,988
violations, mostly Metal4 and Metal5 shorts, to 0, then a second pass
after the antenna repair).

Bank: SIGNOFF PASS, 29 checks, and ``--release`` PASS, 30 checks. Every
figure equals g7's (setup +0.223 ns, hold +0.031 ns, 426,101 um2 of cells,
29.3 mW, clock slew 146.65 ps at typical). Mutants caught 28 of 30 and 18
of 20. The size check, with the ceilings now locked, reads 20,495 cells
(buffers and ties aside) against 51,000, and the top's 19,097 against
39,000 (``signoff run signoff/prach_top_135.toml --only lock,size``).

Top: SIGNOFF PASS, 30 checks, ``levels`` among them; setup +0.063 ns,
hold +0.031 ns, 632,836 um2 of cells, 163.2 mW in the workload window
(118.5 mW in the RAMs, 23.6 mW in the clock), IR drop 0.124%, clock slew
90 ps at typical, DRC 0 markers and LVS pass. Mutants caught 27 of 30 and
19 of 20, with g8's survivors. The routed top read +0.121 ns of setup and
-0.156 ns of hold on sign-off's extraction before its ECO rounds, +0.095
and +0.029 ns after the first::

   SIGNOFF PASS prach_bank_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
   $ signoff run -j 4 --release signoff/prach_bank_135.toml --out build/release_bank_135
   SIGNOFF PASS prach_bank_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 8 --release signoff/prach_top_135.toml --out build/release_top_135
   SIGNOFF PASS prach_top_135: 31 passed; not applicable: frozen, rebuilt, faults

Own scripts (o17), from the same ``make signoff``, which therefore ended
with an error. Three items miss, all at slow::

   MISS flat_timing func/slow: setup: worst slack -0.151 ns, total -2.140 ns
   MISS clock_metrics func/slow: skew clk: 0.838 ns (arrivals 2.110 to 2.948 ns), limit 0.8 ns
   MISS clock_metrics func/slow: report lead: top mean 2.368 ns over 4977 sinks, report flops 2.147 to 2.188 ns, lead 0.222 ns, limit 0.2 ns
   ok   clock_metrics func/slow: output flops: nearest to its limit rpt_data[17]: insertion 2.184 ns, t_out 0.705 ns, limit 2.252 ns
   ok   clock_metrics func/slow: top mean: 2.368 ns, cap 2.55 ns

The rest passes: flat hold (+0.051 ns slow, +0.018 ns fast), flat timing in
shift, flat skew at fast (0.393 ns), scan shift through the 21 chains
(14,680 flops), the four-state reset, utilization (55.69%), the hold share
(2.35%), the bank budgets in all four copies, the latency sheet (each copy
within 63 ps of L_B) and the spare check (92 and 94 um).

.. list-table::
   :header-rows: 1

   * - at slow
     - g7
     - g9
   * - flat setup
     - +0.030 ns
     - -0.151 ns
   * - flat skew
     - 0.670 ns (2.149 to 2.819)
     - 0.838 ns (2.110 to 2.948)
   * - top mean
     - 2.402 ns
     - 2.368 ns
   * - report flops
     - 2.228 to 2.278 ns, lead 0.173 ns
     - 2.147 to 2.188 ns, lead 0.222 ns
   * - output-flop rule, nearest
     - ``rpt_data[38]`` 2.276 against 2.282 ns
     - ``rpt_data[17]`` 2.184 against 2.252 ns

* Flat setup: every failing path is ``rpt_ready`` into the report flops.
  The select net now takes 2.08 ns from the pin to a flop's D through
  eight cells (``buf_8``, two ``nor2``, two ``buf_8``, ``buf_16``,
  ``buf_2``, ``buf_4`` and the ``mux2_1``), where g7's had two ``buf_2``
  fanout buffers. The top's sign-off times the same
  paths with positive slack, because it counts the input budget from the
  top's own mean, 0.214 ns later than flat timing's mean of every
  register, so the ECO rounds saw nothing to repair there.
* Skew and lead: the latest sinks are the merge's slot registers behind
  their clock gates (880 sinks above 2.85 ns, the latest 2.948 ns), and
  the earliest four are three CORDIC stage registers and
  ``u_ingress.rx_ready`` at 2.110 ns. Without those four the spread would
  still be 0.803 ns. The report flops ended 0.05 ns earlier than the
  trim's lower bound of 0.17 ns before the mean, since the mean is read
  after the last reroute.

So the mended RTL was signed off by the sign-off command at both levels,
and its layout missed three of the project's own targets. Run g10 (next
section) meets them by an ECO on g9's routed top.

``make handoff HANDOFF_CORES=3`` on g9's build rebuilt nothing of the
layout and wrote and checked every view. The top's timing model gains
nothing against flat timing on any port at either corner (every gain
between -0.002 and -0.000 ns), and its clock insertion is within 2 ps of
flat timing's.

The top's ECO for flat timing and G2 (run g10)
----------------------------------------------

Run g9's routed top is kept, and its two ECO rounds now do three things
more (commit b775bfe). Each was read from g9's paths and arrivals, tried on
g9's routed top in a scratch folder (probes e0 to e3) and then run by the
flow.

* The report enable. ``rpt_ready`` enters at the east edge beside the
  report flops, but the two ``nor2`` gates that make the report register's
  load enable from it sat with the egress logic 830 um to the west, and the
  enable came back through up to five levels of buffers, 20 in all, three
  of them ``buf_1`` and three ``buf_2`` from the flow's repairs. The tree stage had not moved
  them with the report flops' data logic, since they also drive cells that
  do not serve the report flops. The first round now copies the two gates,
  one size stronger, beside the flops, replaces the chain by a tree of
  ``buf_8`` groups of at most eight neighbouring loads under two ``buf_16``
  levels, copies the one far load gate whose result comes back east (the
  top report bit's ``nand2``), and puts the port buffer's three far loads
  behind a ``buf_8`` of their own (``flow/scripts/port_trees.tcl``). It
  rebuilt one tree: 20 buffers and 98 loads.
* Late gated groups. The tree stage balanced its groups on estimated wires
  and put three group delays (0.5 ns) ahead of five merge slot gates, whose
  270 flops then came last, up to 0.58 ns after the strip's median. Each
  clock gate whose flops end more than ``CLOCK_TRIM_GATE_LATE`` (0.15 ns)
  after the trim window is now fed from the net above its feed that puts
  its latest flop nearest the window's end, within the fanout limit: four
  slot gates from above two of the delays (2.93 to 2.94 ns predicted to
  2.44 to 2.45), slot 11 from the spine tap (2.977 to 2.322 ns) and the
  sequencer's shadow gate (2.629 to 2.493 ns). With the strip's centre
  lower, the banks' clock pins get no pad.
* Leaf sizes. The pads step by 0.136 ns at least, so leaves a few tens of
  ps short of their window were left alone: the report flops' leaves and
  the leaf of ``rx_ready`` and three CORDIC stage registers. Each such leaf
  buffer is now timed at ``buf_16``, ``buf_8``, ``buf_4`` and ``buf_2`` and
  keeps the size that puts its sinks nearest their window with their slew
  within 0.2 ns at slow (42 leaves resized in the first round). In the
  second round the passes repeat after the pads' resizing, and where a leaf
  stays outside, its parent buffer is sized the same way for all its
  leaves (two split buffers of the report flops' tap). The report leaves'
  cap is 2.21 ns, under the lowest limit that the output-flop rule gave in
  the probes (2.222 ns, ``t_out`` 0.735 ns behind a ``buf_4`` leaf).

.. list-table:: Probes on g9's routed top, flat timing at slow after each round
   :header-rows: 1

   * - probe
     - what changed
     - flat setup
     - flat skew
     - report lead
     - output-flop rule, nearest
   * - e1, first round
     - the three edits above, leaf sizing in the first round only, cap
       2.25 ns
     - +0.223 ns
     - 0.579 ns
     - 0.185 ns
     - ``rpt_data[15]`` 2.159 against 2.241 ns
   * - e1, second round
     - the same scripts
     - +0.223 ns
     - 0.589 ns
     - 0.205 ns, missed: two report leaves 0.02 ns short with a ``buf_4``
     - ``rpt_data[15]`` 2.200 against 2.222 ns
   * - e2, second round on e1's first
     - parents sized too
     - +0.223 ns
     - 0.579 ns
     - 0.190 ns
     - ``rpt_data[38]`` 2.272 against 2.254 ns, missed: a leaf sized to the
       2.25 ns cap
   * - e3, both rounds
     - cap 2.21 ns, leaf passes repeated (7 threads)
     - +0.223 ns
     - 0.580 ns
     - 0.196 ns
     - ``rpt_data[15]`` 2.198 against 2.222 ns

Probe e0, an earlier form of e1's first round whose leaf sizing read arrivals
without updating the timing and so resized nothing, gave the same figures
as e1's first round except the skew (0.601 ns) and a flat setup miss of
-0.174 ns on ``rpt_data[63]``, whose input gate sat 830 um west; that led
to the copy of far gates that send their result back.

Run g10 is ``make --no-print-directory ECO_CORES=8 NUM_CORES=8
build/prach_bank_135/eco/final.gds views-bank latency-bank`` and then
``build/prach_top_135/eco/final.gds build/prach_top_135/eco/rc/done``, and
``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=8``, at b775bfe with ``HOME`` set to an empty folder, in g9's
build folder. The bank's two ECO rounds ran again for the changed
``eco.tcl`` and wrote g9's database byte for byte, so the bank's views and
latency sheet were not rebuilt; only its GDS and extractions were written
again. The top's first round took 14 min and its second 23 min (beside
probe e3).

Bank: SIGNOFF PASS, 29 checks, and ``--release`` PASS, 30 checks, every
figure as in g9. Top: SIGNOFF PASS, 30 checks, ``levels`` among them;
setup +0.307 ns, hold +0.032 ns, 631,451 um2 of cells, 162.5 mW (118.5 mW in the RAMs, 23.0 mW in the clock) in the
workload window, IR drop 0.124%, clock slew 111 ps at typical, DRC 0
markers and LVS pass; ``--release`` PASS, 31 checks. Mutants caught
28 of 30 and 18 of 20 at the bank, and 27 of 30 and 19 of 20 at the top, with g8's survivors. The routed top read +0.121 ns of setup and -0.156 ns of hold on
sign-off's extraction before its ECO rounds, +0.203 and -0.002 ns after the
first, and +0.334 and +0.032 ns at the end of the second round, on its own nominal extraction::

   SIGNOFF PASS prach_bank_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
   $ signoff run -j 4 --release signoff/prach_bank_135.toml --out build/release_bank_135
   SIGNOFF PASS prach_bank_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 8 --release signoff/prach_top_135.toml --out build/release_top_135
   SIGNOFF PASS prach_top_135: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``--release`` run was first started beside the recording run,
before that had written the top's new figures, and failed only ``record``
(setup +0.307 ns against the recorded +0.063 ns); it was run again once
``runs/signoff.csv`` held g10. The top's clock slew at typical rose from
90 to 111 ps with the smaller leaf buffers (limit 150 ps).

Own scripts (o18), from the same ``make signoff``, all pass. At slow::

   ok   flat_timing func/slow: setup: worst slack 0.223 ns, total 0.000 ns
   ok   flat_timing func/slow: hold: worst slack 0.140 ns, total 0.000 ns
   ok   clock_metrics func/slow: skew clk: 0.579 ns (arrivals 2.153 to 2.733 ns), limit 0.8 ns
   ok   clock_metrics func/slow: output flops: nearest to its limit rpt_data[15]: insertion 2.196 ns, t_out 0.738 ns, limit 2.219 ns
   ok   clock_metrics func/slow: report lead: top mean 2.349 ns over 4977 sinks, report flops 2.154 to 2.204 ns, lead 0.195 ns, limit 0.2 ns
   ok   clock_metrics func/slow: top mean: 2.349 ns, cap 2.55 ns

The rest passes as well: flat timing in both modes at both corners (hold
+0.030 ns at fast), the flat skew at fast (0.320 ns), scan shift through
the 21 chains (14,680 flops), the four-state reset, utilization (55.69%),
the hold share (2.37%), the bank budgets in all four copies, the latency
sheet (each copy within 43 ps of L_B at slow) and the spare check (92 and
94 um).

.. list-table::
   :header-rows: 1

   * - at slow
     - g9
     - g10
   * - flat setup
     - -0.151 ns
     - +0.223 ns
   * - flat skew
     - 0.838 ns (2.110 to 2.948)
     - 0.579 ns (2.153 to 2.733)
   * - top mean
     - 2.368 ns
     - 2.349 ns
   * - report flops
     - 2.147 to 2.188 ns, lead 0.222 ns
     - 2.154 to 2.204 ns, lead 0.195 ns
   * - output-flop rule, nearest
     - ``rpt_data[17]`` 2.184 against 2.252 ns
     - ``rpt_data[15]`` 2.196 against 2.219 ns

The flat skew's latest sinks are now the banks' (2.733 ns), whose clock
pins lost their pads with the strip's centre lower. Flat setup's worst
path lies inside ``u_bank3``'s power unit, the bank's own worst path, and
``rpt_ready``'s worst path into a report flop has +0.60 ns. Two margins are thin: the report lead
is met by 5 ps and the output-flop rule by 23 ps, at a ``t_out`` that grows
behind the weaker leaf buffers that the lead asks for.

``make handoff HANDOFF_CORES=3`` on g10's build rebuilt nothing of the
layout and wrote and checked every view. The top's timing model gains
nothing against flat timing on any port at either corner (every gain
between -0.002 and -0.000 ns), and its clock insertion is within 2 ps of
flat timing's.

What is left
------------

* Of the twelve mutant survivors that g7 printed, four are caught by cases
  written for them (in sign-off's benches from g8), seven were found out of
  reach, and top survivor 26 shows only from a random power-up state in
  simulation (runs/mutants.rst, The grade's survivors).
* Flat timing counts the port budgets from the mean of every register of
  both levels, the top's own sign-off from the mean of the top's
  registers; in g6 the two read the same report paths 0.115 ns apart.
* Run g10 meets every own target, but two by little: the report lead by
  5 ps and the output-flop rule by 23 ps at ``rpt_data[15]``, whose
  ``t_out`` rose to 0.738 ns behind a weaker leaf buffer. A reroute near
  the report flops can break either; the clock metrics script reads both
  on every sign-off run.
* The bank's clock slew at typical is 3 ps under its limit (g7's bank,
  which g9 keeps).
