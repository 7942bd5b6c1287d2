Sign-off from make signoff
==========================

Runs s6 to s11 are ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8
ECO_CORES=8``: both levels rebuilt by make from the committed files, each
level's ECO timed on sign-off's own extraction, the signoff command whole at
``prach_bank`` and then at ``prach_top``, and the project's own scripts
beside the top's run. Each pair names the commit that make built.

Flow changes that these runs called for
---------------------------------------

* The bank now has an ECO stage like the top's. Both ECOs read sign-off's
  per-corner extraction of the routed level (``signoff run --only
  parasitics -D layout=...``), since the flow's nominal extraction read the
  bank's worst path +0.377 ns where sign-off's maximum RC read -0.072 ns
  (run s4).
* The top's ECO runs in two rounds. In run s7 the single round inserted a
  fanout buffer (``fanout8036``, a ``buf_1``) into the host bridge's read
  select; a new net carries no parasitics until the next extraction, so the
  round timed it as wireless, and sign-off found -0.321 ns on
  ``access_valid`` to ``core_rdata[8]``. The second round reads sign-off's
  extraction of the first and only resizes cells and swaps pins.
* Each symbol-buffer RAM output whose load lies more than 90 um away gets a
  ``buf_4`` at the pin in the top's tree stage, as in the bank (run s7: four
  read-data pins at 84 to 89 fF against 64 fF).
* The ECO's delay cell for the core reset synchronizer goes beside the
  synchronizer's first flop (run s7: its net broke the antenna rule, ratio
  230).
* The top's ``[[macro]]`` named the bank's pre-ECO GDS; lvs found the
  streamed bank different from it (run s7).
* Two rows between each symbol-buffer RAM and the bank beside it were
  tried after run s9 (runs s10 and s11, below) and taken back out.

RTL changes after the freeze are listed in the README with their reasons:
a reset register for each bank beside its pin, the bank's checks armed once
reset has acted, and the peak detector's clock gate open during reset.

Runs s16, s17 and o11 (release 1.3)
-----------------------------------

Release 1.3 rebuilds release 1.2's bank and top from the frozen sources,
applies the BANK_ENABLE patch to the top and signs off the patched top
(runs/bank_enable_eco.rst).

Run s16 was ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8
ECO_CORES=8 SIGNOFF_CORES=6`` on a fresh clone of 062daee with an empty
build folder, started with ``HOME`` unset. The rebuilt bank and release
1.2's top equal s15's ``eco/final.def`` byte for byte, and the patched top
equals e2's. Magic, which sign-off runs for the LVS extraction, crashes
without ``HOME``::

   ERROR lvs          4 of 5 items passed, 176 s
           error run: magic exited with -11: Switching to BOX tool.; see .../signoff/prach_bank/lvs/extract.log

The same script ran through with ``HOME`` set to an empty folder. Every
other check of the bank passed, and of the patched top all but ``drc``,
which was stopped unfinished along with the run.

Run s17 is the same command on a fresh clone of a347d1c with an empty build
folder and ``HOME`` set to an empty folder, started 11:51 and done at 13:09
(1 h 17 min, beside other runs at four threads)::

   SIGNOFF PASS prach_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_eco: 31 passed; not applicable: rebuilt, faults, record
   prach_bank: exit status 0
   prach_top: exit status 0
   scripts: exit status 0

The bank and release 1.2's top equal s15's ``eco/final.def`` byte for byte,
and the patched top equals e2's. The bank's recorded figures equal s15's
rows in ``runs/signoff.csv``, and the patched top's are new rows under
``prach_top_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - patched top (s17)
     - release 1.2's top (s15)
   * - setup slack
     - +0.159 ns
     - +0.025 ns
   * - hold slack
     - +0.039 ns
     - +0.037 ns
   * - frozen check against release 1.2's top
     - 0 cells added, removed, resized or moved; 215 nets rerouted
     - -
   * - cell area
     - 542,319 um2
     - 542,319 um2
   * - IR drop
     - 0.208%
     - 0.208%
   * - power, workload window
     - 156.0 mW (120.0 in macros, 19.2 in the clock)
     - 155.9 mW (120.0, 19.2)
   * - clock slew, typical
     - 102 ps
     - 101 ps
   * - mutants, all and control
     - 96.7% and 90%
     - 96.7% and 90%

Own scripts (o11), from ``build/signoff/scripts.log``::

   ok   scan_shift prach_top: 21 chains, 12443 of 12443 flops shifted
   ok   reset_xstate: PASS
   ok   flat_timing func/slow: setup: worst slack 0.141 ns, total 0.000 ns
   ok   flat_timing func/fast: hold: worst slack 0.041 ns, total 0.000 ns
   ok   clock_metrics func/slow: insertion clk: 2.819 ns at most over 12396 sinks, limit 5.1 ns
   ok   clock_metrics func/slow: skew clk: 0.356 ns (arrivals 2.463 to 2.819 ns), limit 0.8 ns
   ok   clock_metrics func/fast: skew clk: 0.159 ns (arrivals 1.080 to 1.239 ns), limit 0.8 ns
   ok   clock_metrics func/slow: output flops: insertion 2.711 ns at most over 66 registers driving rpt_ and rx_ready, limit 3.2 ns
   ok   bank_budgets func/slow: u_bank2 scan_ output: top share 5.224 ns at scan_out[3], budget 5.500 ns, over 4 of 4 pins
   ok   utilization: 56.42% (cells 358036 um2 in 25661 instances, macros 602601 um2 in 4, core 1702771 um2), target 56% within 0.5 points
   ok   hold_share: flat 2480 hold cells, 39334 of 1974461 um2 = 1.99%, limit under 10%
   ok   spare_cells prach_top: present and unmoved, 66 used and 24 pins moved as eco/bank_enable/patch.csv lists them, the others tied and unloaded; 42 clusters, 504 cells, 6096 um2

The pictures were drawn from s17's databases by ``make images
IMAGE_RUN=<s17 build>`` and equal those drawn from s16's.

Run s18 (release 1.3, kept apart)
---------------------------------

Once the main line became the 135 MHz grade, release 1.3's frozen RTL,
bench, model, flow and scripts moved to ``release/1.3`` with a make file of
their own, and their paths were rewritten to the new place. Run s18 checks
that nothing else changed: ``make -j3 signoff-1.3 SIGNOFF_ARGS=--record
NUM_CORES=8 ECO_CORES=8 SIGNOFF_CORES=5`` on a fresh clone of 04a3d68 with
an empty build folder and ``HOME`` set to an empty folder, started 15:52
and done at 17:10 (1 h 18 min)::

   SIGNOFF PASS prach_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top_eco: 31 passed; not applicable: rebuilt, faults, record
   prach_bank: exit status 0
   prach_top: exit status 0
   scripts: exit status 0

The bank's ``final.def`` and ``eco/final.def``, release 1.2's top
``final.def`` and ``eco/final.def``, and the patched top's ``final.def``
all equal s17's byte for byte (``cmp``). ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure equals s17's, and
the own scripts printed the lines of o11. The first attempt stopped at the
patch: the path rewrite had also changed two case paths inside
``bench.patch``, which then missed its hunk. The patch was restored from
release 1.3 (commit 04a3d68) before s18.

Release runs (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

On s17's checkout and build, with the ``runs/signoff.csv`` that s17 recorded::

   $ signoff run -j 4 --release signoff/prach_bank.toml --out build/release_bank
   SIGNOFF PASS prach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 6 --release signoff/prach_top_eco.toml --out build/release_top
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_top_eco: 32 passed; not applicable: rebuilt, faults

``make handoff HANDOFF_CORES=3`` on the same build rebuilt nothing of the
layout, wrote and checked every view, and its cross-check found no positive
gain at either corner. Against release 1.2's tables the figures moved by at
most 13 ps.

Runs s14, s15 and o8 (release 1.2)
----------------------------------

Release 1.2 puts spare clusters into both levels (runs/spare_cells.rst),
buffers the clock trunk and the host clock at their pins
(runs/host_clk_insertion.rst), gives the report flops' trim leaves a window
of their own under a 3.05 ns cap (runs/clock_trim.rst), and bounds the
top's hand-off model (runs/handoff_views.rst).

Run s14 was ``make signoff`` on a clean checkout of 27d82a9. The bank passed
whole sign-off, and the top's first ECO round stopped::

   Error: eco.tcl, 124 no clk arrival at spare_c00_dfrbpq/CLK

The trim collects the strip's clock sinks from every register's clock pin,
and the spare flops' pins are tied low. Commit 8103b87 leaves them out of
the trim and of the flat clock metrics script. Make then went on in the same
build from the first ECO round, and the top's sign-off and the own scripts
were run by hand. Every check passed except sign-off's record comparison,
which found the top's setup slack at +0.025 ns against the +0.267 ns
recorded in s13 (its window is 0.167 ns), since that run did not record.

Run s15 is ``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8
ECO_CORES=8 SIGNOFF_CORES=6`` on a fresh clone of 8103b87 with an empty
build folder, started 06:51 and done at 07:55 (1 h 4 min; the top's detailed
route took 13 min against 31 in s13)::

   SIGNOFF PASS prach_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   prach_bank: exit status 0
   prach_top: exit status 0
   scripts: exit status 0

With the same thread counts, its bank is the same as s14's to the byte
(``eco/final.def``), and so are the top's figures below. Sign-off, slow
corner with maximum RC for setup, fast with minimum RC for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
     - top in s13
   * - setup slack
     - +0.141 ns
     - +0.025 ns
     - +0.267 ns
   * - hold slack
     - +0.041 ns
     - +0.037 ns
     - +0.042 ns
   * - slack after routing, before the ECO, on sign-off's extraction
     - +0.077 ns
     - -0.038 ns
     - +0.195 ns
   * - cell area
     - 358,036 um2 (56.42% with the RAMs)
     - 542,319 um2
     - 537,389 um2
   * - IR drop
     - 0.089%
     - 0.208%
     - 0.210%
   * - power, workload window
     - 29.7 mW
     - 155.9 mW (120.0 in macros, 19.2 in the clock)
     - 155.9 mW (119.9, 19.3)
   * - clock slew, typical
     - 83 ps
     - 101 ps
     - 110 ps

The spares cost the bank 2,758 um2 and took its slack before the ECO from
+0.131 to +0.077 ns, which the ECO brought back to +0.141 ns. The top's
worst path now runs from the merge state to the report register::

   Startpoint: u_merge.state[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_egress.rpt_data[38]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
                                          10.1050   data arrival time
                                          10.1301   data required time
                                           0.0250   slack (MET)

Its launch flop is among the strip's latest sinks (2.702 ns), and the data
crosses two ``buf_1`` fanout buffers of 0.83 and 0.91 ns that the ECO's
resize-only second round left alone. In s13 the same launch flop's worst
report path, to ``rpt_data[17]``, had +0.268 ns. Its capture clock (early,
derated) came 0.376 ns before the launch clock (late, derated), against
0.399 ns now, so the clocks take about the same from the path as in s13,
and the loss is in the repaired data path. Why the repair came out slower
was traced for release 1.3 (runs/bank_enable_eco.rst, Setup margin of
release 1.2).

Own scripts (o8), from ``build/signoff/scripts.log``::

   ok   scan_shift prach_top: 21 chains, 12435 of 12435 scan flops shifted
   ok   reset_xstate: PASS
   ok   flat_timing func/slow: setup: worst slack 0.025 ns, total 0.000 ns
   ok   flat_timing func/fast: hold: worst slack 0.041 ns, total 0.000 ns
   ok   clock_metrics func/slow: insertion clk: 2.819 ns at most over 12396 sinks, limit 5.1 ns
   ok   clock_metrics func/slow: skew clk: 0.356 ns (arrivals 2.463 to 2.819 ns), limit 0.8 ns
   ok   clock_metrics func/fast: skew clk: 0.161 ns (arrivals 1.078 to 1.239 ns), limit 0.8 ns
   ok   clock_metrics func/slow: insertion host_clk: 1.564 ns at most over 75 sinks, limit 5.1 ns
   ok   clock_metrics func/slow: output flops: insertion 2.700 ns at most over 66 registers driving rpt_ and rx_ready, limit 3.2 ns
   ok   bank_budgets func/slow: u_bank2 scan_ output: top share 5.227 ns at scan_out[3], budget 5.500 ns, over 4 of 4 pins
   ok   utilization: 56.42% (cells 358036 um2 in 25661 instances, macros 602601 um2 in 4, core 1702771 um2), target 56% within 0.5 points
   ok   hold_share: flat 2480 hold cells, 39334 of 1974461 um2 = 1.99%, limit under 10%
   ok   spare_cells prach_bank: present, unmoved, tied and unloaded; 19 clusters, 228 cells, 2758 um2 (0.162% of the core, 0.78% of the other cells), every cell within 164 um of a cluster centre (farthest _25442_), report build/signoff/spare_cells_prach_bank.rpt
   ok   spare_cells prach_top: present, unmoved, tied and unloaded; 42 clusters, 504 cells, 6096 um2 (0.071% of the core, 1.14% of the other cells), every cell within 114 um of a cluster centre (farthest u_sequencer.control_line\[260\]$_DFF_PN0_), report build/signoff/spare_cells_prach_top.rpt

``images/top_routed.png`` and ``images/bank_routed.png`` are this run's
pictures, drawn by ``make images IMAGE_RUN=<s15 build>``, with the spare
clusters in black.

Release runs (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone, at 10efb59, which commits s15's record and changes nothing
that make or sign-off reads besides ``runs/signoff.csv``, then gave::

   $ signoff run -j 5 --release signoff/prach_bank.toml --out build/release_bank
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 6 --release signoff/prach_top.toml --out build/release_top
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_CORES=3`` on the same build rebuilt nothing of the
layout, wrote and checked every view, and its cross-check found no port on
which the top's model is optimistic. Its tables equal those of
runs/handoff_views.rst, Release 1.2, line for line. After the hand-off
scripts' shared readers moved into ``scripts/handoff_common.tcl`` (48ef7c2),
``make handoff-views`` on the same folders wrote the same four top Liberty
views byte for byte and the same cross-check. The long bench
configuration was run by ``make bench-long`` on the release's testbench
(runs b1 and b2), not on this build.

Runs s13 and o6 (4232f68, clean checkout)
-----------------------------------------

Commit 4232f68 adds the strip's clock trim to the top's two ECO rounds and
hangs each symbol-buffer RAM's clock buffer at its source (runs/clock_trim.rst).
``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=8`` on a fresh clone of 4232f68 with an empty build folder,
started 00:22 and done at 02:02 (1 h 41 min)::

   SIGNOFF PASS prach_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   prach_bank: exit status 0
   prach_top: exit status 0
   scripts: exit status 0

The bank's flow did not change, and its figures equal s12's to the last
digit. The top's drc took 1,682 s and found nothing to judge; lvs passed
with the bank's run of the same checkout. Figures (sign-off, slow corner
with maximum RC for setup, fast with minimum RC for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
     - top in s12
   * - setup slack
     - +0.140 ns
     - +0.267 ns
     - +0.141 ns
   * - hold slack
     - +0.041 ns
     - +0.042 ns
     - +0.032 ns
   * - slack after routing, before the ECO, on sign-off's extraction
     - +0.131 ns
     - +0.195 ns
     - +0.030 ns
   * - cell area
     - 355,182 um2 (56.25% with the RAMs)
     - 537,389 um2
     - 529,986 um2
   * - IR drop
     - 0.073%
     - 0.210%
     - 0.228%
   * - power, workload window
     - 29.7 mW
     - 155.9 mW (119.9 in macros, 19.3 in the clock)
     - 154.6 mW (119.9, 17.9)
   * - clock slew, typical
     - 69 ps
     - 110 ps
     - 107 ps

The trim's first round padded 538 leaves with 705 cells, 533 of them at the
leaf's input, and the second made 135 resizes over five passes. Its own
lines, from ``build/prach_top/logs/eco1.log`` and ``eco.log``::

   clock trim, before: 4568 sinks on 763 leaves, 2.759 to 3.276 ns, mean 2.983 ns, spread 0.517 ns
   clock trim window 3.156 to 3.276 ns, report and ingress-ready flops to 3.080 ns
   clock trim: 538 leaves padded with 705 cells (533 at the leaf's input), predicted 3.028 to 3.276 ns, mean 3.206 ns
   clock retrim, before: 4568 sinks on 763 leaves, 2.950 to 3.347 ns, mean 3.198 ns, spread 0.397 ns
   clock retrim, after: 4568 sinks on 763 leaves, 3.061 to 3.280 ns, mean 3.202 ns, spread 0.220 ns

Own scripts (o6), from ``build/signoff/scripts.log``::

   ok   scan_shift prach_top: 21 chains, 12435 of 12435 scan flops shifted
   ok   reset_xstate: PASS
   ok   flat_timing func/slow: setup: worst slack 0.267 ns, total 0.000 ns
   ok   flat_timing func/fast: hold: worst slack 0.038 ns, total 0.000 ns
   ok   clock_metrics func/slow: insertion clk: 3.372 ns at most over 12396 sinks, limit 5.1 ns
   ok   clock_metrics func/slow: skew clk: 0.330 ns (arrivals 3.043 to 3.372 ns), limit 0.8 ns
   ok   clock_metrics func/fast: skew clk: 0.156 ns (arrivals 1.248 to 1.404 ns), limit 0.8 ns
   ok   clock_metrics func/slow: output flops: insertion 3.172 ns at most over 66 registers driving rpt_ and rx_ready, limit 3.2 ns
   ok   bank_budgets func/slow: u_bank0 scan_ output: top share 5.184 ns at scan_out[3], budget 5.500 ns, over 4 of 4 pins
   ok   utilization: 56.25% (cells 355182 um2 in 25416 instances, macros 602601 um2 in 4, core 1702771 um2), target 56% within 0.5 points
   ok   hold_share: flat 2489 hold cells, 39313 of 1958115 um2 = 2.01%, limit under 10%

The strip alone, on the same extraction (the analysis script of
runs/clock_trim.rst): 3.059 to 3.284 ns at slow (0.225 ns), 0.156 ns at
fast; the report and ingress-ready flops at 3.060 to 3.172 ns.

The worst setup path of each level at the slow corner (sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``)::

   prach_bank
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_peak.u_pass_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                                           8.1047   data arrival time
                                           8.2446   data required time
                                           0.1399   slack (MET)

   prach_top
   Startpoint: u_symbuf.g_ram[3].u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_symbuf.g_ram[3].u_ram.rdata[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
                                          10.4886   data arrival time
                                          10.7557   data required time
                                           0.2672   slack (MET)

The top's worst path is now a symbol-buffer RAM's read into its output
register; s12's, the report port's ready, gained with the later strip.
``images/top_routed.png`` and ``images/bank_routed.png`` are the floorplan
pictures of this run, which ``make images IMAGE_RUN=<s13 build>`` drew from
the two final databases. They show the macros and the placed cells coloured
by unit, without power grid or routing. Names give the unit of 8,124 cells
at the top and 4,828 in the bank (the flops, clock gates and their tie
cells), and output nets of 822 and 101 more. The other 14,793 and 19,815,
numbered by synthesis or named by the repair steps, take the unit of their
nearest named cells in the netlist. At the top 85 buffers reach no unit, because their nets join only
ports and bank pins, and they are drawn in light grey. The run has no spare
cells. On a copy of the bank's dump with 176 cells renamed ``spare_``, they
were drawn in black with their own legend entry.

Release runs (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone, at 7f4904c, which commits s13's record and changes nothing
that make or sign-off reads besides ``runs/signoff.csv``, then gave::

   $ signoff run -j 4 --release signoff/prach_bank.toml --out build/release_bank
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 8 --release signoff/prach_top.toml --out build/release_top
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on the same build wrote and checked every view
(runs/handoff_views.rst, Release 1.1's model). Not run for the release: the long bench
configuration (``signoff/prach_top_long.toml``).

Runs s12 and o5 (afae0c9, clean checkout)
-----------------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=8
SIGNOFF_CORES=8`` on a fresh clone of afae0c9 with an empty build folder,
started 20:18 and done at 21:38 (1 h 20 min)::

   SIGNOFF PASS prach_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   prach_bank: exit status 0
   prach_top: exit status 0
   scripts: exit status 0

The top's drc took 1,580 s of its run and found nothing to judge; lvs
passed with the bank's run of the same checkout. Figures (sign-off, slow
corner with maximum RC for setup, fast with minimum RC for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack
     - +0.140 ns
     - +0.141 ns
   * - hold slack
     - +0.041 ns
     - +0.032 ns
   * - cell area
     - 355,182 um2 (56.25% with the RAMs)
     - 529,986 um2
   * - IR drop
     - 0.073%
     - 0.228%
   * - power, workload window
     - 29.7 mW
     - 154.6 mW (119.9 in macros)
   * - clock slew, typical
     - 69 ps
     - 107 ps

Own scripts (o5), from ``build/signoff/scripts.log``::

   ok   scan_shift prach_top: 21 chains, 12435 of 12435 scan flops shifted
   ok   reset_xstate: PASS
   ok   flat_timing func/slow: setup: worst slack 0.091 ns, total 0.000 ns
   ok   flat_timing func/fast: hold: worst slack 0.032 ns, total 0.000 ns
   ok   clock_metrics func/slow: skew clk: 0.562 ns (arrivals 2.753 to 3.315 ns), limit 0.8 ns
   ok   clock_metrics func/slow: output flops: insertion 2.987 ns at most over 66 registers driving rpt_ and rx_ready, limit 3.2 ns
   ok   bank_budgets func/slow: u_bank2 scan_ output: top share 5.232 ns at scan_out[0], budget 5.500 ns, over 4 of 4 pins
   ok   utilization: 56.25% (cells 355182 um2 in 25416 instances, macros 602601 um2 in 4, core 1702771 um2), target 56% within 0.5 points
   ok   hold_share: flat 2101 hold cells, 33628 of 1950712 um2 = 1.72%, limit under 10%

The worst setup path of each level at the slow corner (sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``)::

   prach_bank
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_peak.u_pass_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                                           8.1047   data arrival time
                                           8.2446   data required time
                                           0.1399   slack (MET)

   prach_top
   Startpoint: rpt_ready (input port clocked by clk)
   Endpoint: u_egress.rpt_data[0]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
                                          10.2254   data arrival time
                                          10.3661   data required time
                                           0.1407   slack (MET)

The bank's is the synchronized reset into the peak detector's clock gate,
the top's the report port's ready fanning out to the 64 report registers'
enables. The routed layouts of this run were pictured in
``images/bank_routed.png`` and ``images/top_routed.png`` until s13's
floorplan pictures replaced them.

The flat setup figure (+0.091 ns) is below sign-off's top figure, since it
includes paths inside the banks and counts the port budgets from the mean
arrival of all registers, the banks' included. The flat skew is 0.562 ns at
slow and 0.247 ns at fast in both modes.

The way there: runs k1 to k3 and f0 to f2 (runs/rc_correlation.rst,
runs/ram_separation.rst) found and fixed the wire model, the RAM
separation and the register port's placement, then three items of k2
(tap fanout after the RAMs were hung, a host_clk leaf 1 mm from its
flops, host reset removal in shift) and two of k3 (a flop 760 um from its
clock driver, u_bank2's scan_out share 5.236 ns against 5.2). Four clean
runs were started before this one and stopped: one on a make race (the
top's GDS stamp read the bank's abstract before it was written, fixed in
9b6f0de), one when a stray sign-off process of an earlier stopped run wrote
into its build folder, and two when k3's fixes and the emptied pending list
were committed.

Release runs (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was then checked out at 7237b65, which commits s12's record
and changes nothing that make or sign-off reads besides
``runs/signoff.csv``. ``make gds-top gds-bank views-bank latency-bank``
found nothing to redo. Then::

   $ signoff run -j 4 signoff/prach_bank.toml --release --out build/release_bank
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run -j 6 signoff/prach_top.toml --release --out build/release_top
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on the same build found all 19 views present and
non-empty (runs/handoff_views.rst). Not run for the release: the long bench
configuration (``signoff/prach_top_long.toml``), whose mutant figures are in
runs/mutants.rst.

Gate-level runs from random starts (w6, w7)
-------------------------------------------

``signoff run signoff/prach_top.toml --only gatesim`` at 9e2636d (run w6)
failed 20 of 20 items: from seeds 1 and 2, a bank's profile-read check
fired 118 to 195 us into most runs, and the registers run read 8 from
register 02 after reset. A traced rerun of the registers run (seed 2)
showed the cause: the bank is simulated as its RTL inside the top's netlist,
the netlist's reset register for bank 0 started at 0, so the bank's
``rst_n`` never fell, and the peak detector's registers behind its clock
gate (closed during reset) kept their random state; ``done_close`` then sent
a result word 8 ns after reset, which the merge took into slot 0
(``reports_pending``). With the gate open while ``rst_n`` is low, run w7
passed all 20 items.

Runs s8 and s9 (c3729d0)
------------------------

Bank (s8): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable). Setup +0.312 ns, hold +0.046 ns; the
bank's ECO (e2) found nothing to repair on setup and added one hold buffer.

Top (s9): SIGNOFF FAIL, 29 checks passed and drc failed::

    FAIL  drc          3 of 5 items passed, 1165 s
      rule/M2.b: 3 markers at (2467.74, 1047.06), (824.65, 1047.06), (40.44, 1047.06)
      rule/NW.b1: 318 markers, such as (3208.78, 1472.46)

Every marker lies where a symbol-buffer RAM meets a bank: the lower RAMs
abutted the banks' top edge at y = 1047.06 um and the upper ones stood
1.44 um below the upper banks. Everything else passed: setup +0.106 ns and hold
+0.030 ns over both modes and all three corners, electrical, antenna,
gatesim (20 of 20), equiv, rtl, lvs with the bank's passing run, levels,
IR drop 0.28%, power 158.0 mW (123.8 mW of it in macros). The top's ECO
took round 1 (e3) from -0.797 ns to a round-2 start of +0.010 ns on
sign-off's extraction, and round 2 (e4) resized two cells.

Own scripts (o3, on s8 and s9's layouts)::

    ok   scan_shift prach_bank: 4 chains, 1949 of 1949 scan flops shifted
    ok   scan_shift prach_top: 21 chains, 12435 of 12435 scan flops shifted
    ok   reset_xstate: PASS
    ok   flat_timing func/slow: setup: worst slack 0.106 ns, total 0.000 ns
    ok   flat_timing func/fast: hold: worst slack 0.030 ns, total 0.000 ns
    ok   clock_metrics func/slow: insertion clk: 3.300 ns at most over 12396 sinks, limit 5.1 ns
    ok   clock_metrics func/slow: skew clk: 0.686 ns (arrivals 2.613 to 3.300 ns), limit 0.8 ns
    ok   clock_metrics func/slow: output flops: insertion 2.914 ns at most over 66 registers driving rpt_ and rx_ready, limit 3.2 ns
    ok   clock_metrics func/slow: latency u_bank0: mean 1.470 ns over 1957 sinks from its clock pin, sheet L_B 1.446 ns, off by +0.024 ns, limit 0.150 ns
    ok   clock_metrics func/fast: skew clk: 0.296 ns (arrivals 1.161 to 1.458 ns), limit 0.8 ns
    ok   utilization: 56.21% (cells 354539 um2 in 25356 instances, macros 602601 um2 in 4, core 1702771 um2), target 56% within 0.5 points
    ok   hold_share: flat 2133 hold cells, 34127 of 1947174 um2 = 1.75%, limit under 10%
    ok   bank_budgets func/slow: u_bank0 rst_n input: top share 0.953 ns at rst_n, budget 3.500 ns, over 1 of 1 pins
    MISS bank_budgets func/slow: u_bank3 scan_ input: top share 4.559 ns at scan_in[1], budget 4.500 ns, over 4 of 4 pins

The flat timing equals sign-off's top figures to the picosecond, as both
read sign-off's extraction; in run s7 it also reproduced the -0.321 ns miss.
The reset register per bank took the top's share of ``rst_n`` from 4.28 to
4.51 ns (run t5) to 0.80 to 1.02 ns. The one budget miss is the scan input
of bank 3 in func mode, 59 ps over; in func the scan enable is held at 0, so
the path carries no data, and in shift its budget of 20 ns is met with
8.7 ns to spare.

Runs s10 and s11 (e74ff69): a gap between the RAMs and the banks
-----------------------------------------------------------------

With two rows (7.56 um) between each RAM and its bank (313b017), global
route overflowed by 17 at the foot of the lower channel (x 1613 to 1656 um,
y 50 to 108 um), where the register port's logic meets its south pins. A
blockage with a 50% density limit there stopped the detailed placer
(DPL-0036); a soft one (e74ff69) routed with no overflow, but pushed the
register port's logic out of the channel. The bank's run (s10) passed
whole. The top's run (s11) failed:

* slack: setup -0.260 ns from ``u_symbuf.read_antenna_capture`` to
  ``u_broadcast.bc_data[9]`` (6 endpoints), and the host reset's removal
  at ``u_host_reset_sync`` in shift, -0.054 ns at fast;
* electrical: three spine buffers with fanouts of 9 and 10;
* clocks: slew up to 298 ps at the host bridge's registers at typical;
* the own scripts: output flops at 3.334 ns against 3.2 ns, the same setup
  and hold misses flat, and the func-mode scan inputs of three banks 45 to
  119 ps over budget.

DRC, LVS, antenna and levels passed on s11's top: with the gap, the
kit's deck found no marker, so the gap cures the markers of s9.

The floorplan went back to that of s8 and s9 (cd249af), whose one sign-off
miss is the DRC at the RAM-bank edges; the gap needs the register port's
logic kept in the channel (or its south pins spread) before it can stand.
The pictures ``images/bank_routed.png`` and ``images/top_routed.png`` were
then redrawn from the bank of s8 and s10 (the same layout, as make rebuilt
nothing of the bank between them) and from s11's top, whose RAMs stand
7.56 um further from the banks than s9's. At that scale the two tops looked
the same. Both files now hold run s13's floorplan pictures.

Runs s6 and s7 (be5ddd5)
------------------------

Bank (s6): SIGNOFF PASS, setup +0.153 ns, hold +0.030 ns. Top (s7),
stopped in drc once the rest had reported: slack (-0.321 ns), electrical
(RAM outputs at 84 to 89 fF), antenna (ratio 230 on the ECO's reset net),
gatesim (random starts, above) and lvs (the bank's old GDS path) failed;
the other 22 checks passed. Each failure led to a change above.

``runs/signoff.csv`` holds the figures that runs s8 and s9 wrote with
``--record``: the floorplan that stands is theirs.
