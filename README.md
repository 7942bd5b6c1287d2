# Wallowa-PRACH

Wallowa-PRACH is the random-access preamble detector of a LEO payload's LTE
uplink, in IHP SG13G2 at 120 MHz. It takes each PRACH occasion as 839
subcarriers on two antennas, correlates it against up to eight Zadoff-Chu
roots under four integer Doppler hypotheses at once, and reports every
detected arrival with its preamble, timing advance, Doppler index and metric.
The top level `prach_top` holds the symbol buffer, the sequencer, the
reference and twiddle generator, the merge and the register port. The
hypothesis bank `prach_bank` is hardened once and placed four times. The
specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![floorplan of the routed top, run s13](runs/images/top_routed.png)

The top of run s13, drawn from its final database by `make images`: the
four banks in the corners, the symbol-buffer RAMs at the ends of the strip
between them, and the channel between the two lower banks, whose foot holds
the 81 south pins. The strip's cells are coloured by unit. The coefficient
generator fills the west half of the strip between the RAMs and the merge
the east half, and most of the clock tree runs in the capture band between
the two RAM rows. The bank's own picture is in the specification, under
Floorplan.

Both levels are signed off. `make signoff` on a clean checkout of commit
4232f68, with an empty build folder, gave SIGNOFF PASS at `prach_bank` and
at `prach_top`, and every project script passed (run s13, own scripts o6).
Release 1.1 is commit 7f4904c, which records run s13 and whose flow,
constraints and RTL equal 4232f68's. On that checkout, with s13's build,
`signoff run signoff/prach_bank.toml --release` and `signoff run
signoff/prach_top.toml --release` both gave SIGNOFF PASS (30 and 31 checks
passed, the record check included), and `make handoff` wrote and checked
every view listed under Hand-off. Open in the release: review item F2
(below), which is no sign-off target.

Release 1.0 was commit 7237b65 (run s12, flow of afae0c9). Since then the
top's ECO trims the strip's clock on sign-off's extraction, and each
symbol-buffer RAM's clock buffer stands at its source
([runs/clock_trim.rst](runs/clock_trim.rst)); the bank is unchanged.

## Targets and results

Every figure comes from run s13 (`make signoff` on a clean checkout of
commit 4232f68) or from the own scripts of the same run (o6), unless the
row names another run.

| target | required | measured | run |
|---|---|---|---|
| cycles per antenna-root correlation | at most 6,400 | 6,365 | bench workload (s13) |
| cycles per occasion (8 roots, 2 antennas) | under 110,000 | 102,957 | bench workload (s13) |
| bank cells (planned 20,500) | about 17,000 in the requirements | 20,567 synthesized (19,544 without buffers) | s13 |
| top cells (planned 17,500) | about 13,000 in the requirements | 17,541 synthesized (16,446 without buffers) | s13 |
| bank setup and hold, every mode and corner, sign-off | met | setup +0.140 ns (slow, maximum RC), hold +0.041 ns (fast) | s13 |
| top setup and hold, every mode and corner, sign-off | met | setup +0.267 ns, hold +0.042 ns | s13 |
| flat timing across both levels, both modes and corners | met | setup +0.267 ns (func, slow), hold +0.038 ns (fast) | o6 |
| slack after routing, before the ECO, against sign-off | within about 0.1 ns | bank +0.131 against +0.140 ns, top +0.195 against +0.267 ns | s13 |
| DRC, LVS | clean, no waiver | both levels 0 markers, LVS pass (the top with the bank's passing run) | s13 |
| static IR drop | 1.5% per level | bank 0.073%, top 0.210% | s13 |
| power, sustained workload, typical | reported | top 155.9 mW with its four banks (119.9 mW in macros), bank 29.7 mW | s13 |
| flat insertion (block pin to every flop and RAM clock pin) | at most 5.1 ns | 3.372 ns slow, 1.404 ns fast | o6 |
| flat skew, func and shift | at most 0.8 ns | 0.330 ns slow, 0.156 ns fast | o6 |
| the strip's own clock spread (plan, review item F2) | 0.15 ns | 0.225 ns slow, 0.156 ns fast: not met | s13, [runs/clock_trim.rst](runs/clock_trim.rst) |
| clock slew, typical | at most 150 ps | 110 ps at the top | s13 |
| report and rx_ready flops' insertion | at most 3.2 ns | 3.172 ns | o6 |
| bank copies against the latency sheet's L_B (1.480 ns slow, 0.670 ns fast) | within 150 ps | +22 to +24 ps slow, +5 to +6 ps fast | o6 |
| bank port budgets in the four placed copies | within each budget | all met; nearest scan_out 5.184 of 5.5 ns, scan_in 4.876 of 5.2 ns, rst_n 1.323 of 3.5 ns | o6 |
| hold buffers, flat | under 10% of cell area | 2.01% | o6 |
| bank utilization, routed | 56%, within half a point | 56.25% | o6 |
| outline goals | bank at most 1,710,000 um2, top at most 8,540,000 um2 | 1,702,771 and 8,537,249 um2 | s13 |
| die outline | about 1.3 wide as tall | 3,292.32 x 2,593.08 um, aspect 1.27 | s13 |
| scan chains | at most 1,500 flops, every chain shifts | 4 per bank of 487 or 488, top 4 of 1,141 on clk and 1 of 75 on host_clk, 12,435 flops shifted | o6 |
| four-state reset | no control output unknown | rx_ready, rpt_valid and reg_ack 0 after both resets | o6 |
| mutants killed, top | the signoff command's bars | 96.7% of all, 90% of control | s13 |

Run names refer to [runs/](runs/README.rst), where each row names its
commit. The flat figures come from the project's own scripts on sign-off's
own per-corner extraction of both levels (maximum RC at slow, minimum RC at
fast). Power is taken by sign-off on the final netlist from the `workload`
bench run, over its two whole 1 ms periods of eight-root occasions at the
full rate of one occasion a millisecond (16,956 to 2,017,100 ns of the
run); each bank copy counts with its own level's power over the same window.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs, then runs the
reference model's self-test, checks that the committed bench cases equal the
generator's output, runs the bench and the mutants at both levels, takes the
bank through placement with the stage checks, holds the placed bank to its
floorplan and scan targets, and runs the early sign-off of both levels.

| command | result |
|---|---|
| `make place-bank` | `build/prach_bank/placed.odb`, the bank with scan chains and clock gates |
| `make place-top` | `build/prach_top/placed.odb`, the top with the bank as a macro |
| `make check-floorplan` | the placed bank against its floorplan and scan targets |
| `make early` | early sign-off of both levels |
| `make gds-bank views-bank latency-bank` | the bank routed, its ECO on sign-off's extraction, GDS, abstract, Liberty views (one corner a session) and latency sheet |
| `make gds-top` | the top routed with its four banks, its two ECO rounds and its GDS |
| `make -j3 signoff` | both levels rebuilt to GDS, `signoff run` whole at `prach_bank` and then at `prach_top`, and the own scripts (`make signoff-scripts`); fails if any part fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make images IMAGE_RUN=build` | the floorplan pictures `runs/images/top_routed.png` and `runs/images/bank_routed.png` from each level's `eco/final.odb` in the run folder, without starting the flow |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, checked for missing or empty files, and the top's Liberty characterized from flat timing and timed in a wrapper against it, failing where it is optimistic ([runs/handoff_views.rst](runs/handoff_views.rst)) |
| `make bench-long` | the top's function checks with the bench run too long for CI (the `counters` run, 3.6 million cycles), by `signoff run` of `signoff/prach_top_long.toml` into `build/bench_long/` with `-j $(BENCH_LONG_CORES)`, 4 by default ([runs/long_bench.rst](runs/long_bench.rst)) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Every stage saves a database in `build/LEVEL/` and is redone only when the
content of its inputs changes. `build` may be a link to a cache folder.

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Status

RTL freeze is declared at commit c261bd8. Later RTL changes need a reason
from a report, a review or a failing test.

Changes after the freeze:

| change | reason |
|---|---|
| A reset register and test-mode multiplexer for each bank in `prach_top`, between the core reset synchronizer and the bank's `rst_n`, placed beside the bank's pin | The bank budgets script on the routed top (run t5) found the top's share of each bank's `rst_n` at 4.28 to 4.51 ns against the bank's 3.5 ns budget, with the bank's reset tree taking 3.05 ns. The banks now leave reset one `clk` cycle after the top's own registers, all four in the same cycle. |
| The FFT engine's and the profile port's checks in `prach_bank` apply once the bank has been in reset at a clock edge | The top's gate-level runs from random starts (sign-off's gatesim, run w6) fired them at the first edge, before reset had acted. The flag drives only the checks, and synthesis removes it. |
| The peak detector's clock gate in `prach_bank` also opens while `rst_n` is low | In the same gate-level runs the bank, simulated as its RTL inside the top's netlist, could find its `rst_n` low from the start with no falling edge, so the registers behind the gate kept their random state and sent a result word out of reset. All 20 gate-level runs pass with the change (run w7). |

Both levels are signed off by run s13, as they were by s12 (records in
[runs/make_signoff.rst](runs/make_signoff.rst)). `signoff/pending` is empty.
The symbol-buffer RAMs now stand NW.b1's 1.8 um off the banks, which ends
the top's DRC markers of run s9 ([runs/ram_separation.rst](runs/ram_separation.rst)),
and every stage estimates wires as sign-off extracts them, so each level
reaches routing within about 0.1 ns of its sign-off slack
([runs/rc_correlation.rst](runs/rc_correlation.rst)). The bank's `scan_in`
and `scan_out` budgets are derived from the top's floorplan (5.2 and 5.5 ns,
specification, Ports).

Open, and not a sign-off target: review item F2. The strip's own clock
spread is 0.225 ns at slow on sign-off's extraction against the 0.15 ns
planned (0.555 ns in s12), while the flat skew meets its 0.8 ns limit
(0.330 ns slow, 0.156 ns fast). The ECO's clock trim only adds delay: the
merge slots behind their gates stay latest at about 3.28 ns, and the report
flops, held under 3.2 ns, earliest ([runs/clock_trim.rst](runs/clock_trim.rst)). Three mutants of the
top survive CI's bench (runs/mutants.rst); the `dropped[14]` survivor is
killed by the `counters` run of `signoff/prach_top_long.toml`, which is too
long for CI and runs by `make bench-long` (runs b1 and b2, 29 of 30 and 19
of 20 mutants caught).

## Hand-off

`make handoff` writes the views below to `build/handoff/` from the
signed-off databases, and was run on s13's. The integration notes are in
[doc/integration.rst](doc/integration.rst), and the cross-check of the
top's timing model against flat timing in
[runs/handoff_views.rst](runs/handoff_views.rst).

| level | files |
|---|---|
| `prach_top` | `prach_top.gds` (with the four banks merged in), `prach_top.lef`, `prach_top_slow.lib`, `prach_top_fast.lib`, `prach_top_slow_early.lib`, `prach_top_fast_early.lib`, `prach_top.v`, `prach_top_slow.spef`, `prach_top_fast.spef`, `prach_top_func.sdc`, `prach_top_shift.sdc` |
| `prach_bank` | `prach_bank.gds`, `prach_bank.lef`, `prach_bank_slow.lib`, `prach_bank_fast.lib`, `prach_bank.v`, `prach_bank_slow.spef`, `prach_bank_fast.spef`, `prach_bank_func.sdc`, `prach_bank_shift.sdc`, `latency_sheet.csv` |

The Liberty models are written one corner a session, without a driving
cell on the clock. They read the ports 0.1 to 0.34 ns better than flat
timing (no derates, one clock-to-output for both checks), so chip sign-off
should time the block's ports from the netlist and SPEF.
