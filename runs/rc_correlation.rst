Flow against sign-off wire parasitics
=====================================

Run s9's top reached routing with -0.797 ns at sign-off's slow corner and
left its ECO to close it, and run s4 found the bank's worst path +0.377 ns on
the flow's own extraction but -0.072 ns at sign-off. We compared the flow's
and sign-off's timing on the same netlists to find where the gap comes from.

Comparison
----------

``scripts/rc_correlation.tcl`` loads a level's global-route database (run
s11, the last one routed) and times it on the platform's wire table (the
ORFS ``setRC.tcl`` that every stage used), either as Steiner estimates (what
placement and the tree see) or on the global routes (what the last repair
sees). Sign-off's own extraction of the routed database, one SPEF a corner,
is the reference. ``scripts/rc_correlation.py`` then takes the 300 worst
sign-off endpoints each way and lists the estimate less sign-off's slack::

   | parasitics              | check | endpoints | mean   | std. dev. | min    | max    |
   | top, Steiner, platform  | setup | 300       | +0.332 | 0.386     | -0.016 | +1.332 |
   | top, global, platform   | setup | 300       | +0.298 | 0.400     | -0.200 | +1.713 |
   | top, global, platform   | hold  | 300       | +0.012 | 0.017     | -0.038 | +0.057 |
   | bank, Steiner, platform | setup | 300       | -0.126 | 0.176     | -0.596 | +0.167 |
   | bank, global, platform  | setup | 300       | -0.250 | 0.297     | -0.826 | +0.296 |

On the top the flow read setup 0.3 ns better than sign-off on average and
up to 1.7 ns better on the long nets of the strip, and the worst of those
paths were the ones the ECO had to mend. On the bank, whose nets are short,
the error had the other sign but the same spread.

``flow/scripts/rc_fit.py`` fits each routing layer's resistance and
capacitance per um to sign-off's slow-corner SPEF, net by net, over the
routed lengths in the DEF (21,350 nets of the bank, 23,769 of the top). In
ohm/um and fF/um, at nominal RC (sign-off's slow corner is 1.12 times the
capacitance):

.. list-table::
   :header-rows: 1

   * - layer
     - platform R
     - fitted R
     - platform C
     - fitted C, bank
     - fitted C, top
   * - Metal2
     - 2.535
     - 0.45
     - 0.169
     - 0.137
     - 0.172
   * - Metal3
     - 1.543
     - 0.44
     - 0.183
     - 0.149
     - 0.183
   * - Metal4
     - 0.631
     - 0.44
     - 0.166
     - 0.132
     - 0.177
   * - Metal5
     - 0.684
     - 0.44
     - 0.086
     - 0.141
     - 0.203

Three causes stand out:

* The platform gives Metal5 under half of its extracted capacitance, and the
  top runs a quarter of its signal wire there (571,523 of 2,304,019 um),
  mostly the long nets across the strip.
* Its cuts carry 2 ohm each (TopVia1 0.4), against the technology LEF's
  20 ohm (TopVia1 4), which sign-off uses. The bank has 0.13 cuts per um of
  wire, so cuts add about 2.6 ohm/um to an average net.
* One table served both corners, while sign-off extracts maximum RC
  (capacitance x 1.12) at slow and minimum RC (x 0.88) at fast.

The platform's high wire resistance partly stood in for the missing cut
resistance on the short nets, which is why the bank read pessimistic.

Fix
---

Every stage now calls ``set_wire_parasitics`` (flow/scripts/setup.tcl): the
fitted layer table of its level from ``flow/scripts/wire_rc.tcl`` (written by
``rc_fit.py --tcl`` from run s11's routed levels), the LEF's cut
resistance, and the capacitance scaled by 1.12 at slow and 0.88 at fast.
Steiner estimates, which count no cuts, add the routed level's cuts per um
at 20 ohm to the wire's resistance. On the same s11 databases:

::

   | parasitics              | check | endpoints | mean   | std. dev. | min    | max    |
   | top, Steiner, fitted    | setup | 300       | +0.028 | 0.147     | -0.601 | +0.440 |
   | top, global, fitted     | setup | 300       | -0.078 | 0.187     | -0.876 | +0.385 |
   | top, global, fitted     | hold  | 300       | +0.004 | 0.010     | -0.028 | +0.035 |
   | bank, Steiner, fitted   | setup | 300       | -0.068 | 0.253     | -0.569 | +0.405 |
   | bank, global, fitted    | setup | 300       | -0.219 | 0.212     | -0.854 | +0.074 |

The clock tree reads alike. The top's flops arrive at 3.400 ns on average at
sign-off, 3.099 ns on the platform's Steiner estimate and 3.503 ns on the
fitted one.

Stage by stage
--------------

Worst setup slack at the slow corner in ns, by stage. Placement, the tree
and global route are the flow's own estimates; "routed" is sign-off's
extraction of the routed database before the ECO, and "sign-off" the
signoff command's figure on the final layout.

.. list-table::
   :header-rows: 1

   * - level, run
     - wires
     - placed
     - tree
     - global route
     - routed
     - sign-off
   * - bank, s10
     - platform
     - -0.371
     - -0.003
     - -0.164
     - +0.312
     - +0.312
   * - bank, k1
     - fitted
     - -0.397
     - +0.006
     - +0.005
     - +0.131
     - +0.140
   * - top, s11
     - platform
     - -0.069
     - -0.017
     - +0.001
     - -0.943
     - not signed off
   * - top, k2
     - fitted
     - -0.050
     - -0.031
     - -0.051
     - +0.043
     - +0.019
   * - bank, s12
     - fitted
     - -0.397
     - +0.006
     - +0.005
     - +0.131
     - +0.140
   * - top, s12
     - fitted
     - -0.050
     - -0.128
     - -0.023
     - +0.030
     - +0.141

With the platform's table the top came to routing 0.94 ns short of what the
flow had seen, and the ECO had to find it all. With the fitted table the
top's routed slack is within 0.1 ns of its global-route and sign-off
figures, and its ECO is a trim: in run s12 it took +0.030 ns at routing to
+0.141 at sign-off, on resized cells and hold, reset and antenna items.
The bank of s12 is the same layout as k1, as make built it from the same
inputs. The bank's global route still reads 0.13 ns
pessimistic, which costs some repair but no miss.

Not done
--------

The fit rests on one routed run of each level. A level whose wiring changes
much (another floorplan, other layers) should have its table fitted again
from its own routed run, with ``rc_fit.py --tcl``. The table was fitted on
run s11's top, whose floorplan had the RAMs further off the banks than now.
