Timing and antenna ECO on the routed top (run e1)
=================================================

Run t5 left the routed top with one setup miss in the host bridge, three
hold misses on scan data pins of the sequencer's shadow flops and two
antenna violations on Metal2. Rather than route the top again, we patched
the routed database with ``flow/scripts/eco_top.tcl`` (``make eco-top``),
which writes ``build/prach_top/eco/final.{odb,def,v,spef,gds}`` and leaves
the t5 outputs as they are.

Timing was judged on sign-off's own per-corner SPEF of t5 rather than on
the flow's nominal extraction. Sign-off scales the capacitance up at the
slow corner, and there the one host-bridge miss of -0.292 ns became 35
failing endpoints, -0.836 ns at worst::

   make eco-top ECO_PARASITICS=build/signoff_s3_top/parasitics

Setup
-----

The worst path runs from ``access_addr[4]`` through the read multiplexer to
``core_rdata[23]``. Its select fans out through two ``buf_1`` cells that
drive eight loads each (0.99 and 0.92 ns), and behind them sits a
``dlygate4sd3`` from global-route hold repair (0.64 ns) on a path with
0.81 ns of hold slack. The capture flop's clock is 0.26 ns early, and we
left the tree alone.

* ``fanout3814`` and ``fanout3813`` went from ``buf_1`` to ``buf_4`` and
  ``_24173_`` from ``inv_1`` to ``inv_2``.
* Every delay cell on a path under 0.05 ns of setup slack whose hold slack
  was at least 0.75 ns became a ``buf_1`` (``hold8251``, ``hold8453``,
  ``hold8454``, all on the ``core_rdata`` paths). Removing them outright
  stopped the incremental global route with ``GRT-0703``.
* ``repair_timing -setup -setup_margin 0.15`` then upsized 18 more cells
  on the ``rpt_data``, ``bc_data``, ``rx_ready`` and ``core_rdata`` paths,
  added one buffer, cloned one gate and swapped pins on three, all on
  sign-off's parasitics. With a margin of 0.05 ns (second pass below),
  sign-off's own timing of the patched layout still found ``rx_ready``
  and ``rpt_data[59]`` 17 and 9 ps short at slow.

Hold
----

With ``scan_en`` and ``test_mode`` left free, as in global-route repair,
eight ``SCD`` pins had under 0.03 ns of hold slack (the three failing
shadow flops, four more shadow flops and ``access_addr[6]``). Each got a
``dlygate4sd1_1`` by ``insert_buffer -load_pins``. Their setup slack was
above 7 ns.

A first pass (below) also showed a removal miss in shift mode that t5 never
reported, since its timing was only run in func: ``rst_n`` reaches the core
reset synchronizer's flops with no minimum delay from the tester, against
1.4 ns of clock latency, and missed by 0.099 ns at fast. Both
``RESET_B`` pins now sit behind one ``dlygate4sd3_1``. In func the path
keeps 6.8 ns of its 8 ns bound.

Antennas
--------

The two nets that failed in t5 were ``_08258_`` (gate ``_24728_/A1``) and
``u_symbuf.g_ram[2].u_ram.rdata[59]`` (gate ``_19753_/A1``). ``_08258_``
already carried four diodes, but the router joined them through Metal3 and
Metal4, so the 370 um Metal2 run down to the gate still had a ratio of
267. A first pass of the ECO added three more diodes in three rounds of
``repair_antennas`` and detailed route, and the ratio stayed at 266.6. Each
failing gate now gets a ``buf_8`` beside it, whose input is 2.6 times the
gate area of the ``o21ai_1``, so the same run stays near a ratio of 100
whatever route it gets. Both gates had over 4 ns of setup slack.

Placement and routing
---------------------

Fillers were removed, and the edits were made between
``global_route -start_incremental`` and ``-end_incremental``. Every placed
cell but the new and resized ones was set ``LOCKED`` around
``detailed_placement`` and ``PLACED`` again after it. The wires of every
net whose pins changed or whose cells moved, and of the two antenna nets,
were destroyed before the incremental global route, then fillers went back
and ``detailed_route`` ran on 4 threads, followed by up to three rounds of
antenna repair. Extraction and the reports are those of the parasitics
stage, at nominal RC for both corners. Shift mode is timed in a second
session on the patched database.

Results
-------

The edits themselves (``reports/edited_timing.rpt``, on sign-off's SPEF of
t5, before routing) left the clk group at +0.19 ns of setup and hold at
+0.029 ns in func.
After the reroute, with the flow's own extraction of the patched layout:

.. list-table::
   :header-rows: 1

   * - figure
     - t5, flow extraction
     - t5, sign-off's SPEF
     - e1, flow extraction
   * - func setup WNS, slow (ns)
     - -0.292
     - -0.836 (35 endpoints, TNS -4.354)
     - +0.308 (``rpt_data[12]``)
   * - func setup WNS, fast (ns)
     - +2.295
     - +2.38
     - +2.40
   * - func hold WNS, slow (ns)
     - -0.074
     - -0.070
     - +0.09
   * - func hold WNS, fast (ns)
     - -0.024
     - -0.028
     - +0.033
   * - shift setup WNS (ns)
     - -
     - -
     - +3.728
   * - shift hold and removal WNS, fast (ns)
     - -0.099 (``rst_n`` removal)
     - -0.078
     - +0.033
   * - detailed-route violations
     - 0
     - -
     - 0
   * - antenna violations (check_antennas)
     - 2
     - -
     - 0
   * - standard-cell area (um2)
     - 537,781
     - -
     - 538,075

The stage took 828 s on 4 threads. The first detailed route ended with no
violations, and ``check_antennas`` then found two new failing nets among
the rerouted ones (``_03959_`` and ``net4977``). One round of
``repair_antennas`` added five diodes and a second detailed route cleared
both. The clock tree is untouched: strip flops 2.793 ns mean at slow,
0.573 ns spread, against 2.799 and 0.571 ns in t5. The ECO changed 36
cells (18 of them new) out of 27,206.

A first pass, without the antenna buffers and the reset delay, reached
+0.207 ns setup and +0.033 ns hold in func, and left ``_08258_`` at a
ratio of 266.6 after three rounds of diodes (about 16 minutes). Its shift
report showed the ``rst_n`` removal miss. A second pass with both fixes
and a repair margin of 0.05 ns routed clean in 364 s with no antenna
violation, and sign-off's timing of it (``--only slack,antenna`` on a
scratch copy of the configuration pointing at the ECO outputs) passed the
antenna check and failed setup at func slow by 17 ps on ``rx_ready``
(``rx_valid`` input) and 9 ps on ``rpt_data[59]``, with hold at +0.032 ns.
That led to the 0.15 ns margin of the final pass.

Sign-off's timing and antenna checks of the final pass, run the same way,
both passed::

   PASS  antenna      1 of 1 items passed, 17 s
   PASS  slack        42 of 42 items passed, 81 s
   figures: period_ns=8.333 setup_slack_ns=0.07386 hold_slack_ns=0.031657

Open
----

* Only sign-off's slack and antenna checks were run on the ECO outputs.
  Equivalence, placement, routing, electrical, DRC, LVS and IR drop of
  ``build/prach_top/eco`` are still to be run in a whole sign-off run.
  Setup at func slow has 74 ps to spare there.
* The stricter antenna deck of the kit's notes and the DRC and LVS decks
  were not run on ``build/prach_top/eco/final.gds``.
* The first pass's sign-off SPEF came from a sign-off run that was under
  way at the time. Without ``ECO_PARASITICS`` the stage reads the flow's
  ``final.spef`` for both corners, which misses the slow-corner paths that
  failed here only on sign-off's parasitics.
* To sign off the patched layout, ``signoff/prach_top.toml`` needs
  ``[files]`` ``odb = "build/prach_top/eco/final.odb"`` and
  ``gds = "build/prach_top/eco/final.gds"``. The synthesized netlist stays
  as it is, since the ECO changes no function.
