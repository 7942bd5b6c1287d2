=====================================================
BANK_ENABLE in spare cells (runs e1, e2, f1, f2, s17)
=====================================================

Release 1.3 adds BANK_ENABLE to release 1.2's top as a metal-only change
(specification, Floorplan, Release 1.3 in spare cells). The stage
``eco/bank_enable/apply.tcl`` connects the spares that ``patch.csv`` lists
on release 1.2's final top, takes the wires off the nets whose pins
changed, and routes them again by incremental global and detailed routing.
Runs e1 and e2 were made on run s15's top, rebuilt in the working folder;
s17 is the clean ``make signoff`` of the release.

Base
====

Splitting the top's sign-off configuration changed the stamp of the top's
extraction, so the working folder redid the extraction and both ECO rounds
of release 1.2's top. Their ``final.odb``, ``final.def`` and ``final.v``
equal run s15's byte for byte, as s14 and s15 did, so the patch starts from
the released top.

Run e1
======

The first plan mapped the register, its shadow, the read path and the merge
gating to 63 spares in 15 clusters. The stage took the wires off 151 nets,
and the router ended with no violation after three optimization passes, in
about four minutes. Sign-off's ``frozen`` and ``equiv`` passed on the first try:

::

    PASS  equiv        6 of 6 items passed, 22 s
    PASS  frozen       5 of 5 items passed, 31 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 214

The equivalence check paired the spare flops, which hold the complement of
the mask, with the synthesized ``bank_enable`` and ``shadow_bank_enable``
registers without any renaming, so no spare is listed under ``except``.

``check_antennas`` found one violation:

::

    Net: eco_select_n
      Pin:   spare_c14_nor2/A (sg13g2_nor2_1)
        Layer: Metal4
          Cumulative area ratio:  211.48
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs from the decode's inverter in cluster c05 to the ``nor2`` gates
in c14 and c25, and its Metal4 run to c14 joins the driver only on Metal5.
Three rounds of ``repair_antennas -jumper_only`` and detailed routing left
the route and the ratio exactly as they were. A diode would be a new cell.
The spare ``xor2`` of c14 now takes the net on both inputs as an antenna
load, with its output open (``near=write_bank_enable`` in the netlist).

Run e2
======

Run e2 adds that load and the two buffers of the setup finding below, 66
spares in 17 clusters. The stage took the wires off 157 nets, and the router ended
with no violation and no antenna violation. Sign-off of the patched top gave
every check a pass but three. ``power`` and ``ir`` could not find the workload run, which the
patched bench names ``test=workload,case=workload``, and ``record`` had no
row yet. The configuration now names the run.

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed

The project's scripts on e2 (run o9) all passed. The new flops sit in top
chain 18, which shifts 1,149 flops (1,141 in release 1.2), and the shift
through all 21 chains covers 12,443 of 12,443 flops.

Bench and mutants
=================

The model and the testbench were written from the interface specification
by someone other than the RTL's author, and the new run ``bank_enable``
costs about 424,000 cycles, 1.9 s in Verilator, so the patched bench's 11
runs take 8 s against the 12 s budget. On the patched RTL every run passes.
On release 1.2's RTL ``bank_enable`` and ``registers`` fail, as they should.

In e2's sign-off the patched top's mutants pass both bars, 29 of 30 drawn
mutants caught (96.7%) and 18 of 20 control mutants (90%). The draw hit the
new logic once (mutant 10, ``shadow_bank_enable[3]`` stuck at 1 in the
merge's valid), and ``bank_enable`` caught it. The three survivors are
release 1.2's own (runs/mutants.rst). 27 further mutants of the new logic,
made by hand in a scratch copy and not part of sign-off, left two survivors,
the shadow's reset value and its lost reset. Neither can be seen at the
ports, because an occasion always loads the shadow before any result
reaches the merge.

The test has known limits:

- The write on the shadow edge is placed by a search from idle, and the
  bench checks it only against DOPPLER written on the same edge. Its
  assertion that the write and ``shadow_load`` really fall on one edge needs
  a hierarchical probe, which sign-off's bench rules forbid, so it is built
  only with ``RTL_PROBES`` defined and was run by hand.
- The search assumes fixed latencies from idle and a change within 16
  cycles, and the final-pass and held-port write positions follow this
  RTL's R = 1 timing.
- DROPPED is not read after the search occasions, whose outcome depends on
  the search.
- Every occasion of the run has the same rx data, and bank 0, which is taken
  first, can never replace an entry.

Setup margin of release 1.2
===========================

Release 1.2's top signed off at +0.025 ns, on the path from
``u_merge.state[2]`` to the register ``u_egress.rpt_data[38]`` (the port
itself has +2.935 ns). Timed again on s15's top and sign-off's slow SPEF:

::

     6    0.169    0.869    0.908    6.296 v fanout3905/X (sg13g2_buf_1)
     8    0.141    0.729    0.834    7.130 v fanout3904/X (sg13g2_buf_1)
                                     0.025   slack (MET)

Both buffers come from ``repair_design`` in the placement stage, which split
the 56 loads of the ``nand2`` under the kit's fanout limit of 8. The path
met timing at every stage before the ECO, so no repair resized them. In the
top's second ECO round the clock retrim moved the launch clock from 2.486 to
2.650 ns and the path fell to -0.003 ns. The round's first move, a pin swap
on an ``o21ai``, brought it to +0.133 ns, above the round's 0.1 ns margin,
so the repair stopped before any resize. Rerouting and extraction then took
0.108 ns back.

A spare ``buf_1`` now drives the off-path gates of each of the path's two
fanout nets (``net3899`` in c34, ``net4083`` in c19), which leaves each
buffer with the path's next stage. A second parallel path through
``fanout4089`` and ``fanout4087`` had bounded the endpoint at +0.090 ns,
which is why both nets are split.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (s15)
     - patched top (e2)
   * - setup slack, sign-off, slow
     - +0.025 ns
     - +0.159 ns
   * - hold slack, sign-off, fast
     - +0.037 ns
     - +0.039 ns
   * - flat setup / hold (own script)
     - +0.025 / +0.041 ns
     - +0.141 / +0.041 ns

A base-layer release would raise the second round's setup margin from 0.1
to 0.2 ns. Replayed on s15's first round with that margin, the round resized
``fanout3905`` to ``buf_2`` and read +0.273 ns at the endpoint in its own
view. That replay is an estimate, since it was not rerouted or extracted.

DRC marker at u_bank2
=====================

An earlier run's maximal deck reported one M3.d marker (Metal3 area under
0.144 um2) at the edge of ``u_bank2``, on the bank's ``bc_data[26]`` stub.
It comes from the black box: sign-off checks the top with the banks as
abstracts, so it saw a router patch of 0.114 um2 without the two vias whose
pads it joins. In that run's full GDS the merged polygon is 0.1459 um2. The
kit's deck, cut down to the area rules and run on 24 x 24 um clips, found
no marker on the full GDS and reproduced the one on the black-box GDS. In
release 1.2 that stub is routed without the small patch. s15's black-box
GDS carries four M4.d markers of the same kind, one per bank copy, on the
bank's ``res_data[47]`` stack (0.1459 um2 each in the full GDS). Sign-off
counts no marker inside a black box, and the bank's own DRC, which has the
vias, reports none.

The patched RTL from scratch (runs f1 and f2)
=============================================

``make bank-enable-flow`` builds the patched RTL through the whole flow, bank
included, in a copy of the project under ``build/bank_enable/tree``, as the
next base-layer release would. Two earlier forms of the target wrote into
the main build folder, because the flow scripts write ``build/DESIGN``
whatever make's folder variables say, and their outputs there were restored
from run s15's folder before any later stage read them. The target now
copies the project.

Run f1 built the bank and the top through placement and stopped in the top's
tree stage::

   gate u_sequencer.u_shadow_gate.u_cell at 3.409 ns, median 2.973 ns: fed from clock_spine_2_4
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts_top.tcl, 425 EST-0104

The new netlist moved twelve late clock gates onto the spine, where release
1.2 moved nine, and one spine net went over the fanout limit. The split
buffers were then inserted on estimates that the moved gates had made
stale. ``eco/bank_enable/flow.patch`` estimates the parasitics again before
that split, and gives the top's second ECO round the 0.2 ns setup margin of
the finding above. It is applied to the copy only, so release 1.2's scripts
and layout stay as they are. Run f2, with the patch, split one spine net and
went on to GDS in about 82 minutes of stages at four threads (the top's
detailed route 36 min). Sign-off's extraction and slack check of f2's top::

   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  slack        42 of 42 items passed, 94 s
   figures: period_ns=8.333 setup_slack_ns=0.13673 hold_slack_ns=0.007045

The synthesized top has 17,598 cells against release 1.2's 17,541. f2 was
not signed off whole. Its hold slack of 7 ps is thin, so a base-layer
release from this RTL would want a larger hold margin in the top's ECO.

Run s17
=======

Run s17, the clean ``make signoff`` of the release, rebuilt the same base
and the same patched top as e2, byte for byte in ``final.def``, and gave
SIGNOFF PASS at both levels with every project script passing
(runs/make_signoff.rst). Its frozen check reads::

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 215
