Top floorplan, clock structure and route (runs t3 and t4)
=========================================================

Run t2 had failed global route with 23,806 overflow, nearly all of it
within 300 um of the die centre. Two causes stood out once the congestion
map was laid over the floorplan:

* The second symbol-buffer RAM of each row reached x 1,649.9 um, right under
  the banks' inner corners, so the broadcast and result pins that the banks
  had on their strip edge (x 1,530 to 1,662 um) touched a RAM that blocks
  Metal1 to Metal4. Those pins had no access from the strip at all.
* The banks' clock, reset, test and configuration pins sat on their
  channel edges, so two banks' worth of them had to come down the 39.84 um
  channels beside the 81 south pins.

Floorplan
---------

The banks now bring every pin to their strip edge at the inner corner (see
`Bank outline and strip-side pins <bank_outline_pins.rst>`_), and the four
symbol-buffer RAMs sit at the ends of the strip, RAM 0 of each buffer at the
west (ingress) end and RAM 1 at the east end. The middle 1,640 um of the
strip is free of macros, so the bank pin rows face standard cells and
wiring only. Global route of the top uses adjustments of 0.3 on Metal2 and
Metal3 and 0.1 above, since the top's cells fill under half of the strip's
rows, and the bank keeps its own 0.65, 0.5 and 0.15. The antenna diodes for
the bank pins now start 8 um outside the bank, in front of each pin,
instead of on the pin inside the bank's blockage.

Clock structure
---------------

``flow/scripts/cts_top.tcl`` builds the trunk, the branches and the strip's
spine itself and hands only the local nets to the tree builder:

* trunk: one 16x buffer on each island of rows up the lower channel, then
  the root at the die centre;
* branches: one 16x buffer beside each bank clock pin, all four the same
  distance from the root;
* spine: from a buffer at the root, four levels that halve the strip each
  time, so 16 taps sit about 206 um apart along the middle of the strip,
  each the same wire length (1,440 um) from the root;
* local trees: each flop goes to its nearest tap, and the tree builder runs
  with ``-clk_nets`` on the 16 tap nets, the 41 gated nets and ``host_clk``;
* clock gates wait on the spine's foot while the trees are built, then each
  is hung on its own 8x buffer from its tap, so that the builder does not put
  them on a tree of their own ahead of their gated trees;
* balance: each group of flops (behind one gate, or behind one load of a
  tap net) that arrives early is delayed at its root pin toward the banks'
  flops (bank pin plus L_B from the latency sheet), and then the strip and
  the four bank branches are balanced as before.

A first try with 8 taps, the gates left on the tap nets and a balance that
chased the latest group instead of a fixed target ended with the strip's
flops at 3.46 ns and every bank branch 12 buffers deep, so the target was
fixed to the banks' flops and the gates were taken off the tap nets.

Run t3
------

Run t3 (16 taps, RAMs at the strip ends, rows still in the channels) gave,
after the tree and repair on placement parasitics, setup +0.136 ns and hold
+0.031 ns, and global route came down from 23,806 to 144 overflow::

   Metal2          201987         84326           41.75%             0 /  2 / 45
   Metal3          239068        108805           45.51%             2 /  0 / 36
   Metal4          260420         31618           12.14%             0 /  3 / 58
   Total          1155447        303662           26.28%             2 /  7 / 144

Every congested tile lay between x 1,560 and 1,700 um and y 960 and
1,047 um: the top of the lower channel and the bank corners beside it. The
placer had pulled the register port's logic (``access_wdata``,
``shadow_doppler``, ``cfg_doppler``) after its south pins into the channel,
a dead end 40 um wide whose wires spilled over the banks.

The tree of t3, late arrivals at the slow corner on placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - mean (ns)
     - min (ns)
     - max (ns)
     - spread (ns)
   * - strip flops
     - 4,560
     - 2.705
     - 2.356
     - 3.320
     - 0.964
   * - symbol-buffer RAMs
     - 4
     - 2.657
     - 2.648
     - 2.670
     - 0.022
   * - report and rx_ready flops
     - 66
     - -
     - 2.384
     - 2.542
     - -
   * - bank clock pins
     - 4
     - 1.138
     - 1.132
     - 1.143
     - 0.011

The bank flops then arrive at 1.14 + 1.42 = 2.56 ns on average. The late
tail of the strip is the sequencer's shadow gate (411 flops, 3.24 ns mean)
and the regfile and merge queue gates (2.9 to 3.0 ns), whose own trees are
deep, and two crowded taps near the centre (2.9 ns). Moving the late
gates' feed buffers up the spine was tried and made them later still (the
long wires from the spine's foot and the fanout split cost more than the
levels saved), so it was dropped. Since t4 the common target is the latest
group less 0.35 ns where that is later than the banks' flops, and the bank
branches are delayed to meet the strip.

Taking the rows out of the channels broke the power grid
(``PSM-0069 Check connectivity failed on VDD``, with the upper banks and all
four RAMs unconnected), since the grid's straps only span the rows' extent,
and islands of 45 um for the port buffers overfilled in detailed placement
(``DPL-0036``). The floorplan therefore keeps the rows and puts placement
blockages over the upper 350 um of the lower channel and over the whole
upper channel. The trunk buffers go every 600 um on the rows left open.

Run t4
------

With the channel blockages, global route came down to 13 overflow, all at
the foot of the lower channel under the 81 south pins (y 50 to 90 um),
where the register port's logic and the host clock's tree now sit::

   Metal2          201987         85745           42.45%             0 /  1 /  7
   Metal3          239068        108659           45.45%             1 /  0 /  2
   Total          1155447        309548           26.79%             1 /  3 / 13

   Vertical 1634.4000 64.8000 capacity:25 usage:26 overflow:1 net:reg_rdata[15] net:reg_wdata[28] ...

The top's adjustments were lowered to 0.2 on Metal2 and 0.25 on Metal3 for
t5. The tree of t4 after repair, on placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - mean (ns)
     - min (ns)
     - max (ns)
     - spread (ns)
   * - strip flops
     - 4,560
     - 3.060
     - 2.815
     - 3.699
     - 0.884
   * - symbol-buffer RAMs
     - 4
     - 2.845
     - 2.837
     - 2.852
     - 0.015
   * - report and rx_ready flops
     - 66
     - -
     - 2.902
     - 2.985
     - -
   * - bank clock pins
     - 4
     - 1.427
     - 1.425
     - 1.430
     - 0.005

The bank flops then arrive at 1.43 + 1.44 = 2.87 ns on average (2.69 to
3.02 ns), so the flat spread is 2.69 to 3.70 ns, 1.0 ns against 0.8 ns. The
latest sinks are in the two crowded taps at the centre (up to 3.70 ns) and
behind the sequencer's shadow gate (411 flops, 3.41 ns mean).

Run t5
------

With 0.2 on Metal2 and 0.25 on Metal3 the top's global route converged
without extra iterations in 48 s, and repair on its parasitics met setup
and hold::

   Metal2          240587         94233           39.17%             0 /  0 /  0
   Metal3          260620        113722           43.64%             0 /  0 /  0
   Total          1215599        308872           25.41%             0 /  0 /  0

   worst slack max 0.079
   worst slack min 0.041

Global route put 870 diodes at the bank pins, 59 hold buffers, and a delay
cell in front of 25 symbol-buffer RAM inputs. Its estimate of the tree is
much tighter than the placement estimate (strip flops 2.672 ns mean, 2.462
to 2.985 ns, at the slow corner).

Detailed routing took 1,189 s on 8 threads: 15,357 violations after the
first pass, 98 after the fourth and 0 after the seventh, then two rounds of
antenna repair with a router pass each. Two nets still break the antenna
rule on Metal2 (cumulative ratio 267 against 200)::

   Net: _08258_                                  _24728_/A1, Metal2
   Net: u_symbuf.g_ram\[2\].u_ram.rdata\[59\]

The top GDS (``make gds-top``) holds the four ``prach_bank`` instances from
the bank's GDS and the four symbol-buffer RAMs.

.. image:: images/top_routed.png

The picture is the final top of run s13 with its cells coloured by unit
(``make images``), not the layout of this run.

Extracted (nominal RC for both corners, the banks by their views, and the
flat checks of ``make flat-timing clock-metrics hold-share`` in mode func):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ns)
     - -0.292 / -0.292
     - +2.295 / 0
   * - hold WNS / TNS (ns)
     - -0.074 / -0.170
     - -0.024 / -0.048
   * - insertion, flat, at most (ns)
     - 3.122
     - 1.466
   * - skew, flat (ns)
     - 0.608 (2.514 to 3.122)
     - 0.292 (1.174 to 1.466)
   * - strip flops, mean / spread (ns)
     - 2.799 / 0.571
     - 1.287 / 0.228
   * - symbol-buffer RAMs, mean / spread (ns)
     - 2.631 / 0.022
     - 1.192 / 0.019
   * - bank clock pins (ns)
     - 1.233 to 1.244
     - 0.552 to 0.559
   * - bank copies' mean from their pin, against L_B (ns)
     - 1.460 to 1.462 (+0.022 to +0.024)
     - 0.694 (+0.023)
   * - report and rx_ready flops (ns)
     - 2.741 to 2.801
     - 1.239 to 1.270
   * - host_clk, at most / skew (ns)
     - 0.537 / 0.068
     - 0.257 / 0.048

Hold cells are 1.99% of the standard-cell area, counted flat (2,418 cells,
38,797 of 1,951,133 um2). ``make check-floorplan-top`` meets every item.

The setup miss is one path in the host bridge, from ``access_addr[4]``
through the read multiplexer to ``core_rdata[23]``: two weak fanout buffers
take 1.8 ns, a hold delay cell that global-route repair put on the path
takes 0.63 ns, and the capture flop's clock arrives 0.26 ns before the
launch flop's. The hold misses are scan data pins (``SCD``) of the
sequencer's shadow flops, which sit behind the latest gate of the strip.

Open
----

* Setup -0.292 ns and hold -0.074 ns at the slow corner, and hold
  -0.024 ns at the fast corner, after extraction (see above).
* Two antenna violations. The detailed-route stage stops after two rounds
  of antenna repair; a third round, as the kit's notes suggest, should clear
  them.
* The strip's spread is 0.57 ns against the plan's 0.15 ns. The latest
  sinks are the sequencer's shadow gate (411 flops) and the two crowded taps
  at the centre; the flat skew of 0.61 ns meets the 0.8 ns limit.
* The flat checks report 1,394 drivers without parasitics. Each has no
  load: 879 clock-tree dummy loads, the unused port-B outputs of the 16 bank
  RAMs (512), and ``reg_wdata[29:31]``.
* Not run on t5: sign-off's own extraction at the RC corners, shift mode,
  DRC, LVS and IR drop of the top.
