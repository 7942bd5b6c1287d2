Long top bench
==============

The ``counters`` run of the top's bench counts DROPPED up to its saturation,
which takes 3.6 million ``clk`` cycles (about 30 ms simulated), so it stays
out of the design's bench and out of CI. It is the extra bench of
``signoff/prach_top_long.toml``, and until now no target ran it. ``make
bench-long`` runs that configuration's function checks into its own folder,
since a sign-off run empties its out folder first::

   signoff run -j $(BENCH_LONG_CORES) signoff/prach_top_long.toml \
     --only lock,design,bench,coverage,mutants --out build/bench_long

``BENCH_LONG_CORES`` is 4 by default. Note that sign-off's bench check runs
only the design's own ten runs. The ``counters`` run counts in coverage and
mutants, where it is the only run that catches mutant 111 (``dropped[14]``
stuck at 0, runs/mutants.rst).

Runs b1 and b2
--------------

Both runs were ``taskset -c 12,13 make bench-long BENCH_LONG_CORES=2`` on a
machine shared with other work (load 8 to 10 during b2). Run b1 was at
commit 31a9669, run b2 at 7b7fbc7, which differs only in the bench's
``$timeformat`` (below). Both gave ``SIGNOFF PARTIAL``, with every check that
was asked for passing, and exit status 0. From the log of b2::

   PASS  bench        14 of 14 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 1091 s
           note: survivor 0 (all): rtl/top/prach_top_sequencer.sv:303: ...
           note: survivor 92 (control): rtl/bank/prach_bank_fft.sv:103: ...
   SIGNOFF PARTIAL prach_top-long (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - check
     - b1 (31a9669)
     - b2 (7b7fbc7)
   * - lock
     - pass
     - pass
   * - design
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench (ten runs)
     - pass, 245 s
     - pass, 349 s
   * - coverage, lines / branches
     - 99.48% / 98.21%
     - 99.48% / 98.21%
   * - mutants, all (bar 85%)
     - 29 of 30 caught
     - 29 of 30 caught
   * - mutants, control (bar 70%)
     - 19 of 20 caught
     - 19 of 20 caught
   * - survivors
     - 0, 92
     - 0, 92
   * - whole run, ``-j 2``
     - 20 min 15 s
     - 18 min 12 s

Both runs drew the same 55 mutants. Of these, 48 were caught, mutant 111 by
the ``counters`` run. Three were proved equivalent (28, 101, 108), and two
were set aside for idle RAM pins and redrawn (17, 25). Survivors 0 and 92
are the known unreachable ones of runs/mutants.rst. CI's configuration,
which has no ``counters`` run, caught 18 of 20 in the control draw when it
was last run for runs/mutants.rst (not rerun here). With mutant 111 on, the
``counters`` run fails at the ninth DROPPED read, as before::

   BENCH FAIL script line 50: register 09 reads 000005c0, expected 000045c0 (at 7854342.190 ns, cycle 942446)

The ``counters`` run itself took 23 to 59 s of wall time in b2 (three
passes, in coverage and in the mutants' reference runs), against 19 s on
an idle machine in runs/mutants.rst.

Failure time in the bench
-------------------------

The BENCH FAIL line printed ``$time`` through ``%0t`` and labelled it ns.
Under ```timescale 1ns/1ps`` the default ``$timeformat`` prints in the
1 ps precision, so the figure was in ps and rounded to whole ns. The bench
now prints ``$realtime`` in ns to 1 ps, and sets ``$timeformat`` to ns,
which the simulator also follows in its own prefix on the ``$fatal``. The
four-state reset bench already set ``$timeformat`` to ns before its only
``%t`` print, and is unchanged. A workload run with ``+watchdog_ns=20000``
(cycle 2400 at the applied 8.334 ns) shows the change:

.. list-table::
   :header-rows: 1

   * - bench
     - printed
   * - before (s13's build)
     - ``BENCH FAIL watchdog: run workload still going after 20000 ns (at 20001000 ns, cycle 2400)``
       and ``[20001000] %Fatal: ...``
   * - after (7b7fbc7)
     - ``BENCH FAIL watchdog: run workload still going after 20000 ns (at 20001.000 ns, cycle 2400)``
       and ``[20001.000 ns] %Fatal: ...``

After the change, ``signoff run -j 2 --only lock,design,bench`` passed on
``signoff/prach_top.toml`` and ``signoff/prach_bank.toml``, whose bench is
the same file. All ten runs gave BENCH PASS with the same figures as s13
(occasion 102,957 cycles, correlation 6,365).

Not run
-------

Coverage and mutants of the CI configurations were not rerun after the
bench change, and neither was the bank's. Gate-level simulation does not
repeat an extra bench, so the ``counters`` run has never been run on a
netlist. The reset bench's print was checked on a small Icarus module with
the same ``$timeformat`` and ``%t``, not by forcing a failure of that bench.
