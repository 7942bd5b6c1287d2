Hand-off views and their cross-check (run s13)
==============================================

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


Every figure below comes from run s13's databases (release 1.1), built
with::

   make handoff-views HANDOFF_TOP_DIR=<s13>/prach_top/eco \
     HANDOFF_BANK_DIR=<s13>/prach_bank HANDOFF_CORES=3

``make handoff`` itself was not run, because its prerequisites would
rebuild the layout. ``handoff-views`` took 2 min 50 s on 3 threads, of
which the bounding of both corners' models took about 55 s.

Bounded timing model of the top
-------------------------------

``write_timing_model`` is optimistic in four ways, and release 1.1 handed
its output off unchanged. We now write it to ``work/prach_top_<corner>_raw.lib``
and ``scripts/handoff_model.tcl`` rewrites every value of it from flat
timing of the same run, the top's netlist and sign-off SPEF with the banks
as their Liberty models. The raw model only supplies the arcs, the pin
capacitances and the slope of each output table over load. Nothing in the
generator depends on the run, so it works on the folders of any signed-off
run.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - cause
     - raw model (s13, slow)
     - bounded model
   * - The constraints' 5% derates are set aside while the model is
       written.
     - ``rx_valid`` setup constraint 1.226 ns against 1.497 flat
     - Each arc is measured in flat timing with the derates. Output tables
       keep the raw slope over load, scaled by 1.05 (late) or 0.95 (early).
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
     - Both attributes are the flat insertion of each clock with the banks'
       own insertion, from ``report_clock_latency -include_internal_latency``.

A fifth effect appeared once the four were fixed. With ``sg13g2_buf_2`` on
the clock port, as the constraints drive it, flat timing sees the clock
net's resistance and the slow edge at the first clock buffer, while the
model sees one lumped pin capacitance. At slow the driver delays ``clk`` by
0.553 ns into the model, and the flat registers by 0.668 to 0.738 ns. So
the generator measures every arc twice, with ideal port edges and with the
constraints' drivers on every input. The driven figures are referred to the
model's own driver delays, which a separate ``sta`` session measures on a
renamed copy of the raw model (a second design cannot be linked in the
same session). Each arc takes the more pessimistic of the two. No margin is
added beyond these measurements.

The top's model is still written one corner a session. With both corners
loaded, ``write_timing_model`` gave the fast view slow delays.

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
``build/handoff/reports/cross_check.rst`` and fails on a gain above 0.5 ps
or a clock tree path more than 150 ps from flat insertion.

Run s13 passes at both corners. An excerpt of its tables at slow:

==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
port        dir     bits  flat setup  model setup  setup gain  flat hold  model hold  hold gain
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========
rpt_data    output  64    2.094       2.094        0.000       0.565      0.451       -0.114
rst_n       input   1     6.048       6.048        0.000       -          -           -
rx_data     input   32    3.082       2.985        -0.092      0.260      0.260       0.000
scan_out    output  21    1.058       1.058        0.000       1.063      0.948       -0.114
==========  ======  ====  ==========  ===========  ==========  =========  ==========  =========

=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
port       dir     bits  flat late  model late  flat early  model early  setup gain  hold gain
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========
rpt_data   output  64    4.252      4.436       2.843       2.843        -0.185      0.000
rx_data    input   32    -0.856     -0.856      1.870       2.041        0.000       -0.165
=========  ======  ====  =========  ==========  ==========  ===========  ==========  =========

========  ============  ========  =========  ========  =========
clock     clock port    flat min  model min  flat max  model max
========  ============  ========  =========  ========  =========
clk       no driver     2.100     2.100      2.546     2.546
clk       sg13g2_buf_2  2.768     2.653      3.284     3.100
host_clk  no driver     0.699     0.699      1.274     1.274
host_clk  sg13g2_buf_2  1.519     1.396      2.180     1.970
========  ============  ========  =========  ========  =========

Remaining pessimism
~~~~~~~~~~~~~~~~~~~

Because each arc bounds both the ideal and the driven condition, the one
that does not set it shows pessimism. The figures are how much less slack
the model gives than flat timing in run s13, over the ports of each class.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - slow, port arcs
     - slow, with budgets
     - fast, port arcs
     - fast, with budgets
   * - inputs (``rx_``, ``rpt_ready``, ``reg_`` inputs, ``scan_in``)
     - setup 0, hold 0.165 to 0.194
     - setup 0.089 to 0.103, hold 0
     - setup 0.007 to 0.013, hold 0.010 to 0.013
     - 0
   * - outputs (``rx_ready``, ``rpt_``, ``reg_ack``, ``reg_rdata``, ``scan_out``)
     - setup 0.185 to 0.209, hold 0
     - setup 0, hold 0.114 to 0.123
     - setup 0.016 to 0.017, hold 0.003 to 0.007
     - 0
   * - resets (``rst_n``, ``host_rst_n``)
     - no arcs
     - 0
     - no arcs
     - 0

The clock tree paths equal flat insertion with an ideal edge. With
``sg13g2_buf_2`` on the clock port, the model's insertion stays 0.115 to
0.210 ns under flat at slow, because the model adds only the driver's delay
into its pin capacitance. That gap is carried by the arcs, not by the
attributes, so the chip's tree should still be balanced to the latency
figures of the integration notes. A chip driver with a slower edge than
``sg13g2_buf_2`` is not covered by this measurement, and neither is a chip
that applies its own derates to the model (that only adds pessimism).

Release 1.1's model
~~~~~~~~~~~~~~~~~~~

The new check was run on run s13's released reports (``handoff/reports`` of
the release build, copied to a scratch folder) and failed with 1483 misses,
among them::

   MISS handoff_compare: slow arcs: reg_ack hold gain 0.1928 ns, the model is optimistic
   MISS handoff_compare: slow arcs: rpt_data[0] hold gain 0.3461 ns, the model is optimistic
   MISS handoff_compare: slow budgets: rst_n setup gain 2.4656 ns, the model is optimistic
   MISS handoff_compare: slow budgets: scan_out[0] setup gain 0.3032 ns, the model is optimistic
   MISS handoff_compare: slow: clk clock tree path min 0.839 ns against 2.100 ns flat, more than 0.150 ns off
   MISS handoff_compare: slow: clk clock tree path max 0.847 ns against 2.546 ns flat, more than 0.150 ns off
   MISS handoff_compare: fast budgets: rst_n setup gain 1.1092 ns, the model is optimistic
   FAIL handoff_compare: 1483 misses

Largest gains of run s13, raw model (release 1.1) against bounded model, ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - bounded
   * - setup gain, slow (``scan_out``)
     - 0.342
     - 0.000
   * - hold gain, slow (``rpt_data``)
     - 0.404
     - 0.000
   * - setup gain, fast (``rx_valid``)
     - 0.116
     - 0.000
   * - hold gain, fast (``rpt_data``)
     - 0.171
     - 0.000
   * - reset setup gain, slow / fast (``rst_n``)
     - 2.466 / 1.109
     - 0.000 / 0.000
   * - ``clk`` clock tree path min / max, slow (flat 2.100 / 2.546)
     - 0.839 / 0.847
     - 2.100 / 2.546
   * - ``clk`` clock tree path min / max, fast (flat 0.947 / 1.202)
     - 0.997 / 1.145
     - 0.947 / 1.202

Runs s11 and s12 showed the same four causes with gains of the same size
(s12: 0.338 ns of setup and 0.317 ns of hold at slow). Their tables are in
this record's history.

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
tables' resolution) in either table, or a clock tree path more than 150 ps
from the flat insertion. Run on a folder without reports, it printed four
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
