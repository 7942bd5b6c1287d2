The host clock's insertion in runs s12 and s13
==============================================

``host_clk``'s mean register arrival at the slow corner rose from 1.455 ns
in run s12 to 1.711 ns in run s13. Nothing in 4232f68 was aimed at it. That
commit moved the symbol-buffer RAMs' clock buffers in the tree stage and
added the ``clk`` trim to the two ECO rounds. Both limits still held in s13
(latest sink 2.180 ns of 5.1 ns, skew 0.501 ns of 0.8 ns). The port budgets
count from the mean arrival, so they moved with it. This record traces the
rise to one net and gives the fix.

All figures are ``host_clk`` rise arrivals at the slow corner with the 5%
derate, in ns. The mean register arrival is the sign-off's figure (each
register midway between its early and late arrival). "Late mean" is the mean
of the late arrivals alone.

Stage by stage
--------------

An analysis script (run from a scratch folder, not committed) loaded each
database of both runs with the parasitics that its stage was timed on. It
then walked the ``host_clk`` tree from the port and listed every net's
driver, loads, capacitance and arrival, and every sink.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - s12
     - s13
   * - tree (``cts_clock.rpt``)
     - placement estimate
     - late mean 2.046 (1.839 to 2.567)
     - late mean 2.046 (1.839 to 2.567)
   * - routed
     - sign-off extraction
     - 1.455, late 1.528 (1.410 to 1.904)
     - 1.703, late 1.788 (1.672 to 2.173)
   * - first ECO round
     - sign-off extraction
     - 1.455, late 1.528
     - 1.712, late 1.797
   * - second ECO round, sign-off
     - sign-off extraction
     - 1.455, late 1.528 (1.409 to 1.903)
     - 1.711, late 1.796 (1.679 to 2.180)

The tree is the same in both runs at every stage. It has a ``buf_16`` root
at (1684, 1268) at the centre of the flops, four levels below it, two
repeaters and seven sink buffers for the flops at the channel's foot. The
buffers, their masters and their positions all match. Only one flop
(``host_addr[5]``) sits 23 um apart, and s12 has an antenna diode on the
port net. No trim pad, moved RAM buffer or resized cell sits on a
``host_clk`` net, and the ECO rounds moved the mean by 0.009 ns at most.
The whole step comes at routing.

The root net
------------

The tree builder puts the root buffer at the centre of the flops. The port
net ``host_clk`` therefore runs 1.3 mm from the south pin up the lower
channel with no buffer on it, and sign-off drives every input port with
``sg13g2_buf_2``. In s12 the router put that run on Metal4. In s13 it put
730 um of it on Metal2 (global route guides on Metal2 from y 389 to
1123 um). The extracted wire capacitance rose by 42%, and the ``buf_2``
model turns that straight into delay.

.. list-table::
   :header-rows: 1

   * - ``host_clk`` port net, sign-off extraction
     - s12
     - s13
   * - routed length (um)
     - 1,311
     - 1,330
   * - on Metal4 / Metal2 (um)
     - 1,262 / 6
     - 541 / 730
   * - wire capacitance (pF)
     - 0.211
     - 0.300
   * - root buffer input: arrival, slew
     - 0.575, 0.730
     - 0.790, 1.005
   * - root buffer output
     - 0.929
     - 1.189

Below the root buffer, every stage's delay matches to within about
0.02 ns. The root buffer itself gains 0.044 ns from the slower input
edge. The s13 clock
path of the sign-off's ``reg_we`` setup check reads::

     Cap     Slew    Delay     Time   Description
   0.316    1.005    0.790    0.790 ^ host_clk (in)
   0.118    0.101    0.399    1.189 ^ clkbuf_0_host_clk/X (sg13g2_buf_16)
   0.143    0.076    0.187    1.376 ^ clkbuf_1_0_0_host_clk/X (sg13g2_buf_16)

where s12 read 0.229 pF, 0.730, 0.575 and 0.355 on the first two lines.

Why the layer changed
---------------------

The lower channel is 39.84 um wide and carries the 81 south pins' nets and
both clocks' trunks. In a window over the channel (x 1620 to 1700 um,
y 389 to 1123 um), the global route of each run used 37,164 and 37,787 um
of Metal2 and 37,633 and 37,106 um of Metal4. Neither run overflowed. The
router only traded layers among the channel's 400 nets. ``host_clk`` and
``clknet_3_2_0_host_clk`` went to Metal2, and a dozen signal nets went the
other way. ``clk``'s changes did not reach the channel. The RAM clock
buffers sit at x 427 to 2854 um and y 1266 to 1376 um in both runs, and the
channel held 196 and 197 cells. The route changed because the netlist and
placement changed elsewhere, not because anything was put on or next to
this net.

Verdict and fix
---------------

The rise is no fault of 4232f68, and it breaks no limit. The flow does have
a defect, though: it leaves the host clock's first stage to chance. That
stage is a 1.3 mm port net on a ``buf_2`` model, routed on whatever vertical
layer the channel has free. A quarter of a nanosecond then moves with every
unrelated change, and that figure is the target the chip balances
``host_clk`` to. ``clk`` has the same exposure from its pin to the first
trunk buffer, 1.05 mm up the channel. Its net stayed on Metal4 in both runs,
and the record of the strip's clock spread notes the first global route
moving that net's layer.

The fix is in the top's tree stage (``flow/scripts/cts_top.tcl``, "host
clock foot"). A ``buf_16`` goes 20 um above the ``host_clk`` pin, the
port's loads move behind it, and the tree builder starts from its output
net. The builder's wire repair (``-repair_clock_nets``) pulled that buffer
770 um up the channel in a first try, which left the port half the run. The
buffer is therefore put back beside the pin right after the tree is built.

Timing both runs' routed port nets with a ``buf_16`` as the driver shows
what the fix buys. The root buffer input then reads 0.121 (s12) and 0.167
(s13), and the sinks' late mean 0.917 and 0.993. The difference between the
two routes drops from 0.268 to 0.076 ns.

Runs h1 and h2 built the tree and global route from a copy of s13's placed
top. Run h1 used the scripts of 4232f68 on one thread and reproduced s13's
tree and global route reports exactly. Run h2 used the fix on two
threads. Its global route gave the new net from the foot buffer to the root
the same 762 um of Metal2 as s13's port net.

.. list-table::
   :header-rows: 1

   * - figure
     - h1 (4232f68)
     - h2 (foot buffer)
   * - ``host_clk`` after the tree, placement estimate
     - 2.046 (1.839 to 2.567)
     - 1.585 (1.388 to 2.089)
   * - ``host_clk`` after global route, late mean
     - 1.692 (1.584 to 2.089)
     - 1.155 (1.041 to 1.497)
   * - root buffer output after global route
     - 1.080
     - 0.565
   * - ``clk`` after global route, mean
     - 2.948 (2.738 to 3.198)
     - 2.948 (2.738 to 3.198)
   * - slack after global route, setup / hold
     - +0.026 / +0.041
     - +0.034 / +0.040
   * - global route overflow
     - 0
     - 0

With the fix the host clock arrives about 0.5 ns earlier, so the integration
notes' ``host_clk`` figures (1.711, 1.050 and 0.665 ns) will change at the
next full build.

The clock trunk
---------------

The tree stage meant to buffer ``clk``'s run up the channel too, with a
16x buffer every 600 um on the channel's open rows. It counted the lower
channel's soft blockage as closing its rows, so after that blockage went in
(run s11) it found none, and the only trunk buffer stood at the strip's
first row (``trunk of 1 buffers`` in s13's tree log). Only hard blockages
now close a row. Run e2 built the tree and global route with both fixes on
run e1's placed top (the spares in), and the tree log reads ``trunk of 2
buffers``. The strip's flops then arrive 0.466 ns earlier at slow and 0.125
ns at fast, with the same spread, and the banks move with them because they
hang below the same trunk.

.. list-table::
   :header-rows: 1

   * - after global route
     - s13
     - e2 (both fixes)
   * - ``clk`` sinks, slow: mean (min to max)
     - 2.948 (2.738 to 3.198)
     - 2.482 (2.279 to 2.741)
   * - ``clk`` sinks, fast: mean (min to max)
     - 1.200 (1.108 to 1.326)
     - 1.075 (0.991 to 1.200)
   * - slack, setup / hold
     - +0.026 / +0.041
     - +0.003 / +0.041
   * - global route overflow
     - 0
     - 0

Run s14 is the first full build with both fixes.

Not checked
-----------

Run h2 stopped at global route. Detailed route, extraction, both ECO
rounds, sign-off and the flat clock metrics were not run with the fix. The
same goes for the fast corner and shift mode, and for the foot buffer's
effect on detailed routing at the channel's foot under the south pins. The
0.076 ns left between the two routes is a driver substitution on the
extracted nets, not a routed result. We did not find out why the global router ordered the channel's
layers differently in the two runs.
