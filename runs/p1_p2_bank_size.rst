Bank size and ALIGN_DEPTH (runs p1, p2)
=======================================

The first synthesis of the bank gave 20,987 cells (19,933 without buffers)
at ALIGN_DEPTH 8, against the 17,000 planned. The alignment line is the only
part that the parameter sizes, and a separate Yosys count of the bank alone
gave 16,083, 16,560, 16,602 and 17,126 cells at depths 4, 8, 12 and 16. Every
depth is above the plan in the flow's count, so we took the fewest, 4, which
keeps the default hypotheses (-2 to +1) inside the line's +-2 range.

Run p1 placed the bank at depth 8 in the planned outline of 1,665.60 x
1,047.06 um. Utilization came to 53.9%, above the 53.2% that still reaches
56% after the expected growth of about 15% in standard-cell area through the
clock tree, repair and hold fixing, so the floorplan check failed::

    MISS utilization  53.9% placed, bound 53.2% for 56% routed

Run p2 at depth 4 (synthesis: 20,469 cells, 19,446 without buffers, 1,949
flops) placed at 53.0% and passed every floorplan and scan item. Its four
chains hold 487 or 488 flops on ``clk``.

.. list-table::
   :header-rows: 1

   * - run
     - ALIGN_DEPTH
     - synthesized cells
     - placed utilization
     - WNS (ns)
     - TNS (ns)
   * - p1
     - 8
     - 20,987
     - 53.9%
     - -0.086
     - -0.143
   * - p2
     - 4
     - 20,469
     - 53.0%
     - -0.205
     - -0.408

The worst placed paths of p2 end at the FFT write data and the peak
detector's threshold product::

    u_fft.ram0_wdata[16]$_SDFF_PP1_/D (sg13g2_sdfrbpq_1)    7.46    7.66   -0.21 (VIOLATED)
    u_fft.ram0_wdata[26]$_SDFF_PN1_/D (sg13g2_sdfrbpq_1)    7.47    7.63   -0.16 (VIOLATED)
    u_peak.product_high[39]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.71    7.75   -0.04 (VIOLATED)

Both are within the -0.42 ns allowed at placement. The margin to the
utilization bound is small, and 2,874 tie cells (20,858 um2, 1.2 points)
hold the reset pins of flops that have no reset in the RTL. The outline is
recomputed from the routed bank, as the plan foresees.
