===========================
Wallowa-PRACH specification
===========================

Wallowa-PRACH detects LTE random-access preambles in one beam group of a LEO
satellite's uplink baseband. Each PRACH occasion arrives from the receive front
end as 839 frequency-domain subcarriers for each of two antennas. The block
correlates the occasion with up to eight Zadoff-Chu roots under four integer
Doppler hypotheses at once, finds the peak of every cyclic-shift window, tests
it against a multiple of the mean bin power, arrivals included, and sends each
detected arrival to the MAC scheduler
with its preamble, timing advance, Doppler index and metric. The core runs at
120 MHz (8.333 ns) in IHP SG13G2 and takes at most one occasion per
millisecond. The LTE rules used here are those of 3GPP TS 36.211, section 5.7.
Release 2.0 runs the same design at 135 MHz, as described in its own section
at the end (Release 2.0, the 135 MHz grade).

Everything seen at the ports and registers is specified in the Wallowa-PRACH
interface specification. This document gives the function, the arithmetic,
the schedule and the physical plan.


Levels and units
================

The design has two levels. The hypothesis bank is hardened once and placed
four times, so the top treats it as a macro.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 15 30

   * - Level
     - Module
     - Instances
     - Own cells (planned)
     - SRAM macros
   * - Hypothesis bank, hardened
     - ``prach_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,500
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Top
     - ``prach_top``
     -
     - 17,500
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``

The bank has one sizing parameter, ``ALIGN_DEPTH``, the number of entries in
its alignment line (set to 4, first planned at 8, allowed 4 to 16). It sets
the Doppler range a bank can take (plus or minus ``ALIGN_DEPTH``/2
subcarriers) and does not change throughput.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Job
   * - top
     - ingress
     - Takes ``rx_`` words into the free occasion buffer, checks the length
       and holds ``rx_ready`` low while no buffer can take a word.
   * - top
     - symbol buffer
     - Two occasion buffers (A and B) of two 512x64 RAMs each.
   * - top
     - sequencer
     - Root, antenna, phase and stage counters, symbol-buffer addresses,
       broadcast control, the profile interlock and the report pause.
   * - top
     - coefficient generator
     - The Zadoff-Chu phase recursion and the twiddle index, into one
       pipelined CORDIC. The reference is needed only in the load and the
       twiddles only in the IFFT, so one CORDIC serves both.
   * - top
     - broadcast
     - One register stage at the die centre that drives ``bc_`` to all four
       banks.
   * - top
     - arrival merge and egress
     - The per-root arrival table (16 entries), the end-of-occasion slot and
       the ``rpt_`` port.
   * - top
     - registers and host bridge
     - Register file and shadow in the ``clk`` domain, host bridge in the
       ``host_clk`` domain with a four-phase crossing.
   * - bank
     - input and alignment
     - Pin registers, then the ``ALIGN_DEPTH`` line for the data and a fixed
       half-depth delay for the coefficient.
   * - bank
     - FFT engine
     - Address generators, parity-banked access to the two IFFT RAMs (port A
       reads, port B writes) and one complex multiplier shared by the load
       product and the butterflies.
   * - bank
     - power and profile
     - Power summed over both antennas into the two profile RAMs, and the
       noise sum.
   * - bank
     - peak detector
     - Window walk, window peaks, threshold test and the result bus.


Data flow and schedule
======================

An occasion is processed as one antenna-root correlation for each root
r = 0 to R-1 and antenna a = 0, 1, in that order (R is the ROOTS register, 1
to 8). All four banks run the same schedule in lockstep, driven by the top's
sequencer. A correlation has three phases in every bank.

1. Load. The top reads subcarrier k from the symbol buffer, generates the
   reference Z[k] and broadcasts both for k = 0 to 1,023 (words 839 to 1,023
   are zero). The bank multiplies X[k + d] by the conjugate of Z[k], where d
   is its Doppler hypothesis, and writes the product to the IFFT RAMs at the
   bit-reversed address.
2. IFFT. Ten radix-2 decimation-in-time stages of 512 butterflies, one
   butterfly a cycle, in place. Each butterfly uses the twiddle broadcast on
   its cycle.
3. Power. It is fused into the last stage. Antenna 0 writes the delay profile,
   antenna 1 reads, adds and writes it back, and the noise sum is formed on
   the way.

After antenna 1 of root r, a last pass reads the profile once, finds the peak
of every cyclic-shift window and tests it. It runs while root r+1's
correlations proceed.

Broadcast timing
----------------

The sequencer puts the symbol-buffer address of subcarrier k on the RAM
wrapper pins in cycle t. The macro output is valid after edge t+1, the
wrapper's capture register holds it after t+2, the broadcast register after
t+3 and the bank input registers after t+4. The coefficient and the control
word are timed to leave the broadcast register with the same data word. All
four banks therefore take every data, reference and twiddle word on the same
edge, four cycles after its address, one cycle inside the limit of five in the
customer's requirements (Known risks).

Correlation schedule
--------------------

Cycle numbers count from the first load word at the bank pins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cycles
     - ``bc_valid``
     - Content
   * - 0 to 1,023
     - 1
     - Load, k equal to the cycle number.
   * - 1,024 to 1,043
     - 0
     - Load drain.
   * - 1,044 + 532s to 1,555 + 532s
     - 1
     - Stage s (0 to 9), butterfly c = 0 to 511.
   * - 1,556 + 532s to 1,575 + 532s
     - 0
     - Stage drain.

A correlation therefore takes 1,044 + 10 x (512 + 20) = 6,364 cycles against
the 6,400 allowed by the customer's requirements (Function). The next
correlation may start on the following cycle. Idle cycles may fall between
phases but never inside a load or a stage.

The load drain lets the last product leave the shared multiplier and the FFT
RAM write port before stage 0 needs them. The last product reaches the
multiplier ``ALIGN_DEPTH``/2 cycles after the last word (cycle 1,031 at the
largest depth of 16), and 20 cycles cover its rounding and write at every
depth. The stage drain lets the last butterfly of a stage be written before
the next stage reads, because the two-port RAM does not arbitrate a read and
a write of one address in the same cycle. The bank's pipeline from its input
registers to the last RAM write must fit within these 20 cycles, for the load
product and for a butterfly. RTL assertions check that the multiplier and
every RAM port take at most one request a cycle.

Occasion schedule
-----------------

The sequencer keeps four rules.

1. The pass pulse of root r is sent only after stage 9 of correlation (r, 1)
   has ended at the bank pins, drain included.
2. The pass of root r starts only once the arrival table is empty. For r = 0
   it also waits until the previous occasion's end-of-occasion word has been
   transferred at ``rpt_``.
3. Correlation (r+1, 0) does not start before the pass of root r has started.
4. An occasion's first correlation does not start before the previous
   occasion's final pass has ended and all its results are merged.

A symbol buffer is freed when the load of correlation (R-1, 1) has read its
last word. A bank must finish reading the profile within 5,000 cycles of the
pass pulse. This bound comes from rule 3: the next root's antenna 0
correlation starts after the pulse and first writes the profile in its stage
9, which begins 1,044 + 9 x 532 = 5,832 cycles after its first load word.

With R = 8 an occasion takes 16 x 6,364 = 101,824 cycles of correlation. Only
the final root's pass and reports follow them, since the other passes overlap
later correlations. That pass scans 1,024 bins at one a cycle, and the merge
and up to 17 report words add a few tens of cycles, so we budget 1,500 cycles
and an occasion takes about 103,300 cycles (861 us) against the 110,000 of the
customer's requirements (Function).


Number formats and scaling
==========================

Complex samples are 16-bit two's complement with the imaginary part (Q) in
bits 31:16 and the real part (I) in bits 15:0, in ``rx_data``, in each half of
a symbol-buffer word, in ``bc_data``, ``bc_coef`` and in the FFT RAM words.
In the formulas below, ``>>>`` is an arithmetic shift right (floor),
``sat16(v) = min(max(v, -32767), 32767)`` and
``rnd(v) = sat16((v + 2^14) >>> 15)``. Saturation is symmetric so that a
negated or squared sample never overflows. These rules are exact, and the
reference model implements them bit for bit.

Reference
---------

Root u and its inverse q = u^-1 mod 839 both come from the ROOT_U register
(the host writes both). For k = 0 to 838::

   m      = (q * k) mod 839
   P_k    = (u * m * (m + 1)) mod 1678
   theta  = (P_k * 639894 + 512) >> 10      20-bit turn fraction, P_k/1678 turn
   Z[k]   = cordic(theta)

This is the DFT of the root sequence of 3GPP TS 36.211 (section 5.7.2) up to a
constant phase. The generator steps P_k without a multiplier::

   P_0 = 0
   E_0 = (u * q * (q + 1)) mod 1678
   F   = (2 * u * q * q) mod 1678
   P_k+1 = (P_k + E_k) mod 1678,   E_k+1 = (E_k + F) mod 1678

For k = 839 to 1,023 both Z[k] and the data word are zero. The IFFT twiddle
for index e = 0 to 511 is W_e = cordic(e << 10), which is exp(+j 2 pi e /
1024).

CORDIC
------

The input theta is a 20-bit unsigned turn fraction. The quadrant is
theta[19:18] and z starts at theta[17:0]. The rotation starts at x = 318,366
(32,767 x 16 divided by the CORDIC gain 1.64676) and y = 0 and runs 16
iterations, i = 0 to 15::

   atan[i] = 131072 77376 40884 20753 10417 5213 2607 1304
             652 326 163 81 41 20 10 5                 (units of 2^-20 turn)

   z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]
   z < 0:   x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]

   c = sat16((x + 8) >>> 4),  s = sat16((y + 8) >>> 4)

The quadrant then maps (c, s) to (real, imaginary) as (c, s), (-s, c),
(-c, -s) and (s, -c) for quadrants 0 to 3, and ``bc_coef`` carries
{imaginary, real}. The largest magnitude of x and y is 524,273, so 21-bit
signed registers are enough, and z fits 19 bits signed.

Load product
------------

For k = 0 to 1,023 the bank forms::

   p[k] = 0                         if k > 838, k + d < 0 or k + d > 838
   p[k] = rnd(X[k + d] * conj(Z[k]))  otherwise
          re = xr * zr + xi * zi,   im = xi * zr - xr * zi   (exact, then rnd)

and writes p[k] at FFT address bitrev10(k). The coefficient is delayed by
H = ``ALIGN_DEPTH``/2 cycles and the data are taken from tap H - d of the
alignment line (tap 0 is the input register), so the two meet with the right
offset. The mask means that a data word outside the broadcast window is never
used.

FFT
---

Complex word a (0 to 1,023) is stored in FFT RAM parity(a), the XOR of its ten
address bits, at row a[9:1]. A butterfly pair always differs in parity, so
each RAM serves one read and one write a cycle. Stage s = 0 to 9 runs
butterflies c = 0 to 511 in order::

   half = 2^s,  lo = c mod half,  i = ((c >> s) << (s + 1)) + lo,  j = i + half
   e    = lo << (9 - s),  W = W_e,  a = x[i],  b = x[j]
   t_re = (wr * br - wi * bi + 2^14) >>> 15        18-bit signed, not saturated
   t_im = (wr * bi + wi * br + 2^14) >>> 15
   top  = a + t,  bot = a - t                       19-bit signed per component
   if SCALE bit s is 1:  top = (top + 1) >>> 1,  bot = (bot + 1) >>> 1
   x[i] = sat16(top),  x[j] = sat16(bot)

The default scaling mask (0x3FF) halves after every stage, so the IFFT gains
1/1024 in total and a full-scale correlation peak stays in range. Stage 9
does not write the FFT RAM. Its outputs y[c] and y[c + 512] go to the power
unit.

Power and profile
-----------------

The power of an output is pw(y) = yr^2 + yi^2, unsigned and below 2^31.
Antenna 0 writes P[n] = pw(y0[n]) and antenna 1 writes P[n] + pw(y1[n]). The
largest sum is 4 x 32,767^2 = 4,294,705,156, so the 32-bit profile never
wraps (with asymmetric saturation, -32,768 on every component would give 2^32
and store 0). Profile RAM 0 holds bins 0 to 511 and RAM 1 bins 512 to 1,023.
The noise sum S is the sum of the final P[n] over all 1,024 bins, formed
during antenna 1's stage 9 in 42 bits.


Cyclic-shift windows
====================

Preamble v of a root is the root sequence cyclically shifted by C_v samples
(x_u(n + C_v) in 3GPP TS 36.211, section 5.7.2). An arrival of that preamble
with delay tau therefore peaks at sample (tau - C_v) mod 839, so window v
starts at sample (839 - C_v) mod 839 and spans N_CS samples. The offsets are
LTE's, with the group size G and group spacing d_start of a restricted set
written per root in ROOT_WIN::

   C_v = d_start * floor(v / G) + (v mod G) * N_CS      (G = 0: C_v = v * N_CS)

The walk steps C incrementally. C_1 is d_start when G = 1 and N_CS otherwise,
and from v to v+1 it adds d_start - (G - 1) * N_CS when G > 0 and
v mod G = G - 1, else N_CS. Preamble numbers run window by window within a
root and root by root, so root r's window v is preamble base_r + v, where
base_r is the sum of Z over the roots before r. Preambles above 63 are
dropped and counted.

Positions
---------

Positions are kept in units of 1/1024 sample, in which bin b of the
1,024-point profile lies at x = 839 b. Window v starts at S_v = 1024 (839 -
C_v) for v >= 1 and at S_0 = 0, and it takes the bins with x in
[S_v - 512, S_v - 512 + 1024 N_CS). Windows open half a sample early because
a start rarely falls on a bin, and a delay-0 peak between two bins must stay
in its own window. The timing advance reported for a peak at x is
T = max(x - S_v, 0), which fits 20 bits.
The host must program a layout in which the windows do not overlap and all lie
within one period, that is C_v+1 - C_v >= N_CS, C_Z-1 <= 839 - N_CS and
Z <= 64. Every window then spans at least one bin.

Window walk
-----------

Window v >= 1 lies just below sample 839, and larger v lie lower, so the bank
scans the profile in descending order, b = 1,023 down to 0, one bin a cycle,
and meets the windows in the order 1, 2, ..., Z-1, then 0 (only window 0 when
Z = 1, none when Z = 0). It keeps the largest P[b] of the open window and its
position, updating on P[b] >= peak so that a tie keeps the lowest bin. When
the scan passes below the open window's early start (x < S_v - 512), the
window closes, and the
next window opens on the same bin. At most one window closes per bin. A
closing window with peak Pk is a detection when::

   Pk * 2^18 > THRESHOLD * S

which is Pk above THRESHOLD/256 times the mean bin power S/1024. The default
THRESHOLD of 0x0A00 asks for ten times the mean. S includes the arrivals, so
at the default THRESHOLD an arrival about 17 to 19 dB or more below the
strongest of its root is not detected. Results leave the bank in
window-close order, at most one a cycle, followed by a done word. The pass
always takes the same number of cycles, whatever the settings.

Worked example
--------------

Take N_CS = 13, one root with Z = 64 and G = 0. Window 1 starts at sample 826
(839 - 13), window 2 at 813 and window 63 at 20 (839 - 819). An arrival of
preamble 1 with delay 0 peaks at (0 - 13) mod 839 = 826, the first sample of
window 1, so it belongs to preamble 1 with timing advance 0, and with delay 5
it peaks at 831 and has a timing advance of about 5 samples. Stepping windows
upward from sample 0 instead would put the sample-826 peak in window 63
(preamble 63, delay 7).

In bins, window 1 starts at S_1 = 845,824. The delay-0 peak falls between
bins 1,008 (x = 845,712, 0.11 sample early) and 1,009 (x = 846,551), and bin
1,008 carries about 96% of its power. Bin 1,008 lies inside window 1's early
start (845,312), so the arrival is reported as preamble 1 with T = 0. Bins
1,005 and 1,006 of window 2, on the first sidelobe, are only about 18 dB down,
so at the default THRESHOLD a strong arrival is also reported as preamble 2
(Window edges). An arrival with delay 1 sample peaks at x = 846,848, nearest
bin 1,009, and is reported with T = 727.

Window edges
------------

Bins are 839/1024 sample apart, so a window boundary can split a peak's
power between two bins. Opening each window half a sample early keeps a peak
at delay 0 in its own window. At the other end a delay within half a sample
of N_CS falls into the next window, as it does in any cyclic-shift detector.
A strong arrival within 3 samples of either end of its window can also be
reported through its sidelobes in the window beyond that end. A larger
THRESHOLD suppresses such reports, at the cost of weaker arrivals of the same
root (Window walk).
Window 0 needs no wrap-around. Bin 1,023 lies 0.82 sample below sample 839,
outside the half sample before window 0.


Doppler hypotheses
==================

Each bank tests one integer Doppler hypothesis d (the DOPPLER register,
default -2, -1, 0 and +1 for banks 0 to 3). A frequency error of s
subcarriers moves a Zadoff-Chu correlation peak by s x u^-1 samples
(modulo 839) with almost no loss. An arrival at delay tau with Doppler e
therefore appears in the bank with hypothesis d (bank d below) at sample
tau + (e - d) u^-1 plus the window offset, at nearly full strength.

With unrestricted windows (G = 0) the windows cover almost the whole period,
so an integer Doppler error cannot be told from a delay u^-1 samples longer,
and every bank finds a plausible arrival. Take u^-1 = 100, N_CS = 13, Z = 64
and a user of preamble 0 at sample 5 with Doppler +1. Bank +1 sees the peak
at 5 (preamble 0, delay 5), bank 0 at 105 (window 57, delay 7), bank -1 at
205 (window 49, delay 3) and bank -2 at 305 (window 42, delay 12). All four
sum 836 to 838 valid subcarriers, so their metrics differ only by noise, and
the block would report four preambles for one user.

The restricted layout makes the hypothesis observable. The windows are placed
so that the images of every window, moved by n u^-1 samples for the integer
residuals n that the hypotheses leave, fall in no window. Only the true
hypothesis then finds the arrival inside a window. For the example,
G = 7 and d_start = 291 (LTE restricted set type A for d_u = 100, 18 windows)
give windows at samples 0 to 12, 761 to 838, 470 to 560 and 218 to 269. Bank
+1 sees the peak at 5 in window 0, while 105, 205 and 305 lie in no window,
so exactly one report comes out: preamble 0, delay 5, Doppler +1. With four
hypotheses the residual can reach plus or minus 3. The LTE restricted set
clears n = 1 and 2 in this example, but not 3, so the host must check the
layout against the largest Doppler error it expects. With G = 0 the Doppler
index in a report carries no information.

A fractional Doppler error splits the energy between the two nearest integer
residuals. At Doppler +0.5, bank 0 sees two images of about 0.41 of the full
peak at 5 and 105, and bank +1 sees two at 5 and 744. With the restricted
layout only the images at 5 fall in a window, so banks 0 and +1 both detect
preamble 0 at delay 5 and the merge keeps one of them. On an exact tie it
keeps d = 0. A strong arrival is also reported as preamble 8, from the smaller
image at residual -3, and can be reported as preamble 11, whose image at
residual +5 lies within 1% of the default THRESHOLD. At this offset the metric
is 0.41 of an integer-Doppler arrival, which the threshold must allow for.


Merge and reports
=================

The top merges each root's bank results by preamble. It keeps a table of 16
entries keyed by preamble p, each holding d, bank, T and metric. Results of
one cycle are taken in instance order, ``u_bank0`` first. A result for a
preamble already in the table replaces the entry when its metric is larger, or
equal with a smaller abs(d), and the entry keeps its slot. So the best
hypothesis wins, then the smallest Doppler, then the lower bank. A new
preamble takes the next free slot, and one that finds the table full is
dropped and counted, as is any result above preamble 63. The banks walk in
step, so the results of one cycle belong to one window. The top reduces them
to the best one by this rule before the table, which therefore takes every
result at any legal layout, windows closing on consecutive bins included. A
drop counts each bank result that it holds. Once all four banks'
done words and results are in, the table is sent in slot order as detection
reports and is empty again.

BANK_ENABLE takes a bank out of the merge, for example when one of its RAMs
is suspect. A masked bank still runs and still sends its done word, so the
pass ends as before, but its results are never taken. They replace no entry
and are not counted as dropped. The mask is shadowed with the rest of the
configuration, so it changes only between occasions.

Each report is one 64-bit word. A detection report carries the preamble, the
Doppler hypothesis of the winning bank, its timing advance in 1/1024 sample
and its metric (the window peak). After the final root's reports, an
end-of-occasion word closes the occasion with its occasion number, the number
of detection reports and the number of results dropped, so the scheduler also
learns of an occasion with no detection. The end word waits in its own slot,
and the next occasion's first pass does not start until it has been
transferred, so a stalled report port delays processing but never loses or
reorders a word. The bit layout, the order and the back-pressure rules are in
the interface specification (Report port).

The registers, their reset values and the shadow rule are given in the
interface specification (Register map).


Clocks, resets and modes
========================

``clk`` is 120 MHz and ``host_clk`` is 50 MHz, asynchronous to ``clk``. The
only crossings are in the host bridge: the request and acknowledge levels,
each through a two-flop synchronizer, the held address, write flag and write
data (host to core) and the held read data (core to host). The held buses are
bounded by ``set_max_delay`` of 6 ns without clock latency, and their hold
checks are removed. They are used no earlier than two edges after the
qualifying level is first captured, which is at least 8.333 ns after they
were launched, so they have settled when read.

Resets
------

``rst_n`` resets the core domain and ``host_rst_n`` the host domain. Each is
asserted asynchronously and released through a reset synchronizer on the
second edge of its clock. In ``shift`` mode ``test_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset alone
     - Clears
     - Keeps
   * - ``rst_n``
     - Every ``clk`` register, banks included: configuration to defaults,
       both buffers empty, counters 0, arrival table empty, ``rpt_valid`` and
       ``rx_ready`` 0, the core half of the bridge idle. An occasion being
       received or processed is abandoned and gives no further word.
     - The host half of the bridge and the held read data.
   * - ``host_rst_n``
     - The host half of the bridge: request level, ``reg_ack``, ``reg_rdata``
       and its state.
     - All core state and traffic, the register contents, the held address,
       write flag and write data.

Every reset must be held low for at least 10 ``host_clk`` periods (200 ns,
24 ``clk`` cycles), alone or together. When one side is reset, the other may
be anywhere in a transfer, and before the reset ends the bridge must have
settled: every level change in flight has crossed its synchronizer, the one
access that may have started has ended and the other side is idle. We count
a whole four-phase round in periods of the slower clock. Four synchronizer
crossings of two periods each (request and acknowledge, raised and lowered),
one period for the access and one for the return to idle give 10 periods.

The bridge recovers on its own when only one side was reset. After a host
reset, the host half is idle with its request level low. The core sees the
level fall, completes or skips the access it was on and lowers its
acknowledge level, and with the minimum length it has done so before the host
half leaves reset, so the first request after the reset starts a clean
handshake. After a core reset, the core half is idle with its acknowledge
level low and the host half carries on: a request that is still raised is
performed once the core is out of reset, and a transfer the host has already
seen acknowledged returns to idle.

The held address, write flag, write data and read data have no reset, and
each loads only when an enable flop allows it. That flop resets to 0, is 1
only in the cycle in which its side starts a transfer (the idle host half
taking ``reg_req``, or the core performing a read) and is 0 for the rest of
the transfer. A reset of either side therefore never loads a held register,
and a held register never changes while the other side may sample it. This
matters because a host reset at 10 ns, during a write whose request the core
sees at 16.3 ns and performs at 24.7 ns, would otherwise let the idle host
half reload address and data at 20 ns, under the core's access.

Modes
-----

There are two modes. In ``func`` the clocks run at 120 MHz and 50 MHz. In
``shift`` both clock pins run at 25 MHz, ``scan_en`` and ``test_mode`` are 1,
the clock gates pass the clock through their test enable and the reset
synchronizers are bypassed.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 35 10 35

   * - Instance group
     - Macro (size)
     - Count
     - Use
   * - top ``u_symbuf``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 4
     - Occasion buffers A (RAMs 0, 1) and B (RAMs 2, 3)
   * - bank ``u_fftram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um)
     - 2 per bank
     - In-place IFFT data, by address parity
   * - bank ``u_profram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2 per bank
     - Delay profile, bins 0 to 511 and 512 to 1,023

Symbol-buffer word k holds subcarrier k, antenna 0 in bits 31:0 and antenna 1
in bits 63:32, written with the bit mask. RAM 0 of a buffer holds k = 0 to
511 and RAM 1 holds k = 512 to 838 in rows 0 to 326.

Every RAM sits behind a wrapper that ties the BIST pins off, sets A_DLY and
B_DLY to 1 and captures the read data in a register straight from the macro
pins. The read latency is two cycles from the address at the wrapper pins.
Nothing may sit between the macro and the capture register, because the
slow-corner clock-to-output is 6.86 ns for the two-port macro (6.73 ns for the
single-port). With 5% derate (0.34 ns), the setup of a scan flop and a short
wire (about 0.3 ns) and local skew (0.15 ns), the path needs about 7.7 ns of
the 8.333 - 0.25 = 8.08 ns available. The two-port macro has two clock pins,
so a bank tree reaches eight RAM clock pins.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 42 8 32

   * - Interface
     - Ports
     - Edge
     - Budget
   * - clock and reset
     - ``clk``, ``rst_n``, ``host_clk``, ``host_rst_n``
     - south
     - resets bounded by ``set_max_delay``
   * - ingress
     - ``rx_valid``, ``rx_ready``, ``rx_data[31:0]``, ``rx_last``
     - west
     - input and output 3.3 ns on ``clk``, 10 fF
   * - reports
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - east
     - input and output 4.2 ns on ``clk``, 50 fF
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - south
     - input 8 ns, output 9 ns on ``host_clk``, 20 fF
   * - test
     - ``scan_en``, ``test_mode`` (south), ``scan_in[20:0]`` (west),
       ``scan_out[20:0]`` (east)
     -
     - 10 ns in ``shift``, 20 fF

Inputs are driven by ``sg13g2_buf_2`` for timing. Budgets count from the mean
clock arrival at the port registers, and the minimum delay is 0 ns. The same
budget binds both directions of an interface. The bank's own ports are listed
in the interface specification (Bank interface). Every bank input is
registered at its pins and every output comes from a register, so a boundary
path runs from flop to flop.

The bank's budgets are the top's share of each boundary path, of the 8.083 ns
left after setup uncertainty in ``func`` and of the 40 ns shift period in
``shift``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Bank ports
     - ``func``
     - Top's share
   * - ``bc_*``, ``cfg_*`` in, ``test_mode`` in
     - 4.5 ns
     - broadcast register 50 to 300 um from the pins, clock-to-output and
       buffered wire
   * - ``res_*`` out
     - 4.5 ns
     - up to 300 um of buffered wire into the merge register, and its setup
   * - ``rst_n`` in
     - 3.5 ns
     - the bank's reset register beside its pin
   * - ``scan_in`` in
     - 5.2 ns
     - the top's ``scan_in`` pins keep the ingress's 3.3 ns at the west edge,
       and the wire across the strip to the east banks took 1.26 ns (run o3),
       so the share is 5.2 ns
   * - ``scan_out`` out
     - 5.5 ns
     - the top's ``scan_out`` pins keep the reports' 4.2 ns at the east edge,
       and the wire across the strip from the west banks took 1.04 ns
       (run k3)

In ``shift`` every bank port takes 20 ns, the tester's 10 ns at the top's
pins and up to 10 ns of the top's wiring.


Floorplan
=========

All dimensions sit on the site and track grid, x on 0.48 um (the site width
and the Metal2 and Metal4 pitch) and y on 3.78 um (one row, nine Metal3
pitches). Banks are placed with ``place_macro`` on that grid so that mirrored
copies keep their pins on the top's tracks.

::

             +----------------------+--+----------------------+
             | u_bank0 (R0)         |//| u_bank1 (MY)         |
             |                      |//|                      |
             |              ******* |//| *******              |
             +----------------------+--+----------------------+
             | A0 |    sequencer, coefficient gen,       | A1 |
      rx_ -> |    |    bc_ hub, merge, registers         |    | -> rpt_
             | B0 |                                      | B1 |
             +----------------------+--+----------------------+
             |              ******* |//| *******              |
             |                      |  |                      |
             | u_bank2 (MX)         |  | u_bank3 (R180)       |
             +----------------------+--+----------------------+
                                     ^ clk, resets, reg_, scan_en, test_mode

   A0, A1, B0, B1   RAMs 0 and 1 of symbol buffers A and B
   *******          bank signal pins, clk at the end next to the channel
   //               placement blockage

The sizes follow from the bank outline, one channel and the strip. The bank
outline is derived under Utilization below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Size
     - Derivation
   * - bank
     - 1,626.24 x 1,047.06 um
     - 3,388 sites x 277 rows
   * - channel
     - 39.84 um
     - 83 sites, within the 40 um limit
   * - top strip
     - 3,292.32 x 498.96 um
     - 132 rows
   * - die
     - 3,292.32 x 2,593.08 um
     - 2 x 1,626.24 + 39.84 wide, 2 x 1,047.06 + 498.96 tall

The die is 1.27 times as wide as tall, a little under the ratio of about 1.3
that the customer's requirements ask for (Targets). When the bank was resized
for 56% utilization it gave up width only and kept its 277 rows, so that its
two RAM rows and the logic band between them keep the height with which the
bank was first routed (run r5). A bank of 3,438 sites by 273 rows holds the
same core area and would give 1.30, at the cost of 15 um of logic band.

Banks sit in the four corners with orientations R0 (``u_bank0``, north-west),
MY (``u_bank1``, north-east), MX (``u_bank2``, south-west) and R180
(``u_bank3``, south-east). The top's strip runs across the middle from the
west edge to the east edge, with a channel between the two upper banks and
between the two lower ones. Each bank turns its pin corner toward the die
centre, so all four copies bring their pins to the strip beside the broadcast
hub and the merge.

Inside a bank the two FFT RAMs sit upright on the edge away from the strip
and the two profile RAMs sit mirrored on the strip edge, so every RAM pin row
faces the logic band between them, about 604 um tall before halos. Both RAM
rows start at the outer edge and leave the 214 um next to the inner corner
free of RAMs.

.. image:: ../runs/images/bank_routed.png

The picture shows the final bank of run s15 in R0, drawn from its database
by ``make images``. The FFT RAMs are along the north edge and the profile
RAMs along the strip edge to the south, with the pin corner at the lower
right. The cells are coloured by unit. The FFT engine (``u_fft``) fills the
middle of the logic band and the power and profile unit (``u_power``) lies
west of it. The input and alignment unit (``u_input``) and the peak detector
(``u_peak``) sit in and beside the free corner next to the pins. Only the
flops, clock gates and their tie cells carry a unit in their names, so
every other logic cell is coloured with the unit of its nearest named cells
in the netlist.

Pins
----

All 215 signal pins of the bank sit on its strip edge, east of the profile
RAMs (in R0), alternating Metal2 and Metal4 every 0.96 um in a row about
207 um long. ``clk`` is at the corner end of the row, where the top's branch
arrives. The clock, reset, test and configuration pins first sat on the
channel edge, and the lower channel then had to carry two banks' worth of
them beside the 81 south pins. It could not, and global route overflowed
around the channel mouths (run t2). With every pin on the strip edge, no bank
net needs a channel.

The 81 south pins of the top (four clocks and resets, 75 register-port pins,
``scan_en`` and ``test_mode``) sit in the mouth of the lower channel,
alternating Metal2 and Metal4 on the 0.48 um grid, with ``clk`` in the
middle. They take 81 of the channel's 166 vertical tracks on those layers.
Ingress and ``scan_in`` enter on Metal3 at the west edge, level with the
capture band, and reports and ``scan_out`` leave on Metal3 at the east edge.

Strip and channels
------------------

The four symbol-buffer RAMs sit at the two ends of the strip, 40.32 um in from
the die edge. Buffer A is the upper row, upright so that its pins face down,
and buffer B the lower row, mirrored to face up, with a capture band of
107.28 um between them. Each RAM stands at least 1.8 um off the bank beside
it. Both the RAM's n-well and the bank's edge rows reach their outlines, on
different nets, so NW.b1 (1.8 um between n-wells of different nets) sets the
distance. Rounded away from the bank to the row grid, the lower RAMs stand
3.78 um off and the upper ones 5.22 um. Abutting, or 1.44 um off, they broke
NW.b1 and M2.b in the top's DRC (run s9). RAM 0 of each buffer (subcarriers 0 to 511) is at the
west end beside ingress and RAM 1 at the east end, so both are about equally
far from the broadcast register at the centre. In the first floorplan the
inner RAM of each row reached under the banks' inner corners and blocked
Metal1 to Metal4 in front of their pins (run t2). The middle 1,643 um of the
strip now holds no macro, so the banks' pin rows face only standard cells and
wiring. The top's logic is placed there by the tool, without regions.

A channel is a dead end 40 um wide. The placer pulled the register port's
logic after its south pins up the lower channel, and at the channel's top its
wires could not get out past the bank pins (run t3). Placement blockages
therefore cover the upper 350 um of the lower channel and the whole upper
channel. The rows stay under them, because the power grid is laid over the
rows' extent. Left to the placer, the register port's logic packed the open
foot of the lower channel, and global route overflowed there under the 81
south pins (17 in run s11, 836 with the host_clk registers fixed in the
channel). A soft blockage over the rest of the lower channel keeps global
placement out of it, so the register port's logic sits in the strip above
the channel, about 1 mm of buffered wire from its pins, well within the
8 ns input and 9 ns output budgets on ``host_clk``. Legalization and repair
may still put buffers in the channel, and the clock trunk runs up it.

Layers and power
----------------

Banks route signals on Metal2 to Metal5, with their pins on Metal2 and
Metal4. The bank grid is Metal1 rails under TopMetal1 straps, with Metal5
straps across the Metal4 supply bars of the RAMs, and its supply pins are on
TopMetal1. The bank's abstract blocks every layer up to TopMetal1, so the top
routes signals on Metal2 to TopMetal1 over the strip and the channels only.
The top's TopMetal2 straps cross the whole die and land on the banks'
TopMetal1 pins, and Metal5 straps cross the symbol-buffer RAMs' supply bars.
Static IR drop is shared 1.5% in the bank and 1.5% at the top, since the two
drops add and the limit is 3% per rail.

Utilization
-----------

Bank utilization is (standard-cell area + macro area) / core area, counted on
the routed bank with scan, clock tree, repair and hold cells and without
fill. It must be 56%. The outline was sized from the first routed bank (run
r5), which held 351,070 um2 of standard cells beside the four RAMs'
4 x 150,650 = 602,600 um2. At 56% these need (351,070 + 602,600) / 0.56, about
1,703,000 um2 of core. With the 277 rows of 3.78 um that is 1,626.4 um of
width, or 3,388 sites, and a core of 1,702,771 um2. The bank routed in this
outline (run r7) holds 353,338 um2 of standard cells and reaches 56.1% on the
utilization script, which passes from 55.5% up to but not including 56.5%.

Standard cells grew 9% from the placed bank of run p2 (322,103 um2) to the
routed bank of run r5. The CI floorplan check therefore allows the
placed bank at most (0.565 x core area - macro area) / 1.09 of standard
cells, so that it cannot land above 56.5% once routed. It also holds the
placed design to the outline and channel sizes, the keep-outs, the pin sides
and layers, the clock pin at the corner, the macro orientations, the chains
and the routing layers. The top has no utilization target, and its placed
cells may fill at most 60% of its rows.


Spare cells
-----------

Once the base layers are frozen, a change reaches the layout only as a
metal-only ECO, which needs cells that are already placed. We plan the spares
for the change that a block like this usually meets: a new control register
or two with its decode and its use in one unit, for example a new RW register
that acts on the merge or on a bank's peak test. Such a change needs a few
register bits in the design's own reset style (asynchronous, active low),
two-input gates for the address decode and the enable, inverters for
polarity, a 2-to-1 mux to switch between the old and the new behaviour, an
XOR for a compare and an AND-OR-invert for a gated term. Every cluster holds
the same mix, at the smallest drive:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in an ECO
   * - ``sg13g2_dfrbpq_1``
     - 1
     - register bit with asynchronous reset
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - decode and enable
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_mux2_1``
     - 1
     - old or new behaviour
   * - ``sg13g2_xor2_1``
     - 1
     - compare
   * - ``sg13g2_a21oi_1``
     - 1
     - gated term
   * - ``sg13g2_buf_1``
     - 1
     - fanout or a hold fix
   * - ``sg13g2_tielo``
     - 3
     - ties, six inputs each

A cluster takes 145.2 um2 in two rows about 20 um wide. Its 18 inputs are
tied low through its own tie cells, six to a cell because the kit's Liberty
allows a fanout of 8, and its outputs are left open. The flop's clock and
reset are tied low as well, so the flop is held in reset, sits on no clock
tree and is left out of scan, and a four-state simulation sees a known value
on every spare output. An ECO flop is clocked from a nearby leaf of the tree,
so the spare report lists the three clock leaf nets nearest each cluster
with their clock.

In release 1.3, ``flow/scripts/spare_cells.tcl`` (now under ``release/1.3``)
places the clusters at the end of global placement, after the chains are
stitched and the stage's timing checks have run. Each level has regions
where its logic lives, each with a regular grid of cluster centres, and
every cluster goes to the free two-row footprint nearest its centre, found
by querying the rows, the hard blockages and the fixed instances. The
regions leave out the macro keep-outs and the channel parts kept free for
the bank pins' nets:

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clusters
     - pitch
   * - ``prach_bank``
     - logic band between the RAM rows' keep-outs (1,626 x 564 um)
     - 6 x 3
     - 271 x 188 um
   * - ``prach_bank``
     - column east of the profile RAMs (195 x 240 um)
     - 1
     -
   * - ``prach_top``
     - strip between the symbol-buffer RAMs' keep-outs (1,603 x 499 um)
     - 10 x 3
     - 160 x 166 um
   * - ``prach_top``
     - capture band west and east of the middle, between the RAM rows
     - 4 + 4
     - 211 um
   * - ``prach_top``
     - lower channel below its blocked upper 350 um
     - 1 x 4
     - 174 um

The corner east of the bank's FFT RAMs holds no logic and gets no cluster.
Spares are placed FIRM, which the detailed placer, the tree stage and the ECO
rounds leave in place (the rounds lock only PLACED cells around their own
legalization). Their gates, ties and tie nets are ``dont_touch``, so resizing,
buffering and repair leave them alone. The flops are not, because the tree
builder stops on a ``dont_touch`` flop (ODB-0370). They have no timing path,
so no repair sees them, and FIRM keeps them where they were placed.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share
     - farthest cell from a cluster
   * - ``prach_bank``
     - 19
     - 228
     - 2,758 um2
     - 0.16 points of utilization
     - 164 um
   * - ``prach_top``
     - 42
     - 504
     - 6,096 um2
     - 1.1% of its own cells
     - 114 um

The outlines do not change. The routed bank stood at 56.25% before the
spares (run s13), which leaves about 0.2 points under the 56.5% bound, so
the bank's clusters are spaced to that budget and the bank ends at 56.42%
(run s15), 0.08 points under the bound. Three rows of six in the band put
every bank cell within 164 um of a full cluster. Within about 100 um would
take four rows of twelve, 48 clusters or 0.41 points, which the 56% target
does not leave. The top has no utilization target, and its 42 clusters,
about 1.1% of its own cell area, put every top cell within 114 um of one.
The project's ``spare_cells`` script checks every spare on each level's
final database against the placement that made it (present, unmoved, tied
and unloaded), lists them with the nearest clock leaves, and gives these
figures (runs s15 and o8).

Release 1.3 in spare cells
--------------------------

Release 1.3 adds BANK_ENABLE (interface specification, Register map) after
release 1.2's base layers were frozen. The register lets the host take a
bank out of the merge, for example when one of its RAMs is suspect, and it
is wanted without a new mask set, so it is made in the top's spare cells and
metal only. The bank does not change. Release 1.3 is kept apart under
``release/1.3`` with its own make file, and ``make signoff-1.3`` from the
root runs ``make -f release/1.3/Makefile signoff``. That rebuilds release
1.2's base from the frozen sources kept there and applies the BANK_ENABLE
patch (``release/1.3/eco/bank_enable``), whose RTL and bench changes go to a
copy of those sources. It is release 1.2's top with the patch that is signed
off. The main line carries the same function in its own RTL, which is the
135 MHz grade's (Release 2.0, the 135 MHz grade).

The RTL keeps the change easy to map. BANK_ENABLE and its shadow are plain
registers on the ungated ``clk`` with the core reset, the shadow loads on the
sequencer's ``shadow_load``, and the merge sees each bank's valid as
``res_valid && (shadow_bank_enable || done)``. The spare flops reset to 0,
so both registers hold the complement of the mask, as the synthesis of the
RTL does for a reset value of 1. The patch netlist (``netlist.txt``) uses
66 spares:

.. list-table::
   :header-rows: 1

   * - group
     - spares
   * - address decode of 0x0B with ``access_valid`` and ``access_write``
     - 4 ``nand2``, 6 ``nor2``, 3 ``inv``
   * - BANK_ENABLE, four bits
     - 4 ``dfrbpq``, 8 ``mux2`` (hold and scan), 4 ``inv``
   * - its shadow
     - 4 ``dfrbpq``, 4 ``mux2``, 1 ``nor2``, 1 ``inv``
   * - read data into ``core_rdata[3:0]``
     - 4 ``a21oi``, 8 ``inv``
   * - valid of each bank into the merge
     - 4 ``a21oi``, 8 ``inv``
   * - load split on the report path (below)
     - 2 ``buf``
   * - antenna load on one new net
     - 1 ``xor2``

A plan script assigns each cell to the free spare of its kind nearest the
pins that it joins and writes the table ``patch.csv``, which is committed. A
new flop is clocked from the nearest ungated ``clk`` leaf with room for one
more sink and reset from the nearest leaf of the core reset tree. The
stage on the released top connects the table's pins, takes the wires off the
nets whose pins changed, and routes them again by incremental global and
detailed routing. It adds, moves, resizes and removes no cell, filler
included, and the flow draws no metal fill, so the fill stays as released.
One new net, the decode's inverted select, reached a ``nor2`` gate through a
long Metal4 run that joins its driver only on Metal5, an antenna ratio of 211
against 200. A diode would be a new cell, so the spare XOR beside that gate
takes the net on both inputs as an antenna load, and its output stays open.

All eight flops are scanned, in top chain 18, which grows from 1,141 to
1,149 flops. Each BANK_ENABLE bit has a spare ``mux2`` on its scan input.
Each shadow bit shifts from its own BANK_ENABLE bit instead, because its
hold select is ``!shadow_load && !scan_en`` and so takes the BANK_ENABLE bit
in shift. No flop is left out of scan.

The read path ORs ``bank_enable[i]`` into the next state of
``core_rdata[i]`` when the read of 0x0B is loaded, which leaves the existing
read multiplexer as it is. The merge's valid of a masked bank is gated with
the bank's done bit, so its done word still ends the pass.

The patch also takes load off the release's thinnest setup path, from the
merge state to ``u_egress.rpt_data[38]``. Two ``buf_1`` fanout buffers
inserted by placement's fanout repair drive that path's next stage and
several off-path gates, and the top's second ECO round, which stops once a
path clears its 0.1 ns margin, never resized them. A spare buffer beside
each now drives the off-path gates. A base-layer release would instead give
the second round a margin of 0.2 ns, which resizes the first buffer there.


Clock tree
==========

Bank tree
---------

The bank tree starts at a 16x buffer on the clock pin and reaches 1,949
flops, five clock gates with their gated nets, and eight RAM clock pins. The
tree builder gets the flops and the gates, with a buffer every 300 um, and
every gated net is given to it as a tree of its own. The RAM clock pins are
taken off the net first, and each RAM is hung afterwards on a buffer of its
own, fed from the ungated net whose arrival lies nearest the flops' mean. Left
to itself the builder put the gates and the RAMs on one tree rooted far west
of the gates, so every gated flop's clock went west and came back (run c1).
Leaf nets that arrive more than 0.28 ns before the latest get one small
buffer each.

The bank's mean insertion L_B is measured from its clock pin without a
driving cell, with the 5% derate, over every flop and RAM clock pin. It goes
into the clock latency sheet, and every placed copy must be within 150 ps of
it. The sheet of the routed bank (run r7):

.. list-table::
   :header-rows: 1

   * - Corner
     - L_B (ns)
     - Spread (ns)
   * - slow
     - 1.438
     - 0.331
   * - fast
     - 0.671
     - 0.144

Top tree
--------

The top builds its trunk, branches and spine itself and hands only the local
nets to the tree builder.

* Trunk. A 16x buffer every 600 um on the open rows of the lower channel (two
  buffers) carries the clock from the south pin to a root buffer at the die
  centre. The trunk is routed on the default rule.
* Branches. Four branches of equal length leave the root, each ending in a
  16x buffer beside its bank's clock pin.
* Spine. From a buffer at the root, four levels split the strip in halves, so
  that 16 taps about 206 um apart lie along the middle of the strip, each at
  the same wire length from the root.
* Host clock. A 16x buffer 20 um above the ``host_clk`` pin drives the
  1.3 mm run up the lower channel to the root that the tree builder places at
  the centre of the 75 host flops. Driven by the port alone, that run's delay
  followed the layers that the router gave it (0.26 ns between runs s12 and
  s13).
* Local trees. Every flop goes to its nearest tap, and the tree builder runs
  on the 16 tap nets, the 41 gated nets and the host clock's foot net. Each
  clock gate is then hung on an 8x buffer of its own from its tap, because
  the builder would otherwise put the gates on a tree of their own ahead of
  their gated trees.
* Balance. Each group of flops (those behind one gate, or behind one load of
  a tap net) that arrives early is delayed at its root pin toward the banks'
  flops, that is the bank pin arrival plus L_B from the latency sheet, or
  toward the latest group less 0.35 ns where that is later. The bank branches
  are then delayed to meet the strip, and the four symbol-buffer RAMs are
  hung on the finished tree, each on a buffer beside the driver of the net
  it hangs from.
* Trim. The tree stage balances on placement estimates, which place a group
  up to 0.27 ns off against another. The top's two ECO rounds therefore trim
  the strip on sign-off's own extraction of the routed top. The first pads
  each leaf of the tree whose sinks arrive before a window 0.12 ns wide that
  ends at the strip's latest sink, with the report and ingress-ready flops'
  leaves held to 3.05 ns at most; it also pads each bank's clock pin where
  that centres the bank's flops on the strip. The second only resizes the
  pads, in passes timed again on the extraction.

A first build with one H-tree over the whole strip added 2.4 ns below the
root and left the strip flops at 3.3 ns with nine balance buffers on every
bank branch (run t1). The spine of equal-length taps keeps the strip's own
trees shallow.

Output flops
------------

The report outputs bound the insertion. At chip level the scheduler across
the die is clocked at about the edge that our clock pin sees, so the 4.2 ns
output delay leaves 8.333 - 0.25 - 4.2 = 3.88 ns from that edge. The output
flop's clock-to-output and the path to the east pins take about 0.7 ns, so
the ``rpt_`` and ``rx_ready`` output flops need a derated insertion of at
most about 3.2 ns. ``rx_ready`` has 8.333 - 0.25 - 3.3 = 4.78 ns, and the
same insertion leaves it about 1.6 ns for the same path. Since the strip is
balanced to the banks' flops, the bank tree may take about 1.8 ns, and L_B
is well inside that. The clock-tree stage moves these 66 flops to earlier
taps, aiming at 3.1 ns, and reports their insertion. After extraction (run
t5) they arrive at 2.74 to 2.80 ns at the slow corner. The ECO's clock trim
caps their leaves at 3.05 ns, each in a window of its own below the cap, so
that no trim round pushes them up. Reroutes after the trim have moved leaves
by up to 0.06 ns, and in run s13 a second round that pushed them up to the
former 3.08 ns cap left them at 3.172 ns. Since the trunk has its two
buffers again (run s15) the whole strip arrives by about 2.7 ns, the cap no
longer binds, and these flops arrive at 2.700 ns at most, 0.5 ns inside the
limit. The sign-off counts
port budgets from the mean clock arrival, so it does not see this rule. The
project's clock metrics script holds these flops to 3.2 ns at every corner
and mode.

Skew, insertion and hold
------------------------

Skew and insertion are measured as the spread and the largest of the arrivals
at every flop and RAM clock pin, flat across both levels, and hold buffers
are counted flat against the standard-cell area. Skew is budgeted as spreads
about the banks' flops: each bank copy's mean within 0.15 ns of L_B, arrivals
inside a bank within 0.35 ns, the strip's mean within 0.05 ns and its
arrivals within 0.15 ns. In the worst case one copy sits 0.15 ns above L_B
with its sinks spread above its mean, and the strip 0.05 ns early with its
spread below, which gives 0.70 ns flat against the 0.8 ns limit. The strip
as built spreads 0.57 ns (run t5), so the flat skew of 0.608 ns rests on
the banks' arrivals staying near L_B. The figures after
extraction on a nominal RC, late arrivals with the 5% derate:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Item
     - Budget or limit
     - Slow
     - Fast
     - Run
   * - bank copy mean against L_B
     - 0.15 ns
     - +0.022 to +0.024 ns
     - +0.023 ns
     - t5
   * - spread inside a bank
     - 0.35 ns
     - 0.331 ns
     - 0.144 ns
     - r7
   * - bank clock pins
     - equal
     - 1.233 to 1.244 ns
     - 0.552 to 0.559 ns
     - t5
   * - strip flops, mean and spread
     - 0.15 ns spread
     - 2.799, 0.571 ns
     - 1.287, 0.228 ns
     - t5
   * - symbol-buffer RAMs, mean
     -
     - 2.631 ns
     - 1.192 ns
     - t5
   * - flat insertion, largest
     - 5.1 ns
     - 3.122 ns
     - 1.466 ns
     - t5
   * - flat skew
     - 0.8 ns
     - 0.608 ns
     - 0.292 ns
     - t5
   * - hold cells, flat
     - under 10%
     - 1.99%
     -
     - t5

The strip misses its own 0.15 ns spread and sits about 0.1 ns after the
banks' flops. Its latest sinks are the 411 flops behind the sequencer's
shadow gate and two crowded taps near the centre. The flat skew still meets
the 0.8 ns limit with 0.19 ns to spare.

With the trim and the buffered trunk (run s15, sign-off's own per-corner
extraction, maximum RC at slow), the strip spreads 2.473 to 2.702 ns at slow
(0.229 ns) and 0.122 ns at fast, the flat skew is 0.356 ns at slow and
0.161 ns at fast, the largest insertion 2.819 and 1.239 ns, and the report
and ingress-ready flops arrive at 2.700 ns at most. The strip still misses
its 0.15 ns: its latest sinks are the merge state flops, which the trim can
only pad toward, and its earliest one sequencer control flop, 0.04 ns before
the next. Its mean (2.581 ns) sits 0.16 ns after the banks' flops (2.423 to
2.427 ns), since the trim centres the bank's skewed spread on the strip's,
which gives the least flat skew. In run s13 the strip spread 0.225 ns, at
3.059 to 3.284 ns.

Scan
====

The flow stitches full scan. Each bank has four chains on its own ports, and
the top has four ``clk`` chains and one ``host_clk`` chain, 21 in all
(``scan_in`` and ``scan_out`` bits 4b to 4b+3 for bank b, 16 to 19 for the
top's ``clk`` chains and 20 for the ``host_clk`` chain). No chain holds more
than 1,500 flops, no chain mixes ``clk`` and ``host_clk`` and no chain ends on
a synchronizer's first stage. Clock gates are instantiated in the RTL through
the clock-gate wrapper, with ``scan_en`` on their test enable so that they
pass the clock in shift. Every bank has them at least on the alignment line,
the FFT datapath and the peak detector.


Verification
============

Test cases are generated by the reference model, which implements the
arithmetic above exactly. The self-checking testbench drives the top and
compares every report word with the expected list, in order, and checks that
no extra word arrives. RTL assertions on the multiplier and RAM ports are
live in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run or check
     - Covers
   * - ``workload``
     - Three R = 8 occasions at 1 ms spacing with several arrivals, then one
       R = 1 occasion. Measures the occasion and correlation cycle counts and
       gives the activity for power, counted from the first occasion's start
       to the third's, which are two whole periods at the full rate.
   * - ``doppler``
     - One arrival at each hypothesis and at Doppler +0.5 with u^-1 = 100 in a
       restricted layout, and the u^-1 = 826 case, each giving exactly one
       correct report.
   * - ``zones``
     - N_CS 13 (64 windows), 93 (9 windows, 8 roots, preambles past 63
       dropped) and 119 (7 windows), arrivals at window edges, preamble 1
       at delay 0.
   * - ``stall``
     - ``rpt_ready`` held low across occasion boundaries with every window
       detecting and drops counted, and an occasion with no arrival followed
       by one with arrivals.
   * - ``saturation``
     - Scaling mask 0 and a strong arrival on both antennas, profile at its
       largest value.
   * - ``ingress``
     - Short and long occasions, ``rx_valid`` gaps, then a good occasion.
   * - ``registers``
     - Reset values, read and write of every register, read-only fields and
       unmapped addresses.
   * - ``host_reset``
     - ``host_rst_n`` alone in mid-traffic and in every cycle of a write and a
       read, then an access in the first cycle after it.
   * - ``core_reset``
     - ``rst_n`` alone in mid-occasion and in every cycle of a transfer, then
       an access in the first cycle after it.
   * - ``reset_min``
     - Both resets at their minimum length, alone and together, from a random
       state.
   * - ``bank_enable`` (release 1.3)
     - One R = 1 occasion for each of the 16 masks, in Gray-code order, whose
       arrivals appear in every bank, so that each mask leaves a different
       set of reports and drops. Each mask is written while the occasion
       before runs, early, in its final pass or while its reports wait at
       the port. Two R = 2 occasions put results above preamble 63. A write
       on the clk edge at which an occasion takes its shadow, found by a
       search from idle, gives that occasion the old mask, with DOPPLER
       written on the same edge as a cross-check. A core reset returns
       0xF.
   * - ``counters`` (outside CI)
     - Eight roots of 64 windows at THRESHOLD 0, so that every window detects
       and each occasion drops 1,984 results, repeated until DROPPED
       saturates in the 34th occasion. DROPPED is read after every occasion.
       It takes 3.6 million cycles and runs from its own configuration,
       ``signoff/prach_top_135_long.toml``, by ``make bench-long`` (for
       release 1.3, ``release/1.3/signoff/prach_top_long.toml``, by
       ``make -f release/1.3/Makefile bench-long``).
   * - floorplan check (CI)
     - Placed utilization bound, outline and channels, keep-outs, pin sides
       and layers, the bank's clock pin at its corner, macro orientations,
       chains and routing layers on the placed design.
   * - utilization script
     - Utilization of the routed bank, from 55.5% up to but not including
       56.5%.
   * - early sign-off (CI)
     - Each level's placed database or synthesized netlist.
   * - clock scripts
     - Flat insertion and skew at both corners, and each bank copy's mean
       against the clock latency sheet, and the ``rpt_`` and ``rx_ready``
       output flops held to 3.2 ns.
   * - flat timing and hold share
     - Setup and hold across both levels with extracted parasitics in every
       mode at both corners, and hold cells against the flat standard-cell
       area.
   * - scan and four-state simulations
     - A shift through every chain, and no unknown control output after
       reset.


Figures set by implementation
=============================

The plan first estimated 17,000 cells for the bank and 13,000 for the top's
own logic, about 81,000 in all. The planned size is now about 20,500 cells
for the bank at ``ALIGN_DEPTH`` 4 and about 17,500 for the top, about 99,500
in all, because the flow's synthesis counts more than the estimate at both
levels.

In the bank the alignment line is the only part that ``ALIGN_DEPTH`` sizes,
and it moves the count little. The first synthesis in the flow (run p1) gave
20,987 cells at depth 8. A separate Yosys count of the bank alone came close
to the estimate at every allowed depth (16,083 to 17,126 cells from depth 4
to 16), but the flow's synthesis, which placement and sign-off see, counts
about 4,400 cells more at depths 4 and 8. We therefore set ``ALIGN_DEPTH`` to
4, which comes nearest (20,469 cells, run p2) and keeps the default
hypotheses -2 to +1 inside its range of plus or minus 2 subcarriers. Going
from depth 8 to 4 saved only 518 cells, so the rest lies in the fixed
datapath.

The first top (run p3) synthesized to 24,011 cells and missed timing at
placement in a CORDIC that did two iterations a stage. With one iteration a
stage (17 stages), a merge entry that holds the bank index in place of the
Doppler value and a drain that shares the replace multiplexer, it came to
17,561 (run p4). The 16-entry arrival table (56 bits an entry) and the
17-stage CORDIC make up most of what remains above the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - planned
     - synthesized cells
     - without buffers
     - flops
     - run
   * - ``prach_bank``
     - 17,000
     - 20,500
     - 20,469
     - 19,446
     - 1,949
     - p2
   * -
     -
     -
     - 20,567
     - 19,544
     - 1,949
     - s8
   * - ``prach_top`` (own logic)
     - 13,000
     - 17,500
     - 17,561
     - 16,473
     - 4,635
     - p4
   * -
     -
     -
     - 17,541
     - 16,446
     - 4,639
     - s9

The bank outline was recomputed from the first routed bank, as described
under Utilization.

The top was routed and extracted with the routed bank (run t5). Timed on
sign-off's maximum-RC parasitics it missed setup by 0.836 ns on host-bridge
read paths and hold by 0.070 ns at scan data pins of the sequencer's shadow
flops, and two nets broke the antenna rule. A scripted ECO on the routed
database (run e1) brings sign-off's slack and antenna checks to a pass
(setup +0.074 ns, hold +0.032 ns). A whole sign-off run of the ECO'd top,
with its DRC and LVS, is not yet complete, and the bank still misses setup
by 0.072 ns at the slow corner with maximum RC (run s4).


Release 2.0, the 135 MHz grade
==============================

Release 2.0 is a second grade of the same block, clocked at 135 MHz
(7.407 ns). Release 1.3 is held at 120 MHz by its RAMs. The slow-corner
clock-to-output of the 512-word macros is 6.86 ns for the two-port macro and
6.73 ns for the single-port one, and the read path then takes about 7.7 ns of
the 8.08 ns left after uncertainty (Memories). The grade builds the same
memories from the kit's 256-word macros, whose clock-to-output is about
1.3 ns shorter, and that sets its clock.

The function is release 1.3's, BANK_ENABLE included, and the grade is judged
by release 1.3's testbench and test cases without change. What changes is the
clock period, the memories and their wrappers, the pipeline depth where a
path needs it, the floorplans and the clock trees. Every other requirement
holds as for release 1.3: the port budgets in absolute ns, the uncertainties
and corners, the insertion and skew limits, the hold-buffer share, the scan
rules, the 56% bank utilization, the channels, the aspect ratio, the layers,
the IR drop, the cycle limits, the five-cycle broadcast and the one-cycle
peak compare-and-update. Release 1.3 stays the 120 MHz product. It is kept
apart under ``release/1.3`` and is still built by ``make signoff-1.3``.

The grade's RTL is merged and passes release 1.3's testbench at 7.407 ns,
but the grade has no layout run yet. Every figure in this section is a plan
figure unless it names its source: a commit, a run of the testbench on the
grade's RTL, or a run of release 1.3 and earlier.

Memories of the grade
---------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 9 31 15

   * - Instance group
     - Macro (size)
     - Count
     - Use
     - Slow clock-to-output
   * - top ``u_symbuf``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um)
     - 8
     - Buffers A (RAMs 0 to 3) and B (RAMs 4 to 7). The q-th RAM of a
       buffer (q = 0 to 3) holds k = 256q to 256q + 255 at row k[7:0], so
       its last RAM holds k = 768 to 838 in rows 0 to 70.
     - 5.46 ns
   * - bank ``u_fftram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um)
     - 4 per bank
     - In-place IFFT data. Word a is kept in RAM 2 x a[9] + parity(a), at
       row a[8:1].
     - 5.57 ns
   * - bank ``u_profram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4 per bank
     - Delay profile, bins 256b to 256b + 255 in RAM b.
     - 5.57 ns

That is 40 macros, 32 in the banks and 8 at the top, where release 1.3 has
20. The clock-to-output figures are the largest in the kit's slow Liberty
tables (1.08 V, 125 C). Macro area grows from 602,600 to 770,133 um2 in a
bank (8 x 96,267 um2) and from 600,410 to 745,444 um2 at the top
(8 x 93,181 um2).

The FFT mapping keeps the rule that the two words of a butterfly differ in
parity. Each of the bank's two memories is now built from four macros, and
the units that use them keep release 1.3's addressing (commit c25d761). The
FFT engine still addresses one 512-row memory per parity p, at row a[9:1].
Bit 8 of that row, which is a[9], picks the macro, so word a is in
``u_fftram`` 2 x a[9] + p at row a[8:1]. The power unit and the peak
detector still address the profile as two halves of 512 rows, and row bit 8
picks the macro within a half, so bin 256b + r is in ``u_profram`` b at row
r. The reads and writes of one parity or one half in a cycle fall on one
macro or on the two, and every macro still takes at most one read on port A
and one write on port B a cycle. For example, butterfly 3 of stage 9 pairs
words 3 (parity 0) and 515 (parity 1). Both sit at row 1, word 3 in RAM 0
and word 515 in RAM 3.

At the top, subcarrier k of buffer b (0 for A, 1 for B) is in ``g_ram``
4b + q with q = k[9:8], at row k[7:0]. Ingress writes one buffer while the
sequencer reads the other, so no symbol-buffer macro sees a read and a write
in one cycle.

Every macro sits behind a wrapper as in release 1.3, and its read data go
from the macro pins straight into a capture register of its own. The choice
between macros comes after the capture registers. A multiplexer picks the
captured word of the macro that was read. Its select, row bit 8 in the bank
and the buffer and q at the top, is registered twice, once as the macro
reads and once as its word is captured, so that it reaches the multiplexer
with the word. At the top the antenna bit, which picks a half of the 64-bit
word, follows the same two registers. The multiplexer adds logic to the
cycle after capture but no cycle. The read latency to the capture registers
stays two cycles, and the broadcast stays four cycles after the
symbol-buffer address (Broadcast timing). Assertions check one access a
cycle on every symbol-buffer macro and one reader a cycle on each profile
half's port A, and the FFT engine checks its own write ports.

The read path of the two-port macro is 5.57 ns of clock-to-output, 0.28 ns
of 5% derate on it, 0.15 ns of scan-flop setup, 0.30 ns of wire and 0.15 ns
of local skew, 6.45 ns in all. That leaves 0.71 ns of the
7.407 - 0.25 = 7.157 ns available. The 512-word macro would need
6.86 + 0.34 + 0.15 + 0.30 + 0.15 = 7.80 ns on the same count and miss by
0.64 ns. The single-port macro's path is about 0.1 ns shorter.

Pipeline
--------

A register-to-register path has 7.157 ns after the setup uncertainty, where
release 1.3 had 8.083 ns, so each path loses 0.93 ns. The paths at risk are
the shared complex multiplier, the butterfly's add, scale and saturate, the
power sum, the CORDIC, the threshold test (noise sum times threshold), the register read
multiplexer and the egress. They get register stages where the grade's
timing needs them, under these rules:

* Stages added in the bank's load and butterfly datapath must fit in the
  20-cycle load and stage drains (Correlation schedule), so a correlation
  still takes 6,364 cycles. In release 1.3 a butterfly is written seven
  cycles after its read, which leaves the drains room.
* Stages added at the top must keep every data, reference and twiddle word
  at the bank pins four cycles after its symbol-buffer address, with the
  coefficient and control word on the same edge as the data word.
* The peak compare-and-update stays one cycle. A stage may go before or
  after it, never inside.
* The report register takes its data from a register stage (Output flops of
  the grade).

The changes merged so far, with the commit that made each:

.. list-table::
   :header-rows: 1
   :widths: 15 41 12 22 10

   * - Unit
     - Change
     - Cycles added
     - Absorbed by
     - Commit
   * - bank RAMs, top symbol buffer
     - Four macros per bank memory and per occasion buffer, each read into
       its own capture register.
       The macro select (row bit 8, and at the top the buffer and q) is
       registered twice, so that it reaches the multiplexer after the
       capture registers with the word.
     - 0
     - nothing to absorb
     - c25d761
   * - FFT engine
     - The stage's halving decision is registered in the add stage beside
       the sums, so the scaling and saturation start from a flop.
     - 0
     - nothing to absorb
     - 3d75429
   * - power unit
     - An arrival stage registers the last-stage words and their swap flag
       from the FFT engine. The old profile sums are registered with the
       antenna select before the add, and the noise sum adds its lower and
       upper halves in successive cycles.
     - 1 from profile read to write, which is now four cycles
     - the last stage's own pipeline, so no drain cycle is used
     - c2b11a5
   * - peak detector
     - The window tests and the peak compare are made one cycle ahead, from
       the next bin's position and power, and the peak register picks the
       result that holds, so each bin's compare-and-update is still one
       cycle. The threshold product keeps its sum in carry-save form and
       ends with a two-cycle final add.
     - 1 per pass
     - the next root's correlations, except after the final root, whose
       pass adds one cycle to the occasion
     - c9d7a10
   * - report egress
     - A stage register ahead of the ``rpt_`` flops, which load only from
       it. ``rpt_valid`` and ``rpt_data[63]`` have internal twins, so the
       port flops drive only their pins.
     - 1 on the report path
     - the final pass and reports, inside the occasion limit
     - a69db3d
   * - arrival merge
     - The entry multiplexer selects by the read-select register alone, and
       a free slot takes the looked-up preamble on every lookup.
     - 0
     - nothing to absorb
     - a7be369
   * - registers and host bridge
     - The read multiplexer is registered in the register file, and the
       held read data load from it one cycle later.
     - 1 before a read's ``reg_ack`` rises
     - the four-phase handshake (below)
     - 6ec729b
   * - sequencer
     - The final-root flag and the root's window settings are registered
       behind the root counter, and the settings' selects read the issue
       register's copy of the root, one cycle behind it.
     - 0
     - the flags are first read at the end of the next load, and the
       settings only at a pass
     - 0600afc, 8980999
   * - ingress
     - ``rx_ready`` comes from a port flop with an internal twin.
     - 0
     - nothing to absorb
     - 0216406
   * - coefficient generator
     - The root setup loads each of its four products' operands in a cycle
       of its own.
     - 4 per root setup
     - the correlations of the root before, except for the first root,
       whose four cycles add to the occasion
     - b5865ad

The power unit's longer pipeline moves the end of the noise sum. It settles
15 cycles after the request of antenna 1's last butterfly, and the pass
pulse cannot reach the bank sooner than 21 cycles after that request, so
the threshold product always starts from the final sum. The assertion
``noise_settled`` checks that the noise sum stays steady while the product
is formed. The product's final add ends two cycles before the first bin is
walked, and ``level_settled`` checks that the level stays steady while bins
are tested. ``compare_forwarded`` checks in every walked bin that the
forwarded compare agrees with a compare against the peak register. In the
sequencer, ``final_root_current`` and ``window_current`` check that every
read of the registered flag and settings sees the current root.

The register read now takes two ``clk`` cycles in the core, 14.8 ns, and a
write still takes one. Both stay inside the one ``host_clk`` period (20 ns)
that the bridge's four-phase round allows for the access (Resets).

The testbench's ``workload`` run at 7.407 ns gives the grade's cycle counts.
The occasion figure is that of the longest of its three eight-root
occasions, and each further root adds two correlations of 6,364 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - RTL
     - Occasion, cycles
   * - release 1.3 (run s17, at 8.333 ns)
     - 102,957
   * - RAM layer, FFT engine and power unit (c25d761 to c2b11a5)
     - 102,957
   * - with the peak detector (c9d7a10)
     - 102,958
   * - top pipeline alone, with the report stage and the root setup
       (8980999)
     - 102,962
   * - both merged (b207eed)
     - 102,963
   * - with the merge's reduction of each cycle's results (5385afd)
     - 102,961

The six cycles over release 1.3 are the final pass's one, the report
stage's one and the first root setup's four. The merge's reduction then
takes two cycles off the longest occasion, whose last results no longer
wait for the merge to take them one bank at a time. The occasion of 102,961
cycles takes 762.6 us at 7.407 ns and stays well under the limit of 110,000
cycles.

Budgets of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Item
     - Grade
     - Release 1.3
     - Limit
   * - ``clk`` period
     - 7.407 ns
     - 8.333 ns
     - 135 MHz
   * - uncertainty, setup and hold
     - 0.25 and 0.05 ns
     - 0.25 and 0.05 ns
     - the requirements'
   * - RAM read path, slow
     - about 6.45 ns
     - about 7.7 ns
     - 7.157 ns
   * - clock insertion, flat
     - at most 5.1 ns
     - 2.819 ns (run o11)
     - 5.1 ns
   * - clock skew, flat
     - 0.75 ns worst case
     - 0.70 ns planned, 0.356 ns (run o11)
     - 0.8 ns
   * - port budgets
     - ``rx_`` 3.3 ns, ``rpt_`` 4.2 ns, ``reg_`` 8 ns in and 9 ns out
     - the same
     - the requirements'
   * - longest ``set_max_delay``
     - 7.0 ns on both resets, 6.0 ns on the bridge's crossings
     - 8.0 ns on the resets, 6.0 ns on the crossings
     - 7.0 ns in the grade's limits
   * - cycles per correlation
     - 6,364
     - 6,364
     - at most 6,400
   * - cycles per occasion, eight roots
     - about 103,300 planned, 102,961 (``workload`` run, g9), 762.6 us
     - 102,957 (bench, run s17), 858 us
     - under 110,000
   * - broadcast latency
     - 4 cycles
     - 4 cycles
     - at most 5
   * - peak compare-and-update
     - 1 cycle
     - 1 cycle
     - 1 cycle
   * - report flops' insertion, slow
     - at most about 2.36 ns, and at most 0.2 ns before the top's mean;
       2.205 to 2.242 ns, 0.175 ns before it, ``rpt_data[17]`` 8 ps
       inside its output-flop limit (run g12)
     - at most 3.2 ns, 2.711 ns (run o11)
     - own rule, skew and sign-off's window
   * - top's mean clock arrival, slow
     - at most about 2.55 ns; 2.380 ns (run g12)
     - 2.581 ns (run s15)
     - set by the skew budget
   * - SRAM macros
     - 40
     - 20
     -

The bound of 7.0 ns keeps the resets inside the 7.407 ns core period with
0.4 ns for setup and skew. The grade's eight-root occasion takes 762.6 us
against release 1.3's 858 us. The grade's other figures in the table are
plan figures.

Output flops of the grade
-------------------------

The chip-level rule for the output flops (Output flops) becomes
7.407 - 0.25 - 4.2 - t_out for the ``rpt_`` flops, where t_out is the flop's
clock-to-output and its path to the pin as timed on the routed top. Release
1.3 allowed 0.7 ns for t_out. With the report flops beside the east pins,
each driving its pin through one buffer into the 50 fF load, we plan on
about 0.6 ns, so these flops need at most about 2.36 ns of insertion.
``rx_ready`` has 7.407 - 0.25 - 3.3 - 0.6 = 3.26 ns. The top's tree stage
aims these flops at 2.25 ns. The clock trim caps their leaves at 2.21 ns,
because t_out grows behind a weaker leaf buffer, and brings them to start
0.17 ns before the strip's mean after its pads, for their lead, by pads and
by the sizes of the leaf buffers and of the buffers above them. A leaf of
these flops that the tree leaves after the cap is brought earlier by the
sizes of the buffers above it, as far as those sizes reach. Each report flop is an
``sdfrbpq_2`` driving its pin through a ``buf_8``, and the multiplexer that
holds its word, with the select logic that serves only the report flops,
stands beside it. The gates that make the report register's load enable
from ``rpt_ready`` also serve other logic, so the top's first ECO round
copies them beside the flops and rebuilds the enable's buffer tree there,
so that ``rpt_ready``'s paths to the flops stay at the east edge. In run
g12 the report flops' t_out is at most 0.718 ns, which puts the lowest
limit at 2.239 ns. The report group's leaves spread over 37 ps there, so
the trim leaves its latest flops at up to 2.242 ns, past the cap, and the
flop nearest its limit, ``rpt_data[17]``, is 8 ps inside it (2.238
against 2.246 ns).

These flops also enter the flat skew. Their branch may lead the top's mean
arrival by at most 0.2 ns, and the top's mean is then at most about
2.36 + 0.2, or 2.55 ns at the slow corner. Release 1.3's top, which keeps
release 1.2's tree, has its mean at 2.581 ns (run s15), and the grade's bank,
with twice the RAM clock pins, will not bring a smaller L_B. The grade's
trunk and branches must therefore lose at least 0.03 ns, and we plan on
0.1 ns. Sign-off's window for registers on port paths (500 ps about the mean,
with macros) is met with room. Because the report flops are clocked early,
the merge's paths into them lose the branch's lead, so the report register
takes its data from a register stage and not from the merge's logic.

Clock trees of the grade
------------------------

The bank tree now reaches 16 RAM clock pins (eight two-port macros with two
pins each) beside its flops and gates, and the top's own tree reaches the 8
symbol-buffer RAMs. Both are built as in release 1.3 (Clock tree). The
spreads about L_B stay as budgeted, and the report branch's lead is a new
term:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Grade
     - Release 1.3
   * - bank copy's mean about L_B
     - 0.15 ns
     - 0.15 ns
   * - arrivals inside a bank
     - 0.35 ns
     - 0.35 ns
   * - top's mean about L_B
     - 0.05 ns
     - 0.05 ns
   * - earliest top sink before the top's mean
     - 0.20 ns (report branch)
     - 0.15 ns (strip spread)
   * - worst flat skew
     - 0.75 ns
     - 0.70 ns

In the worst case one bank copy sits 0.15 ns above L_B with its sinks up to
0.35 ns above its mean, and the top's mean sits 0.05 ns below L_B with the
report flops 0.2 ns before it. The report branch then replaces the strip's
0.15 ns spread as the earliest term, and the sum is 0.75 ns against the
0.8 ns limit. L_B is measured again on the grade's routed bank and goes into
the grade's latency sheet, beside the cap on the top's mean arrival. The
clock metrics script holds the mean, the report flops' insertion and their
lead, and the flat skew.

The top's ECO rounds trim the strip as in release 1.3 (Clock tree, Trim),
and for the grade two steps more. A clock gate whose flops end more than
0.15 ns after the trim window is fed from the net above it that brings its
latest flop nearest the window's end, since the tree stage balances gated
groups on estimated wires: in run g9 five merge slot gates behind three
group delays ended at 2.948 ns and set the flat skew at 0.838 ns. And a
leaf short of its window by less than the pads' smallest step (0.136 ns)
is brought in by the size of its buffer, or of the buffer above its
siblings and it, timed on the extraction. Run g10 reads a flat skew of
0.579 ns.

Bank budgets of the grade
-------------------------

The bank's budgets are the top's share of each boundary path, now of the
7.157 ns left after setup uncertainty in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Bank ports
     - Top's share
     - Bank keeps
     - Reason
   * - ``bc_*``, ``cfg_*`` in, ``test_mode`` in
     - 4.0 ns
     - 3.157 ns
     - the broadcast register 50 to 300 um from the pins, its clock-to-output
       and buffered wire
   * - ``res_*`` out
     - 4.0 ns
     - 3.157 ns
     - up to 300 um of buffered wire into the merge register, and its setup
   * - ``rst_n`` in
     - 2.5 ns
     - 4.657 ns
     - a register beside each bank's pin, fed from the top's reset
       synchronizer, which took 1.224 ns of a 3.5 ns share in release 1.3
       (run o11)
   * - ``scan_in`` in
     - 5.2 ns
     - 1.957 ns
     - the top's ``scan_in`` pins keep the ingress's 3.3 ns, and the wire
       across the strip to the east banks took 1.26 ns (run o3)
   * - ``scan_out`` out
     - 5.5 ns
     - 1.657 ns
     - the top's ``scan_out`` pins keep the reports' 4.2 ns, and the wire
       from the west banks took 1.04 ns (run k3). A chain register at the
       pin needs about 1.2 ns of the bank's part.

The two scan shares are release 1.3's, because the pin budgets at the die
edge are the same in ns. Their wire grows with the die, which is 204 um
wider on each side of the centre. At release 1.3's 0.61 ns a millimetre
that adds about 0.12 ns, and the nearest paths in release 1.3 used 5.224 ns
of 5.5 ns at ``scan_out`` and 4.739 ns of 5.2 ns at ``scan_in`` (run o11).
In ``shift`` every bank port still takes 20 ns of the 40 ns period.

Floorplan of the grade
----------------------

A bank core is (standard-cell area + 770,133 um2) / 0.56. We plan on
380,000 um2 of standard cells, about 6% over the routed bank of release 1.3
(358,036 um2, run s17), for the extra capture registers, selects, stages
and spare clusters. That gives about 2,053,800 um2, first planned as
1,830.24 x 1,122.66 um (3,813 sites and 297 rows, 2,054,737 um2).

The grade's RTL was frozen at commit 445e216, and the outline was then
recomputed from the first routed bank (run g1). That bank had 425,916 um2
of standard cells, 12% more than at placement, and filled 58.21% of the
first outline. At 55.9% the same content needs 2,139,000 um2, and both
sides grow so that the die stays near an aspect of 1.3: the bank is 3,920
sites by 302 rows, 1,881.60 x 1,141.56 um (2,147,959 um2, 55.7% with g1's
cells). The sizes below are those of the freeze.

Every signal pin of the 256-word macros is on Metal2 along one long edge
(the south edge in R0), and a macro blocks Metal1 to Metal4 over its area.
The bank routes signals no higher than Metal5, so no RAM's pin edge may face
another RAM's back. The bank holds four rows of two RAMs, each row starting
at the outer edge. In R0, from the north edge down to the strip:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Row
     - Orientation
     - Pins face
   * - FFT RAMs 0 and 1, on the north edge
     - R0
     - band N
   * - logic band N, the FFT engine
     -
     -
   * - FFT RAMs 2 and 3
     - MX
     - band N
   * - profile RAMs 0 and 1, back to back with FFT RAMs 2 and 3
     - R0
     - band S
   * - logic band S, power and profile, peak detector
     -
     -
   * - profile RAMs 2 and 3, on the strip edge
     - MX
     - band S

So all four FFT RAMs face band N and all four profile RAMs face band S. A
RAM takes 37 rows, so the four RAM rows take 148 of the 302 rows and leave
154 for the two bands, about 290 um each, or about 250 um outside the RAMs'
20 um keep-outs. The back-to-back pair sits where the bands come out equal,
band N taking the odd row. The two RAMs of a row stand 40.32 um apart, which
keeps a Metal2 and Metal4 passage between the bands, so each RAM row spans
about 1,446 um from the outer edge. The column of about 435 um beyond it, at
the pin corner, stays free of RAMs and joins the two bands. It holds the
input and alignment unit, the load product's path into band N and the last
stage's outputs into band S. The bank's signal pins stay in one row on the
strip edge of that column.

At the top, each end of the strip holds four symbol-buffer RAMs. The first
two RAMs of each buffer (q = 0, 1) are at the west end and the last two at
the east end, so that both ends are about as far from the broadcast
register. Buffer A is stacked two high above the capture band and buffer B
two high below it. The strip was first planned at 160 rows (604.8 um), and
the stacks take 4 x 118.78 = 475.12 um of it, which left 129.68 um for the
capture band, the gap inside each stack and the RAMs' distance from the
banks (9.0 um in release 1.3). That capture band kept 9 rows, and global
routing overflowed in it on the RAMs' read data (run g1), so the strip has
184 rows (695.52 um) at the freeze, with 8 rows in each stack's gap.

The outer RAM of each stack has its neighbour's back in front of its pins.
The top, unlike the bank, can route signals over the macros on Metal5 and
TopMetal1, so its nets can come down to those pins in the gap between the
two RAMs. For the pin-edge rule of the floorplan check to hold at the top
as well, that gap holds standard-cell rows: 8 rows between 7.56 um
keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Size
     - Derivation
   * - bank
     - 1,881.60 x 1,141.56 um
     - 3,920 sites x 302 rows
   * - channel
     - 39.84 um
     - 83 sites, as in release 1.3
   * - top strip
     - 3,803.04 x 695.52 um
     - 184 rows
   * - die
     - 3,803.04 x 2,978.64 um, 11.33 mm2
     - 2 x 1,881.60 + 39.84 wide, 2 x 1,141.56 + 695.52 tall

The die is 1.28 times as wide as tall. The channels, the south pins and the
banks' orientations are those of release 1.3. The grade's limits take their
die-area goals from these sizes: at most 2,150,000 um2 for the bank and
11,330,000 um2 for the top.

The spare clusters of the grade are spaced so that every cell is within
100 um of a cluster centre. Each region where logic lives gets the fewest
columns and rows of clusters that keep its corners within 95 um of a centre,
the other 5 um being left for a cluster that lands a row or two off its grid
point. A band about 245 um tall takes two rows of clusters, about 123 um
apart, and then columns at most 2 x sqrt(95^2 - 61^2), or about 145 um,
apart, which is 13 columns across the bank. The bank then holds 68
clusters, 26 in each band and 16 in the three parts of the pin-corner
column, against 19 in release 1.3. At 145.2 um2 each they take 0.48% of the
core, which the outline above already carries. On the freeze outline the
rule gave 73 clusters (10,596 um2, 0.49%), and every cell of the routed bank
lies within 92 um of one (run g3). The top applies the same rule to the
strip between the RAM stacks, the bands and margins of each stack and the
register port's channel: 130 clusters, every cell within 94 um (run g3).

Names of the grade
------------------

The levels keep their modules and instance names. The grade's sign-off
configurations are ``signoff/prach_bank_135.toml`` and
``signoff/prach_top_135.toml``, and they include the grade's limits,
``signoff/prach_bank_135.limits.toml`` and
``signoff/prach_top_135.limits.toml``. These hold the requirements' limits
as release 1.3's do, with three differences. ``clk`` is 7.407 ns in
``func``, the longest ``set_max_delay`` is 7.0 ns, and the die-area goals
are the grade's own, set from its outline at its RTL freeze. The cell
ceilings are release 1.3's: 34,000 planned cells in the bank and 26,000 in
the top, so a synthesized netlist passes at 51,000 and 39,000 cells at
most. The grade
builds in ``build/prach_bank_135`` and ``build/prach_top_135``, and its
hand-off views are kept apart from release 1.3's (interface specification,
The 135 MHz grade).
