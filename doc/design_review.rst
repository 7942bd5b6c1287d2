=============
Design review
=============

The architecture plan was checked by working concrete cases through it, once
before design work (R1 to R9) and again after its revision (C1 to C5). Every
fault below was shown with its failing case, and the specification
carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Doppler and delay are coupled in a Zadoff-Chu correlation. With root
       u = 129 (u^-1 = 826), hypotheses -2 to +1 and one arrival at 10
       samples with no Doppler error, hypothesis +1 finds the peak 13 samples
       later at -0.06 dB and hypothesis -1 finds a full-strength peak in
       preamble 1's window. A merge per window reports Doppler +1 with a
       timing advance 16 bins off, plus a false preamble.
     - high
     - The merge keeps the best hypothesis per preamble, and the restricted
       window layout of C1 keeps the other hypotheses' images out of every
       window. The specification states that with unrestricted windows an
       integer Doppler error cannot be told from a longer delay.
     - ``doppler`` run, which includes this case
   * - R2
     - Eight windows per root match no LTE N_CS setting. N_CS = 93 gives nine
       cyclic shifts per root, so one is never searched and the preamble
       numbers shift. A window of 93 x 1024/839 = 113.506 bins cannot be an
       integer register.
     - high
     - N_CS and the windows per root (up to 64) are registers, window
       positions are kept in 1/1024 sample, the noise sum is formed during
       accumulation and each window is tested as it closes.
     - ``zones`` run (N_CS 13, 93 and 119, arrivals at window edges)
   * - R3
     - The end of the load collides with stage 0. At ``ALIGN_DEPTH`` 16 the
       last load product reaches the shared multiplier at cycle 1,031 while
       stage 0 needs it from cycle 1,026, and the RAM write port gets two
       writes in one cycle.
     - medium
     - A load drain of 20 cycles, so a correlation takes 6,364 cycles.
     - RTL assertions on the multiplier and RAM ports in every run, and the
       correlation cycle count of the ``workload`` run
   * - R4
     - A reset of one domain changes held crossing data while the other side
       samples it. A host reset 0.1 ns before the core's write edge clears
       the held address and data, so the core writes a mix of addresses 0x10
       and 0x00 with data between 0x100 and 0. A core reset corrupts read
       data as the host captures it.
     - high
     - The held address, write flag, write data and read data have no reset.
       Only the request and acknowledge levels are reset. C5 completes the
       fix.
     - ``host_rst_n`` and ``rst_n`` in every cycle of a transfer (``host_reset``
       and ``core_reset`` runs)
   * - R5
     - A report FIFO reservation misses the last root's end-of-occasion word.
       With a FIFO of 16, 8 entries held and ``rpt_ready`` low, the last
       root's 8 reports fill it and the end word is lost, so the next
       occasion's reports join this one.
     - medium
     - A per-root arrival table that must empty before the next root's pass
       starts, and an end-of-occasion word with its own slot. C4 completes
       the fix.
     - ``stall`` run
   * - R6
     - The 32-bit profile overflows at negative full scale. Both antennas at
       -32,768 on I and Q sum to 2^32, which is stored as 0, so the strongest
       bin reads as the weakest.
     - medium
     - Symmetric saturation to plus or minus 32,767, so the largest sum is
       4,294,705,156.
     - ``saturation`` run
   * - R7
     - A bank outline sized from synthesis lands above 56% once placed. The
       330,640 um2 of synthesized cells grow about 12% with scan and 15 to
       20% more with the clock tree and repair, so utilization reaches 58.4%
       at placement and about 62% routed.
     - high
     - Utilization is counted on the routed bank, and the outline was
       recomputed from the first routed bank. The CI floorplan check bounds
       the placed bank by the measured growth of 9%.
     - utilization script on the routed bank, 56.1% in run r7, and the
       floorplan check in CI
   * - R8
     - Outline, channels and origins are off the site and track grid. A bank
       1,650 um wide is not a multiple of 0.48 um, so the MY copy's pins land
       0.16 um off the top's tracks, and 1,010 um is 267.2 rows.
     - medium
     - Every dimension on 0.48 um in x and 3.78 um in y, and banks placed
       with ``place_macro``.
     - floorplan check in CI, and the top's detailed route with 0 router
       violations in run t5
   * - R9
     - The skew budget adds to more than 0.8 ns. Bank trees with gated
       branches on this kit spread 0.27 to 0.33 ns, and
       0.33 + 0.25 + 0.30 = 0.88 ns.
     - medium
     - Skew budgeted as spreads about one reference arrival: bank copies
       within 0.15 ns, a bank within 0.35 ns, the top's mean within 0.05 ns
       and its spread 0.15 ns, worst 0.65 ns.
     - flat clock scripts at both corners against the clock latency sheet.
       Run t5 gives a flat skew of 0.608 ns (slow) and every bank copy within
       24 ps of L_B.
   * - C1
     - The merge reports the wrong preamble for a Doppler-shifted user and
       reports fractional Doppler twice. With u^-1 = 100, N_CS = 13, Z = 64 and
       a user at sample 5 with Doppler +1, hypothesis 0 sees the peak at 105
       and hypothesis +1 at 5, with metrics equal but for noise. The tie rule
       picks d = 0 and reports another window's preamble and delay. At Doppler
       +0.5 two images of about 0.41 land more than one bin apart after
       correction, so one user gives two reports.
     - high
     - Each root's windows are spaced as in the LTE restricted sets (G and
       d_start per root), so that only the true hypothesis falls in a window,
       and the merge keeps the best hypothesis per preamble.
     - ``doppler`` run
   * - C2
     - Windows stepped upward from bin 0 do not match LTE cyclic shifts.
       Preamble v peaks at (delay - v N_CS) mod 839, so with N_CS = 13 and
       Z = 64 preamble 1 at delay 0 peaks at sample 826, lands in window 63
       and is reported as preamble 63 with delay 7, and with delays 6 to 12
       it is lost.
     - high
     - Window v starts at sample (839 - C_v) mod 839 and opens half a
       sample early, so a delay-0 peak that falls between two bins stays in
       its own window, and the profile is scanned downward.
     - ``zones`` run
   * - C3
     - The planned insertion makes the report output delay impossible. The
       4.2 ns output delay leaves 8.333 - 0.25 - 4.2 = 3.88 ns, the top flops
       balanced to trunk plus bank tree arrive at about 4.5 ns and the skew
       limit allows 3.7 ns at the earliest, leaving 0.18 ns. ``rx_ready``
       has 4.78 ns, leaving 0.28 ns.
     - medium to high
     - About 3.2 ns of derated insertion at the ``rpt_`` and ``rx_ready``
       output flops, all other arrivals within the skew limit, and the bank
       tree's allowance cut to about 1.8 ns.
     - the flat clock metrics script, which fails above 3.2 ns. Run t5
       gives 2.80 ns at most for the report and ``rx_ready`` flops.
   * - C4
     - A stalled report port can lose or misorder end-of-occasion words. With
       R = 1, occasion N has no arrival and its end word waits in its slot
       while ``rpt_ready`` is low. Occasion N+1 is processed and ends, and
       needs the occupied slot.
     - medium
     - An occasion's first pass starts only when the arrival table is empty
       and the previous end-of-occasion word has been transferred.
     - ``stall`` run
   * - C5
     - A reset of the host side alone can change held write data while the
       core uses it. With ``host_rst_n`` at 10 ns during a write whose request
       the core sees at 16.3 ns and performs at 24.7 ns, the idle host side
       reloads address and data at 20 ns. Held read data has the same hazard
       under a core reset.
     - high
     - Each held register loads only when an enable flop allows it, and that
       flop resets to 0 and stays 0 throughout a transfer. Each reset lasts
       at least 10 ``host_clk`` periods, covering the other side's
       synchronizer, one access and the return to idle.
     - ``host_reset``, ``core_reset`` and ``reset_min`` runs


Review of the built floorplan and clocks
----------------------------------------

The floorplan and the clock structure changed during implementation (bank
outline, strip-edge pins, symbol-buffer RAMs at the strip ends, channel
blockages, spine-and-tap clock), so the changed plan was checked again by
working cases through the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The bank has 277 rows, an odd number, so at every bank edge the
       bank's rail next to the top's row carries the other supply. Abutting
       Metal1 rails would short VDD to VSS.
     - high, if rows abut
     - None in the design so far. Each bank has a 5 um keep-out in which the
       top has no rows, so the rails do not meet. The top's LVS passed with
       its four banks (run s9), and its DRC found nothing along the banks'
       row edges; its markers lay where the RAMs meet the banks (F6).
     - floorplan check (keep-out); the top's LVS (s9)
   * - F2
     - The strip's taps are evenly spaced, but the outer taps sit over the
       end RAMs where few flops can be placed, and the late group behind the
       sequencer's shadow gate spreads the strip by 0.571 ns against the
       0.15 ns budgeted. With a bank copy 0.15 ns under L_B the flat skew
       would reach 0.781 ns.
     - medium
     - Open. The gated groups (merge slots and queues, register file,
       shadow register) arrive 0.25 to 0.55 ns after the ungated ones. Gates
       more than 0.15 ns after the median group are now fed one or two
       spine levels up, which took the latest group from 3.68 to 3.45 ns at
       the tree stage, and the flat skew from 0.686 to 0.562 ns (run o5).
       The strip's own spread was still 0.555 ns on sign-off's extraction
       (s12): the tree balances on placement estimates that place a group
       up to 0.27 ns off, and two RAMs loaded two slot gates' feed nets. A
       rule against the ungated groups' mean stopped the tree stage
       (EST-0104); feeding all late gates from the spine at 0.08 ns over
       the median (run v9) left far-sink flops latest. The RAM buffers now
       stand at their source, and the top's ECO rounds trim the strip on
       sign-off's extraction (runs/clock_trim.rst): in run s13 the strip
       spread 0.225 ns at slow. In run s15, with the trunk buffered and the
       spares in, it spreads 0.229 ns at slow and 0.122 ns at fast, and
       the flat skew is 0.356 and 0.161 ns. Still open against the
       0.15 ns: the latest merge state flops (2.702 ns) and one early
       sequencer control flop (2.473 ns) bound it.
     - flat clock metrics script, 0.356 ns slow and 0.161 ns fast in run
       o8; strip 0.229 ns (runs/clock_trim.rst)
   * - F3
     - The skew budget adds to 0.70 ns in the worst case, not 0.65 ns.
     - low
     - The specification now gives 0.70 ns, still within 0.8 ns.
     - flat clock metrics script
   * - F4
     - Inputs timed from a neighbour clocked at the edge of the ``clk`` pin
       would fail hold by about 2.65 ns at the slow corner, because the
       input flops are clocked about 2.7 ns after that pin.
     - medium
     - Closed. Sign-off counts port budgets from the mean register arrival,
       and the integration notes (Port budgets) state it: the chip's tree
       must balance each copy's ``clk`` pin as a sink with the block's
       insertion, or a run with a zero-latency clock must add that delay to
       the inputs' hold.
     - integration notes, Port budgets
   * - F5
     - Nothing failed when an output flop's insertion went above 3.2 ns.
     - low
     - The clock metrics script now fails above 3.2 ns, and was seen to
       fail at a 2.5 ns limit.
     - flat clock metrics script, 2.914 ns in run o3
   * - F6
     - The lower symbol-buffer RAMs abut the lower banks, and the upper ones
       stand 1.44 um from the upper banks, so the RAMs' and banks' edge
       shapes come closer than NW.b1 (1.8 um) and M2.b allow.
     - high
     - Closed. Both n-wells reach their outlines, so each RAM now stands
       NW.b1's 1.8 um off its bank, rounded to the row grid (3.78 um below,
       5.22 um above), and the floorplan check holds it. A soft blockage
       keeps the register port's logic out of the lower channel, which
       global route then clears (run f2), and the fitted wire table lets the
       flow repair its paths as sign-off sees them.
     - the top's DRC (s12), floorplan check (RAM separation)

Review of release 1.1
---------------------

Release 1.1 (run s13) was checked again against what chip integration takes
from us: the hand-off views, the pictures, and the clock figures that the
chip balances to.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The top's Liberty model is optimistic against flat timing, by up to
       0.36 ns of setup (``scan_out``) and 0.41 ns of hold (``rpt_data``),
       and its ``clk`` insertion reads 0.895 / 2.782 ns against 2.101 /
       2.921 ns flat at slow.
     - high
     - Closed. ``scripts/handoff_model.tcl`` rewrites the model from flat
       timing of the same run into a late and an early view, with the
       derates, the early clock-to-output, the resets' maximum delay and
       the full insertion (runs/handoff_views.rst).
     - the hand-off cross-check, which fails on any positive gain
   * - G2
     - The layout pictures show the power grid over everything, so the
       banks, RAMs, strip and channels cannot be told apart.
     - low
     - Closed. ``make images`` draws each level's final database: macro
       outlines with their names and the cells coloured by unit.
     - the pictures of each release run
   * - G3
     - ``host_clk``'s mean insertion rose from 1.455 ns (s12) to 1.711 ns
       (s13) with no change aimed at it.
     - medium
     - Closed. The port drove a 1.3 mm run up the channel alone, and the
       router moved it to Metal2. A ``buf_16`` now stands at the pin. The
       clock trunk had the same fault, because it took the channel's soft
       blockage for a closed row, and is buffered again
       (runs/host_clk_insertion.rst).
     - flat clock metrics script
   * - G4
     - The report and ``rx_ready`` flops reached 3.172 ns against their own
       3.2 ns limit.
     - medium
     - Closed. The trim no longer pushes their leaves up, and caps them at
       3.05 ns. With the trunk buffered they arrive at 2.700 ns at most
       (run o8).
     - flat clock metrics script
   * - G5
     - The testbench's failure lines print ps labelled as ns, and no make
       target runs the long bench configuration.
     - low
     - Closed. The lines print ns, and ``make bench-long`` runs it (runs b1
       and b2).
     - runs/long_bench.rst
   * - G6
     - F2, the strip's own clock spread.
     - medium
     - Open, as below.
     - flat clock metrics script

Review of release 1.2
---------------------

Release 1.2 (run s15) was checked for what a change after the freeze would
need, and its thin margins were traced. Release 1.3 answers it (run s17).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - A bank with a suspect RAM cannot be kept out of the merge. Its
       results replace entries and count as drops, and a new register would
       take a new mask set.
     - medium
     - Closed. BANK_ENABLE at 0x0B (interface specification, Register map),
       made in 66 spare cells and metal only on release 1.2's top
       (specification, Floorplan, Release 1.3 in spare cells). Sign-off's
       ``frozen`` check finds no cell added, removed, resized or moved.
     - ``bank_enable`` run, ``equiv``, ``frozen``, the spare check against
       the patch table, scan shift
   * - H2
     - The top signs off at +0.025 ns setup, from ``u_merge.state[2]`` to
       ``u_egress.rpt_data[38]``, through two ``buf_1`` fanout buffers of
       0.91 and 0.83 ns.
     - medium
     - Closed. The second ECO round stopped at its 0.1 ns margin after a pin
       swap, before any resize, and the reroute took 0.108 ns back. Two
       spare buffers take the off-path loads of both fanout nets, and the
       top signs off at +0.159 ns (runs e2 and s17). A base-layer release would give
       the round a 0.2 ns margin (runs/bank_enable_eco.rst).
     - sign-off slack, flat timing script
   * - H3
     - The maximal deck's M3.d marker at ``u_bank2``'s ``bc_data[26]`` stub
       was never judged.
     - low
     - Closed, no fault. It is a router patch seen without its via pads in
       the black-box GDS. The merged polygon in the full GDS is 0.1459 um2
       against 0.144 um2, and the kit's area rules find nothing there
       (runs/bank_enable_eco.rst).
     - the bank's own DRC
   * - H4
     - The bank's spares reach 164 um against about 100 um planned.
     - low
     - Open. 100 um would take 48 clusters, 0.41 points of utilization,
       which the 56% target does not leave (specification, Floorplan, Spare
       cells).
     - spare check
   * - H5
     - F2, the strip's own clock spread.
     - medium
     - Open, as below.
     - flat clock metrics script

Open
----

F2 stays open: the flat skew meets its 0.8 ns limit at both corners (0.356
and 0.161 ns, run o8), but the strip's own spread is 0.229 ns against the
0.15 ns planned (0.555 ns in s12, 0.225 ns in s13). The spares' fixed
placement did not change it. F4 and F6 and the release 1.1 findings G1 to
G5 are closed. Both levels pass whole sign-off in runs s12, s13 and s15.

Review of the 135 MHz grade
---------------------------

The specification's section on release 2.0 was checked once more by working
cases through the requirements, the specification and the kit's RAM views,
across ordinary operation, limits and mode changes and the budgets. Three
faults were shown, and the specification carries each fix. The rows below
are those of the 135 MHz grade's review and keep its ids, G1 to G3, which
are not the items of the same ids in the review of release 1.1. The read
path (about 6.45 ns of 7.157 ns), the four-cycle broadcast, the RAM split
against every access pattern, the cycle counts and the site and row
arithmetic held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Stacked 2 x 2 RAM blocks leave half the bank's RAMs without a route.
       Every signal pin of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` is on Metal2
       along one long edge, and the macro blocks Metal1 to Metal4 over its
       area. In a 2 x 2 block facing one logic band, the outer RAM's pin edge
       meets the inner RAM's back, and the bank routes signals no higher
       than Metal5, so 16 of the 32 bank RAMs cannot be reached at their
       address, data and clock pins.
     - high
     - Four rows of two RAMs: FFT RAMs 0 and 1 on the outer edge, FFT RAMs 2
       and 3 back to back with profile RAMs 0 and 1, and profile RAMs 2 and
       3 on the strip edge. Every pin edge faces a logic band, and the free
       column at the pin corner joins the two bands. See the
       specification, Floorplan of the grade.
     - the ``pin edge`` item of ``scripts/check_floorplan.tcl`` for every
       RAM, on the grade's placed bank in CI (``make check-floorplan``) and
       on the placed top by ``make check-floorplan-top``, and a detailed
       route of the bank with no violation
   * - G2
     - An early report branch breaks the flat skew. With the report flops
       0.5 ns before a top mean of about 2.7 ns, one bank copy 0.15 ns above
       L_B and its sinks 0.35 ns above its mean, the flat skew is
       0.15 + 0.35 + 0.05 + 0.50 = 1.05 ns against 0.8 ns.
     - medium
     - The report branch leads the top's mean by at most 0.2 ns, a term of
       its own in the skew budget, which comes to 0.75 ns. The report flops
       sit beside the east pins with a t_out of about 0.6 ns, so they need
       at most about 2.36 ns of insertion, and the top's mean arrival is
       capped at about 2.55 ns at slow, 0.03 ns under the 2.581 ns of
       release 1.3's top (run s15). See the specification, Output flops of
       the grade.
     - the clock metrics script and the latency sheet at both corners:
       the top's mean, the report flops' insertion and lead, the flat skew
   * - G3
     - The grade's limits kept release 1.3's outline and reset bound.
       Release 1.3's die-area goals (1,710,000 and 8,540,000 um2) against
       the grade's planned 2,054,737 and 10,546,356 um2 fail sign-off at
       both levels. A longest ``set_max_delay`` of 8.0 ns is longer than the
       7.407 ns period, so sign-off would accept a reset bound that the core
       cannot meet.
     - medium
     - The grade's limits set their own die-area goals at the grade's RTL
       freeze, and a longest ``set_max_delay`` of 7.0 ns. Until the freeze
       they hold no die-area goal.
     - ``signoff validate`` on the grade's limits files, and the ``sdc`` and
       ``goals`` checks of the grade's sign-off

``signoff validate`` passes on both of the grade's limits files, and the
clock metrics script holds G2's figures. For G1 the floorplan check has one
``pin edge`` item for each macro. It finds the edge that holds the macro's
signal pins and misses unless the area in front of it stays inside the core
and clear of other macros, and rows cover at least 90% of a band past the
keep-out, 37.8 um deep in the bank and 15.12 um at the top. It was seen to
fail on copies of a placed bank with two FFT RAMs turned and with two RAMs
swapped so that their pin edges meet.

G1 is closed: the check passes in CI, and run g3 routed the bank and the
top with no router violation and 0 DRC markers at sign-off. G3 is closed:
the grade's ``sdc`` and ``goals`` checks passed at both levels in g3, with
their die-area goals.

G2 was closed by the third attempt, open again in run g9, closed by run
g10's ECO on g9's routed top, open again in run g11, and is closed by run
g12 (below). In g3, and in g4, whose top is g3's layout byte for byte, the
bank's L_B is 1.897 ns at slow and the top's tree reaches the bank pins at
0.96 ns (g4, sign-off's extraction), which puts the banks' flops near
2.86 ns. The top's mean arrival is 3.021 ns against the 2.55 ns cap, and the report flops, at 2.658 to 2.689 ns, lead it by 0.363 ns
against 0.2 ns (own scripts o13 and o14, runs/grade_passes.rst). The flat
skew is 0.539 ns, inside its 0.8 ns limit. The specification expected an
L_B no smaller than release 1.3's 1.479 ns, and the grade's is 0.418 ns
more. Of it, the tree stage's pads on
early leaves give 0.173 ns on average and the tree builder's delay buffers
0.199 ns, both there to hold the bank's spread, and the top's clock trim
lifts the strip's mean to within 0.12 ns of its latest sink, which moved it
from 2.785 to about 3.04 ns. That was the first attempt at G2's targets.

The second attempt (commits e9c4a77 and 28d4571, run g6 and own scripts
o15) took out the latency that balanced nothing: tree-stage pads set
against a few outlying sinks, a root buffer at the die centre that only
drove five buffers beside it, two of the spine's five levels, and a trim
window that ended at the strip's latest sink. It also put the report flops
beside their east pins. The bank's L_B fell to 1.790 ns and the top's mean
to 2.426 ns, which meets the cap, with a flat skew of 0.739 ns. The report
flops' window is empty by 0.040 ns: their lead reads 0.200 ns at the limit
and their insertion of 2.250 ns is 0.064 ns over the output-flop rule's
2.186 ns (t_out 0.771 ns). Flat timing then missed setup by 0.090 ns on
``rpt_ready`` into the moved flops, whose enable logic stayed with the
egress unit, so run g4 stays the record and the flow was restored
(e806ef4). Two findings bear on the review item itself. The report ports'
minimum output delay of 0 ns from the mean arrival means that a report flop
leading the mean at fast needs a clock-to-pin delay over that lead, which
sets a floor under t_out that the plan's 0.6 ns with a 0.2 ns lead does not
meet at the port's 50 fF (hold repair put a 0.71 ns delay cell in the path
on a probe). And the top's own sign-off counts its port budgets from the
mean of the top's registers, while flat timing counts them from the mean
of every register of both levels.

The third attempt (commit f9e3688, run g7 and own scripts o16) keeps the
second's trees and moves each report flop's hold multiplexer, and the
select logic that serves only the report flops, beside the flops (114
cells). The report flops become ``sdfrbpq_2`` with a ``buf_8`` at each pin,
late clock gates share one spine buffer, and the trim pads the report
leaves to start 0.17 ns before the strip's mean. Run g7 meets all three
targets at slow: the top's mean is 2.402 ns against 2.55 ns, the report
flops lead it by 0.173 ns against 0.2 ns, and the nearest report flop,
``rpt_data[38]``, has 2.276 ns of insertion against the rule's 2.282 ns
(t_out 0.675 ns). Flat timing passes in both modes and corners (setup
+0.030 ns on ``rpt_ready`` into ``rpt_data[57]``), and the flat skew is
0.670 ns. The output-flop rule is met by 6 ps, so a reroute near the east
pins can break it; the clock metrics script reads it on every sign-off run
(runs/grade_passes.rst, Review item G2: the third attempt).

Run g9, the layout of the mended merge (commit 5385afd), keeps the third
attempt's flow and misses two of G2's figures again at slow: the report
flops lead the top's mean (2.368 ns) by 0.222 ns, and the flat skew is
0.838 ns, with the merge's gated slot registers latest at 2.948 ns. Flat
setup misses by 0.151 ns on ``rpt_ready`` into the report flops
(runs/grade_passes.rst, The merge and STATUS mends).

Run g10 keeps g9's routed top and adds three edits to its ECO rounds
(commit b775bfe): the gates that make the report load enable from
``rpt_ready`` are copied beside the report flops with a new buffer tree,
five late merge slot gates and the sequencer's shadow gate are fed from
nets higher in the tree, and leaf buffers, and where needed
their parents, are sized to bring leaves into the trim window that the
pads' steps miss. All three figures are met at slow: the report flops lead
the top's mean (2.349 ns) by 0.195 ns, the flat skew is 0.579 ns, and the
nearest report flop, ``rpt_data[15]``, has 2.196 ns of insertion against
its limit of 2.219 ns (t_out 0.738 ns); flat setup is +0.223 ns (own
scripts o18, runs/grade_passes.rst, The top's ECO for flat timing and G2).
The lead is met by 5 ps and the output-flop rule by 23 ps, so both stay
thin.

Run g11 (commit 523bbbf) lays the grade out again with a diode in front
of every input of a bank or an SRAM, and beside every gate that a bank
output or an input port of the level drives, with the same flow and ECO
rounds. Its nearest report flop, ``rpt_data[17]``, has 2.255 ns of
insertion against its limit of 2.248 ns (t_out 0.709 ns), 7 ps over the
output-flop rule (own scripts o19, runs/grade_passes.rst, Antenna diodes
at every crossing).

Run g12 (commit d1164b8) keeps g11's layout and adds a step to the clock
trim of both ECO rounds: the buffers above report leaves that arrive after
their cap are sized to bring them earlier. All three figures are met at
slow: the top's mean is 2.380 ns, the report flops lead it by 0.175 ns,
the flat skew is 0.628 ns, and ``rpt_data[17]`` has 2.238 ns of insertion
against its limit of 2.246 ns (t_out 0.711 ns), 8 ps inside it (own
scripts o20, runs/grade_passes.rst, Report leaves after their cap). The
rule is met by 8 ps, and the report group's latest flops stay 32 ps past
the trim's cap, so the margin is thin.
