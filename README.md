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
| cycles per occasion (8 roots, 2 antennas) | under 110,000 | 102,950 | bench workload, c261bd8 |
| bank cells (plan 17,000) | about 17,000 | 20,469 synthesized (19,446 without buffers) | p2, 942e158 |
| top cells (plan 13,000) | about 13,000 | 17,561 synthesized (16,473 without buffers) | p4, c261bd8 |
| placed setup slack, bank, slow corner | no worse than -0.42 ns at placement | -0.205 ns | p2, 942e158 |
| placed setup slack, top, slow corner | no worse than -0.42 ns at placement | -0.008 ns | p4, c261bd8 |
| bank utilization | 56% routed | 53.0% placed (bound 53.2%) | p2, 942e158 |
| scan chains | at most 1,500 flops | bank 4 chains of 487 or 488, top 4 of 1,140 on clk and 1 of 75 on host_clk | p2, p4 |
| setup and hold in every mode at both corners, flat | met | not yet run on a routed layout | |
| clock insertion, skew, hold-buffer share | 5.1 ns, 0.8 ns, 10% | not yet measured | |
| static IR drop | 1.5% per level | not yet measured | |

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

Closed: the specification and review table, the reference model, the RTL of
both levels at full size, the self-checking bench (ten runs, all passing),
mutants at both levels within the bars, the constraints of both modes, and
both levels placed on the planned floorplan within the placement slack
target.

Open: the clock trees, routing, GDS, the bank's abstract and timing views
from its routed layout, flat timing across the levels, and a whole sign-off
run at each level. The design is not signed off. Survivors of the mutant
draw are listed in the run records.
