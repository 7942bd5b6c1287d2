Hand-off views and their cross-check (runs s13 and s15)
=======================================================

Chip integration places two copies of Wallowa-PRACH on the payload die, and
takes from us the views below. ``make handoff`` gathers them into
``build/handoff/`` from the signed-off databases of both levels. It depends
on the flow's final outputs, then runs ``make handoff-views``, which has no
prerequisites and reads only the folders that ``HANDOFF_TOP_DIR`` (default
``build/prach_top/eco``) and ``HANDOFF_BANK_DIR`` (default
``build/prach_bank``) name, so that the views of any signed-off run can be
rebuilt without starting the flow.

.. list-table::
   :header-rows: 1

   * - view
     - prach_top
     - prach_bank
   * - GDS
     - ``eco/final.gds``, the four bank instances merged in
     - ``eco/final.gds``
   * - abstract LEF
     - ``write_abstract_lef`` on ``eco/final.odb``
     - ``views/prach_bank.lef``
   * - Liberty, slow and fast
     - ``write_timing_model``, one corner a session, bounded by
       ``scripts/handoff_model.tcl`` into a late and an early view
     - ``views/prach_bank_{slow,fast}.lib``
   * - netlist
     - ``eco/final.v``
     - ``eco/final.v``
   * - SPEF, slow and fast
     - sign-off's extraction, ``eco/rc/parasitics``
     - sign-off's extraction, ``eco/rc/parasitics``
   * - SDC, func and shift
     - ``write_sdc`` after reading ``prach_top.sdc`` in each mode
     - ``write_sdc`` after reading ``prach_bank.sdc`` in each mode (the budgets)
   * - clock latency sheet
     -
     - ``latency_sheet.csv``

The top's model is written from its func constraints without
``set_driving_cell``, as the bank's is, because a driver on the clock port
would enter every arc. The SDC files are written by ``write_sdc`` from each
level's final database with both corners' SPEF loaded, so the mode, the
host-bridge pins and each budget's reference register are resolved and the
files need neither ``SIGNOFF_MODE`` nor the sign-off library that the source
constraints source. The typical corner is not handed off, since sign-off
times slow and fast only.

The method was worked out on run s13's databases (release 1.1), and every
figure below comes from them, except in the section on release 1.2 (run
s15). The s13 views were built with::

   make handoff-views HANDOFF_TOP_DIR=<s13>/prach_top/eco \
     HANDOFF_BANK_DIR=<s13>/prach_bank HANDOFF_CORES=3

``make handoff`` itself was not run, because its prerequisites would
rebuild the layout. ``handoff-views`` took about 7 min on 3 threads, of
which the bounding of both corners' models took about 5 min.

Bounded timing model of the top
-------------------------------

``write_timing_model`` is optimistic in four ways, and release 1.1 handed
its output off unchanged. We now write it to
``work/prach_top_<corner>_raw.lib``, and ``scripts/handoff_model.tcl``
rewrites every value in it from flat timing of the same run: the top's
netlist and sign-off SPEF, with the banks as their Liberty models. The raw
model only supplies the arcs, the pin capacitances and each output table's
slope over load. Nothing in the generator is tuned to a run, so it works on
the folders of any signed-off run.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - cause
     - raw model (s13, slow)
     - bounded model
   * - The constraints' 5% derates are set aside while the model is
       written.
     - ``rx_valid`` setup constraint 1.226 ns against 1.497 flat
     - Each arc is measured in flat timing with the derates. Output tables
       keep the raw slope over load, scaled by 1.05 (late) or 0.95 (early).
       Output slews move to the flat port slew where that is the worse.
   * - One clock-to-output table, from the late paths, serves hold too.
     - ``rpt_data`` early 3.187 ns against 2.843 flat
     - A separate early view (``prach_top_<corner>_early.lib``) holds the
       early clock-to-output. It is read with ``read_liberty -min``.
   * - The resets' ``set_max_delay -ignore_clock_latency`` becomes a
       recovery check against the clock, which subtracts the insertion.
     - ``rst_n`` slack 8.513 ns against 6.048 flat
     - The recovery constraint is the data arrival plus the recovery time,
       without the clock, so the maximum delay gives the flat slack.
   * - ``min_clock_tree_path`` stops at the banks' clock pins, and in s13
       the maximum did too.
     - ``clk`` 0.839 / 0.847 ns against 2.100 / 2.546 flat
     - Both are the flat insertion of each clock, the banks' own insertion
       included (``report_clock_latency -include_internal_latency``).

A fifth effect appeared once the four were fixed. With ``sg13g2_buf_2`` on
the clock port, as the constraints drive it, flat timing sees the clock
net's resistance and a slow edge at the first clock buffer, while the model
sees one lumped pin capacitance. At slow the driver delays ``clk`` by 0.553
ns into the model, but the flat registers by 0.668 to 0.738 ns. The chip's
own driver will differ again, so a bound for ``sg13g2_buf_2`` alone is not
enough (see Other clock drivers below).

So every constraint, clock-to-output and clock tree path is now a table
over the clock edge at the model's pin, as a characterized cell's would be.
The points are an ideal edge and ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``
and ``_1`` driving the clock port from a sharp input edge (at slow, 0.116
to 1.570 ns at the ``clk`` pin). Each flat figure is referred to the
model's own driver delay, which a separate ``sta`` session measures on a
renamed copy of the raw model, because a second design cannot be linked in
the same session. The same five cells with 1.0 and 2.5 ns input edges give
ten edges between the points, where the tables are read as the timer reads
them and compared with flat timing. The worst shortfall of each clock and
side is added as a margin, and written to
``work/prach_top_<corner>_margins.txt``. In run s13, ns:

========  =================  =====  =====  =====  =====  =========  =========
corner    clock              setup  hold   late   early  insertion  insertion
                                                         min        max
========  =================  =====  =====  =====  =====  =========  =========
slow      ``clk``            0.003  0.017  0.017  0.003  0.003      0.019
slow      ``host_clk``       0.002  0.014  0.014  0.002  0.002      0.017
fast      ``clk``            0.003  0.013  0.013  0.003  0.003      0.014
fast      ``host_clk``       0.003  0.012  0.012  0.003  0.003      0.012
========  =================  =====  =====  =====  =====  =========  =========

The data inputs are characterized with an ideal edge and with the
constraints' ``sg13g2_buf_2`` only. A weaker driver on a data pin was not
tried.

The top's model is still written one corner a session, as the bank's is.
With both corners loaded, ``write_timing_model`` gave the fast view slow
delays.

Cross-check
-----------

``scripts/handoff_timing.tcl`` times the ports of the handed-off top in
``sta``, one session a view and corner. Flat timing reads the top's netlist
with the banks as their Liberty macros and the top's sign-off SPEF. The
model reads a wrapper module that holds ``prach_top`` as one macro, with the
late view for max and the early view for min. Arcs are taken with zero port
delays and without uncertainty or drivers, so that the late figure of an
input is its setup constraint and the early one its hold constraint, and
an output's figures are its late and early clock-to-output. The budgets are
the func constraints, each port delay moved by the flat latency of the
register that it counts from. A gain is the model's slack minus the flat
slack on the worst bit, so a positive gain is optimism.
``scripts/handoff_compare.tcl`` writes the tables to
``build/handoff/reports/cross_check.rst``. It fails on a gain above 0.5 ps
or on a model insertion more than 150 ps from flat, with or without the
driver.

Run s13 passes at both corners. An excerpt of its tables at slow:

==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
port        dir     bits  flat setup  model setup  setup gain  flat hold  model hold  hold gain
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
rpt_data    output  64    2.094       2.077        -0.016      0.565      0.562       -0.003
rst_n       input   1     6.048       6.045        -0.003      -          -           -
rx_data     input   32    3.082       3.079        -0.003      0.260      0.243       -0.016
scan_out    output  21    1.058       1.041        -0.014      1.063      1.060       -0.002
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========

=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
port       dir     bits  flat late  model late  flat early  model early  setup gain  hold gain
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
rpt_data   output  64    4.252      4.268       2.843       2.840        -0.016      -0.003
rx_data    input   32    -0.856     -0.854      1.870       1.887        -0.003      -0.016
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========

========  ============  ========  =========  ========  =========
clock     clock port    flat min  model min  flat max  model max
========  ============  ========  =========  ========  =========
clk       no driver     2.100     2.097      2.546     2.566
clk       sg13g2_buf_2  2.768     2.765      3.284     3.304
host_clk  no driver     0.699     0.698      1.274     1.291
host_clk  sg13g2_buf_2  1.519     1.517      2.180     2.197
========  ============  ========  =========  ========  =========

Remaining pessimism
~~~~~~~~~~~~~~~~~~~

What is left is the margins above and the rounding of the Liberty values
away from optimism (under 0.01 ps). The figures are how much less slack the
model gives than flat timing in run s13, over the ports of each class, and
they are the same in both tables.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - slow, setup
     - slow, hold
     - fast, setup
     - fast, hold
   * - ``clk`` inputs (``rx_``, ``rpt_ready``, ``scan_in``)
     - 0.002 to 0.003
     - 0.014 to 0.017
     - 0.003
     - 0.012 to 0.013
   * - ``host_clk`` inputs (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - 0.002
     - 0.014
     - 0.003
     - 0.012
   * - ``clk`` outputs (``rx_ready``, ``rpt_``, ``scan_out``)
     - 0.014 to 0.017
     - 0.002 to 0.003
     - 0.012 to 0.013
     - 0.003
   * - ``host_clk`` outputs (``reg_ack``, ``reg_rdata``)
     - 0.014
     - 0.002
     - 0.012
     - 0.003
   * - resets (``rst_n``, ``host_rst_n``)
     - 0.002 to 0.003
     - no check
     - 0.003
     - no check

``scan_in[20]`` and ``scan_out[20]`` belong to ``host_clk`` and the other
scan bits to ``clk``. The model's insertion is 1 to 4 ps early at its
minimum and 12 to 20 ps late at its maximum, with and without the driver.
A chip that applies its own derates to the model times it twice derated,
which only adds pessimism.

Other clock drivers
~~~~~~~~~~~~~~~~~~~

The cross-check drives the clock ports with ``sg13g2_buf_2`` only. We timed
the final model once more by hand with other drivers on both clock ports,
flat and through the model with the budgets at both corners, from a scratch
copy of the constraints (not part of ``make``). The worst gain over all
ports was:

=============================================  ======  ======
clock driver                                   slow    fast
=============================================  ======  ======
``sg13g2_buf_8``                               -0.002  -0.003
``sg13g2_buf_1``                               -0.002  -0.003
``sg13g2_buf_4``, 1.8 ns input edge            -0.002  -0.003
``sg13g2_buf_16``, 2.0 ns input edge           -0.002  -0.002
``sg13g2_buf_2``, 0.5 ns input edge            -0.001  -0.003
``sg13g2_buf_1``, 0.8 ns input edge            -0.001  -0.002
=============================================  ======  ======

The same trials decided the method. The worse of the ideal and the
``sg13g2_buf_2`` figure was 25 ps optimistic with ``sg13g2_buf_8`` and
176 ps with ``sg13g2_buf_1`` at slow. Tables without a margin were 5.8 ps
optimistic with ``sg13g2_buf_4`` and a 1.0 ns input edge at fast. With
probes at 0.5 and 1.5 ns, ``sg13g2_buf_16`` with a 2.0 ns input edge was
still 3.2 ps optimistic at slow, outside the probes, so they now reach
2.5 ns.

Release 1.1's model
~~~~~~~~~~~~~~~~~~~

``make handoff`` ran on the clean checkout of run s13 (commit 4232f68 with
its record) after its ``make signoff`` and found every view present. Its
cross-check then only recorded the gains. The new check was run on that
build's reports (``handoff/reports``, copied to a scratch folder) and failed
with 1486 misses, among them::

   MISS handoff_compare: slow arcs: reg_ack hold gain 0.1928 ns, the model is optimistic
   MISS handoff_compare: slow arcs: rpt_data[0] hold gain 0.3461 ns, the model is optimistic
   MISS handoff_compare: slow budgets: rst_n setup gain 2.4656 ns, the model is optimistic
   MISS handoff_compare: slow budgets: scan_out[0] setup gain 0.3032 ns, the model is optimistic
   MISS handoff_compare: slow: clk insertion min 0.839 ns in the model against 2.100 ns flat (no driver), more than 0.150 ns off
   MISS handoff_compare: slow: clk insertion max 0.847 ns in the model against 2.546 ns flat (no driver), more than 0.150 ns off
   MISS handoff_compare: fast budgets: rst_n setup gain 1.1092 ns, the model is optimistic
   FAIL handoff_compare: 1486 misses

Largest gains of run s13, raw model (release 1.1) against bounded model, ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - bounded
   * - setup gain, slow (``scan_out``)
     - 0.342
     - -0.014
   * - hold gain, slow (``rpt_data``)
     - 0.404
     - -0.003
   * - setup gain, fast (``rx_valid``)
     - 0.116
     - -0.003
   * - hold gain, fast (``rpt_data``)
     - 0.171
     - -0.003
   * - reset setup gain, slow / fast (``rst_n``)
     - 2.466 / 1.109
     - -0.003 / -0.003
   * - ``clk`` insertion min / max, slow (flat 2.100 / 2.546)
     - 0.839 / 0.847
     - 2.097 / 2.566
   * - ``clk`` insertion min / max, fast (flat 0.947 / 1.202)
     - 0.997 / 1.145
     - 0.943 / 1.216

Runs s11 and s12 showed the same four causes with gains of the same size
(s12: 0.338 ns of setup and 0.317 ns of hold at slow). Their tables are in
this record's history.

Release 1.2 (run s15)
---------------------

The same checks were run on the folders of the release 1.2 build (run s15),
with the method and scripts described above and nothing tuned to the run::

   make handoff-views HANDOFF_TOP_DIR=<s15>/prach_top/eco \
     HANDOFF_BANK_DIR=<s15>/prach_bank HANDOFF_DIR=<scratch> HANDOFF_CORES=3

It took about 7 min on 3 threads, of which the bounding of both corners'
models took about 5 min. ``scripts/check_handoff.sh`` found all 21 views,
and the cross-check passed at both corners with no miss.

The model is now closer to flat timing than in s13. The largest gains over
all ports of both tables, and the most pessimism, in ps (a negative gain is
pessimism):

========  ==========  =========  ==============================
corner    setup gain  hold gain  most pessimism
========  ==========  =========  ==============================
slow      -0.4        -0.4       4.3 (``reg_addr`` setup)
fast      0.0         -0.1       1.6 (``reg_addr`` setup)
========  ==========  =========  ==============================

The fast setup gain of 0.0 ps is ``reg_rdata[28]`` in the budget table,
where the model and flat timing agree to 0.1 ps. The margins that the
bounding added, from ``work/prach_top_<corner>_margins.txt``, in ps:

========  ============  =====  =====  =====  =====  =========  =========
corner    clock         setup  hold   late   early  insertion  insertion
                                                    min        max
========  ============  =====  =====  =====  =====  =========  =========
slow      ``clk``       1.2    0.8    0.8    1.2    1.2        1.8
slow      ``host_clk``  4.3    0.4    0.4    4.3    4.3        1.7
fast      ``clk``       0.3    1.1    1.1    0.3    0.3        1.2
fast      ``host_clk``  1.5    0.1    0.1    1.5    1.5        0.8
========  ============  =====  =====  =====  =====  =========  =========

The hold, late and maximum insertion margins, 12 to 19 ps in s13, are now
2 ps at most. The setup, early and minimum insertion margins stay at a few
ps, and those of ``host_clk`` at slow rose from 2 to 4.3 ps. We put the
change down to the clock ports, though we did not test it. With the trunk
buffered and a ``buf_16`` at the ``host_clk`` pin
(runs/host_clk_insertion.rst), the ``sg13g2_buf_2`` driver adds only 88 ps
to ``clk``'s flat insertion at slow, against 668 ps in s13. The model's
tables then change little from one clock edge to the next, and the
shortfall between the grid's points is small. The host clock's ports carry
the largest margin, so they show the most pessimism (``reg_addr`` setup and
``reg_rdata`` hold at slow, 4.3 ps).

The model's clock insertion is 0 to 4 ps early at its minimum and 1 to 2 ps
late at its maximum, at both corners, with and without the driver, well
inside the 150 ps limit. Excerpts of s15's tables at slow:

==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
port        dir     bits  flat setup  model setup  setup gain  flat hold  model hold  hold gain
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
reg_addr    input   8     9.846       9.842        -0.004      0.338      0.337       -0.000
rpt_data    output  64    2.061       2.060        -0.001      0.590      0.589       -0.001
rst_n       input   1     6.030       6.029        -0.001      -          -           -
rx_data     input   32    3.289       3.288        -0.001      0.200      0.199       -0.001
scan_out    output  21    0.966       0.965        -0.000      1.140      1.139       -0.001
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========

=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
port       dir     bits  flat late  model late  flat early  model early  setup gain  hold gain
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
rpt_data   output  64    4.305      4.306       2.886       2.885        -0.001      -0.001
rx_data    input   32    -1.024     -1.023      2.009       2.010        -0.001      -0.001
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========

========  ============  ========  =========  ========  =========
clock     clock port    flat min  model min  flat max  model max
========  ============  ========  =========  ========  =========
clk       no driver     2.150     2.149      2.614     2.616
clk       sg13g2_buf_2  2.238     2.237      2.711     2.713
host_clk  no driver     0.896     0.892      1.456     1.457
host_clk  sg13g2_buf_2  0.994     0.990      1.564     1.566
========  ============  ========  =========  ========  =========

Not repeated on s15: the trials with other clock drivers and the per-class
table of remaining pessimism above. ``make handoff`` itself was not run,
for the same reason as in s13.

Checks of the hand-off
----------------------

``scripts/check_handoff.sh`` fails on a view that is missing, empty or not
of its kind (a GDS without its header record, a Liberty, LEF, SPEF,
netlist or SDC without the line that names its design or clock). With the
bank's latency sheet emptied in a copy of the bank folder it printed::

   MISS handoff: build/handoff_bad/prach_bank/latency_sheet.csv is empty
   make: *** [flow/handoff.mk:47: handoff-views] Error 1

``scripts/handoff_compare.tcl`` fails on a missing report, an unparsed
line, a port that is checked in one view only, a gain above 0.5 ps (the
tables' resolution) in either table, or a model insertion more than 150 ps
from flat insertion. Run on a folder without reports, it printed four
``cannot read`` misses and exited with 1. Its failure on release 1.1's
model is shown above.

Not checked here: the LEF pins against the GDS and the netlist, the port
capacitances of the model, the bank's model against the flat bank (the flat
timing among the project's sign-off scripts covers both netlists), and
shift mode, for which only the SDC is handed off. The flat side of this
cross-check times the banks through their own models, so it is the top's
sign-off view, not the two-level flat timing.

Release
-------

If the Liberty and LEF views are committed for the release, sign-off
compares them with the ones just built only where a ``[[rebuilt]]`` entry
names them. ``signoff/prach_top.toml`` would need::

   [[rebuilt]]
   committed = "handoff/prach_top/prach_top_*.lib"
   built = "build/handoff/prach_top/prach_top_*.lib"

   [[rebuilt]]
   committed = "handoff/prach_top/prach_top.lef"
   built = "build/handoff/prach_top/prach_top.lef"

and ``signoff/prach_bank.toml`` the same two entries for
``prach_bank_*.lib`` and ``prach_bank.lef`` under ``handoff/prach_bank``.
No view is committed yet.
