Bank outline and strip-side pins (runs r6 and r7)
=================================================

The first top route (t2) showed that the banks' clock, reset, test and
configuration pins on the channel edge filled the 39.84 um channels, and
that the routed bank sat 1.3 points under its 56% utilization. Run r6
changes both and rebuilds the bank from its floorplan to GDS, views and
latency sheet. Run r7 repeats r6 from global route with a hold margin for
the RAM inputs.

Changes
-------

* Outline. The bank is now 3,388 sites by 277 rows (1,626.24 x 1,047.06 um).
  r5 routed 351,070 um2 of cells beside 602,600 um2 of RAMs, so 56% needs
  about 1,703,000 um2 of core. The sizes live in
  ``flow/scripts/floorplan_sizes.tcl``, which both floorplans and
  ``scripts/check_floorplan.tcl`` read. The top's die follows from them
  (3,292.32 x 2,593.08 um, aspect 1.27).
* Pins. All 215 signal pins sit on the strip edge (south in R0), east of
  the profile RAMs, alternating Metal2 and Metal4 every 0.96 um, with
  ``clk`` at the corner end (x 1,623.48 um) and one free slot beside it.
  No bank net needs a channel any more.
* RAM outputs. Every RAM output whose capture register lies more than
  90 um away (was 150 um) gets a buffer at the pin, so 53 outputs are
  buffered instead of 33. Sign-off had found ``u_profram1.u_macro/A_DOUT[14]``
  at 81.2 fF (limit 64) on the r4 database, which had no such buffers.
* The floorplan check holds the placed bank to 56.5% routed with the
  measured growth of 9% (was 56% and 15%), checks the outline and the
  channels against the shared sizes, and checks that ``clk`` is the pin
  nearest the corner.

On the r5 database the new check fails as it should::

   MISS outline                      die 1665.60 x 1047.06 um, planned 1626.24 x 1047.06
   MISS ports south                  77 off plan: {cfg_doppler[0] on east Metal3} ...
   MISS clock pin at the corner      nearer the corner: {cfg_doppler[0]} ...
   floorplan check: 3 misses

and on r6 every item is met::

   ok   outline                      1626.24 x 1047.06 um (aspect 1.55)
   ok   utilization                  54.3% placed, bound 54.8% for at most 56.5% routed
   ok   ports south                  215 ports on south, Metal2/Metal4
   ok   clock pin at the corner      clk at x 1623.48 um, the east end of the pin row

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
     - r7
   * - core (um2)
     - 1,743,983
     - 1,702,771
     - 1,702,771
   * - standard cells without fill (um2)
     - 351,070
     - 352,210
     - 353,338
   * - utilization, routed (``make utilization-bank``)
     - 54.7%
     - 56.07%
     - 56.14%
   * - global route overflow
     - 0
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - extracted setup WNS, slow (ns)
     - +0.463
     - +0.361
     - +0.377
   * - extracted hold WNS (ns)
     - +0.032
     - -0.109
     - +0.029
   * - L_B slow, mean / spread (ns)
     - 1.409 / 0.339
     - 1.424 / 0.326
     - 1.438 / 0.331
   * - L_B fast, mean / spread (ns)
     - 0.648 / 0.132
     - 0.662 / 0.141
     - 0.671 / 0.144
   * - worst RAM output load, nominal (fF)
     - 81.2 (sign-off, r4)
     - 19.1
     - -

Hold in r6
----------

r6 failed hold after extraction on two write-data pins of one FFT RAM::

   u_fftram0.u_macro/B_DIN[1]   2.31    2.20   -0.11 (VIOLATED)   slow
   u_fftram0.u_macro/B_DIN[0]   1.03    0.97   -0.06 (VIOLATED)   fast

Global route had them at +0.043 ns. The RAM's hold time is 0.35 ns at the
fast corner, and the write-data register reaches it through one buffer
about as fast as the RAM's own clock buffer, so the flow's hold margin of
40 ps was too small for RAM inputs once extracted. Since r7 the global-route
stage puts a delay cell in front of every RAM input with less than 0.15 ns
of hold slack and more than 1.5 ns of setup slack (80 pins in the bank),
and hold met at +0.029 ns. r7 was run once more from global route after
the top's layer adjustments changed the global-route script, with the same
figures.

Open
----

Two signal nets read one over the fanout limit of 8 only because an
antenna diode hangs on them, as in r5. Sign-off's own extraction at the RC
corners, shift mode, DRC, LVS and IR drop were not run on r6 or r7.
