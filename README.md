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

![floorplan of the routed top, run s17](runs/images/top_routed.png)

The top of run s17, drawn from its final database by `make images`: the
four banks in the corners, the symbol-buffer RAMs at the ends of the strip
between them, and the channel between the two lower banks, whose foot holds
the 81 south pins. The strip's cells are coloured by unit. The spare
clusters are the black marks on their regular pitch across the strip, the
capture band and the channel, and the spares that release 1.3 uses are red.
The coefficient generator fills the west half of the strip between the RAMs
and the merge the east half, and most of the clock tree runs in the capture
band between the two RAM rows. The bank's own picture is in the
specification, under Floorplan.

Release 1.3 is release 1.2 with one register more. BANK_ENABLE (word
address 0x0B) takes a bank's results out of the merge, for example when one
of its RAMs is suspect, and it is made in the top's spare cells and metal
only, so it needs no new base layers (interface specification, Register
map; specification, Floorplan, Release 1.3 in spare cells). The bank is
release 1.2's. Both levels are signed off. `make signoff` on a clean
checkout of commit a347d1c, with an empty build folder, rebuilt release
1.2's bank and top from the frozen sources, applied the patch to the top and
gave SIGNOFF PASS at `prach_bank` and at the patched `prach_top`, and every
project script passed (run s17, own scripts o11). Sign-off's frozen check,
against release 1.2's top as rebuilt, reads cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 215. Release 1.3 is
commit 871a43c, which records run s17, and its flow, constraints and RTL
equal a347d1c's. On s17's checkout and build, with the `runs/signoff.csv` that
s17 recorded and the release commit holds, `signoff run
signoff/prach_bank.toml --release` and `signoff run
signoff/prach_top_eco.toml --release` both gave SIGNOFF PASS, and `make
handoff` wrote every view listed under Hand-off and found the top's timing
model nowhere optimistic against flat timing. The bank as rebuilt equals
release 1.2's, and so does release 1.2's top, to the byte of their final
DEF. Open in the release: review items F2 and H4 (below), which are no
sign-off targets.

The frozen RTL, bench, model and flow (`rtl/`, `tb/`, `model/`, `tests/`,
`flow/`) are release 1.2's and still build its layout, which is how `make
signoff` rebuilds the base, and release 1.2 (commit 10efb59) stays buildable
as released. The change lives in `eco/bank_enable/`:

| file | what it is |
|---|---|
| `rtl.patch`, `bench.patch` | the RTL change and the model, testbench and `bank_enable` run, applied by make to a copy in `build/bank_enable/src` |
| `netlist.txt` | the change in spare cells, with the RTL signal of every cell |
| `plan.tcl`, `patch.csv` | the plan that assigns each cell to a spare near the pins it joins, and its output table (generated, committed): cluster, cell, function, RTL signal and connections of every used spare, and every moved pin |
| `apply.tcl` | the stage on release 1.2's final top that connects the table and reroutes the touched nets, adding, moving and resizing no cell |
| `flow.patch` | the script fixes that the next base-layer release takes, applied only when `make bank-enable-flow` builds the patched RTL from scratch |

`signoff/prach_top_eco.toml` signs off the patched top with the top's
limits, a `[frozen]` table against release 1.2's top and goals of zero
cells added, removed, moved or resized. `signoff/prach_top.toml` stays
release 1.2's configuration, and CI runs the function checks of both.

Release 1.2 (commit 10efb59, run s15) added the spare clusters for such
changes, buffered the top's clock trunk and the host clock at their pins,
kept the trim from pushing the report flops up to their cap, bounded the
top's Liberty model by flat timing and drew the pictures from the databases.
Release 1.1 was commit 7f4904c (run s13, flow of 4232f68), and release 1.0
commit 7237b65 (run s12, flow of afae0c9).

## Targets and results

Every figure comes from run s17 (`make signoff` on a clean checkout of
commit a347d1c, release 1.3) or from the own scripts of the same run (o11),
unless the row names another run. The bank is release 1.2's, so its figures
equal run s15's.

| target | required | measured | run |
|---|---|---|---|
| cycles per antenna-root correlation | at most 6,400 | 6,365 | bench workload (s17) |
| cycles per occasion (8 roots, 2 antennas) | under 110,000 | 102,957 | bench workload (s17) |
| bank cells (planned 20,500) | about 17,000 in the requirements | 20,567 synthesized (19,544 without buffers) | s15 |
| top cells (planned 17,500) | about 13,000 in the requirements | 17,541 synthesized in release 1.2's layout (16,446 without buffers); the patched RTL synthesizes to 17,598 | s15, s17 |
| bank setup and hold, every mode and corner, sign-off | met | setup +0.141 ns (slow, maximum RC), hold +0.041 ns (fast) | s15 |
| top setup and hold, every mode and corner, sign-off | met | setup +0.159 ns, hold +0.039 ns (release 1.2: +0.025 and +0.037 ns) | s17 |
| flat timing across both levels, both modes and corners | met | setup +0.141 ns (func, slow), hold +0.041 ns (fast) | o11 |
| slack after routing, before the ECO, against sign-off | within about 0.1 ns | bank +0.077 against +0.141 ns, top -0.038 against +0.025 ns | s15 |
| DRC, LVS | clean, no waiver | both levels 0 markers, LVS pass (the top with the bank's passing run) | s17 |
| static IR drop | 1.5% per level | bank 0.089%, top 0.208% | s17 |
| power, sustained workload, typical | reported | top 156.0 mW with its four banks (120.0 mW in macros, 19.2 mW in the clock), bank 29.7 mW | s17 |
| flat insertion (block pin to every flop and RAM clock pin) | at most 5.1 ns | 2.819 ns slow, 1.239 ns fast | o11 |
| flat skew, func and shift | at most 0.8 ns | 0.356 ns slow, 0.159 ns fast | o11 |
| the strip's own clock spread (plan, review item F2) | 0.15 ns | 0.229 ns slow, 0.122 ns fast: not met | s15, [runs/clock_trim.rst](runs/clock_trim.rst) |
| clock slew, typical | at most 150 ps | 102 ps at the top, 83 ps in the bank | s17 |
| report and rx_ready flops' insertion | at most 3.2 ns | 2.711 ns | o11 |
| bank copies against the latency sheet's L_B (1.479 ns slow, 0.671 ns fast) | within 150 ps | +22 to +25 ps slow, +5 to +6 ps fast | o11 |
| bank port budgets in the four placed copies | within each budget | all met; nearest scan_out 5.224 of 5.5 ns, scan_in 4.739 of 5.2 ns, rst_n 1.224 of 3.5 ns | o11 |
| hold buffers, flat | under 10% of cell area | 1.99% | o11 |
| bank utilization, routed | 56%, within half a point | 56.42% with the spares | o11 |
| spare cells, every spare present, unmoved, tied and unloaded | plan (specification, Spare cells) | bank 19 clusters, 2,758 um2, every cell within 164 um of one; top 42 clusters, 6,096 um2 (1.1% of its cells), within 114 um; the 66 spares that release 1.3 uses are connected as its table lists | o11 |
| top timing model against flat timing, every port | never optimistic | no positive gain at either corner; clock insertion within 4 ps of flat | s17 hand-off |
| outline goals | bank at most 1,710,000 um2, top at most 8,540,000 um2 | 1,702,771 and 8,537,249 um2 | s17 |
| die outline | about 1.3 wide as tall | 3,292.32 x 2,593.08 um, aspect 1.27 | s17 |
| scan chains | at most 1,500 flops, every chain shifts | 4 per bank of 487 or 488, top 3 of 1,141 and 1 of 1,149 on clk and 1 of 75 on host_clk, 12,443 flops shifted | o11 |
| four-state reset | no control output unknown | rx_ready, rpt_valid and reg_ack 0 after both resets | o11 |
| mutants killed, top | the signoff command's bars | 96.7% of all, 90% of control, on the patched RTL and bench | s17 |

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
generator's output, runs the bench, coverage and mutants of the 135 MHz
grade at both levels, takes the grade's bank through placement with the
stage checks, holds the placed bank to its floorplan and scan targets, runs
the early sign-off of the grade's placed bank and synthesized top, and runs
the bench of release 1.3's frozen bank and of its patched top, with the
patched copy's model self-test.

| command | result |
|---|---|
| `make place-bank` | `build/prach_bank_135/placed.odb`, the grade's bank with scan chains and clock gates |
| `make check-floorplan` | the placed bank against its floorplan and scan targets, every RAM's pin edge facing rows among them |
| `make early` | early sign-off of both levels of the grade |
| `make gds-bank views-bank latency-bank` | the bank routed, its two ECO rounds on sign-off's extraction, GDS, abstract, Liberty views (one corner a session) and latency sheet |
| `make gds-top` | the top routed with its four banks, its two ECO rounds and its GDS |
| `make -j3 signoff` | the grade rebuilt to GDS at both levels, `signoff run` whole at `prach_bank_135` and then at `prach_top_135`, and the own scripts (`make signoff-scripts`); fails if any part fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make -j3 signoff-1.3` | release 1.3: `make -f release/1.3/Makefile signoff`, which rebuilds release 1.2's bank and top from the frozen sources in `release/1.3`, applies the BANK_ENABLE patch, signs off `prach_bank` and the patched top and runs release 1.3's own scripts |
| `make handoff`, `make handoff-1.3` | the hand-off views of the grade in `build/handoff_135/` (folders and files named `prach_top_135`, `prach_bank_135`), or of release 1.3 in `build/handoff/` |
| `make images IMAGE_RUN=build` | the floorplan pictures of the grade's final databases, without starting the flow; `make images-1.3` draws release 1.3's |
| `make bench-long` | the grade's top with the bench run too long for CI (the `counters` run), `signoff/prach_top_135_long.toml` into `build/bench_long_135/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Every stage saves a database in `build/LEVEL_135/` (release 1.3's in
`build/LEVEL/`) and is redone only when the content of its inputs changes.
`build` may be a link to a cache folder. Set `HOME` to a folder: Magic,
which sign-off runs for LVS, crashes without it (run s16).

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with numpy, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Status

RTL freeze is declared at commit c261bd8. Later RTL changes need a reason
from a report, a review or a failing test.

Changes after the freeze:

| change | reason |
|---|---|
| A reset register and test-mode multiplexer for each bank in `prach_top`, between the core reset synchronizer and the bank's `rst_n`, placed beside the bank's pin | The bank budgets script on the routed top (run t5) found the top's share of each bank's `rst_n` at 4.28 to 4.51 ns against the bank's 3.5 ns budget, with the bank's reset tree taking 3.05 ns. The banks now leave reset one `clk` cycle after the top's own registers, all four in the same cycle. |
| The FFT engine's and the profile port's checks in `prach_bank` apply once the bank has been in reset at a clock edge | The top's gate-level runs from random starts (sign-off's gatesim, run w6) fired them at the first edge, before reset had acted. The flag drives only the checks, and synthesis removes it. |
| The peak detector's clock gate in `prach_bank` also opens while `rst_n` is low | In the same gate-level runs the bank, simulated as its RTL inside the top's netlist, could find its `rst_n` low from the start with no falling edge, so the registers behind the gate kept their random state and sent a result word out of reset. All 20 gate-level runs pass with the change (run w7). |
| Release 1.3: BANK_ENABLE at 0x0B, its shadow and the merge's valid gated by it, in `prach_top` only, as `eco/bank_enable/rtl.patch` | A bank with a suspect RAM could not be kept out of the merge: its results replaced entries and counted as drops. The change is made after the base layers were frozen, in spare cells and metal only (review item H1). |

Both levels are signed off by run s17, the patched top with release 1.2's
bank, as release 1.2 was by s15 and earlier releases by s12 and s13 (records
in [runs/make_signoff.rst](runs/make_signoff.rst) and
[runs/bank_enable_eco.rst](runs/bank_enable_eco.rst)). `signoff/pending` is
empty. The symbol-buffer RAMs stand NW.b1's 1.8 um off the banks
([runs/ram_separation.rst](runs/ram_separation.rst)), and every stage
estimates wires as sign-off extracts them, so each level reaches routing
within about 0.1 ns of its sign-off slack
([runs/rc_correlation.rst](runs/rc_correlation.rst)). The bank's `scan_in`
and `scan_out` budgets are derived from the top's floorplan (5.2 and 5.5 ns,
specification, Ports).

Open, and not a sign-off target: review item F2. The strip's own clock
spread is 0.229 ns at slow on sign-off's extraction against the 0.15 ns
planned (0.225 ns in s13), while the flat skew meets its 0.8 ns limit
(0.356 ns slow, 0.161 ns fast). The ECO's clock trim only adds delay, and
the spares' placement did not change the picture: one sequencer control
flop stays earliest at 2.473 ns and the merge state flops latest at
2.702 ns ([runs/clock_trim.rst](runs/clock_trim.rst)). Release 1.2's top
signed off at +0.025 ns setup, on the path from the merge state to the
report register, through two `buf_1` fanout buffers that the second ECO
round never resized. Two spare buffers in the patch take the off-path loads
of both, and the top signs off at +0.159 ns (review item H2). The bank's
spares reach 164 um against about 100 um planned (review item H4, below).
Three mutants of the top survive CI's bench, release 1.2's and the patched
top's alike (runs/mutants.rst); the `dropped[14]` survivor is
killed by the `counters` run of `signoff/prach_top_long.toml`, which is too
long for CI and runs by `make bench-long` (runs b1 and b2, 29 of 30 and 19
of 20 mutants caught).

## Spare cells

Both levels carry spare clusters for metal-only ECOs, placed at global
placement and fixed from then on (specification, Floorplan, Spare cells).
Each cluster holds one `sg13g2_dfrbpq_1`, one `nand2_1`, one `nor2_1`, two
`inv_1`, one `mux2_1`, one `xor2_1`, one `a21oi_1`, one `buf_1` and three
`tielo`, 145.2 um2. Every input is tied low through the cluster's own tie
cells, the outputs are open, and the flop is held in reset, off the clock
tree and out of scan.

| level | clusters | cells | area | placed in | farthest cell from a cluster |
|---|---|---|---|---|---|
| `prach_bank` (each of the four copies) | 19 | 228 | 2,758 um2, 0.16 points of utilization | logic band, 6 x 3 at 271 x 188 um, and the column east of the profile RAMs | 164 um |
| `prach_top` | 42 | 504 | 6,096 um2, 1.1% of its cells | strip 10 x 3 at 160 x 166 um, capture band 4 + 4, lower channel 4 | 114 um |

`make spare-cells` (part of `make signoff`) checks every spare on each
level's final database against the placement that made it, and writes
`build/signoff/spare_cells_LEVEL.rpt` with every spare's location and the
three clock leaf nets nearest each cluster. An excerpt of run s15's is in
[runs/spare_cells.rst](runs/spare_cells.rst). The bank's reach misses the
100 um aimed at, because its 56% target leaves 0.2 points for spares and
100 um would take 48 clusters (0.41 points).

Release 1.3 uses 66 of the top's spares in 17 clusters: 8 flops, 12
`mux2`, 7 `nor2`, 4 `nand2`, 8 `a21oi`, 24 `inv`, 2 `buf` and 1 `xor2`,
which is left as an antenna load. The spare check then reads
`eco/bank_enable/patch.csv`: each used spare must be connected as its row
says and each moved pin must be on its listed net, and every other spare
must still be tied, unloaded and unmoved. It was seen to fail on a table
that leaves out one used spare.

## Hand-off

`make handoff` writes the views below to `build/handoff/` from the
signed-off databases, the patched top and release 1.2's bank, and was run
on s17's. Against release 1.2's views, the top's timing arcs moved by at
most 13 ps, and no port, pin or view was added. The integration notes are in
[doc/integration.rst](doc/integration.rst), and the cross-check of the
top's timing model against flat timing in
[runs/handoff_views.rst](runs/handoff_views.rst).

| level | files |
|---|---|
| `prach_top` | `prach_top.gds` (with the four banks merged in), `prach_top.lef`, `prach_top_slow.lib`, `prach_top_fast.lib`, `prach_top_slow_early.lib`, `prach_top_fast_early.lib`, `prach_top.v`, `prach_top_slow.spef`, `prach_top_fast.spef`, `prach_top_func.sdc`, `prach_top_shift.sdc` |
| `prach_bank` | `prach_bank.gds`, `prach_bank.lef`, `prach_bank_slow.lib`, `prach_bank_fast.lib`, `prach_bank.v`, `prach_bank_slow.spef`, `prach_bank_fast.spef`, `prach_bank_func.sdc`, `prach_bank_shift.sdc`, `latency_sheet.csv` |

The top's Liberty models are written one corner a session, without a
driving cell on the clock, and then rewritten from flat timing of the same
run into a late view and an early view (`_early`, read with `read_liberty
-min`). Against flat timing they are never optimistic on any port at either
corner, and their clock insertion agrees within 150 ps
([runs/handoff_views.rst](runs/handoff_views.rst)). The bank's own views are
still `write_timing_model`'s output, which the top's sign-off and flat timing
use for the bank copies.
