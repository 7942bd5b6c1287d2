Bank routing and views (runs r1 to r5)
======================================

Global route uses Metal2 to Metal5 with adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 above, on the flow's 0.48 x 0.42 um tracks, and repairs
setup and hold on its parasitics before antenna repair. Filler cells (no
decap) go in before detailed routing on 8 threads. Extracted timing loads
the slow and fast corners with one nominal extraction, read back from the
written SPEF.

.. image:: images/bank_routed.png

The picture is the final bank of run s13 with its cells coloured by unit
(``make images``), not the layout of these runs.

Run r1 was clean on its first pass: no global-route overflow, setup met at
global route, 0 router violations and 0 antenna violations after one round
of diodes (7 nets), and +0.160 ns of setup and +0.026 ns of hold once
extracted. Its reports still showed three faults:

* ``STA-1652 pin clock_pad4619:8 not found``: the padding buffers and their
  nets had the same name stem, so the SPEF's internal nodes of those nets
  read as pins, and the nets lost their parasitics.
* ``clkbuf_0_u_input.data_clk/X  8  32  -24 (VIOLATED)``: the two ingress
  gates' nets had no buffer between their H-tree levels.
* ``u_profram1.u_macro/A_DOUT[14]  0.06  0.07  -0.01 (VIOLATED)``: a capture
  register placed about 400 um from its RAM pin.

Run r2 fixed the first two (see the clock-tree record). A capacitance margin
of 40% in the global-route repair (r4) did not reach the RAM pins, so r5
buffers, after the tree, every RAM output whose load lies more than 150 um
away (33 outputs). Run r3 stopped in detailed routing because its script
was edited while it ran, and produced nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r5
   * - global route setup WNS, slow (ns)
     - 0.000
     - -0.053
   * - global route overflow
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - extracted setup WNS, slow (ns)
     - +0.160
     - +0.463
   * - extracted hold WNS, fast (ns)
     - +0.026
     - +0.032
   * - clock insertion, slow, mean / spread (ns)
     - 1.423 / 0.336
     - 1.409 / 0.339
   * - clock insertion, fast, mean / spread (ns)
     - 0.658 / 0.129
     - 0.648 / 0.132
   * - max capacitance and fanout misses
     - 2 RAM pins, 2 clock nets
     - none
   * - standard cells without fill (um2)
     - 349,940
     - 351,070
   * - utilization (cells and macros over core)
     - 54.6%
     - 54.7%

In r5 the clock tree holds 396 16x buffers (17,963 um2) and 141 dummy loads
(1,923 um2), and hold repair put in 338 buffers (5,519 um2, 1.6% of the
standard-cell area). Two signal nets read over the fanout limit (16 and 11)
only because antenna diodes hang on them.

The clock latency sheet (``make latency-bank``) gives, for every flop and
RAM clock pin, late arrivals with the 5% derate from the clock pin without a
driving cell::

   corner,sinks,count,mean_ns,min_ns,max_ns,spread_ns
   slow,all,1957,1.409,1.267,1.606,0.339
   fast,all,1957,0.648,0.596,0.728,0.132

Stage times on 8 threads: tree and repair 40 s, global route 41 s, detailed
route 416 s (two router passes, the second after antenna repair), extraction
13 s, each view 6 to 8 s, GDS 30 s.

Not checked here: sign-off's own extraction at the slow and fast RC corners,
shift mode, DRC and LVS on the GDS, and IR drop. The utilization is 1.3
points under the 56% that the outline is meant to reach on the routed bank,
so the outline can shrink by about 2.4% of core area.
