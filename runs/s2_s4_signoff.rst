Whole sign-off runs on the routed bank and top (runs s2 to s4, o1)
==================================================================

The bank of run r7 (1,626.24 x 1,047.06 um, every pin on the strip edge)
and the top of run t5 were judged by ``signoff run`` at each level, and by
the project's own scripts (``make signoff-scripts``, run o1).

Bank (s2, repeated as s4 with ``--record``)
-------------------------------------------

28 of 29 judged checks pass, DRC and LVS among them. The one miss is setup
at the slow corner, where sign-off extracts maximum RC (nominal x 1.12)::

    FAIL  slack        41 of 42 items passed, 361 s
        fail setup/func/slow_1p08V_125C: -0.072141 ns (at least 0),
        u_peak.peak[3]$_SDFFE_PP0P_/Q to u_peak.position[3]$_SDFFCE_PP0P_/D;
        8 of 4119 endpoints miss, by 0.4885 ns in all

The flow's own extraction is nominal and gave +0.377 ns on the same
database, so the flow's last repair never saw these paths. The electrical
misses of run s1 are gone: 53 RAM outputs now have a buffer at the pin.

.. list-table::
   :header-rows: 1

   * - figure (s4)
     - value
   * - setup slack, slow, maximum RC
     - -0.072 ns
   * - hold slack, fast
     - +0.029 ns
   * - clock latency and skew at registers (slow)
     - 1.487 ns, 0.322 ns
   * - clock-pin slew at typical
     - 82 ps
   * - utilization
     - 56.14%
   * - power on the workload
     - 30.8 mW
   * - static IR drop
     - 0.08%
   * - DRC violations
     - 0

``runs/signoff.csv`` holds the figures of s4, written by ``signoff run
--record``.

Top (s3)
--------

The top's run on t5 failed antenna (two nets, ratios 266.85 and 427.02
against 200), structure (register-port bits 31 to 29, now listed with their
reason), electrical (four symbol-buffer RAM outputs up to 68.7 fF against
64 fF) and slack::

    fail setup/func/slow_1p08V_125C: -0.83598 ns (at least 0),
    u_host_bridge.access_addr[4]$_DFFE_PP_/Q to u_host_bridge.core_rdata[23]$_SDFFCE_PP0P_/D
    fail hold/func/slow_1p08V_125C: -0.070314 ns (at least 0),
    u_coefgen.u_cordic.coef[27]$_SDFF_PP0_/Q to u_sequencer.shadow_scale[8]$_DFF_PN0_/SCD

LVS stopped because the bank has no passing run of its own
(``inside/prach_bank: nothing shows that this macro is clean``). Clocks,
constraints, exceptions, crossings, IR drop, power, gate-level simulation,
equivalence and mutants pass. The top's scripted ECO
(`ECO on the routed top <eco_top.rst>`_) answers the slack, antenna and
capacitance misses.

Own scripts (o1)
----------------

.. list-table::
   :header-rows: 1

   * - script
     - result on r7 and t5
   * - scan shift, both levels
     - every chain shifts: 4 in the bank, 21 at the top (12,431 flops)
   * - four-state reset (Icarus)
     - pass: ``rx_ready``, ``rpt_valid`` and ``reg_ack`` known after both resets
   * - flat timing
     - miss: setup -0.292 ns and hold -0.074 ns at slow (nominal RC), the paths of s3
   * - clock metrics
     - pass in both modes and corners: insertion 3.122 ns, skew 0.608 ns (slow); copies within 24 ps of L_B; output flops at most 2.801 ns
   * - bank utilization
     - pass: 56.14%
   * - hold-buffer share, flat
     - pass: 1.99%
   * - bank budgets in four copies
     - miss: the top's share of ``rst_n`` is 4.28 to 4.51 ns against 3.5 ns; every other group passes

The flat scripts read one nominal SPEF a level for both corners, so their
slow-corner slack is more optimistic than sign-off's, which extracts
maximum RC. The bank's own reset tree takes 3.05 ns from its pin with 1.01
ns of recovery slack, so the budget cannot simply move. A register stage
for the reset at each bank's pin would give both sides a full cycle.

Top after the ECO (s5)
----------------------

``signoff run -j 4 signoff/prach_top.toml --only structure,equiv,placement,
macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions`` on the ECO's database (run e1)
passed 16 of the 17 checks. Function, DRC, LVS and the record were left out
of this run for time. The one miss is the load on four read-data pins of one
symbol-buffer RAM at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 4 pins over;
    worst u_symbuf.g_ram[2].u_ram.u_macro/A_DOUT[56] 68.67 fF (at most 64)

Their capture registers sit across the strip from the RAM at the strip's
end. The bank's fix, a buffer at the pin when the register is far, is not
yet applied at the top.

.. list-table::
   :header-rows: 1

   * - figure (s5)
     - value
   * - setup slack, slow, maximum RC
     - +0.074 ns
   * - hold slack
     - +0.032 ns
   * - clock latency and skew at the top's registers (slow)
     - 2.752 ns, 0.525 ns
   * - clock-pin slew at typical
     - 121 ps
   * - static IR drop
     - 0.26%
   * - power on the workload, four banks included
     - 159.8 mW
