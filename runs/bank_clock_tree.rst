Bank clock tree (runs c1 to c4)
===============================

The bank tree runs from the clock pin in the south-east corner to 1,949
flops, the five clock gates with their gated nets, and the eight RAM clock
pins. The targets were a mean insertion of at most 1.8 ns at the slow corner
(the bank's share once the report flops keep 3.2 ns) and a spread of at most
0.35 ns inside the bank. All figures here are late arrivals with the 5%
derate, on placement parasitics.

First tree
----------

We started from the builder's usual settings for this kit: clusters of 8
sinks within 60 um, a buffer every 100 um, and buffers of 4, 8 and 16.

::

   corner sinks   count     mean      min      max   spread
   slow   flops    1949    2.730    2.450    2.830    0.380
   slow   rams        8    2.888    2.845    3.012    0.167

The clock path of a gated flop showed three causes::

   2    0.23    0.67    0.66    8.99 ^ clk (in)
   2    0.04    0.08    0.33    9.32 ^ clkbuf_0_clk/X (sg13g2_buf_16)
   ...
   1    0.02    0.17    0.23   10.00 ^ u_peak.u_pass_gate.u_cell/GCLK (sg13g2_slgcp_1)

* The port drove 0.23 pF of wire to the roots of two subtrees placed far
  inside the bank, which cost 0.66 ns behind the constraints' driving cell.
* The builder put the clock gates and the RAM clock pins on one macro tree,
  rooted at the centre of those sinks, far west of the gates. Every gated
  flop went west and came back.
* With a buffer every 100 um the free flops had 9 to 10 buffers in their
  path, each about 0.12 ns at the slow corner, while the wire itself adds
  little over 300 um.

Fix
---

``flow/scripts/cts_bank.tcl`` now takes the RAM clock pins off the net
before the builder runs, so the macro tree holds only the five gates, and
places a buffer every 300 um. After the tree it puts a 16x buffer at the
clock pin, hangs each RAM on a buffer of its own fed from the ungated tree
net that leaves it near the flops' mean arrival, and pads the leaf nets
whose sinks arrive more than 0.28 ns before the latest with one small
buffer each (17 leaves).

.. list-table::
   :header-rows: 1

   * - step (slow corner)
     - mean (ns)
     - spread (ns)
   * - first tree
     - 2.730
     - 0.562
   * - buffer every 300 um
     - 2.450
     - 0.495
   * - and the clock pin buffer
     - 2.153
     - 0.534
   * - RAM pins off the macro tree, no pin buffer
     - 1.957
     - 0.373
   * - all of the above and the padded leaves
     - 1.739
     - 0.328

Two more faults showed after the first routed run. The builder leaves a
small gated net with no buffer between its H-tree levels, so the root
buffers of the two ingress gates drove 32 and 16 leaf buffers, over the
kit's fanout limit of 8. ``split_clock_fanout`` now splits such nets into
groups of neighbouring loads. The padding buffers were also named like their
nets, so the SPEF's internal nodes read as pins of an instance
(``STA-1652 pin clock_pad4619:8 not found``) and those nets lost their
parasitics; they now have distinct names.

Repair after the tree
---------------------

Setup repair on placement parasitics left one net of 483 um with a slew of
1.19 ns (``u_fft.ram0_wdata[16]``, -0.12 ns). Splitting every wire over
250 um instead put in 1,166 buffers and ended at -1.36 ns, with chains of
``rebuffer`` cells on side paths, so we went back and hold slews to 1 ns
(``repair_design -slew_margin 60``): -0.04 ns after the tree and +0.46 ns
once routed and extracted. Hold repair at a 0.04 ns margin over both corners put in about
300 buffers, 1.6% of the standard-cell area.
