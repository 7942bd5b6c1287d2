Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns. Area is the standard-cell area in
um2 without fill; utilization counts standard cells and macros over the core.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - p1
     - 07121e4 with ALIGN_DEPTH 8
     - prach_bank
     - placed
     - -0.086
     - -0.143
     - -
     - -
     - -
     - 53.9% utilization
     - `Bank size and ALIGN_DEPTH <p1_p2_bank_size.rst>`_
   * - p2
     - 942e158
     - prach_bank
     - placed
     - -0.205
     - -0.408
     - -
     - -
     - -
     - 322,103 (53.0%)
     - `Bank size and ALIGN_DEPTH <p1_p2_bank_size.rst>`_
   * - p3
     - ca63856
     - prach_top
     - placed
     - -0.465
     - -2.078
     - -
     - -
     - -
     - -
     - `Top CORDIC timing <p3_p4_top_cordic.rst>`_
   * - p4
     - c261bd8
     - prach_top
     - placed
     - -0.008
     - -0.008
     - -
     - -
     - -
     - 344,171 synthesized
     - `Top CORDIC timing <p3_p4_top_cordic.rst>`_

Placed timing uses placement parasitics, the slow corner, scan flops and
clock gates in, 5% derates and 250 ps of setup uncertainty, with ideal
clocks. At the top the banks are timed by Liberty views written from the
placed bank, so paths inside a bank are not part of the top's figures.

Mutant survivors and the tests added for them are recorded in
`Mutant survivors <mutants.rst>`_.
