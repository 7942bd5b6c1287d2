The 135 MHz grade's first passes
================================

The grade was built through the whole flow as soon as its RAM layer and
pipeline were merged, to find what the layout makes of them. Each run is
``make -j2 signoff NUM_CORES=8 ECO_CORES=8 SIGNOFF_CORES=5`` (g2 also with
``SIGNOFF_ARGS=--record``) on a fresh clone with an empty build folder and
``HOME`` set to an empty folder.

Run g1 (2c37953)
----------------

The bank went through sign-off, and the top stopped at global routing.

Bank. DRC, LVS, antenna, IR drop (0.129%), power (29.4 mW in the workload
window), gatesim, coverage and mutants passed. Four checks failed::

   FAIL  rtl          5 of 6 items passed: 66 of 2426 registers' next states differ from the RTL: u_peak.gen_kind[0], u_peak.gen_start[0], ...
                      1 registers of the RTL have no partner: u_peak.gen_kind[1]
   FAIL  slack        setup/func/slow: -0.5579 ns, u_input.load_line[2] to u_fft.operand_b[15]; 16 of 5239 endpoints miss, by 4.811 ns in all
   FAIL  clocks       slew/func/typ: 352.32 ps (at most 150), u_fftram0.rdata[5]/CLK; 5 of 2409 pins over
   FAIL  electrical   slew/func/slow: 14 pins over; worst u_power.high_word[12]/D 3.34 ns (at most 2.507)

* ``rtl``: the peak detector kept its window kind in two bits, of which the
  second only told the zero window from the end of the pass, which nothing
  reads. Synthesis dropped that bit, and sign-off's register check then had
  no partner for it and could not pair the 66 registers that follow it.
  The kind is now one flag, ``gen_regular`` (445e216); the bench and the
  bank's mutants were run again on it.
* ``slack``: the path is a select from the input unit in the free column to
  the FFT's operand multiplexer in band N. Placement's fanout repair drove
  it through a chain of ``buf_1`` (one of them 207 fF and 1.3 ns of slew).
  The routed bank read -0.010 ns before its ECO, and the ECO's round
  reported +0.157 ns on its own estimate, but sign-off's extraction of the
  rerouted result read -0.558 ns. This is not settled.
* ``clocks`` and ``electrical``: five capture flops of FFT RAM 0, in the
  bank's far corner, on one slow leaf, and 14 long data nets with slow
  slews. Not settled.

The routed bank filled 58.21% of its core (425,916 um2 of cells beside
770,133 um2 of RAMs in 2,054,737 um2): placement to routing grew the cells
by 12% (380,178 to 425,916 um2), where the plan allowed 9%. The outline was
recomputed from these figures at the grade's RTL freeze: 3,920 sites by
302 rows, 1,881.60 x 1,141.56 um (specification, Release 2.0).

The bank's clock tree reached a mean of 1.843 ns at slow from its pin
(L_B, latency sheet), with a spread of 0.568 ns, against release 1.3's
1.479 ns and 0.351 ns.

Top. The tree stage put the bank pins at 1.095 ns and the top's sinks at a
mean of 3.033 ns at slow, with the report flops at 2.934 to 2.974 ns: both
far over the grade's caps of about 2.55 ns and 2.36 ns (specification,
Output flops). Global routing then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the 9-row capture band between the two west RAM
stacks, on the RAMs' read data. The strip now has 184 rows and the outer
bands 8 rows each (445e216).

Run g2 (445e216)
----------------

Run g2 took the freeze outline and the taller strip. It was stopped during
the bank's detailed routing, once the two-round bank ECO below had been
shown on g1's bank, so that the next pass would carry it.

The bank ECO was run by hand on g1's routed bank, with the round-1 changes
of af80faa (buffers on data nets over the slew limit, a buffer at the centre
of each slow clock leaf) and then a second round that only resizes, each
timed on sign-off's extraction of the database before it. Sign-off's
``slack``, ``electrical`` and ``clocks`` on the result::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=7.407 setup_slack_ns=0.20336 hold_slack_ns=0.030426

Run g3 (af80faa)
----------------

Bank. SIGNOFF FAIL with one failed check of 29::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.052947 ns, u_fft.operand_b[23] to u_fft.u_cmult.im_im_low[22]; 1 of 5239 endpoints miss
   SIGNOFF FAIL prach_bank_135 (not signed off): 28 passed; failed: slack

The one path is the shared complex multiplier's partial product, which the
pipeline left as it was (specification, Pipeline). The register check, the
clock slews and the electrical checks that failed in g1 pass, and so do DRC
(0 markers) and LVS.

.. list-table::
   :header-rows: 1

   * - figure
     - g1 (first outline, one ECO round)
     - g3 (freeze outline, two rounds)
   * - setup / hold at sign-off
     - -0.558 / +0.031 ns
     - -0.053 / +0.032 ns
   * - utilization, routed
     - 58.21%
     - 55.78%
   * - cell area
     - 425,916 um2
     - 428,048 um2
   * - L_B, mean from the bank pin at slow (spread)
     - 1.843 ns (0.568)
     - 1.897 ns (0.521)
   * - clock slew at typical
     - 352 ps
     - 128 ps
   * - IR drop, power in the workload window
     - 0.129%, 29.4 mW
     - 0.158%, 29.9 mW
