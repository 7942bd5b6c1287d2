The strip's clock spread (review item F2)
=========================================

The plan budgets the skew as spreads about the banks' flops: the strip's
own flops and RAMs within 0.15 ns, their mean within 0.05 ns of the banks'
flops. Run s12 met the flat limit (0.562 ns of 0.8 ns) but spread the strip
over 0.555 ns. This record follows the diagnosis and the runs that brought
the spread down. All arrivals are late rise arrivals of ``clk`` at the slow
corner with the 5% derate, in ns, on sign-off's extraction unless a row
says otherwise.

Where the spread came from
--------------------------

An analysis script (run from a scratch folder, not committed) loaded s12's
routed top with sign-off's SPEFs, grouped every strip sink by its tap and
clock gate, and listed each group's arrivals. In brief:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrivals
     - mean
   * - ungated flops of taps 0 to 7 (west half)
     - 1,573
     - 2.760 to 3.109
     - 2.856
   * - ungated flops of taps 8 to 15 (east half)
     - 1,010
     - 2.797 to 3.214
     - 2.973
   * - merge slots behind their 16 gates
     - 864
     - 2.870 to 3.308
     - 3.127
   * - merge queues behind their 4 gates
     - 232
     - 2.938 to 3.145
     - 3.058
   * - register file behind its gates
     - 408
     - 3.056 to 3.158
     - 3.105
   * - sequencer shadow register behind its gate
     - 411
     - 3.008 to 3.170
     - 3.148
   * - report and ingress-ready flops, advanced for their 3.2 ns limit
     - 66
     - 2.753 to 2.987
     - 2.884
   * - symbol-buffer RAMs
     - 4
     - 2.851 to 2.944
     - 2.900

The twelve slots on tap 11 arrived at 3.15 to 3.20 on average, slots 1 and
15 at 3.247 and 3.296; the four slots fed from the spine level above, at
2.89 to 2.98.

Three causes:

- The tree stage balances on placement estimates, and these read the
  strip's flops 0.23 to 0.51 ns later than sign-off (0.30 ns on average,
  standard deviation 0.05 ns). A group could sit 0.27 ns off its place
  against another. The estimate gives the long spine and trunk nets the
  average layer's resistance with the short nets' cuts, three times what
  sign-off extracts on them. Without the cuts, the estimate read 0.07 ns
  late on average and -0.01 to +0.21 ns per flop. A fresh global route read
  them 0.11 to 0.29 ns early, most of it on the ``clk`` port's net, which
  the first global route puts on a higher layer than the final one. Only
  the global route at the end of its stage came near: +0.018 ns on average,
  standard deviation 0.031 ns, -0.04 to +0.14 ns per flop.
- The group balance allows the groups to spread over 0.35 ns
  (``CTS_TOP_GROUP_SPREAD``) and the leaves over 0.45 ns, since a tighter
  balance on such estimates overshoots (run v1 below).
- Two of the four symbol-buffer RAMs hung their clock pins, 496 and 536 um
  away, on the feed nets of merge slots 1 and 15, whose flops then came
  0.05 to 0.15 ns after the other slots and were the strip's latest.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change (on s12's flow unless said)
     - stage judged
     - strip sinks
     - result
   * - v1
     - tree balance on estimates without the cuts, groups to 0.08 ns,
       leaves to 0.12 ns in two rounds
     - tree, on the same estimate
     - 3.30 to 3.81 (0.515)
     - abandoned: the group balance overshot (one group from 3.24 to 3.52
       in four rounds), the leaf pads then padded 694 and 698 leaves to the
       outlier, and the report flops could no longer be advanced below 3.38
   * - v2
     - each RAM's clock buffer beside the driver of its source net
     - global route
     - 2.738 to 3.198 (0.460); s12 had 2.757 to 3.281
     - kept: the latest sink 0.08 ns earlier; global-route slack +0.026 ns
       setup, +0.041 ns hold (s12: -0.023 and +0.041)
   * - v3
     - first trim round on s12's routed top: a delay chain at the input of
       each early leaf, from the kit's tables
     - sign-off extraction of the ECO
     - 2.974 to 3.399 (0.425)
     - the pads' delays were off by -0.026 to +0.085 ns by kind (spread
       0.025 to 0.040 ns); the table is now those measured means
   * - v4
     - second round on v3: one resize pass on the table
     - sign-off extraction
     - 2.898 to 3.318 (0.420)
     - a pad legalized away from its leaf had taken 0.61 ns for 0.37, and
       its swap overshot the other way
   * - v5
     - resize passes, each timed again on the extraction
     - the round's own timing
     - 2.890 to 3.243, then 3.044 to 3.399
     - one leaf swapped to and fro between two cells
   * - v6
     - passes that remember what each leaf measured, first pad only
     - sign-off extraction
     - 3.037 to 3.305 (0.268); 0.199 in the round's own timing
     - 20 leaves left outside, their nearest pad already the fastest; the
       rerouted nets moved some leaves by up to 0.06 ns
   * - v8
     - as v6, any pad of the chain
     - the round's own timing
     - 3.044 to 3.243 (0.199)
     - the same leaves outside: most first-round pads had gone on the
       sinks' side of the leaf, because the tree builder's dummy loads and
       the antenna diodes on a leaf's net counted as loads; with those left
       out, 552 of 557 leaves take their pad at the leaf's input
   * - v7
     - the whole flow from v2's tree: route, both trim rounds (report and
       ingress-ready leaves to 3.15 ns), extraction after each
     - sign-off extraction and the project's flat scripts
     - 3.092 to 3.330 (0.238); 0.151 at fast
     - flat skew 0.330 ns slow and 0.158 ns fast (s12: 0.562 and 0.247);
       sign-off timing alone: setup +0.231 ns, hold +0.041 ns, slew and
       load pass; but the report flops reached 3.228 ns against their
       3.2 ns limit, since the strip's latest unpadded sink (3.31 ns) put
       the window above their cap; the cap is now 3.08 ns
   * - v9
     - v2 with late gates fed from the spine at 0.08 ns over the median
       group, not 0.15 ns
     - global route
     - 2.670 to 3.288 (0.618); all but 8 flops by 3.13
     - not taken: moving 21 gates first stopped the tree stage on stale
       parasitics (EST-0104) and ran with a fresh estimate before the
       spine split; the latest were then 8 merge-slot flops that
       legalization had moved 500 um from their leaf, each behind a far-sink
       buffer, and global-route setup fell to -0.010 ns (v2: +0.026 ns)

The flow
--------

- ``cts_top.tcl`` hangs each RAM's clock buffer beside the driver of its
  source net (v2).
- ``clock_trim.tcl``, in the top's two ECO rounds, on sign-off's extraction:
  the first round pads every leaf of the strip whose sinks arrive before a
  window ``CLOCK_TRIM_SPREAD`` wide that ends at the strip's latest sink,
  the report and ingress-ready flops' leaves to ``CLOCK_TRIM_PORT_LATEST``
  at most, and pads each bank's clock pin to put its flops on the strip's
  mean; the second round only resizes the pads, in passes timed again on
  the extraction, and keeps for each leaf the chain that put it nearest the
  window.

Result (runs s13 and o6)
------------------------

Run s13 is ``make signoff`` on a clean checkout of 4232f68, which carries
the flow above (runs/make_signoff.rst). Both levels pass sign-off, and
every project script passes. On sign-off's extraction of the signed-off
top:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - s12
     - s13
   * - strip flops and RAMs, slow
     - spread 0.15 ns
     - 2.753 to 3.308 ns (0.555)
     - 3.059 to 3.284 ns (0.225)
   * - strip, fast
     - 
     - 0.233 ns
     - 0.156 ns
   * - flat skew, slow and fast (own script, both modes)
     - at most 0.8 ns
     - 0.562 and 0.247 ns
     - 0.330 and 0.156 ns
   * - flat insertion, slow
     - at most 5.1 ns
     - 3.315 ns
     - 3.372 ns
   * - report and ingress-ready flops, slow
     - at most 3.2 ns
     - 2.987 ns
     - 3.172 ns
   * - banks' flops, mean (bank budgets script)
     - strip's mean within 0.05 ns
     - 2.923 to 2.926 ns
     - 2.974 to 2.981 ns, strip 3.202 ns
   * - top sign-off setup and hold
     - met
     - +0.141 and +0.032 ns
     - +0.267 and +0.042 ns
   * - clock power, workload window
     - 
     - 17.9 mW
     - 19.3 mW

The strip still misses its 0.15 ns. Its latest sinks are the merge slots
behind their gates on tap 11, at 3.28 ns, which the trim can only pad
toward; its earliest are the report and ingress-ready flops, which the
3.2 ns limit holds down (their leaves are aimed at 3.08 ns and came out at
up to 3.17 ns). Bringing the slots earlier at the tree stage (v9) moved the
latest to far-sink flops instead. The banks' flops stay 0.22 ns before the
strip's mean: a bank's flops spread from 0.08 ns before their mean to
0.24 ns after it, so the trim centres the two spreads rather than the
means, and the flat skew (0.330 ns) is what that leaves.

Not done: a trim that also advances late leaves (it only adds delay), and a
tree stage that balances on the global route's final parasitics.

Report flops under their cap (runs s14 and s15)
-----------------------------------------------

In run s13 the report and ingress-ready flops reached 3.172 ns against
their 3.2 ns limit, although the first round had left them at 3.053 ns at
most (own clock metrics script on run s13's ``eco1`` extraction). The
second round's window started at 3.159 ns, above their 3.08 ns cap, so
every pass moved their pads up toward the cap, and the reroute after the
resizes took them another 0.09 ns. Each port leaf now has a window of its
own that ends at its cap, so no pass pushes it up, and the cap
(``CLOCK_TRIM_PORT_LATEST``) is 3.05 ns, 0.15 ns under the limit, which
covers the 0.06 ns that reroutes have moved leaves (v7, s13).

The same release buffers the clock trunk again (runs/host_clk_insertion.rst),
which brings the whole strip 0.47 ns earlier. The cap then no longer binds,
and the second round's window simply ends at the strip's latest sink:

.. list-table::
   :header-rows: 1

   * - figure, slow
     - s13
     - s15
   * - round one, window
     - 3.156 to 3.276 ns, port leaves to 3.080 ns
     - 2.587 to 2.707 ns, port leaves to 2.707 ns
   * - round two, last pass
     - 3.061 to 3.280 ns (0.220)
     - 2.472 to 2.664 ns (0.192)
   * - strip on sign-off's extraction
     - 3.059 to 3.284 ns (0.225)
     - 2.473 to 2.702 ns (0.229)
   * - strip, fast
     - 0.156 ns
     - 0.122 ns
   * - report and ingress-ready flops
     - 3.172 ns
     - 2.700 ns
   * - flat skew, slow and fast
     - 0.330 and 0.156 ns
     - 0.356 and 0.161 ns

The strip's own spread stays open (review item F2). Its earliest sink is
now one sequencer control flop at 2.473 ns, 0.04 ns before the next, and
its latest the merge state flops at 2.702 ns. The top's worst setup path
runs between those groups, from ``u_merge.state[2]`` to ``rpt_data[38]``,
at +0.025 ns.
