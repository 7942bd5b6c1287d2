Top clock tree and first global route (runs t1, t2)
===================================================

The top's tree follows the plan's clock structure: a trunk from the south
clock pin up the lower channel to a root at the die centre, four branches
from the root to the bank clock pins, and the strip's own tree balanced so
that the strip flops see the edge that the bank flops see (bank pin arrival
plus the bank's mean latency from its latency sheet). This run was made on
the top as placed with the routed bank's views. All figures are late
arrivals at the slow corner on placement parasitics.

``flow/scripts/cts_top.tcl`` takes the bank and RAM clock pins off the net,
builds the strip tree (2,645 ungated flops, 41 clock gates and their nets,
and the 75 host_clk flops), then puts in the trunk (a 16x buffer every
600 um), the four branch buffers beside the bank pins, and balance buffers.

The strip tree came out deeper than the banks' side::

   strip flops 3.256 ns, bank flops 2.461 ns
   ...
   strip flops 3.256 ns, bank flops 3.254 ns

The trunk takes 0.82 ns to the root. From there the builder's strip tree
adds 2.4 ns: one repair buffer on the 0.24 pF root net (0.42 ns), four delay
buffers that match the ungated flops to the gated branches (0.45 ns), and
six H-tree levels across the 3.4 mm strip, where single stages with long
wires take 0.3 ns. So the balance went the other way, with nine buffers on
every bank branch.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - result
     - target
   * - strip flops, mean
     - 3.30 ns
     - bank flops' mean (3.25 ns)
   * - strip flops, spread
     - 0.86 ns
     - 0.15 ns (plan)
   * - report and rx_ready flops (66)
     - 2.95 to 3.59 ns
     - 3.2 ns at most (design review, C3)
   * - bank clock pins
     - 1.83 to 1.92 ns
     - equal branches
   * - setup and hold after repair
     - +0.044 ns, +0.040 ns
     - met

The report and rx_ready flops were moved to earlier taps of their own
(``advance_sinks``), but only 15 of their 23 leaf groups found an ancestor
net with room under the fanout limit of 8, so the latest stays at 3.59 ns.
The upper and lower branches differ by 0.09 ns because the root net is
shared with the strip tree's root.

Global route
------------

Global route failed after 50 congestion iterations (13 minutes)::

   Metal2          103060         66450           64.48%             1 /  5 / 8039
   Metal3          179100        114028           63.67%             6 /  2 / 11791
   Total           969904        320164           33.01%            15 / 26 / 23806
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 19,939 congested tiles, 19,338 lie over the banks, where the bank's
abstract blocks Metal1 to TopMetal1 completely, 367 in the strip and 234 in
the channels. Each bank brings about 86 pins (clock, reset, test,
configuration and scan) out on its channel edge in Metal3, so the lower
channel, 39.84 um wide, has to carry those of two banks down to the strip
besides the 81 south pins, which alone take about 75% of its upright
tracks. Nets that find no room in the channel are routed over the banks.

Two shorter trials with 5 congestion iterations (about 20 s each) show that
the 50 iterations made it worse, and that the layer adjustments matter but
do not cure it:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, above)
     - iterations
     - overflow
   * - 0.65, 0.5, 0.15
     - 50
     - 23,806
   * - 0.65, 0.5, 0.15
     - 5
     - 7,161
   * - 0.3, 0.3, 0.1
     - 5
     - 4,259

The overflow of the second trial sits within 300 um of the die centre,
around the channel mouths and the banks' inner corners (x 1,500 to
1,800 um, y 800 to 1,000 um and 1,500 to 1,600 um), where every bank brings
its broadcast, result, configuration, scan and clock pins.

The diodes that ``protect_block_pins`` puts beside the bank inputs start on
the pins, inside the bank's blockage, and legalization moved some of them up
to 197 um away, where they protect little. They should start just outside
the bank edge.

Not done
--------

The top was not routed, so no top GDS exists. The tree misses C3 and the
plan's strip spread. What we would change next: move the banks'
configuration and scan pins from the channel edge to the strip edge (or
widen the channels), then build the strip tree from several taps along the
strip instead of one H-tree over 3.4 mm, so that the strip's own insertion
drops by about 0.7 ns and the bank branches need no delay.
