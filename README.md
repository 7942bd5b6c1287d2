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

![placed bank, run p2](runs/images/p2_bank_placed.png)

The placed bank (run p2): two FFT RAMs on the north edge, two profile RAMs on
the south edge, and the interface corner at the south-east.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| cycles per antenna-root correlation | at most 6,400 | 6,365 | bench workload, c261bd8 |
| cycles per occasion (8 roots, 2 antennas) | under 110,000 | 102,957 | bench workload in s1 |
| bank cells (plan 17,000) | about 17,000 | 20,469 synthesized (19,446 without buffers) | p2, 942e158 |
| top cells (plan 13,000) | about 13,000 | 17,561 synthesized (16,473 without buffers) | p4, c261bd8 |
| placed setup slack, slow corner | no worse than -0.42 ns at placement | bank -0.205 ns, top -0.008 ns | p2, p4 |
| bank setup and hold, routed, every mode and corner | met | setup +0.226 ns (slow), hold +0.034 ns (fast) | s1, bank of r4 |
| bank mean insertion L_B (slow, fast) | about 1.8 ns allowance | 1.409 ns, 0.648 ns | r5 latency sheet |
| bank insertion spread (slow) | 0.35 ns | 0.339 ns | r5 |
| bank utilization, routed | 56% | 54.7% | r5 |
| bank hold buffers | under 10% of cell area | 1.6% | r5 |
| bank static IR drop | 1.5% | 0.24% | s1 |
| bank DRC, LVS | clean | 0 violations, LVS pass | s1 |
| scan chains | at most 1,500 flops | bank 4 chains of 487 or 488, top 4 of 1,140 on clk and 1 of 75 on host_clk | p2, p4 |
| flat setup, hold, insertion (5.1 ns), skew (0.8 ns), hold-buffer share (10%) | met | not yet measured: the top is not routed | |
| top DRC, LVS, IR drop | clean, 1.5% | not yet run | |

The run table and records are in [runs/](runs/README.rst).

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
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Every stage saves a database in `build/LEVEL/` and is redone only when the
content of its inputs changes. `build` may be a link to a cache folder.

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Status

RTL freeze is declared at commit c261bd8. Later RTL changes need a reason
from a report, a review or a failing test.

Closed: the specification and review table, the reference model, the RTL of
both levels at full size, the self-checking bench (ten runs, all passing),
mutants and coverage at both levels within the bars, the constraints of both
modes, both levels placed on the planned floorplan within the placement
slack target, and the bank routed to GDS with its abstract, timing views and
clock latency sheet.

Open: the top's routing (its first global route overflowed at the channel
mouths), the top's GDS, flat timing and the clock scripts across the levels,
and a whole sign-off run at the top. The bank's whole run (s1) still fails
electrical on two RAM output pins, and its outline is recomputed for 56%
utilization. The design is not signed off. Survivors of the mutant draw are
listed in the run records.
