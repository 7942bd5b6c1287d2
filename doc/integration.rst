==================================
Wallowa-PRACH integration notes
==================================

Wallowa-PRACH (``prach_top``) is delivered as one hard block of 3,292.32 x
2,593.08 um, and the payload die carries two copies of it, one for each beam
group. Each copy holds its four hypothesis banks (``prach_bank``, hardened
once), its four symbol-buffer RAMs, its own clock trees and its own power
grid. Signals are routed up to TopMetal1 inside the block, and the supply
comes in on TopMetal2 straps that cross the whole block. From the chip's side
a copy is a block with 224 signal pins, two clocks (``clk`` at 120 MHz and
``host_clk`` at 50 MHz, asynchronous to each other) and two resets. The
function and the ports are specified in the Wallowa-PRACH specification and
the Wallowa-PRACH interface specification.

Every figure here names the run that made it (see the run records). Release
1.3 is release 1.2 with one register more, BANK_ENABLE at word address 0x0B,
made in the top's spare cells and metal only. For the chip it adds no port
and changes no pin, outline, layer, clock or supply, and the bank is release
1.2's to the byte. The top's views come from the patched layout, rerun as
for every release. The bank and the patched top were signed off together in
run s17 (release 1.3), ``make signoff`` on a clean checkout (now
``make signoff-1.3``, see Hand-off files), and run o11 is the project's own
scripts on the same layouts. Figures of release 1.2's runs s15 and o8 still
stand where they are named, since the patch changed the top's metal only,
and the figures that it moved are given from s17 and o11. A few figures come
from earlier runs, which are named. Figures that rest on the bank's abstract
or timing model, or on a typical-only model, are marked as estimates.

Release 1.3 takes no more changes, and two defects of its top stay open
there. Both are mended in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Defect
     - When it shows
     - What the host can do
   * - The merge loses bank results. It holds one result per bank and takes
       one a cycle, so a bank's next result can overwrite one not yet taken,
       and a preamble can be reported with a worse bank's result or not at
       all.
     - N_CS 1 to 3, where windows close on consecutive bins. From N_CS 4 on,
       windows close at least four bins apart and nothing is lost.
     - Program N_CS of 4 or more.
   * - STATUS bit 0 (busy) reads 0 for one ``clk`` cycle as the final root's
       pass starts, before any report of the occasion has been sent.
     - A STATUS read whose core cycle falls on the final pass's first cycle,
       about 1,100 cycles before the end-of-occasion word.
     - Take the end-of-occasion word or the OCCASIONS count, not STATUS 0,
       as the end of an occasion, for example before a core reset.


Outline and pins
================

The outline is a rectangle with its origin at the lower-left corner, as
built (R0). There are no pins on the north edge. Pins are 0.24 x 0.96 um on
the south edge and 0.96 x 0.24 um on the west and east edges, each touching
the outline. Buses run in index order, bit 0 nearest the origin.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 20 12

   * - Edge
     - Ports, in order from the origin
     - Layer
     - Position (um)
     - Pitch (um)
   * - west
     - ``rx_valid``, ``rx_ready``, ``rx_last``, ``rx_data[31:0]``,
       ``scan_in[20:0]``
     - Metal3
     - y 1,273.02 to 1,319.22
     - 0.84
   * - east
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``,
       ``scan_out[20:0]``
     - Metal3
     - y 1,259.58 to 1,331.82
     - 0.84
   * - south
     - ``reg_wdata[31:0]``, ``reg_addr[7:0]``, ``clk``, ``rst_n``,
       ``host_clk``, ``host_rst_n``, ``scan_en``, ``test_mode``,
       ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_rdata[31:0]``
     - Metal2 and Metal4 in turn, from Metal2
     - x 1,626.72 to 1,665.12
     - 0.48

The single pins of the south row are ``clk`` at x 1,645.92 um (Metal2),
``rst_n`` at 1,646.40 (Metal4), ``host_clk`` at 1,646.88 (Metal2),
``host_rst_n`` at 1,647.36 (Metal4), ``scan_en`` at 1,647.84 (Metal2),
``test_mode`` at 1,648.32 (Metal4), ``reg_req`` at 1,648.80 (Metal2),
``reg_we`` at 1,649.28 (Metal4) and ``reg_ack`` at 1,649.76 (Metal2). The
row fills the mouth of the 39.84 um channel between the two lower banks. The
positions are read from the DEF of run s11, and s12 has the same pins,
since the capture band's centre did not move when the RAMs stood off the
banks. The DEF of run s12 is the reference, and the pins of s13 and s15,
supply straps included, match it exactly.

The block's tracks start at its origin: Metal1 to Metal5 every 0.48 um
across and 0.42 um up, TopMetal2 every 4.0 um from 2.0 um. A copy placed
with its origin on multiples of 0.48 um in x and 3.78 um in y keeps its pins
on the chip's tracks when the chip uses the kit's grid from the die origin.


Clocks
======

``clk`` enters at the south pin and climbs the lower channel to a root at the
centre of the block. From there four equal branches feed the four banks, and
a spine of 16 taps feeds the strip's flops, balanced to the banks' flops.
``host_clk`` climbs the lower channel too and feeds a tree of 75 flops in the
strip above the channel and in its open part.
The table gives the insertion from each clock pin. The mean register arrival
is the sign-off's own reference, each register midway between its early and
late arrival, over the top's own registers (the bank registers and the RAMs
are not counted). The flat figures are late arrivals with the 5% derate at
every flop and RAM clock pin of both levels (12,396 sinks on ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 30 18

   * - Clock
     - Corner
     - Mean register arrival (ns, s15)
     - Earliest to latest sink, flat (ns, o8)
     - Skew, flat (ns, o8)
   * - ``clk``
     - slow
     - 2.458
     - 2.463 to 2.819
     - 0.356
   * - ``clk``
     - typical
     - 1.575
     - not measured
     -
   * - ``clk``
     - fast
     - 1.069
     - 1.078 to 1.239
     - 0.161
   * - ``host_clk``
     - slow
     - 1.152
     - 1.099 to 1.564
     - 0.465
   * - ``host_clk``
     - typical
     - 0.771
     - not measured
     -
   * - ``host_clk``
     - fast
     - 0.549
     - 0.511 to 0.742
     - 0.231

Both modes use the same trees, and func and shift give the same figures at
each corner (s15 and o8 measured both). The banks' own registers arrive at
2.423 to 2.427 ns (slow) and 1.084 to 1.086 ns (fast) on average (o8). The
strip's clock is trimmed in the top's ECO so that its own sinks spread
0.229 ns at slow (runs/clock_trim.rst). The figures take the clock pins as
driven by ``sg13g2_buf_2``, like every input.

Both clocks arrive earlier than in release 1.1 (run s13: 3.049 ns for
``clk`` and 1.711 ns for ``host_clk`` at slow). ``host_clk`` now has a
``sg13g2_buf_16`` beside its pin, and ``clk`` has its two trunk buffers up
the lower channel again, so neither long net hangs on the input driver
alone (runs/host_clk_insertion.rst). At slow the mean register arrival of
``host_clk`` moves 0.56 ns earlier and that of ``clk`` 0.59 ns, of which the
trunk gives about 0.47 ns and the strip's trim the rest (runs/clock_trim.rst).
The chip's targets below move with them.

The chip's tree must balance each copy's ``clk`` pin as a sink with an
insertion of the mean register arrival: 2.458 ns at the slow corner,
1.575 ns at typical and 1.069 ns at fast. The clock then reaches the pin that
much earlier than the registers of the front end and the scheduler, and the
block's registers see about the same edge as theirs. ``host_clk`` is
balanced the same way to 1.152, 0.771 and 0.549 ns. Both copies take the same
targets. The chip must treat ``clk`` and ``host_clk`` as asynchronous, since
the block's host bridge is the only place where they meet and is constrained
inside the block.


Port budgets
============

Every port budget counts from the mean register arrival of the port's clock,
not from the clock pin. An input budget is what the neighbour may take from
that edge to our pin (its clock-to-output and wire), and an output budget is
what the neighbour needs from our pin to its capture edge (wire and setup).
The minimum delay is 0 ns on every port. The slack columns are the block's
own margin at those budgets in run s15, setup at the slow corner and hold at
the fast corner, over the ports of the row, as the hand-off cross-check
reads them from the top's netlist and sign-off SPEF.

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 13 9 15 15

   * - Ports
     - Dir
     - Clock
     - Budget, func (ns)
     - Load (fF)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``rx_valid``, ``rx_data``, ``rx_last``
     - in
     - ``clk``
     - 3.3
     -
     - 0.785
     - 0.036
   * - ``rx_ready``
     - out
     - ``clk``
     - 3.3
     - 10
     - 3.228
     - 0.478
   * - ``rpt_ready``
     - in
     - ``clk``
     - 4.2
     -
     - 0.442
     - 0.192
   * - ``rpt_valid``, ``rpt_data``
     - out
     - ``clk``
     - 4.2
     - 50
     - 2.061
     - 0.208
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``host_clk``
     - 8.0
     -
     - 9.672
     - 0.045
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``host_clk``
     - 9.0
     - 20
     - 9.048
     - 0.257
   * - ``scan_in`` (bit 20 on ``host_clk``)
     - in
     - ``clk``
     - 3.3
     -
     - 1.906
     - 0.190
   * - ``scan_out`` (bit 20 on ``host_clk``)
     - out
     - ``clk``
     - 4.2
     - 20
     - 0.966
     - 0.423

Inputs are timed as driven by ``sg13g2_buf_2``. In shift every port has a
budget of 10 ns on its clock and a load of 20 fF. The scan rows are
estimates, because their worst paths pass through a bank's timing model.
Sign-off gives the patched top +0.159 ns of setup and +0.039 ns of hold
(s17), and the flat run across both levels +0.141 ns and +0.041 ns (o11).
Release 1.2 had +0.025 ns of setup (s15), on a path inside the strip from
``u_merge.state[2]`` to the ``rpt_data[38]`` register, launched at the
strip's latest sink and slowed by two ``buf_1`` fanout buffers. Release
1.3's spare buffers take the off-path loads of both, and neither figure is
set by a port (runs/bank_enable_eco.rst).

With the chip's tree balanced as above, the neighbour's registers are
clocked with our mean register arrival. The front end then has 3.3 ns from
that edge for its clock-to-output and wire into the ``rx_`` inputs, and
3.3 ns for wire and setup from ``rx_ready``. The scheduler has 4.2 ns each
way. These hold at the slow corner with the neighbour's own derates. For
hold at chip level, the earliest change at an input pin (the neighbour's
clock arrival, minimum clock-to-output and wire) must come no earlier than
our mean register arrival less the hold slack above, which is 36 ps at the
fast corner for ``rx_`` (s15). Our outputs change no earlier than 1.240 ns
after the ``clk`` pin at the fast corner (``rpt_data``, the flat early arc
of the hand-off cross-check, s15), which is about 0.17 ns after the mean
register arrival, so the neighbour's capture register may need up to that
much hold time beyond the delay of its own wire.

A chip tree that treats the ``clk`` pin as an ordinary sink clocks the
neighbour at about the edge of our pin, about 2.5 ns before our input
registers at the slow corner (s15). Inputs then fail hold by more than 2 ns
(design review, item F4), far more than hold buffers on the 55 ``clk`` input
pins should carry. A chip run with ideal clocks reports the same failure unless
the block's clock pins are given their mean register arrival as a negative
latency, or the neighbours' registers as a positive one. The hand-off Liberty
views give every input and output arc relative to the clock pins, with the
block's insertion inside them, so a propagated chip clock is timed correctly
as it stands. The views are bounded from flat timing of the same run. In
s15 they give up to 4 ps less slack than flat timing at the ports and never
more, to the cross-check's 0.5 ps (runs/handoff_views.rst).


Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on the second edge of its own clock. Each
bank's ``rst_n`` then comes from a register of its own beside the bank, so
the banks leave reset one ``clk`` cycle after the top's registers, all four
on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Clock
     - Minimum low
     - Clears
   * - ``rst_n``
     - ``clk``
     - 10 ``host_clk`` periods (200 ns, 24 ``clk`` cycles)
     - Every ``clk`` register of the top and the banks, configuration
       included, and the core half of the host bridge. ``rx_ready`` and
       ``rpt_valid`` fall at once.
   * - ``host_rst_n``
     - ``host_clk``
     - 10 ``host_clk`` periods
     - The host half of the bridge. Occasions, reports and registers carry
       on.

There is no required order. Either reset may come alone, and both may come
together or overlap in any order, but both clocks must run during a reset so
that the host bridge settles before it ends. An access may start in the first
``host_clk`` cycle after a reset ends. After ``rst_n`` the block takes no
``rx_`` word until CTRL.enable is written. What each reset does at the ports
is given in the interface specification (Resets at the ports).

In func each reset pin is bounded by an 8 ns maximum delay inside the block
and has no hold check, so the chip only has to deliver a clean level. In
shift ``test_mode`` bypasses both synchronizers and the banks' reset
registers, so the resets act directly and are timed like the other shift
inputs (10 ns). The tester holds both resets high while it shifts.


Register port
=============

The register port is a four-phase handshake on ``host_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady. The block
raises ``reg_ack`` once the access has taken place in the core, with read data
on ``reg_rdata``. The host lowers ``reg_req``, the block lowers ``reg_ack`` on
the next ``host_clk`` edge, and the host raises ``reg_req`` again only after
``reg_ack`` is low. ``reg_ack`` follows ``reg_req`` by two synchronizer
crossings and the access, at most 10 ``host_clk`` cycles, also when the
request meets the bridge's return to idle. The host must wait for it and
never count cycles. ``host_clk`` may stop between accesses, while
``reg_req`` and ``reg_ack`` are low. The host's launch and
wire may take 8 ns of the 20 ns period into the inputs, and its capture may
need 9 ns from the outputs, both counted from the mean ``host_clk`` register
arrival. The register map, the shadow rule and the cases where accesses meet
resets are in the interface specification (Register port, Register map).
Release 1.3 adds BANK_ENABLE (0x0B, reset 0xF), which takes a bank's results
out of the merge from the next occasion on. Software that never writes it
sees release 1.2's behaviour, and 0x0B no longer reads 0.


Scan
====

Full scan is stitched in 21 chains, each on one clock, and all 12,443 flops
shift in the own scan simulation (run o11). Release 1.3's eight new flops
are plain flops with spare multiplexers in top chain 18, so that chain is
eight flops longer and every pattern set for it must be generated again.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Flops per chain (o11)
   * - 4b to 4b+3, b = 0 to 3
     - ``u_bank0`` to ``u_bank3``, four each
     - ``clk``
     - 487, 487, 487 and 488
   * - 16 to 19
     - top
     - ``clk``
     - 1,141, and 1,149 in chain 18
   * - 20
     - top
     - ``host_clk``
     - 75

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 12 38

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Resets
   * - func
     - ``clk`` 120 MHz, ``host_clk`` 50 MHz
     - 0
     - 0
     - through the synchronizers
   * - shift
     - both 25 MHz
     - 1
     - 1
     - synchronizers bypassed, held high by the tester

In shift the clock gates pass the clock through their test enable. The tester
drives and samples every port 10 ns from its clock edge. Only func and shift
are timed, and capture cycles (``scan_en`` low with ``test_mode`` high) are
not constrained as a mode of their own. In mission mode the chip holds
``scan_en`` and ``test_mode`` at 0, and the ``scan_in`` pins carry no data
then.


Power
=====

The block has one supply, VDD and VSS, at 1.2 V nominal (signed off at
1.08 V slow and 1.32 V fast), and the RAM arrays share it. Its pins are the
TopMetal2 straps, which run east to west over the whole width and count as
pin along their full length. The straps below are those of the DEF of run
s11, as the top's power grid script lays them out.

.. list-table::
   :header-rows: 1
   :widths: 10 50 15 25

   * - Net
     - Strap centre lines, from the lower edge (um)
     - Width (um)
     - Count
   * - VSS
     - 12.6 + 50.4 k, k = 0 to 51
     - 6.00
     - 52
   * - VDD
     - 24.6 + 50.4 k, k = 0 to 50
     - 6.00
     - 51

Inside, TopMetal1 straps (2.20 um every 75.60 um) carry the supply down to
the Metal1 rails of the strip and the channels, the straps land on the banks'
TopMetal1 pins, and Metal5 straps cross the RAMs' supply bars. The abstract
blocks every layer over the outline, so the chip reaches the straps only at
the west and east edges. The chip's grid must meet every strap at both edges
on TopMetal2, on the same centre lines and at least 6 um wide.

The limit of 3% static IR drop per rail is shared out as 1.5% to each
bank and 1.5% to the top, since their drops add. Each level is analysed with
ideal supplies on all of its pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - bank, from its TopMetal1 pins
     - 1.5%
     - 0.089%
     - 0.082%
     - s15
   * - top, from its TopMetal2 straps
     - 1.5%
     - 0.207%
     - 0.204%
     - s15

The chip's drop up to the straps is outside these shares. Because the
block's analysis holds every strap ideal along its length, the chip's share
includes the drop along the straps from the edges inward. With the 155.9 mW
of run s15 (typical corner, over the workload's sustained window, each bank
counted at the 29.7 mW of its own run, so an estimate) spread evenly over
the straps, and
TopMetal2 at the kit's 0.0145 ohm per square, the straps add about 0.2% at
the middle of the block when they are fed at both edges and about 0.9% when
fed from one edge only (estimate).


Keep-outs and halo
==================

Inside the block each bank has a 5 um keep-out in which the top has no rows,
each symbol-buffer RAM a 20 um placement keep-out, and placement blockages
cover the upper 350 um of the lower channel and the whole upper channel.
None of these concerns the chip.

The RAMs inside the banks reach the outline: the FFT RAMs lie along the
north and south edges, and in each bank an FFT RAM and a profile RAM meet the
west or the east edge. The strip's rows run to the west and east edges too.
The chip must therefore keep a halo of at least 5 um around the outline free
of rows, cells and macros. That is the keep-out that the top holds around
each bank, where the top's DRC (s15) found no marker. Two copies side by
side then stand at least 10 um apart. Only the chip's wires to the pins and
its TopMetal2 supply stubs cross the halo. The abstract carries no antenna gate
areas, so antenna ratios on the chip's nets into the block must be checked
with the block's GDS, or each input given a diode. Every input pin drives a
buffer or a hold delay cell inside the block, except ``reg_wdata[31:29]``,
which the block does not read (s15). In the 135 MHz grade each gate that an
input pin drives also has a diode of its own on its net inside the block
(run g12).


Hand-off files
==============

Release 1.3 is kept apart under ``release/1.3`` with its own make file,
which rebuilds release 1.2's base from the frozen sources there and applies
the BANK_ENABLE patch (``release/1.3/eco/bank_enable``).
``make signoff-1.3`` from the root runs
``make -f release/1.3/Makefile signoff``, and ``make handoff-1.3`` collects
the views in ``build/handoff/``, one folder for each level, from the build
that it left. Each file is made by the step named in the table during that
run, and the targets and paths in the table are those of ``release/1.3``.
The main line's ``make handoff`` writes the 135 MHz grade's views to
``build/handoff_135`` instead. The files of record are those of run s17
(release 1.3), from a clean checkout. The bank's views come from a layout
equal to run s15's (release 1.2), and the top's from the patched top.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents and use
     - Made by
   * - ``prach_top/prach_top.gds``
     - The block's layout with the four banks' GDS and the kit's RAM
       layouts merged in, for chip assembly, DRC and LVS.
     - The top's routed and ECO'd DEF streamed by KLayout (``make gds-top``)
   * - ``prach_top/prach_top.lef``
     - Abstract: outline, pins, supply straps and obstructions, for the
       chip's floorplan and routing.
     - ``write_abstract_lef`` on the ECO'd top
   * - ``prach_top/prach_top_slow.lib``, ``prach_top_fast.lib``
     - Late timing models with the block's insertion inside the arcs, for
       setup. Every arc and both clock tree paths are tables over the clock
       edge at the pin, bounding flat timing from an ideal edge to that of
       ``sg13g2_buf_1`` driving the pin. Apply no OCV derate to them, since
       they carry the block's own.
     - ``write_timing_model`` on the ECO'd top with sign-off's extraction of
       the corner, one corner a session, bounded by
       ``scripts/handoff_model.tcl`` with flat timing of the same run
   * - ``prach_top/prach_top_slow_early.lib``, ``prach_top_fast_early.lib``
     - Early timing models for hold, read with ``read_liberty -min`` beside
       the late model of the corner. The late model alone is optimistic for
       hold at the outputs, because it holds the late clock-to-output.
     - As the late models
   * - ``prach_top/prach_top.v``
     - Final netlist, the banks as instances of ``prach_bank``, for LVS and
       gate-level simulation with the bank's netlist.
     - The top's second ECO round
   * - ``prach_top/*.spef``
     - Parasitics for each sign-off corner (slow with maximum RC, fast with
       minimum RC), for flat timing with the netlist.
     - Sign-off's own extraction of the ECO'd top (``signoff run --only
       parasitics``)
   * - ``prach_top/prach_top_func.sdc``, ``prach_top_shift.sdc``
     - The block's constraints for each mode, with the budgets above.
     - ``flow/constraints/prach_top.sdc`` evaluated for the mode
   * - ``prach_bank/``
     - The same views of the bank (GDS, abstract, Liberty slow and fast,
       netlist, SPEF for each corner, SDC for func and shift), for flat
       timing of the block and a view inside it.
     - The bank's ECO'd build and ``flow/constraints/prach_bank.sdc``
   * - ``prach_bank/latency_sheet.csv``
     - The bank's clock latency sheet (below).
     - ``flow/scripts/latency_sheet.tcl`` on the ECO'd bank with sign-off's
       extraction


Bank port budgets
=================

The bank is signed off alone against budgets in its constraints, and each
placed copy must keep its share of every boundary path within them. A budget
is the top's share of the path, counted from the mean register arrival of
the copy, with a minimum of 0 ns. The broadcast, configuration and result
budgets are 4.5 ns of the 8.083 ns left after setup uncertainty, since the
top's registers sit 50 to 300 um from the bank pins. The reset takes 3.5 ns
and leaves the bank 4.583 ns for its own reset tree. ``scan_in`` comes from
the west edge, where the top's port keeps the ingress's 3.3 ns, and crosses
the strip to the far banks, so its budget is 5.2 ns. ``scan_out`` crosses
the strip to the east edge, where the top's port keeps the reports' 4.2 ns,
so its budget is 5.5 ns. In shift every budget is 20 ns of the 40 ns
period. The bank budgets script measures the top's share flat, on each
level's final netlist and sign-off's extraction, at the worst pin of each
group. The tables give that share in each copy, and their first rows give
the mean register arrival that each copy counts from.

.. generated: budgets func
   Written by scripts/integration_tables.py
   from the bank budgets script of run o8. Do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 11 11 11 11

   * - Group
     - Corner
     - Budget (ns)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - mean register arrival
     - slow
     -
     - 2.423
     - 2.424
     - 2.426
     - 2.427
   * - mean register arrival
     - fast
     -
     - 1.084
     - 1.085
     - 1.086
     - 1.085
   * - ``bc_`` in
     - slow
     - 4.5
     - 1.380
     - 1.378
     - 1.678
     - 1.684
   * - ``bc_`` in
     - fast
     - 4.5
     - 0.492
     - 0.494
     - 0.584
     - 0.590
   * - ``cfg_`` in
     - slow
     - 4.5
     - 1.794
     - 1.791
     - 1.375
     - 1.372
   * - ``cfg_`` in
     - fast
     - 4.5
     - 0.610
     - 0.609
     - 0.483
     - 0.482
   * - ``res_`` out
     - slow
     - 4.5
     - 1.739
     - 1.613
     - 2.261
     - 1.673
   * - ``res_`` out
     - fast
     - 4.5
     - 0.695
     - 0.647
     - 0.850
     - 0.666
   * - ``rst_n`` in
     - slow
     - 3.5
     - 1.160
     - 1.213
     - 1.101
     - 1.127
   * - ``rst_n`` in
     - fast
     - 3.5
     - 0.430
     - 0.434
     - 0.413
     - 0.406
   * - ``scan_in`` in
     - slow
     - 5.2
     - 4.709
     - 4.736
     - 4.726
     - 4.443
   * - ``scan_in`` in
     - fast
     - 5.2
     - 3.835
     - 3.835
     - 3.830
     - 3.728
   * - ``scan_out`` out
     - slow
     - 5.5
     - 5.126
     - 5.092
     - 5.227
     - 5.138
   * - ``scan_out`` out
     - fast
     - 5.5
     - 4.592
     - 4.584
     - 4.635
     - 4.602

.. end of generated: budgets func

In shift:

.. generated: budgets shift
   Written by scripts/integration_tables.py
   from the bank budgets script of run o8. Do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 11 11 11 11

   * - Group
     - Corner
     - Budget (ns)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - mean register arrival
     - slow
     -
     - 2.423
     - 2.424
     - 2.426
     - 2.427
   * - mean register arrival
     - fast
     -
     - 1.084
     - 1.085
     - 1.086
     - 1.085
   * - ``bc_`` in
     - slow
     - 20.0
     - 1.380
     - 1.378
     - 1.678
     - 1.684
   * - ``bc_`` in
     - fast
     - 20.0
     - 0.492
     - 0.494
     - 0.584
     - 0.590
   * - ``cfg_`` in
     - slow
     - 20.0
     - 1.794
     - 1.791
     - 1.375
     - 1.372
   * - ``cfg_`` in
     - fast
     - 20.0
     - 0.610
     - 0.609
     - 0.483
     - 0.482
   * - ``res_`` out
     - slow
     - 20.0
     - 1.739
     - 1.613
     - 2.261
     - 1.673
   * - ``res_`` out
     - fast
     - 20.0
     - 0.695
     - 0.647
     - 0.850
     - 0.666
   * - ``rst_n`` in
     - slow
     - 20.0
     - 12.456
     - 12.512
     - 12.422
     - 12.448
   * - ``rst_n`` in
     - fast
     - 20.0
     - 10.879
     - 10.897
     - 10.845
     - 10.858
   * - ``scan_in`` in
     - slow
     - 20.0
     - 11.409
     - 11.436
     - 11.426
     - 11.143
   * - ``scan_in`` in
     - fast
     - 20.0
     - 10.535
     - 10.535
     - 10.530
     - 10.428
   * - ``scan_out`` out
     - slow
     - 20.0
     - 10.926
     - 10.892
     - 11.027
     - 10.938
   * - ``scan_out`` out
     - fast
     - 20.0
     - 10.392
     - 10.384
     - 10.435
     - 10.402

.. end of generated: budgets shift

Every copy meets every budget in both modes (o8). The closest is
``scan_out`` of ``u_bank2`` in func at the slow corner, 0.273 ns inside its
5.5 ns, and among the other groups ``scan_in`` of ``u_bank1``, 0.464 ns
inside its 5.2 ns. The bank reads
neither ``test_mode`` nor bits 7, 8, 9 and 11 of ``bc_ctrl``, so those pins
have no path to budget.


Bank clock latency
==================

The latency sheet gives the bank's insertion from its clock pin, without a
driving cell, late arrivals with the 5% derate, on sign-off's extraction of
the routed bank (slow with maximum RC, fast with minimum RC). L_B is the mean
over all sinks, and every placed copy must come within 150 ps of it.

.. generated: latency sheet
   Written by scripts/integration_tables.py
   from the latency sheet of run s15. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Mean (ns)
     - Min (ns)
     - Max (ns)
     - Spread (ns)
   * - slow
     - all
     - 1957
     - 1.479
     - 1.399
     - 1.750
     - 0.351
   * - slow
     - flops
     - 1949
     - 1.479
     - 1.399
     - 1.750
     - 0.351
   * - slow
     - rams
     - 8
     - 1.494
     - 1.399
     - 1.599
     - 0.200
   * - fast
     - all
     - 1957
     - 0.671
     - 0.629
     - 0.770
     - 0.141
   * - fast
     - flops
     - 1949
     - 0.671
     - 0.631
     - 0.770
     - 0.139
   * - fast
     - rams
     - 8
     - 0.670
     - 0.629
     - 0.713
     - 0.084

.. end of generated: latency sheet

Each copy's mean insertion from its own clock pin, flat on the top's
layout, beside L_B (the difference in parentheses):

.. generated: latency copies
   Written by scripts/integration_tables.py
   from the clock metrics script of run o8. Do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 15 15 15 15

   * - Mode
     - Corner
     - L_B (ns)
     - ``u_bank0`` (ns)
     - ``u_bank1`` (ns)
     - ``u_bank2`` (ns)
     - ``u_bank3`` (ns)
   * - func
     - slow
     - 1.479
     - 1.503 (+0.024)
     - 1.501 (+0.022)
     - 1.502 (+0.023)
     - 1.504 (+0.025)
   * - func
     - fast
     - 0.671
     - 0.677 (+0.006)
     - 0.676 (+0.005)
     - 0.677 (+0.006)
     - 0.677 (+0.006)
   * - shift
     - slow
     - 1.479
     - 1.503 (+0.024)
     - 1.501 (+0.022)
     - 1.502 (+0.023)
     - 1.504 (+0.025)
   * - shift
     - fast
     - 0.671
     - 0.677 (+0.006)
     - 0.676 (+0.005)
     - 0.677 (+0.006)
     - 0.677 (+0.006)

.. end of generated: latency copies
