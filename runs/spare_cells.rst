Spare cells for metal-only ECOs (runs e1, s14a, s14 and s15)
============================================================

Release 1.2 puts spare clusters into both levels, so that a later change can
be made by a metal-only ECO on frozen base layers. The mix, the regions and
the budget are derived in the specification (Floorplan, Spare cells). Here
is how they went into the flow and what the runs showed.

Placement stage
---------------

The clusters are created by ``flow/scripts/spare_cells.tcl`` at the end of
the global placement stage. Three things had to be settled there before the
first full run (run e1, stage by stage on s13's floorplan and grid):

* The stage's own timing check runs ``check_setup -no_clock``, and with the
  spares in it stopped the flow::

     Error: place_global.tcl, 22 timing setup is incomplete:
     Warning: There are 20 unclocked register/latch pins.
       spare_c00_dfrbpq/CLK

  The spare flops are unclocked on purpose, so the clusters are now placed
  after the check.
* The first placement tied every input except the flops' clock pins, since
  their LEF pins are of use CLOCK and the tie loop took SIGNAL pins only.
  The new spare check found all 42 of the top's clock pins open on the
  placed database. Every input that is not a supply is now tied.
* The CI floorplan check failed its full-scan item on the 20 spare flops. It
  now counts them apart from the scan flops.

The first ``make signoff`` with the spares (run s14a, commit 14d977c) stopped
at the bank's sign-off extraction::

   fail slow_1p08V_125C: 57 of 25523 loaded nets have no or partial parasitics
   (unrouted or open?): spare_c18_tie2, spare_c18_tie1, spare_c18_tie0, ...

The 57 nets were the bank's tie nets, which had been given the names of their
tie cells. They were routed and each had a ``*D_NET`` in the SPEF, whose name
map then held each name twice, once for the cell and once for the net. The
tie nets now end in ``_low``, and run s14 extracted them.

Timing and routing with the spares
----------------------------------

Run e1 took both levels from global placement to global route with the
spares in (20 bank clusters at the time, 42 at the top). Setup and hold came
out as in run s13, and global route had no overflow:

.. list-table::
   :header-rows: 1

   * - level, global route
     - s13 setup / hold (ns)
     - e1 setup / hold (ns)
   * - ``prach_bank``
     - +0.005 / +0.044
     - +0.002 / +0.053
   * - ``prach_top``
     - +0.026 / +0.041
     - +0.005 / +0.040

The spare check passed on both global-route databases: every spare was where
placement had put it, still FIRM, tied and unloaded.

The spare check
---------------

``scripts/signoff/spare_cells.tcl`` (``make spare-cells``, part of ``make
signoff``) reads each level's final database and the global placement
database of the same build. It fails when a cluster lacks part of the mix,
when a spare is missing, moved, re-oriented, no longer FIRM, or added later,
when a gate or tie cell has lost ``dont_touch``, when any input is open or
on a net that is not driven by a tie cell of its own cluster, and when any
output drives a net. It lists every spare with its location, and each
cluster with its three nearest clock leaf nets and their clock. The bank's
four copies at the top share the bank's database, so its spares are checked
once.

On a copy of run e1's bank in which ``spare_c03_nand2`` was moved one site
east and ``spare_c05_inv0``'s output was joined to a functional net, it
printed::

   MISS spare_cells prach_bank: spare_c03_nand2 moved from (951.84, 328.86) MX to (952.32, 328.86) MX
   MISS spare_cells prach_bank: spare_c05_inv0/Y drives _01317_
   MISS spare_cells prach_bank: 2 faults; 20 clusters, 240 cells, ...

and exited with 1. The move needed the cell set PLACED first and the
connection needed ``dont_touch`` lifted, because the database refuses both
on a FIRM, ``dont_touch`` spare (ODB-0359, ODB-0373).

Release run s15
---------------

In run s15 (own scripts o8) the check passed on both final databases::

   ok   spare_cells prach_bank: present, unmoved, tied and unloaded; 19 clusters, 228 cells, 2758 um2 (0.162% of the core, 0.78% of the other cells), every cell within 164 um of a cluster centre (farthest _25442_), report build/signoff/spare_cells_prach_bank.rpt
   ok   spare_cells prach_top: present, unmoved, tied and unloaded; 42 clusters, 504 cells, 6096 um2 (0.071% of the core, 1.14% of the other cells), every cell within 114 um of a cluster centre (farthest u_sequencer.control_line\[260\]$_DFF_PN0_), report build/signoff/spare_cells_prach_top.rpt

The bank's utilization went from 56.25% (s13) to 56.42%, and its slack
after routing from +0.131 to +0.077 ns, which its ECO brought back to
+0.141 ns. The reports list every spare and, for each cluster, the three
nearest clock leaf nets with their clock. A net named ``clk gated`` lies
behind a clock gate, so an ECO register that must run every cycle takes an
ungated ``clk`` leaf. The start of the bank's report, from
``build/signoff/spare_cells_prach_bank.rpt``::

   cluster      x (um)     y (um)  nearest clock-tree leaf nets (clock, distance in um)
   c0           135.60     332.64  clknet_leaf_2_clk_regs (clk, 58), clknet_leaf_1_u_power.gated_clk (clk gated, 60), clknet_leaf_0_u_power.gated_clk (clk gated, 68)
   c1           406.80     332.64  clknet_leaf_3_u_power.gated_clk (clk gated, 11), clknet_leaf_52_u_power.gated_clk (clk gated, 22), clknet_leaf_51_u_power.gated_clk (clk gated, 39)
   c2           677.52     332.64  clknet_leaf_6_u_peak.gated_clk (clk gated, 6), clknet_leaf_41_u_power.gated_clk (clk gated, 18), clknet_leaf_1_u_peak.gated_clk (clk gated, 25)
   c3           948.72     332.64  clknet_leaf_32_u_power.gated_clk (clk gated, 17), clknet_leaf_31_u_power.gated_clk (clk gated, 17), clknet_leaf_8_u_peak.gated_clk (clk gated, 39)
   c4          1219.92     332.64  clknet_4_6__leaf_u_input.coef_clk (clk gated, 8), clknet_4_0__leaf_u_input.coef_clk (clk gated, 9), clknet_leaf_42_clk_regs (clk, 14)
   c5          1490.64     332.64  clknet_leaf_24_u_peak.gated_clk (clk gated, 10), clknet_leaf_27_u_peak.gated_clk (clk gated, 15), clknet_leaf_30_u_peak.gated_clk (clk gated, 15)
   c6           135.60     521.64  clknet_leaf_14_u_power.gated_clk (clk gated, 31), clknet_leaf_12_u_power.gated_clk (clk gated, 43), clknet_leaf_15_u_power.gated_clk (clk gated, 44)
   c7           406.80     521.64  clknet_leaf_19_u_power.gated_clk (clk gated, 26), clknet_leaf_24_u_power.gated_clk (clk gated, 29), clknet_leaf_20_u_power.gated_clk (clk gated, 36)
   c8           677.52     521.64  clknet_leaf_28_u_power.gated_clk (clk gated, 11), clknet_leaf_27_u_power.gated_clk (clk gated, 15), clknet_leaf_29_u_power.gated_clk (clk gated, 30)
   c9           948.72     521.64  clknet_leaf_85_u_fft.gated_clk (clk gated, 40), clknet_leaf_86_u_fft.gated_clk (clk gated, 42), clknet_1_0__leaf_clk (clk, 53)
   c10         1219.92     521.64  clknet_leaf_66_u_fft.gated_clk (clk gated, 6), clknet_leaf_63_u_fft.gated_clk (clk gated, 15), clknet_leaf_64_u_fft.gated_clk (clk gated, 31)
   c11         1490.64     521.64  clknet_5_19__leaf_u_input.data_clk (clk gated, 8), clknet_leaf_33_clk_regs (clk, 11), clknet_5_22__leaf_u_input.data_clk (clk gated, 14)
   c12          135.60     710.64  clknet_leaf_9_clk_regs (clk, 82), clknet_leaf_15_u_power.gated_clk (clk gated, 149), clknet_leaf_16_u_power.gated_clk (clk gated, 154)
   c13          406.80     710.64  clknet_leaf_11_clk_regs (clk, 55), clknet_leaf_12_u_fft.gated_clk (clk gated, 77), clknet_leaf_11_u_fft.gated_clk (clk gated, 86)
   c14          677.52     710.64  clknet_leaf_19_u_fft.gated_clk (clk gated, 6), clknet_leaf_18_u_fft.gated_clk (clk gated, 12), clknet_leaf_8_u_fft.gated_clk (clk gated, 13)
   c15          948.72     710.64  clknet_leaf_30_u_fft.gated_clk (clk gated, 8), clknet_leaf_31_u_fft.gated_clk (clk gated, 12), clknet_leaf_29_u_fft.gated_clk (clk gated, 17)
   c16         1219.92     710.64  clknet_leaf_50_u_fft.gated_clk (clk gated, 19), clknet_leaf_51_u_fft.gated_clk (clk gated, 25), clknet_leaf_49_u_fft.gated_clk (clk gated, 27)
   c17         1490.64     710.64  clknet_leaf_30_clk_regs (clk, 35), clknet_leaf_27_clk_regs (clk, 36), clknet_leaf_28_clk_regs (clk, 49)
   c18         1529.04     120.96  clknet_leaf_48_u_peak.gated_clk (clk gated, 6), clknet_leaf_53_clk_regs (clk, 18), clknet_leaf_49_u_peak.gated_clk (clk gated, 18)

and of the top's::

   cluster      x (um)     y (um)  nearest clock-tree leaf nets (clock, distance in um)
   c0           924.72    1130.22  clknet_leaf_34_clock_spine_3_4 (clk, 24), clknet_leaf_31_clock_spine_3_4 (clk, 25), clknet_leaf_30_clock_spine_3_4 (clk, 27)
   c1          1085.04    1130.22  clknet_leaf_46_clock_spine_3_5 (clk, 8), clknet_leaf_43_clock_spine_3_5 (clk, 17), clknet_leaf_47_clock_spine_3_5 (clk, 19)
   c2          1245.36    1130.22  clknet_leaf_46_clock_spine_3_6 (clk, 22), clknet_leaf_36_clock_spine_3_5 (clk, 26), clknet_leaf_43_clock_spine_3_6 (clk, 57)
   c38         1646.16      86.94  clock_sink_net7526 (host_clk, 36), clock_sink_net7532 (host_clk, 51), clock_sink_net7531 (host_clk, 55)
   c39         1646.16     260.82  net6646 (host_clk, 28), net6647 (host_clk, 55), clock_sink_net7529 (host_clk, 115)
   c40         1646.16     434.70  net6647 (host_clk, 40), clock_sink_net7528 (host_clk, 51), net6646 (host_clk, 123)
   c41         1646.16     608.58  clock_sink_net7525 (clk, 63), clock_sink_net7527 (host_clk, 85), clock_sink_net7528 (host_clk, 123)

In the bank picture the clusters c12 and c13 stand where the placer left
the band's north-west corner almost empty. The pitch is regular, so a
cluster can fall where there is little logic, and their nearest clock leaves
are 55 to 82 um away.

Release 1.3
===========

Release 1.3 uses 66 of the top's 504 spares for BANK_ENABLE
(runs/bank_enable_eco.rst). With ``TABLE`` set to ``eco/bank_enable/patch.csv``,
the spare check holds every used spare to its row: placed as a spare, in its
cluster, of its cell, each listed pin on the listed net, its other inputs on
its own cluster's tie nets and its other outputs open. Each moved pin must be
on its listed net, and every spare that the table does not list is checked
as before. On e2's top (run o9)::

   ok   spare_cells prach_top: present and unmoved, 66 used and 24 pins moved as eco/bank_enable/patch.csv lists them, the others tied and unloaded; 42 clusters, 504 cells, 6096 um2 (0.071% of the core, 1.14% of the other cells), every cell within 114 um of a cluster centre

The report lists the used spares::

   instance                 master             function             signal
   spare_c03_inv0           sg13g2_inv_1       res_done_n[2]        !res_data[2][RES_DONE]
   spare_c03_inv1           sg13g2_inv_1       res_valid_n[2]       !res_valid[2]
   spare_c03_nor2           sg13g2_nor2_1      addr_middle          access_addr[5:4] == 0
   spare_c04_a21oi          sg13g2_a21oi_1     merge_valid[2]       merge_valid[2]

The check was seen to fail on e2's top with a copy of the table that leaves
out the row of ``spare_c14_nand2``::

   MISS spare_cells prach_top: spare_c14_nand2/A is on eco_addr_low, not on a tie cell of its own cluster
   MISS spare_cells prach_top: spare_c14_nand2/Y drives eco_access_low_n
   MISS spare_cells prach_top: spare_c14_nand2 is connected, but build/h4/patch_missing_row.csv does not list it
   MISS spare_cells prach_top: 9 faults; ...

and with copies that give one spare pin or one moved pin a wrong net::

   MISS spare_cells prach_top: spare_c05_inv1/A is on access_addr\[2\], listed on access_addr\[3\]
   MISS spare_cells prach_top: _18437_/A is on eco_split_3899, listed on eco_split_4083

The scan shift script now follows the patch's scan muxes. It propagates the
shift-mode constants (``scan_en`` and ``test_mode`` high, the tie cells)
through buffers, inverters, simple gates and muxes, lets a mux with a
constant select pass its selected input, and ends a step at a plain flop's D
as at a scan flop's SCD. It counts plain flops whose clock is not constant,
which leaves out the unused spare flops. On e2's top it traced chain 18 at
1,149 flops and shifted all 12,443. With one new scan mux's A1 moved to the
wrong net in a copy of the netlist it failed::

   MISS scan_shift: prach_top: the chain from scan_in[18] reaches 2 scan inputs at net eco_enable_n_0 ([('flop', 'eco_shadow_enable_n_0', 0), ('flop', 'eco_enable_n_1', 0)])
