Bank port budgets in the four placed copies
===========================================

The bank is signed off alone against the port budgets in its SDC. Each budget
is the top's share of a boundary path, counted from the mean clock arrival at
the bank's registers. ``scripts/signoff/bank_budgets.tcl`` measures that share
flat, on the same design that ``flat_timing.tcl`` reads (each level's final
netlist and SPEF, the bank's on every copy), so that we can see whether the
budgets hold in every copy, mode and corner (``make bank-budgets``).

For each copy the script first takes the mean clk arrival over the copy's
registers, each register midway between its early and late arrival and the
RAMs left out, as the budgets' reference does. Then for every budgeted pin:

.. list-table::
   :header-rows: 1

   * - direction
     - top share
     - passes when
   * - input
     - latest data arrival at the bank's first cell on the pin, less the mean
     - share within the input budget
   * - output
     - period less setup uncertainty, less the earliest required time at the
       bank's driver of the pin, plus the mean
     - share within the output budget

Both figures take in the bank's short wire from its pin to that cell, which
errs on the safe side. The budgets, period and uncertainty are read from the
bank's SDC for the mode, by evaluating the SDC with its delay and clock
commands recording their values, so no figure is typed twice. The script
prints the worst pin of each copy, mode, corner and group (``bc_``, ``cfg_``,
``res_``, ``rst_n``, ``scan_`` with ``test_mode``). A pin with cells but no
clk path, a group with no budgeted pin, a missing file or an unreadable SDC
is a miss. ``BANK_BUDGET_SCALE`` multiplies every budget.

Only the late side is measured. The budgets' early side (0 ns) is covered by
the flat hold check in ``flat_timing.tcl``.

First figures
-------------

The top's routed netlist and SPEF did not exist yet. The run used the top's
netlist written from ``build/prach_top/cts.odb`` with the routed bank and its
SPEF, and no parasitics on the top, under ``BANK_BUDGETS_DEVELOPMENT=1``. That
setting is for development only: the two loading misses (no top SPEF, 26,323
drivers without parasitics) are then printed but not counted. So these
figures are estimates without the top's wires, and the four copies differ
only where the top's cells differ::

   MISS bank_budgets func/slow: cannot read build/prach_top/final.spef
   MISS bank_budgets func/slow: 26323 drivers without parasitics
   info bank_budgets func/slow: u_bank0 mean clk arrival 2.684 ns over 1949 registers
   note bank_budgets func/slow: u_bank0 has no cell on test_mode, bc_ctrl[11], bc_ctrl[9], bc_ctrl[8], bc_ctrl[7], so no path to budget
   ok   bank_budgets func/slow: u_bank0 bc_ input: top share -0.362 ns at bc_data[18], budget 4.500 ns, over 74 of 74 pins
   ok   bank_budgets func/slow: u_bank0 res_ output: top share 2.164 ns at res_data[58], budget 4.500 ns, over 60 of 60 pins
   MISS bank_budgets func/slow: u_bank0 scan_ output: top share 4.788 ns at scan_out[0], budget 4.500 ns, over 4 of 4 pins

The worst copy of each group, in ns (mean clk arrival 2.684 ns slow and
1.224 ns fast in every copy):

.. list-table::
   :header-rows: 1

   * - group
     - budget func
     - func slow
     - func fast
     - budget shift
     - shift slow
     - shift fast
   * - ``bc_`` in
     - 4.5
     - -0.361
     - -0.213
     - 20
     - -0.362
     - -0.213
   * - ``cfg_`` in
     - 4.5
     - -0.508
     - -0.273
     - 20
     - -0.508
     - -0.273
   * - ``res_`` out
     - 4.5
     - 2.790
     - 1.226
     - 20
     - 2.790
     - 1.226
   * - ``rst_n`` in
     - 3.5
     - 0.748
     - 0.253
     - 20
     - 11.422
     - 10.597
   * - ``scan_`` in
     - 4.5
     - 3.496
     - 3.381
     - 20
     - 10.196
     - 10.081
   * - ``scan_`` out
     - 4.5
     - **4.788** (miss)
     - 4.446
     - 20
     - 10.588
     - 10.246

The broadcast and configuration shares are negative because the broadcast
registers' clock arrives before the banks' mean and the top has no wire yet.
The bank reads neither ``test_mode`` nor four bits of ``bc_ctrl`` (7, 8, 9 and
11), so those pins have no path and are listed as a note.

The ``scan_out`` miss is in every copy at func slow (4.682 ns in
``u_bank2``, 4.788 ns in the others). In ``u_bank0`` the chain on
``scan_out[0]`` ends at the top's ``scan_out[0]`` pin through four buffers, and
the top's SDC gives that pin the reports' output budget of 4.2 ns in func. The
top's share is then 4.2 ns plus 0.54 ns of buffers plus 0.04 ns between the
two references, which is more than the bank's 4.5 ns before any top wire is
added. The flat path itself has 2.05 ns of slack, because the bank takes only
1.2 ns from its last chain register's clock pin to its own pin. Either the bank's func
``scan_out`` budget or the top's func ``scan_out`` budget must change, and
this record leaves both SDCs as they are.

Failing input
-------------

Without the development setting, a missing top file fails the run and is
named::

   $ MODE=func CORNER=slow sta -threads 2 -no_init -no_splash -exit scripts/signoff/bank_budgets.tcl
   MISS bank_budgets func/slow: cannot read build/prach_top/final.v
   exit 1

   $ MODE=func CORNER=slow TOP_NETLIST=build/budgets/prach_top_cts.v sta ... scripts/signoff/bank_budgets.tcl
   MISS bank_budgets func/slow: cannot read build/prach_top/final.spef
   MISS bank_budgets func/slow: 26323 drivers without parasitics
   ...
   exit 1

Halving the budgets turns passing groups into misses::

   $ BANK_BUDGET_SCALE=0.5 BANK_BUDGETS_DEVELOPMENT=1 MODE=func CORNER=slow TOP_NETLIST=build/budgets/prach_top_cts.v sta ... scripts/signoff/bank_budgets.tcl
   ok   bank_budgets func/slow: u_bank0 res_ output: top share 2.164 ns at res_data[58], budget 2.250 ns, over 60 of 60 pins
   MISS bank_budgets func/slow: u_bank0 scan_ input: top share 3.496 ns at scan_in[2], budget 2.250 ns, over 4 of 4 pins
   MISS bank_budgets func/slow: u_bank1 res_ output: top share 2.790 ns at res_data[2], budget 2.250 ns, over 60 of 60 pins
   exit 1

A scale that is not a number is a miss too
(``BANK_BUDGET_SCALE is half, not a positive number``, exit 1).

Not yet run
-----------

The run on the top's routed netlist and SPEF is still to be made, and only
it gives sign-off figures. The top's wires will add to every share above.
