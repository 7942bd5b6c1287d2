Top CORDIC timing (runs p3, p4)
===============================

Run p3 placed the first top with worst slack -0.465 ns and TNS -2.078 ns,
outside the -0.42 ns allowed at placement. All ten worst endpoints were in
the CORDIC, from ``u_coefgen.u_cordic.z_stage`` to ``x_stage`` and
``y_stage``: each pipeline stage did two iterations, two chained 22-bit
add/subtracts behind the fanout of the angle's sign bit.

The CORDIC now does one iteration a stage, 17 cycles in all, with x and y
narrowed to 20 bits and each stage's angle to the bits it still needs. Its
output equals the reference model's for all 2^20 angles. The sequencer's
read and control delay lines were re-aligned, and the broadcast words of the
zones case are identical before and after the change. In the same step a
merge entry stores the bank index in place of the 5-bit Doppler value and
the drain shares the replace multiplexer, which took the top from 24,011
synthesized cells (22,244 without buffers) to 17,561 (16,473).

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - p3
     - 24,011
     - -0.465
     - -2.078
     - ``u_coefgen.u_cordic.x_stage``
   * - p4
     - 17,561
     - -0.008
     - -0.008
     - ``u_egress.rpt_data[56]``

In p4 the worst paths run from the merge state through the drain
multiplexer into the report register, and from ``rpt_ready`` (4.2 ns input
budget) into the 64 report flops::

    u_egress.rpt_data[56]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.71    7.72   -0.01 (VIOLATED)
    u_bank2/rst_n (prach_bank)              4.02    4.01    0.02 (MET)
    u_bank3/rst_n (prach_bank)              4.02    4.00    0.02 (MET)

The top's own logic is still above the 13,000 cells planned. The merge table
(16 entries of 56 bits) and the 17-stage CORDIC are most of it.
