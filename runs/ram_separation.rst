Symbol-buffer RAMs off the banks, and the lower channel
=======================================================

Run s9's top failed DRC with 321 markers (NW.b1 318, M2.b 3), all where a
symbol-buffer RAM meets a bank: the lower RAMs abutted the lower banks and
the upper ones stood 1.44 um off the upper banks. Run s11 moved each RAM two
rows (7.56 um) further off. Its DRC was clean, but global route then
overflowed by 17 at the foot of the lower channel, and the soft blockage
that cleared it broke timing (-0.943 ns before its ECO).

Separation
----------

We measured both edges in their layouts (KLayout, on the kit's RAM GDS and
the bank's routed GDS of run s10). The n-well reaches the outline on both
sides: the RAM's top edge (0.000 um in) and the bank's strip edge (0.000 um
in, from its edge row's cells). Metal2 comes to 0.025 um of the RAM's edge
and to the bank's edge. Every other layer stands at least 0.21 um in on both
sides. The two n-wells are on different nets in the deck's extraction, so
NW.b1 (1.8 um of p-well between n-wells of different nets) binds, and M2.b
(0.21 um) is met with it.

Each RAM therefore stands at least 1.8 um off its bank, rounded away from
the bank to the 3.78 um row grid on which every macro of the top is placed.
The lower RAMs stand 3.78 um off, the upper ones 5.22 um, since the RAM's
height (191.34 um) is off the row grid. That costs the capture band 7.56 um
against s9 (107.28 um against 114.84). ``scripts/check_floorplan.tcl`` now
fails when a strip RAM stands less than 1.8 um off a bank, and the
specification states the rule (Floorplan, Strip and channels).

The lower channel
-----------------

The register port's 75 host_clk registers and their logic follow the 81
south pins into the lower channel. We tried three placements, all with the
separation above and the fitted wire table, judged at global route:

.. list-table::
   :header-rows: 1

   * - run
     - register port
     - overflow
     - setup at global route
   * - f0
     - host_clk registers fixed in the channel, one a row from 60 um up
     - 836 (4 / 8 max), at the channel's foot and over the banks' edges
     - -
   * - f1
     - left to the placer, as in s9
     - 11, at the channel's foot (x 1,600 to 1,700 um, y under 100 um)
     - -
   * - f2
     - soft blockage over the channel below its hard-blocked top
     - 0
     - +0.051 ns

A region fence was tried first. The global placer counted every macro of
the die into the fence's blocked area and stopped (GPL-0304, "RePlAce
diverged"). With the registers fixed in the channel (f0), each row segment
between the two banks' keep-outs held one flop, and their logic had to
leave the channel sideways, where the banks give no horizontal track below
TopMetal1::

   violation type: Horizontal congestion
   	srcs: net:_05816_ net:reg_rdata[30]
   	comment: capacity:0 usage:2 overflow:2
   	bbox = (1677.6000, 180.0000) - (1684.8000, 187.2000) on Layer -

The soft blockage (f2) is what s11 used. Its timing miss in s11 came from
the platform's wire table (runs/rc_correlation.rst): with the fitted table
the flow repairs the register port's paths as sign-off sees them, and run
k2 came to routing with +0.043 ns at sign-off's extraction. The register
port's registers sit in the strip above the channel, and a few in the open
channel, within the 8 ns input and 9 ns output budgets on ``host_clk``.

Run k2 then passed the top's placement, routing, antenna and timing checks
but for three items, each fixed for the next run: two tap nets at 10 loads,
since the RAMs were hung on them after the fanout split; a host_clk leaf
buffer left in the strip 1 mm from its five flops in the channel, which gave
those flops 182 ps of clock slew at typical against 150 ps; and shift-mode
removal at the host reset synchronizer, 57 ps short at fast.

Run s12
-------

``make signoff`` on a clean checkout of afae0c9, which holds the separation,
the soft blockage and the three fixes, gave SIGNOFF PASS at both levels. The
top's drc passed all three items (1,580 s into the run) with the bank as a
black box signed off by its own run. The kit's decks found no NW.b1 or M2.b
marker, where run s9 had 321. The floorplan check on s12's placed top::

   ok   RAM separation               nearest 3.780 um, at least 1.8 um

and on the same database with the separation raised to 4.0 um in a copy of
the script, to see it fail::

   MISS RAM separation               u_symbuf.g_ram\[2\].u_ram.u_macro 3.780 um from u_bank2, u_symbuf.g_ram\[3\].u_ram.u_macro 3.780 um from u_bank3

One marker of the maximal deck lies at the banks' edge and is not judged by
sign-off: M3.d at (1508.55, 1044.44) to (1509.12, 1044.64) um, 2.4 um inside
``u_bank2``, on the bank's own pin stub of ``bc_data[26]`` (a Metal3 patch
between a Via2 and a Via3). The deck saw the patch without its via pads,
as the bank is a black box at the top. In the top's full GDS the merged
Metal3 polygon measures 0.1459 um2 against the rule's 0.144 um2 (KLayout,
run s12), and the bank's own drc passed it with its vias.
