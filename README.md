# Wallowa-PRACH

Wallowa-PRACH is the random-access preamble detector of a LEO payload's LTE
uplink, in IHP SG13G2. It takes each PRACH occasion as 839 subcarriers on
two antennas, correlates it against up to eight Zadoff-Chu roots under four
integer Doppler hypotheses at once, and reports every detected arrival with
its preamble, timing advance, Doppler index and metric. The top level
`prach_top` holds the symbol buffer, the sequencer, the reference and
twiddle generator, the merge and the register port. The hypothesis bank
`prach_bank` is hardened once and placed four times. The specification is
in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

The product comes in two grades with the same ports, registers and
function, BANK_ENABLE included:

| release | clock | RAMs | state | commit |
|---|---|---|---|---|
| 2.0, the 135 MHz grade | 7.407 ns | 40: 4 + 4 two-port 256x32 per bank, 8 single-port 256x64 at the top | SIGNOFF PASS and `--release` PASS at both levels (run g12); every own script passes | main (g12: d1164b8) |
| 1.3, the 120 MHz product | 8.333 ns | 20: 512-word macros | signed off (run s17), rebuilt unchanged from `release/1.3` (run s18) | 871a43c, kept apart under `release/1.3` |

![floorplan of the grade's routed top, run g12](runs/images/grade_top_routed.png)

The grade's top of run g12, drawn from its final database by `make images`:
the four banks in the corners, the strip between them with the eight
symbol-buffer RAMs stacked four high at each end, every pin edge facing a
band of rows, and the channel between the two lower banks, whose foot holds
the south pins. The strip's cells are coloured by unit, and the black marks
are the spare clusters. The coefficient generator fills the west half of
the strip between the stacks and the merge the east half. The report
flops, with the multiplexers that hold their words, stand beside their
east pins (the egress unit, at the strip's east end). Release 1.3's
routed top, drawn from run s17, is `runs/images/top_routed.png`.

![floorplan of the grade's routed bank, run g12](runs/images/grade_bank_routed.png)

The grade's bank of run g12. Its eight
RAMs stand in four rows of two, every pin edge facing a logic band: band N
between the FFT RAMs and band S between the profile RAMs, joined by the
free column in the east. The FFT engine fills the east half of band N and
the column's upper part, the power unit the west halves of both bands, the
peak detector the middle of band S and the column's foot, and the input and
alignment unit the column beside the pin corner (south-east). The spare
clusters keep every cell within 100 um of one.

## Release 2.0, the 135 MHz grade

The grade is bound by its RAMs no longer: the 256-word macros' slow
clock-to-output (5.57 ns two-port, 5.46 ns single-port) leaves the read path
about 6.45 of the 7.16 ns after uncertainty. An eight-root occasion takes
102,961 cycles, 762.6 us against release 1.3's 858 us. Read data go from
each macro straight into its own capture register, and the choice between
macros is a multiplexer after it. The pipeline changes of the bank and the
top, each with the drain or slack that absorbs it, are in the
specification (Release 2.0, Pipeline). Its RTL was frozen at commit
445e216.

The merge reduces the results of each cycle to the best one before its
table, so it takes every bank result at any legal layout, N_CS 1 included,
and STATUS busy holds through the start of the final pass (commit
5385afd). Run g9 laid out that RTL (f6ff116) and was signed off at both
levels, but its top missed three of the project's own targets at slow:
flat setup (-0.151 ns on `rpt_ready` into the report flops), the flat skew
(0.838 ns) and the report lead (0.222 ns). Run g10 keeps g9's routed top
and adds three edits to the top's ECO rounds (commit b775bfe): the gates
that make the report load enable from `rpt_ready` are copied beside the
report flops with a new buffer tree, late clock gates are fed from
nets higher in the tree, and leaf buffers are sized to bring leaves
into the clock trim's window, and met every own target.

The flow puts a diode in front of every input of a bank or an SRAM, and
beside every gate that a bank output or an input port of the level drives
(`flow/scripts/diodes.tcl`), since sign-off's antenna check sees a bank
only through its abstract, and `make antenna-gds` runs the kit's antenna
deck made strict on the top's GDS. The clock trim of the top's ECO rounds
brings report leaves that the tree leaves after their cap earlier by the
sizes of the buffers above them (`flow/scripts/clock_trim.tcl`). Run g12
is the grade's layout, at d1164b8, signed off by `make -j3 signoff
SIGNOFF_ARGS=--record NUM_CORES=8 ECO_CORES=6 SIGNOFF_CORES=6` with `HOME`
set to an empty folder ([runs/grade_passes.rst](runs/grade_passes.rst),
Report leaves after their cap).

* `prach_bank_135`: SIGNOFF PASS, 29 checks, and `--release` PASS, 30.
  Setup +0.058 ns at slow, hold +0.031 ns at fast, DRC 0 markers, LVS,
  the register check and gatesim pass.
* `prach_top_135`: SIGNOFF PASS, 30 checks, `levels` among them, and
  `--release` PASS, 31. Setup +0.302 ns, hold +0.033 ns, DRC 0
  markers and LVS pass.
* The strict antenna deck on g12's top GDS finds no gate over the limit;
  two inputs stand at 201.7 and 200.7, within the 1.1 x 200 that the
  sign-off tool's closing notes allow for that deck.
* Own scripts (o20): every item passes. The output-flop rule is met by
  8 ps at `rpt_data[17]` (2.238 ns of insertion against 2.246 ns), flat
  setup is +0.058 ns, the flat skew 0.628 ns, the top's mean 2.380 ns and
  the report lead 0.175 ns.

## Release 1.3, the 120 MHz product

Release 1.3 is release 1.2 with one register more. BANK_ENABLE (word
address 0x0B) takes a bank's results out of the merge, for example when one
of its RAMs is suspect, and it was made in the top's spare cells and metal
only (interface specification, Register map; specification, Release 1.3 in
spare cells). Its sources are kept apart under `release/1.3`: release
1.2's frozen RTL, bench, model, flow and scripts, the patch in
`release/1.3/eco/bank_enable`, its sign-off configurations and a make file
of its own. `make signoff-1.3` rebuilds release 1.2's bank and top from
them, applies the patch and signs off `prach_bank` and the patched top.
Run s18 did so on a clean checkout: SIGNOFF PASS at both levels, every own
script passing, and every `final.def` equal to run s17's byte for byte, so
release 1.3's figures below stand as recorded by s17
([runs/make_signoff.rst](runs/make_signoff.rst)). Its hand-off is made by
`make handoff-1.3` into `build/handoff/`.

## Targets and results

The grade's figures come from run g12 and its own scripts (o20), and its
bench and synthesis figures from run g9, whose RTL and synthesis g12
keeps; release 1.3's from run s17 and its own scripts (o11), which s18
repeated.

| target | required | release 2.0 (grade) | run | release 1.3 | run |
|---|---|---|---|---|---|
| clock | 135 MHz grade, 120 MHz release 1.3 | 7.407 ns | - | 8.333 ns | - |
| cycles per antenna-root correlation | at most 6,400 | 6,364 | g9 bench | 6,364 | s17 bench |
| cycles per occasion | under 110,000 (grade: at most 109,999) | 102,961 (762.6 us) | g9 bench | 102,957 (858 us) | s17 bench |
| synthesized cells, bank / top | at most 1.5 x 34,000 / 26,000 (51,000 / 39,000) | 21,607 / 20,423 | g9 | 20,567 / 17,598 | s15, s17 |
| bank setup and hold, sign-off | met | +0.058 / +0.031 ns | g12 | +0.141 / +0.041 ns | s15 |
| top setup and hold, sign-off | met | +0.302 / +0.033 ns | g12 | +0.159 / +0.039 ns | s17 |
| flat timing, both modes and corners | met | setup +0.058 ns, hold +0.031 ns | o20 | +0.141 / +0.041 ns | o11 |
| DRC, LVS | clean, no waiver | 0 markers and LVS pass at both levels | g12 | the same | s17 |
| antenna ratios on the top's GDS, the banks' and RAMs' own metal included | at most 200 (up to 220 stands on the strict deck) | no gate over 200 but two inputs at 201.7 and 200.7 | o20 | - | - |
| static IR drop | 1.5% per level | bank 0.168%, top 0.124% | g12 | bank 0.089%, top 0.208% | s17 |
| power, sustained workload, typical | reported | top 163.5 mW (118.8 in RAMs, 23.6 in the clock), bank 29.4 mW | g12 | 156.0 mW, bank 29.7 mW | s17 |
| flat insertion | at most 5.1 ns | 2.749 ns slow, 1.318 ns fast | o20 | 2.819 / 1.239 ns | o11 |
| flat skew | at most 0.8 ns | 0.628 ns slow, 0.330 ns fast | o20 | 0.356 / 0.159 ns | o11 |
| top's mean clock arrival, slow (grade, G2) | about 2.55 ns at most | 2.380 ns | o20 | - | - |
| report flops: lead on the top's mean (grade, G2) | at most 0.2 ns | 0.175 ns slow, 0.044 ns fast | o20 | - | - |
| report flops' insertion | grade: 7.407 - 0.25 - 4.2 - t_out; 1.3: 3.2 ns | nearest `rpt_data[17]`: 2.238 ns against 2.246 ns (t_out 0.711 ns) | o20 | 2.711 ns against 3.2 ns | o11 |
| bank copies against the latency sheet's L_B | within 150 ps | +33 to +40 ps slow (L_B 1.783 ns) | o20 | +22 to +25 ps (L_B 1.479 ns) | o11 |
| bank port budgets, four placed copies | within each budget | all met | o20 | all met | o11 |
| hold buffers, flat | under 10% of cell area | 2.35% | o20 | 1.99% | o11 |
| bank utilization, routed | 56%, within half a point | 55.92% | o20 | 56.42% | o11 |
| clock slew, typical | at most 150 ps | 113 ps bank, 127 ps top | g12 | 83 / 102 ps | s17 |
| spares, farthest cell from a cluster | about 100 um | bank 92 um, top 94 um | o20 | bank 164 um, top 114 um | o11 |
| outline goals | grade: 2,150,000 / 11,330,000 um2; 1.3: 1,710,000 / 8,540,000 um2 | 2,147,959 and 11,327,887 um2 | g12 | 1,702,771 and 8,537,249 um2 | s17 |
| die outline | about 1.3 wide as tall | 3,803.04 x 2,978.64 um, aspect 1.28 | g12 | 3,292.32 x 2,593.08 um, 1.27 | s17 |
| scan chains | at most 1,500 flops, every chain shifts | 21 chains, longest 1,243, 14,680 flops shifted | o20 | 21, longest 1,149, 12,443 flops | o11 |
| four-state reset | no control output unknown | pass | o20 | pass | o11 |
| mutants, bank / top | the signoff command's bars | 93.3% and 90% / 90% and 95% | g12 | 96.7% and 90% (top) | s17 |

A correlation's 6,364 cycles count its load, load drain and ten stages
(specification, Correlation schedule). The bench measures them as the
eight-root occasion's cycles less the one-root occasion's over the 14
correlations between them, (102,961 - 13,861) / 14 = 6,364.3 in g9, and
prints that quotient rounded up as its `correlation_cycles` figure (6,365).

Run names refer to [runs/](runs/README.rst), where each row names its
commit. The flat figures come from the project's own scripts on sign-off's
own per-corner extraction of both levels (maximum RC at slow, minimum RC at
fast).

## Building and testing

The test command is `bash .ci/run`. It installs what it needs, then runs the
reference model's self-test, checks that the committed bench cases equal their
generators' output, runs the bench, coverage and mutants of the 135 MHz
grade at both levels (the survivor and defect cases among the benches) and the survivor cases against their mutants, runs the GDS antenna check on its
one-gate test layouts, takes the grade's bank through placement with the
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
| `make antenna-gds` | the antenna ratios of the top's final GDS with the banks' and RAMs' own metal and gates, by the kit's antenna deck made strict (`scripts/signoff/antenna_gds.py`); part of `make signoff-scripts` |
| `make -j3 signoff-1.3` | release 1.3: `make -f release/1.3/Makefile signoff`, which rebuilds release 1.2's bank and top from the frozen sources in `release/1.3`, applies the BANK_ENABLE patch, signs off `prach_bank` and the patched top and runs release 1.3's own scripts |
| `make handoff`, `make handoff-1.3` | the hand-off views of the grade in `build/handoff_135/` (folders and files named `prach_top_135`, `prach_bank_135`), or of release 1.3 in `build/handoff/` |
| `make images IMAGE_RUN=build` | the floorplan pictures of the grade's final databases, without starting the flow; `make images-1.3` draws release 1.3's |
| `make bench-long` | the grade's top with the bench run too long for CI (the `counters` run), `signoff/prach_top_135_long.toml` into `build/bench_long_135/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/gen_survivor_cases.py` | regenerates the cases written for mutant survivors, `tests/cases/survivors/` |
| `python3 model/gen_defect_cases.py` | regenerates the cases for the merge at N_CS 1 and for STATUS busy as the final pass starts, `tests/cases/defects/` |
| `python3 scripts/survivor_tests.py` | each survivor case of `tests/cases/survivors.toml` on the RTL (must pass) and with its mutant (must fail) |

Every stage saves a database in `build/LEVEL_135/` (release 1.3's in
`build/LEVEL/`) and is redone only when the content of its inputs changes. A
sign-off extraction keeps the hash of its parasitics, so a change of a
sign-off configuration redoes the six extractions and nothing after them
unless the parasitics change.
`build` may be a link to a cache folder. Set `HOME` to a folder: Magic,
which sign-off runs for LVS, crashes without it (run s16).

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with numpy, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

Where the signoff command cannot serve the design, a row of `tb/pending`
whose reason starts with 'tool:' says so and names the own check that
stands in. One row does: signoff's antenna check is check_antennas on the
database, which sees a bank or an SRAM only through its abstract, so it
passes nets whose gates break the antenna rule in the GDS. `make
antenna-gds` stands in, on the top's GDS with every bank and RAM in it
([runs/grade_passes.rst](runs/grade_passes.rst), Antenna diodes at every
crossing).

## Status

Release 1.3 is signed off (s17, repeated by s18). Its RTL freeze was commit
c261bd8. Open there, and no sign-off targets: review item F2 (the strip's
own clock spread, 0.229 ns at slow against 0.15 ns planned) and H4 (the
bank's spares within 164 um against about 100 um).
Release 1.3 takes no more changes, and two defects of its top stay open
there, both mended in release 2.0: the merge loses bank results when
windows close on consecutive bins (N_CS 1 to 3), and STATUS busy reads 0
for one `clk` cycle as the final root's pass starts. The conditions and
what the host can do are in the integration notes (Wallowa-PRACH
integration notes, opening section).

Release 1.3's changes after its freeze, which the grade's RTL carries too:

| change | reason |
|---|---|
| A reset register and test-mode multiplexer for each bank in `prach_top`, between the core reset synchronizer and the bank's `rst_n`, placed beside the bank's pin | The bank budgets script on the routed top (run t5) found the top's share of each bank's `rst_n` at 4.28 to 4.51 ns against the bank's 3.5 ns budget, with the bank's reset tree taking 3.05 ns. The banks now leave reset one `clk` cycle after the top's own registers, all four in the same cycle. |
| The FFT engine's and the profile port's checks in `prach_bank` apply once the bank has been in reset at a clock edge | The top's gate-level runs from random starts (sign-off's gatesim, run w6) fired them at the first edge, before reset had acted. The flag drives only the checks, and synthesis removes it. |
| The peak detector's clock gate in `prach_bank` also opens while `rst_n` is low | In the same gate-level runs the bank, simulated as its RTL inside the top's netlist, could find its `rst_n` low from the start with no falling edge, so the registers behind the gate kept their random state and sent a result word out of reset. All 20 gate-level runs pass with the change (run w7). |
| Release 1.3: BANK_ENABLE at 0x0B, its shadow and the merge's valid gated by it, in `prach_top` only, as `release/1.3/eco/bank_enable/rtl.patch`, and on the main line in place | A bank with a suspect RAM could not be kept out of the merge: its results replaced entries and counted as drops. The change is made after the base layers were frozen, in spare cells and metal only (review item H1). |

The grade's RTL was frozen at commit 445e216, and its outline goals were
added to its limits then. One RTL change came with the freeze, from run g1:
the peak detector keeps its window kind as one flag, because synthesis
dropped the second bit, which only told the zero window from the end of the
pass, and sign-off's register check then found 66 next states unpaired.
One more came after it, at 5385afd: the merge's reduction of each cycle's
results and STATUS busy through the final pass's start (Release 2.0
above). Both grade levels of that RTL are signed off (run g12, SIGNOFF
PASS and `--release` PASS at both levels). `tb/pending`, the
project's one list of open items, has one row: the 'tool:' row for the
antenna check, which the own GDS check stands in for.

Review item G2, the clock targets of the grade (specification, Output
flops of the grade), is met by run g12 at slow: the top's mean arrival is
2.380 ns against its cap of 2.55 ns, the report flops lead it by 0.175 ns
against 0.2 ns, the flat skew is 0.628 ns against 0.8 ns, and the flop
nearest its output-flop limit, `rpt_data[17]`, has 2.238 ns of insertion
against 2.246 ns. The rule is met by 8 ps, so it stays thin, and the
report group's latest flops arrive 32 ps after the clock trim's 2.21 ns
cap. The bank's clock slew at typical is 113 ps. The attempts before g12,
their measurements and probes are in
[runs/grade_passes.rst](runs/grade_passes.rst) (Review item G2 after g4;
the second attempt; the third attempt; the merge and STATUS mends; the
top's ECO for flat timing and G2; antenna diodes at every crossing; report
leaves after their cap).

CI runs the grade's bench, coverage and mutants at both levels. In runs g9
to g12, as in g8, sign-off's mutants caught 28 of 30 and 18 of 20 at the bank, and
27 of 30 and 19 of 20 at the top, with the same survivors; with the locked
cases alone, as in g7, they caught 27 and 17, and 26 and 18. Of g7's twelve
survivors, four are caught
by cases written for them (bank survivors 21 and 92, top survivors 2 and
91), which CI also runs against each mutant with
`scripts/survivor_tests.py`. Seven were found out of reach of any input
that the interface allows, and top survivor 26 shows only from a random
power-up state in simulation ([runs/mutants.rst](runs/mutants.rst), The
grade's survivors).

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
| grade's `prach_bank` (g12) | 73 | 876 | 10,596 um2, 0.49% of the core | both bands and the pin-corner column, on a grid drawn from the 100 um reach | 92 um |
| grade's `prach_top` (g12) | 130 | 1,560 | 18,870 um2, 0.17% of the core | the strip between the RAM stacks, the bands and margins of each stack and the register port's channel, on the same rule | 94 um |
| release 1.3's `prach_bank` | 19 | 228 | 2,758 um2, 0.16 points of utilization | logic band, 6 x 3 at 271 x 188 um, and the column east of the profile RAMs | 164 um |
| release 1.3's `prach_top` | 42 | 504 | 6,096 um2, 1.1% of its cells | strip 10 x 3 at 160 x 166 um, capture band 4 + 4, lower channel 4 | 114 um |

`make spare-cells` (part of `make signoff`) checks every spare on each
level's final database against the placement that made it, and writes
`build/signoff/spare_cells_LEVEL.rpt` with every spare's location and the
three clock leaf nets nearest each cluster. An excerpt of run s15's is in
[runs/spare_cells.rst](runs/spare_cells.rst). In release 1.3 the bank's
reach missed the 100 um aimed at, because its 56% target left 0.2 points for
spares. The grade's outline carries 0.49% of its core for them, and its
spare check fails on any cell more than 100 um from a cluster.

Release 1.3 uses 66 of the top's spares in 17 clusters: 8 flops, 12
`mux2`, 7 `nor2`, 4 `nand2`, 8 `a21oi`, 24 `inv`, 2 `buf` and 1 `xor2`,
which is left as an antenna load. The spare check then reads
`release/1.3/eco/bank_enable/patch.csv`: each used spare must be connected as its row
says and each moved pin must be on its listed net, and every other spare
must still be tied, unloaded and unmoved. It was seen to fail on a table
that leaves out one used spare.

## Hand-off

The views below are release 1.3's: `make handoff-1.3` writes them to
`build/handoff/` from the signed-off databases, the patched top and release
1.2's bank, and was run on s17's. `make handoff` writes the grade's views
into `build/handoff_135/`, with the grade in every folder and file name
(`prach_top_135/prach_top_135.gds` and so on). It was run on g12's
databases (`make handoff HANDOFF_CORES=3`): every view was written and
checked, and the top's timing model gains nothing against flat timing on
any port at either corner (every gain between -0.005 and -0.000 ns), with
its clock insertion within 6 ps of flat timing's. The comparison against release 1.2's views (the top's timing arcs
moved by at most 13 ps, and no port, pin or view was added) was made on
g4's views and not repeated since. The integration notes are in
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
