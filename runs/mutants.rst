Mutant survivors
================

Mutant testing with the default seed passed its bars at both levels but left
eight survivors. One of them is now caught by a new occasion in the
saturation case, and one by the ``counters`` run, which is too long for CI
and runs from its own configuration. The other six change no output under
any stimulus that the top's ports allow. They are listed here with the
reason, so that the next draw does not send anyone after them again.

These runs are release 1.3's. They used its ``prach_bank`` and
``prach_top`` configurations and its sources, which now stand apart under
``release/1.3`` (``release/1.3/signoff`` and ``release/1.3/rtl``), and every
file and line below refers to those sources. The main line's FFT engine,
power unit, peak detector, sequencer and register file have changed since,
so the lines given for them do not hold there. Only the complex multiplier
is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - mutant
     - result
   * - prach_bank
     - 1
     - ``u_peak.succ_start[13]`` stuck at 1 (peak, line 209)
     - not reachable with a legal window layout
   * - prach_bank
     - 3
     - ``u_fft.u_cmult.im_im_low[0]`` stuck at 0 (cmult, line 40)
     - caught by saturation, occasion 2
   * - prach_bank
     - 99
     - ``valid[2]`` stuck at 1 in the noise enable (power, line 134)
     - not reachable
   * - prach_bank
     - 106
     - ``bc_first`` stuck at 1 in the stage update (fft, line 105)
     - not reachable
   * - prach_bank
     - 108
     - ``last_ahead_valid`` stuck at 1 in the read row update (power, line 71)
     - not reachable
   * - prach_top
     - 0
     - sequencer antenna cleared at the final pass (sequencer, line 303)
     - not reachable
   * - prach_top
     - 92
     - ``u_bank1.u_fft.fly_request`` stuck at 1 in the butterfly counter (fft, line 103)
     - not reachable
   * - prach_top
     - 111
     - ``dropped[14]`` stuck at 0 in the DROPPED increment (regfile, line 198)
     - caught by ``counters`` (long configuration), read 9

Multiplier rounding
-------------------

With the low bit of ``im_im_low`` lost, the real part of a product is one
LSB low before rounding whenever the imaginary parts of both operands are
odd. This shows only when the exact sum sits on the rounding boundary
(2^14 modulo 2^15), and with the usual scaling mask the LSB is halved away in
the transform anyway, so none of the noisy occasions showed it.

The saturation case now ends with an occasion at scaling mask 0 and an
arrival of 30 LSB per subcarrier, at the Doppler of bank 0's hypothesis (-2),
so that bank 0 gives the reported metric. The generator moves one subcarrier
of antenna 0 (subcarrier 110, by 10 LSB) to the nearest value whose load
product with bank 0's reference lies exactly on the boundary. The reference
model with the bit dropped in every multiplier gives a different metric for
preamble 5 (1,255,012,354 against 1,255,123,923), and the other report is
unchanged.
Mutant testing now reports the mutant caught in the saturation run, and that
run takes 0.4 s.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught after
     - bar
   * - prach_bank
     - all
     - 28 of 30
     - 29 of 30
     - 26
   * - prach_bank
     - control
     - 17 of 20
     - 17 of 20
     - 14
   * - prach_top
     - all
     - 29 of 30
     - 29 of 30
     - 26
   * - prach_top
     - control
     - 18 of 20
     - 18 of 20
     - 14

Unreachable survivors
---------------------

Survivor 1 forces bit 13 of the next window's start, in samples. The host
must program windows that lie within one period (C_v <= 839 - N_CS), so every
start of a regular window is at least N_CS and positive, and window 0 starts
at 0. Adding 8,192 to a positive 19-bit start changes neither bits 9 to 0
nor the sign, which are all the window registers take, and the next start
subtracts N_CS from the forced value without crossing zero. Group wraps start
from the group base, which the mutant does not touch. Only a layout with
some C_v above 839, stepped to from a start at or above zero, would show it
(for example N_CS 100 with ten windows), and the documents leave such a
layout undefined. A trial case outside the repository with that layout and
an arrival peaking at sample 10 passes on the design and fails with the
mutant, which closes window 9 at once and reports the peak in window 0, so
the bench would see it if the layout were ever allowed.

Survivor 99 lets the noise sum accumulate on the four datapath clocks that
run ahead of the first bin of antenna 1's last stage. The first flag of that
bin restarts the sum, and the top sends every stage as 512 contiguous
butterflies that begin with the first flag, so the sum is the same by the
time the pass reads it.

Survivor 106 reloads the FFT's stage register on every butterfly, not only
on the first. The top holds the stage field steady through a stage, so every
reload writes the value already there.

Survivor 108 lets the power unit's read row count on after antenna 1's last
stage. The row is on the profile RAM pins only while the power unit reads,
and it is set to 0 by the first flag at the edge that starts each read run.

Survivor 0 clears the sequencer's antenna bit when the final pass of an
occasion starts, where it would have stayed 1. The sequencer is idle until
the next occasion, which clears the bit anyway, and while idle the antenna
field goes only to the broadcast control and the symbol-buffer read steering,
both of which are ignored without their valid flags.

Survivor 92 lets bank 1's butterfly counter run in cycles without a
butterfly. Every stage begins with the first flag, which selects index 0,
and its butterflies arrive on consecutive cycles, so the counter equals the
original in every cycle that uses it.

Counter length
--------------

Survivor 111 clears bit 14 of the DROPPED increment, so the register reads
wrong once more than 16,384 bank results have been dropped. The fastest
legal way there is eight roots of 64 windows at N_CS 13 with THRESHOLD 0.
Every window then detects, root 0 keeps preambles 1 to 16 in its table and
roots 1 to 7 lie above preamble 63, so an occasion drops 1,984 results in
102,954 cycles.

The ``counters`` run does this until DROPPED saturates, in 34 occasions, and
reads DROPPED after each one against the model. It takes 3.56 million clk
cycles, 29.7 ms simulated and 19 s in Verilator, where the ten runs of the
design's bench take 7.7 s together. Every mutant would repeat it, so it is
not a run of the design's bench. It is an extra bench of
``release/1.3/signoff/prach_top_long.toml``, which includes the top's
configuration and adds only this run::

    signoff run -j 4 release/1.3/signoff/prach_top_long.toml --only lock,design,bench,coverage,mutants

Sign-off's bench check does not run an extra bench, but coverage and mutants
do, and gate-level simulation does not repeat it. At a release only the
design's own bench counts, where the control draw stays at 18 of 20 against
the bar of 14. With the mutant on, the run fails at the ninth read::

    BENCH FAIL script line 50: register 09 reads 000005c0, expected 000045c0

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - caught
     - survivors
     - time (-j 4)
   * - ``prach_top`` (CI)
     - all / control
     - 29 of 30 / 18 of 20
     - 0, 92, 111
     - 8 min 10 s
   * - ``prach_top-long``
     - all / control
     - 29 of 30 / 19 of 20
     - 0, 92
     - 10 min 51 s

Both runs drew the same mutants (in the all draw, two set aside for idle RAM
pins and redrawn, and one proved equivalent). The CI configuration takes the
same time as before the change (7 min 59 s), so CI is not lengthened.

The grade's survivors
---------------------

The grade's configurations passed the mutant bars at both levels in run g4
(bank 27 of 30 and 17 of 20 caught, top 26 of 30 and 18 of 20), and left
the twelve survivors below. The signed-off run g7 (same RTL, same draw)
printed the same twelve at the same numbers, and runs g9 and g10, after the
merge's mend, printed the same eight that the new cases leave. Files and lines are the main
line's.

Four of them now have a case that catches them, in
``tests/cases/survivors`` (written by ``model/gen_survivor_cases.py``).
``scripts/survivor_tests.py``, which CI runs, builds the top's bench on the
RTL and on a copy with the survivor's mutation applied to its line as text,
and requires each case to pass on the first and fail on the second. At the
top a textual mutation of the bank's RTL hits all four bank copies, where
sign-off's hits one; for survivors 2 and 91 the case was also run with bank
1 alone mutated, and failed the same way. The script was seen to fail on a
table entry whose mutation changes nothing. Seven more were analysed and
found out of reach of any stimulus that the interface specification
allows. The last, top survivor 26, shows only from a random power-up state
in simulation, and a case for it caught it on some seeds only.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - mutant
     - state
   * - prach_bank_135
     - 1 (all)
     - ``u_peak.succ_start[13]`` stuck at 1 (peak, line 245)
     - out of reach, as in release 1.3: the bit is forced only while the
       prepared window is regular, and every start that a legal layout
       gives lies between N_CS and 839 - N_CS (window 0's is 0). The extra
       8,192 stays in ``gen_start`` and never reaches bits 9 to 0 or the
       sign, which are all that the window registers take. The peak
       detector with and without the mutant, compared over 22,000 random
       passes with legal layouts (groups included, 2,000 of them with the
       last window at 839 - N_CS), gave the same outputs, while 200 passes
       with a window beyond the period gave 46 differing cycles
   * - prach_bank_135
     - 5 (all)
     - ``u_input.valid_line`` never reset (input, line 100)
     - out of reach: ``valid_line`` only enables the clock of the reference
       and twiddle line, and differs only during a core reset and the two
       cycles after it, when no broadcast word is in flight; every value
       used later is shifted in by its own valid. Two core resets landing
       mid-correlation with ``valid_line`` set still pass the
       ``core_reset`` run
   * - prach_bank_135
     - 21 (all)
     - ``u_power.pair_sum[13]`` inverted (power, line 149)
     - caught by ``weak_arrivals``: three arrivals 1.5 to 3.2 times over the
       limit at 1,000 LSB of noise, where nearly every pair sum is under
       2^13, so the mutant triples the noise sum and loses all three. The
       textual mutation inverts the register's D input (line 150), which
       has no reset
   * - prach_bank_135
     - 92 (control)
     - ``cfg_zones != 0`` stuck at 1 in ``u_peak.gen_regular`` (peak, line 276)
     - caught by ``zones_off``: a root with no windows (Z of 0, which the
       register map allows) ahead of a root with eight, each with a strong
       arrival; the mutant walks windows on the first root and reports its
       arrival
   * - prach_bank_135
     - 97 (control)
     - the value after ``else if (advance)`` stuck at 1 in ``u_peak.gen_regular`` (peak, line 275)
     - out of reach: the flag only makes the window after window 0 valid,
       and that window is used only when the walk leaves window 0, whose
       start is always 0. A module-level comparison over 100,000 random
       passes, undocumented settings included, found no difference
   * - prach_bank_135
     - 99 (control)
     - ``u_fft.datapath_enable`` stuck at 1 (fft, line 325)
     - out of reach, power only: the gate then also opens in cycles with no
       word in the engine, and every register behind it is read only after
       an edge that the design's own enable gives as well (FFT engine
       survivors, below)
   * - prach_top_135
     - 1 (all)
     - ``u_sequencer.antenna`` held at 0 after ``state <= SEQ_IDLE`` when the merge is idle (sequencer, line 337)
     - out of reach: the bit differs only from an occasion's last pass to
       the next start, which clears it, and meanwhile reaches only the
       broadcast control and the symbol buffer's read steering, both
       ignored without their valid flags
   * - prach_top_135
     - 2 (all)
     - ``u_bank1.u_power.noise_low[12]`` inverted in the low total (power, line 146)
     - caught by ``quiet_occasion``: at 80 LSB of noise bank 1's noise sum
       falls from 12,724 to 436 with the mutant, and bank 1 reports its
       four noise windows
   * - prach_top_135
     - 26 (all)
     - ``u_bank1.u_fft.rst_n`` stuck at 1 in the pass gate's enable (peak, line 84)
     - reached only from a random power-up state in simulation: a bank whose
       reset register starts at 0 sees no fall on its ``rst_n``, and
       without the term the gated registers keep their power-up state. A
       case run from Verilator's random start state caught it on some seeds
       only (14 of 40 with all four banks mutated, 5 of 40 with bank 1
       alone), so it was not kept as a test. In silicon the flops clear on
       the reset level and the term matters only for power
   * - prach_top_135
     - 28 (all)
     - ``u_bank2.u_peak.advance`` stuck at 0 in ``coming_open_valid`` (peak, line 336)
     - out of reach: the two inputs differ only at an advance from window 0,
       which is never left; a probe on every bench run found no advance
       where they differ, and the module-level comparison found no
       difference
   * - prach_top_135
     - 91 (control)
     - ``u_bank1.u_power.write`` stuck at 1 (power, line 40)
     - caught by ``profile_last_row``: between passes the write row rests on
       row 511 (bins 511 and 1023), so two arrivals peaking there, on a
       Doppler that only bank 1 holds, read a wrong sum. The textual
       mutation forces the write enable (line 52) and keeps its reset
   * - prach_top_135
     - 92 (control)
     - ``u_bank1.u_fft.fly_request`` stuck at 1 in the butterfly counter (fft, line 103)
     - out of reach: the counter is as in release 1.3, and the stage and
       antenna that the mutant also takes from each load's first word are
       the values that the next stage sets anyway, taken after the previous
       stage's words have left the engine and the power unit (FFT engine
       survivors, below)

The four cases run in both levels' sign-off benches as an extra bench.
In run g8 sign-off's draw then caught bank survivors 21 and 92 and top
survivors 2 and 91 (bank 28 of 30 and 18 of 20, top 27 of 30 and 19 of
20), and left the other eight. At a release sign-off counts the locked
cases alone, which give g7's figures.

FFT engine survivors
--------------------

Bank survivor 99 makes the enable of the engine's datapath clock gate
constant, so the gate opens on every cycle. The registers behind it are the
read rows, the operand, multiplier, add and scaling stages, the write rows
and the write data. The read rows load only with a butterfly, and the write
index only with a load or butterfly word in the add stage, so these two are
unchanged. Every other register behind the gate is a pipeline stage, read in
the cycle after its own word's edge, and the design's enable gives that edge
because it is on in every cycle in which a word enters one of them. The
extra edges fall in cycles with no word behind them, and what they load is
overwritten before it is used. The RAM write ports, the last-stage words to
the power unit and the antenna flag therefore see the same values whenever
their valid flags are set, and only the clock power changes.

Top survivor 92 lets bank 1's engine update its butterfly counter on every
cycle. The counter is as in release 1.3 (above). On the grade the same
condition also guards the stage and antenna registers, so the mutant loads
them on the first flag of a load word as well, with stage 0 and the load's
antenna. Those are the values that stage 0's first butterfly loads anyway.
The old ones are needed until the previous stage's last word has left the
pipeline, 7 cycles after the last butterfly for the stage (scaling, write
enable, last-stage flags) and 14 cycles for the antenna (the power unit's
read, accumulation and noise sum). The sequencer puts a drain of 20 cycles
after every stage, and the pass that starts the next root comes after the
same drain, so a load's first word reaches the engine 21 cycles after the
previous butterfly at the earliest. After a core reset the broadcast
register holds its valid flag low, and the bank leaves reset one cycle after
it, so no butterfly meets a counter that has run on.

Both were checked on copies of the RTL under ``build/`` that place the two
mutated engines beside ``u_fft`` in every bank, on the same inputs. A
comparator checks each engine output in the cycles in which its reader uses
it: the read rows with a RAM read, the write rows and data with a write, the
first flag with the last-stage look-ahead, the swap and data with a
last-stage word, and the antenna while the power unit's gate is open. Over
the eleven runs of the design's bench, two more ``core_reset`` seeds (7 and
11) and the four survivor cases, no output differed in use, while both
mutants differed outside use in every run (for example, in bank 1 on the
``workload`` run, 0 against 49,722 cycles for survivor 99 and 0 against
52,690 for survivor 92).

For survivor 99 a miter of the engine and its mutant, with each gated
register given the gate's enable and the multiplier replaced by a stand-in
with the same two register stages, was proved by k-induction (SymbiYosys,
depth 12, smtbmc with Yices) for every input sequence that keeps the stage
within 0 to 9, the phase within 0 to 2 and the engine's own rule of one word
a cycle on the multiplier and the write ports. Both copies start from one
state. With the real multiplier the same check had reached only 6 cycles
after 20 minutes, so it was stopped.
