Spare cells for metal-only ECOs (runs e1, s14a and s14)
=======================================================

Release 1.2 puts spare clusters into both levels, so that a later change can
be made by a metal-only ECO on frozen base layers. The mix, the regions and
the budget are derived in the specification (Floorplan, Spare cells). Here
is how they went into the flow and what the runs showed.

Placement stage
---------------

The clusters are created by ``flow/scripts/spare_cells.tcl`` at the end of
the global placement stage. Three things had to be settled there before the
first full run (run e1, stage by stage on s13's floorplan and grid):

* The stage's own timing check runs ``check_setup -no_clock``, and with the
  spares in it stopped the flow::

     Error: place_global.tcl, 22 timing setup is incomplete:
     Warning: There are 20 unclocked register/latch pins.
       spare_c00_dfrbpq/CLK

  The spare flops are unclocked on purpose, so the clusters are now placed
  after the check.
* The first placement tied every input except the flops' clock pins, since
  their LEF pins are of use CLOCK and the tie loop took SIGNAL pins only.
  The new spare check found all 42 of the top's clock pins open on the
  placed database. Every input that is not a supply is now tied.
* The CI floorplan check failed its full-scan item on the 20 spare flops. It
  now counts them apart from the scan flops.

The first ``make signoff`` with the spares (run s14a, commit 14d977c) stopped
at the bank's sign-off extraction::

   fail slow_1p08V_125C: 57 of 25523 loaded nets have no or partial parasitics
   (unrouted or open?): spare_c18_tie2, spare_c18_tie1, spare_c18_tie0, ...

The 57 nets were the bank's tie nets, which had been given the names of their
tie cells. They were routed and each had a ``*D_NET`` in the SPEF, whose name
map then held each name twice, once for the cell and once for the net. The
tie nets now end in ``_low``, and run s14 extracted them.

Timing and routing with the spares
----------------------------------

Run e1 took both levels from global placement to global route with the
spares in (20 bank clusters at the time, 42 at the top). Setup and hold came
out as in run s13, and global route had no overflow:

.. list-table::
   :header-rows: 1

   * - level, global route
     - s13 setup / hold (ns)
     - e1 setup / hold (ns)
   * - ``prach_bank``
     - +0.005 / +0.044
     - +0.002 / +0.053
   * - ``prach_top``
     - +0.026 / +0.041
     - +0.005 / +0.040

The spare check passed on both global-route databases: every spare was where
placement had put it, still FIRM, tied and unloaded.

The spare check
---------------

``scripts/signoff/spare_cells.tcl`` (``make spare-cells``, part of ``make
signoff``) reads each level's final database and the global placement
database of the same build. It fails when a cluster lacks part of the mix,
when a spare is missing, moved, re-oriented, no longer FIRM, or added later,
when a gate or tie cell has lost ``dont_touch``, when any input is open or
on a net that is not driven by a tie cell of its own cluster, and when any
output drives a net. It lists every spare with its location, and each
cluster with its three nearest clock leaf nets and their clock. The bank's
four copies at the top share the bank's database, so its spares are checked
once.

On a copy of run e1's bank in which ``spare_c03_nand2`` was moved one site
east and ``spare_c05_inv0``'s output was joined to a functional net, it
printed::

   MISS spare_cells prach_bank: spare_c03_nand2 moved from (951.84, 328.86) MX to (952.32, 328.86) MX
   MISS spare_cells prach_bank: spare_c05_inv0/Y drives _01317_
   MISS spare_cells prach_bank: 2 faults; 20 clusters, 240 cells, ...

and exited with 1. The move needed the cell set PLACED first and the
connection needed ``dont_touch`` lifted, because the database refuses both
on a FIRM, ``dont_touch`` spare (ODB-0359, ODB-0373).
