=======================================
Wallowa-PRACH interface specification
=======================================

Wallowa-PRACH takes PRACH occasions from the receive front end on a 32-bit
valid/ready stream (``rx_``), sends 64-bit detection and end-of-occasion
reports to the MAC scheduler on another (``rpt_``) and is configured through
a request/acknowledge register port on its own clock (``reg_``). This document
gives everything that can be seen at those ports and in the registers, and at
the ports of the hardened hypothesis bank. The function and the arithmetic
behind the reports are in the Wallowa-PRACH specification.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``host_clk``
     - in
     - 1
     -
     - Register port clock, 50 MHz, asynchronous to ``clk``.
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host-side reset, active low.
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - Ingress word valid.
   * - ``rx_ready``
     - out
     - 1
     - ``clk``
     - Ingress can take a word.
   * - ``rx_data``
     - in
     - 32
     - ``clk``
     - One subcarrier of one antenna, Q in bits 31:16 and I in 15:0, two's
       complement.
   * - ``rx_last``
     - in
     - 1
     - ``clk``
     - Marks the 1,678th word of an occasion.
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - Report word valid.
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Scheduler can take a report word.
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - Report word (Report port).
   * - ``reg_req``
     - in
     - 1
     - ``host_clk``
     - Four-phase request.
   * - ``reg_we``
     - in
     - 1
     - ``host_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``host_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``host_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``host_clk``
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - ``host_clk``
     - Read data, valid while ``reg_ack`` is 1 and held until the next read
       completes.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 21
     -
     - Bits 4b to 4b+3 feed bank b's chains (b = 0 to 3), bits 16 to 19 the
       top's ``clk`` chains and bit 20 the top's ``host_clk`` chain.
   * - ``scan_out``
     - out
     - 21
     -
     - Same numbering as ``scan_in``.

Pin sides, port budgets and loads are given in the Wallowa-PRACH
specification (Ports).


Valid/ready rules
=================

Both streams follow the same rules. A word transfers on a rising ``clk`` edge
at which valid and ready are both 1. A source that has raised valid holds
valid and the data steady until the word transfers. Ready may rise and fall
at any time, with or without valid. ``rx_ready``, ``rpt_valid`` and
``rpt_data`` are driven from registers, so ``rx_ready`` never depends on
``rx_valid`` in the same cycle and ``rpt_valid`` never waits for
``rpt_ready``. The only exception to the hold rule is ``rst_n``, which drops
``rpt_valid`` at once.


Ingress
=======

An occasion is 1,678 words: antenna 0's subcarriers k = 0 to 838, then
antenna 1's k = 0 to 838. ``rx_last`` is 1 on the 1,678th word and 0 on every
other. Only transferred words count. ``rx_valid`` may have gaps of any length.

The words go into one of two occasion buffers, A and B, filled alternately,
A first after ``rst_n``.
Occasions are processed in arrival order. A buffer becomes full with the
1,678th word and is freed once the occasion's last correlation has read it,
well before that occasion's reports are out. ``rx_ready`` is 1 only while
CTRL.enable is 1, the core is out of reset and a buffer is free or being
filled.

Two framing errors are detected.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Error
     - Outcome
   * - ``rx_last`` on word n < 1,678
     - The occasion is discarded at that word. The next word starts a new
       occasion.
   * - word 1,678 without ``rx_last``
     - The occasion is discarded. Words are taken and dropped up to and
       including the next word with ``rx_last``, and the word after it starts
       a new occasion.

A discarded occasion adds 1 to RX_ERRORS, frees its buffer and produces no
report word, not even an end-of-occasion word.


Report port
===========

Every report is one 64-bit word. Bit 63 tells the two kinds apart.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Bits
     - Field
   * - detection
     - 63
     - 0
   * -
     - 62:57
     - Preamble p (0 to 63).
   * -
     - 56:52
     - Doppler hypothesis d of the winning bank, signed, in subcarriers.
   * -
     - 51:32
     - Timing advance T in units of 1/1024 sample, counted from the start of
       the preamble's window.
   * -
     - 31:0
     - Metric, the window peak of the profile (unsigned).
   * - end of occasion
     - 63
     - 1
   * -
     - 62:56
     - 0
   * -
     - 55:40
     - Occasion number, the count of earlier end-of-occasion words since
       ``rst_n``, as OCCASIONS holds it (16 bits, wraps).
   * -
     - 39:32
     - Detection reports sent for this occasion.
   * -
     - 31:24
     - Results dropped in this occasion, saturating at 255.
   * -
     - 23:0
     - 0

Reports come root by root. Within a root they come in the order in which each
preamble was first detected (the table's slot order). Since all banks close a
window on the same cycle and windows close in the order 1, 2, ..., Z-1, 0,
that is preamble base_r + 1 up to base_r + Z - 1, then base_r. Every occasion
that is not discarded ends with exactly one end-of-occasion word, also when
it has no detection.

A result is dropped when its preamble is above 63, or when it brings a new
preamble to a table that already holds 16. The count is per bank result, so
one arrival seen by two banks above preamble 63 counts twice.

``rpt_ready`` may stay low for any time. Report words wait in the arrival
table and the end word in its own slot, and the next root's and the next
occasion's processing wait for them. The back-pressure reaches ``rx_ready``
once both buffers are full. No word is lost or reordered by a stall.


Register port
=============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
steady. The block raises ``reg_ack`` once the access has taken place in the
core, with read data on ``reg_rdata``. The host then lowers ``reg_req``, and
the block lowers ``reg_ack`` on the next ``host_clk`` edge. The host keeps
``reg_we``, ``reg_addr`` and ``reg_wdata`` steady while ``reg_req`` is 1 and
raises ``reg_req`` again only after ``reg_ack`` is low. A write to an RW
register has taken effect in the core before ``reg_ack`` rises.

``reg_ack`` follows ``reg_req`` after two synchronizer crossings and the
access. It rises at most 10 ``host_clk`` cycles after ``reg_req``, also when
the request meets the bridge's return to idle from the previous one. The host
waits for ``reg_ack`` and never counts cycles.

No transfer completes while either side of the bridge is in reset. While
``host_rst_n`` is low, ``reg_ack`` is 0 and ``reg_req`` is ignored. While
``rst_n`` is low, a request is not performed. An acknowledge that the core
gave just before ``rst_n`` fell is already in the host side's synchronizer,
so ``reg_ack`` can still rise up to 3 ``host_clk`` cycles after ``rst_n``
falls, and never later.
Each reset must be low for at least 10 ``host_clk`` periods (200 ns, 24
``clk`` cycles). After that, an access may start in the first ``host_clk``
cycle after the reset ends.


Register map
============

``reg_addr`` is a word address. Reads of unmapped addresses return 0, and
writes to them and to read-only registers are ignored. Bits outside the
listed fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 51 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - Constant 0x50524348.
     - 0x50524348
   * - 0x01
     - CTRL
     - RW
     - [0] enable. Not shadowed, acts at once.
     - 0x00000000
   * - 0x02
     - STATUS
     - RO
     - [0] busy (an occasion in process), [1] buffer A full, [2] buffer B
       full, [3] reports pending (the arrival table holds or is sending
       reports, or the end-of-occasion word has been made and not yet
       transferred).
     - 0x00000000
   * - 0x03
     - ROOTS
     - RW
     - [3:0] R, the roots per occasion. 0 acts as 1, above 8 acts as 8.
     - 0x00000008
   * - 0x04
     - NCS
     - RW
     - [9:0] N_CS in samples, 1 to 839.
     - 0x0000000D
   * - 0x05
     - THRESHOLD
     - RW
     - [15:0] detection threshold in units of 1/256 of the mean bin power.
     - 0x00000A00
   * - 0x06
     - SCALE
     - RW
     - [9:0] bit s halves the data after IFFT stage s.
     - 0x000003FF
   * - 0x07
     - DOPPLER
     - RW
     - Signed hypothesis per bank: [4:0] bank 0, [12:8] bank 1, [20:16]
       bank 2, [28:24] bank 3.
     - 0x01001F1E (-2, -1, 0, +1)
   * - 0x08
     - OCCASIONS
     - RO
     - [15:0] end-of-occasion words transferred, wraps.
     - 0x00000000
   * - 0x09
     - DROPPED
     - RO
     - [15:0] bank results dropped, saturates at 0xFFFF.
     - 0x00000000
   * - 0x0A
     - RX_ERRORS
     - RO
     - [15:0] discarded occasions, saturates at 0xFFFF.
     - 0x00000000
   * - 0x0B
     - BANK_ENABLE
     - RW
     - [3:0] one bit per bank instance, ``u_bank0`` in bit 0. The results of
       a bank whose bit is clear in the occasion's shadow never reach the
       merge: they replace no entry and are counted neither in DROPPED nor
       in the occasion's drop count. The bank itself still runs, so its
       timing, its power and the broadcast are unchanged, and every
       occasion still ends with its end-of-occasion word. With all four bits
       clear, each occasion sends that word and no reports.
     - 0x0000000F
   * - 0x10 + r
     - ROOT_U[r]
     - RW
     - Root r = 0 to 7: [9:0] u, [25:16] q = u^-1 mod 839.
     - 0x00010001
   * - 0x18 + r
     - ROOT_WIN[r]
     - RW
     - Root r = 0 to 7: [6:0] Z windows, [14:8] G windows per group (0 for
       no groups), [25:16] d_start in samples.
     - 0x00000008

The counters are cleared only by ``rst_n``. The block does not check the
configuration, and the host must keep it within these bounds: q must be the
inverse of u, every DOPPLER field within plus or minus ``ALIGN_DEPTH``/2, Z at
most 64, and each root's windows must not overlap and must lie within one
period (the Wallowa-PRACH specification, Cyclic-shift windows). Outside them
the reports are not specified, but every occasion still ends with its
end-of-occasion word.

Shadow rule
-----------

ROOTS, NCS, THRESHOLD, SCALE, DOPPLER, BANK_ENABLE and all ROOT_U and
ROOT_WIN registers are copied into a shadow at the start of each occasion's first correlation,
and the occasion uses only the shadow. A write therefore takes effect from
the next occasion that starts after it has been performed. Reading a register
returns the written value at once. To change several registers as one set,
the host clears CTRL.enable and waits until STATUS reads 0 before writing
them, so that no occasion can start between two of the writes.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - ``rx_ready`` and ``rpt_valid`` go to 0 at once and stay 0 during the
       reset. The occasion being received or processed is abandoned and no
       further word of it is sent. All registers return to their reset
       values, so ``rx_ready`` stays 0 after the reset until CTRL.enable is
       written. The first word accepted afterwards starts a new occasion. The
       register port does not complete a transfer until the core is out of
       reset.
   * - ``host_rst_n`` alone
     - ``reg_ack`` and ``reg_rdata`` go to 0 and a transfer in progress is
       abandoned at the port. Occasions, reports and register contents carry
       on unchanged.
   * - both
     - All of the above. The first access after both resets end completes
       normally.


Where requests meet
===================

The table lists every place where two requests can meet on one address or
resource, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A register write during an occasion.
     - The register changes at once, and the occasion in process keeps its
       shadow. The write is used from the next occasion that starts.
   * - A write performed on the same ``clk`` edge at which an occasion takes
       its shadow.
     - That occasion takes the old value, and the next one the new value.
       This holds for BANK_ENABLE too: the occasion merges its banks'
       results under the old mask.
   * - A BANK_ENABLE change between two occasions.
     - Each occasion's results are merged under the mask of its own shadow.
       An occasion takes its shadow only while the merge is not collecting,
       and the merge collects a pass until every bank's done word is in, so
       the last pass of the occasion before has been merged whole by then.
       The results of two occasions therefore never meet in the merge, and
       no result is judged under the next occasion's mask. Only the reports
       of the occasion before may still be waiting at the report port.
   * - A masked bank's done word.
     - It is taken as from an enabled bank, so the pass ends when all four
       banks are done, whatever the mask.
   * - A write to CTRL.enable during ingress.
     - Clearing it drops ``rx_ready`` and pauses the occasion being received,
       which resumes where it stopped when enable is set again. Occasions
       already received are processed and reported.
   * - A read of a counter on the edge at which it increments.
     - The read returns the value before the increment. The event is still
       counted.
   * - Several dropped results in one cycle.
     - DROPPED and the occasion's drop count add all of them.
   * - Two banks' results for the same preamble in one cycle.
     - They are taken in instance order, ``u_bank0`` first. A later result
       replaces the entry only with a larger metric, or an equal metric and a
       smaller abs(d). So two banks with equal metric and equal abs(d) leave
       the lower instance's result.
   * - Results for one preamble in different cycles.
     - The same rule, in cycle order.
   * - A new preamble when all 16 table entries are taken.
     - The result is dropped and counted.
   * - ``rx`` words while both buffers are full.
     - ``rx_ready`` is 0, no word transfers and the source holds its word.
   * - Ingress and processing on the symbol buffer.
     - They never use the same buffer, because a buffer is either being
       filled or being read.
   * - ``rx_last`` on a word while ``rx_ready`` is 0.
     - Nothing happens until the word transfers.
   * - The next root's pass while the table still holds the previous root's
       reports.
     - The pass waits until the table is empty, and the correlations after
       it wait for the pass.
   * - ``rpt_ready`` low while the table holds entries and the end word is
       pending.
     - ``rpt_valid`` stays 1 with the first waiting word. The entries go
       first, in slot order, then the end word. The next occasion's first
       pass waits until the end word has been transferred.
   * - A write in flight across ``host_rst_n``.
     - The reset abandons the transfer at the port. If ``reg_req`` is still 1
       after the reset, the host side takes it as a new request. The write is
       thus performed with its own address and data once, twice or not at
       all, and the register holds the new or the previous value, never a
       mix.
   * - A read in flight across ``host_rst_n``.
     - The reset abandons the transfer at the port. If ``reg_req`` is still 1
       after the reset, the read is performed as a new request and
       ``reg_ack`` rises with its data.
   * - A write in flight across ``rst_n``.
     - If ``reg_req`` is still 1 when the core leaves reset, the write is
       performed then. Otherwise it is lost. The register holds the written
       value or its reset value.
   * - A read in flight across ``rst_n``.
     - ``reg_rdata`` returns either the value read before the reset or the
       value read after it, never a mix, and does not change while
       ``reg_ack`` is 1.
   * - A write and a following read of the same register, across either
       reset.
     - The read returns what the register holds, one of the two values
       given for the write above.
   * - An access in the first cycle after a reset ends.
     - It is taken and completes normally.
   * - A request while the other side of the bridge is in reset.
     - It is not performed until that side is out of reset. An acknowledge
       already in the host side's synchronizer when ``rst_n`` falls can still
       raise ``reg_ack`` within 3 ``host_clk`` cycles.


Bank interface
==============

The hypothesis bank ``prach_bank`` is hardened and placed four times. All its
ports are on ``clk``. Every input is registered at the pins and every output
comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronized by the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The bank's own chains.
   * - ``bc_valid``
     - in
     - 1
     - A load word or a butterfly this cycle.
   * - ``bc_data``
     - in
     - 32
     - Load: X[k] of the current antenna (Q in 31:16, I in 15:0), zero for
       k >= 839. Unused in the IFFT.
   * - ``bc_coef``
     - in
     - 32
     - Load: reference Z[k] (imaginary in 31:16, real in 15:0), zero for
       k >= 839. IFFT: twiddle W_e.
   * - ``bc_ctrl``
     - in
     - 13
     - Control fields, below.
   * - ``cfg_doppler``
     - in
     - 5
     - Signed hypothesis d, within plus or minus ``ALIGN_DEPTH``/2.
   * - ``cfg_scale``
     - in
     - 10
     - Bit s halves after IFFT stage s.
   * - ``cfg_ncs``
     - in
     - 10
     - N_CS in samples, 1 to 839.
   * - ``cfg_zones``
     - in
     - 7
     - Z windows of the root of the pass, 0 to 64.
   * - ``cfg_group``
     - in
     - 7
     - G windows per group, 0 for none.
   * - ``cfg_dstart``
     - in
     - 10
     - d_start, the group spacing in samples.
   * - ``cfg_threshold``
     - in
     - 16
     - Threshold in units of 1/256, unsigned.
   * - ``res_valid``
     - out
     - 1
     - A result or done word this cycle.
   * - ``res_data``
     - out
     - 59
     - Result word, below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``bc_ctrl``
     - Field
     - Meaning
   * - 1:0
     - phase
     - 0 idle, 1 load, 2 IFFT, 3 reserved.
   * - 5:2
     - stage
     - IFFT stage 0 to 9, 0 during the load.
   * - 6
     - antenna
     - 0 or 1.
   * - 9:7
     - root
     - Root index 0 to 7, for information only.
   * - 10
     - first
     - With ``bc_valid``, the first word of a phase (k = 0, or butterfly 0
       of a stage).
   * - 11
     - last
     - With ``bc_valid``, the last word of a phase (k = 1,023, or butterfly
       511).
   * - 12
     - pass
     - One-cycle pulse, independent of ``bc_valid``. Start the last pass over
       the profile now.

Without ``bc_valid`` the bank reads only the pass bit.

The broadcast follows the correlation schedule of the Wallowa-PRACH
specification (Correlation schedule). The pass pulse comes only after stage 9
of antenna 1 of the root has ended at the pins, drain included, and the next
correlation does not start before it. The bank finishes reading the profile
within 5,000 cycles of the pulse and sends its done word when the pass is
over.

``cfg_doppler`` and ``cfg_scale`` are steady through all correlations of an
occasion. ``cfg_ncs``, ``cfg_zones``, ``cfg_group``, ``cfg_dstart`` and
``cfg_threshold`` are sampled in the cycle in which the bank's registered
pass bit is 1. The top drives them at the latest in the cycle of the pass
pulse at the pins and holds them for two more cycles. They may change at any
other time.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Field
   * - result
     - 58
     - 0
   * -
     - 57:52
     - Window v.
   * -
     - 51:32
     - Position T in the window, in units of 1/1024 sample.
   * -
     - 31:0
     - Window peak Pk.
   * - done
     - 58
     - 1, all other bits 0.

Results come in window-close order, at most one a cycle, and the done word
follows the last of them.


The 135 MHz grade
=================

Release 2.0 is the same block on a faster clock. Its ports, registers, reset
values, report words and function are those given above, BANK_ENABLE
included. Every rule above holds as it stands except the shortest core
reset, which the grade gives in ``clk`` cycles. Two stages added for the
faster clock make the acknowledge of a register read and the reports leave
one ``clk`` cycle later, which no rule above counts. The changes that the
integrator sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.3
     - Release 2.0 (135 MHz grade)
   * - ``clk``
     - 120 MHz (8.333 ns)
     - 135 MHz (7.407 ns)
   * - ``host_clk``
     - 50 MHz
     - 50 MHz
   * - port budgets
     - ``rx_`` 3.3 ns, ``rpt_`` 4.2 ns, ``reg_`` 8 ns in and 9 ns out
     - the same, in ns
   * - register access in the core
     - one ``clk`` cycle
     - one ``clk`` cycle for a write, two (14.8 ns) for a read
   * - report words
     - one register between the merge and the ``rpt_`` pins
     - a stage register and the output register, one ``clk`` cycle later
   * - shortest reset
     - 10 ``host_clk`` periods (200 ns, 24 ``clk`` cycles) for each
     - ``rst_n`` 24 ``clk`` cycles (177.8 ns), ``host_rst_n`` 10
       ``host_clk`` periods (200 ns)
   * - eight-root occasion
     - 102,957 cycles, 858 us
     - 102,961 cycles, 762.6 us
   * - hand-off views
     - ``build/handoff``
     - ``build/handoff_135``

The port budgets stay in ns because the front end's output timing and the
wire across the die do not scale with our clock. They now take a larger
share of the period.

The register file now registers its read multiplexer, and the held read data
load from that register one ``clk`` cycle later. The core therefore
acknowledges a read one ``clk`` cycle (7.4 ns) later than in release 1.3,
and ``reg_ack`` can rise up to one ``host_clk`` cycle later. A write is
acknowledged as before. A read's two ``clk`` cycles fit inside one
``host_clk`` period (20 ns), so the bound of the Register port section holds
and the host still waits for ``reg_ack``.
The register is read on the same ``clk`` edge as before, so a read of a
counter on the edge at which it increments still returns the value before
the increment.

Reports leave one ``clk`` cycle later, because the egress holds each word in
a stage register before the output register that drives the ``rpt_`` pins.
The rules of the Report port are unchanged. Inside the block the bank's last
pass takes one cycle more, still well inside the 5,000 cycles that the bank
interface allows.

``rst_n`` must be low for at least 24 ``clk`` cycles (177.8 ns) and
``host_rst_n`` for at least 10 ``host_clk`` periods (200 ns). A reset of
200 ns (27 ``clk`` cycles) on both pins therefore meets both. The core reset
keeps release 1.3's count of ``clk`` cycles, which still covers the 3
``host_clk`` cycles (60 ns) in which an acknowledge already in the host
half's synchronizer can raise ``reg_ack`` (Register port). The testbench's
``reset_min`` run holds ``rst_n`` low for exactly 24 ``clk`` cycles and
``host_rst_n`` for 10 ``host_clk`` periods, alone and together, and passes
at 7.407 ns.

The occasion figures come from the testbench's ``workload`` run, release
1.3's in run s17 and the grade's at 7.407 ns in run g9. The grade takes four
cycles more: one for the report stage, one for the bank's last pass and
four for the first root's reference setup, less two that the merge saves by
reducing each cycle's results before its table. On the faster clock the
reports of an occasion are out about 95 us sooner, and an occasion still
arrives at most once a millisecond.

The grade's hand-off views must never be mixed with release 1.3's, because
the bank's timing views and the top's netlist of one grade do not fit the
other. They are written under ``build/handoff_135``, apart from release
1.3's ``build/handoff``, in the folders ``prach_top_135`` and
``prach_bank_135``, and every file carries the grade in its name as well
(``prach_top_135.gds``, ``prach_bank_135_slow.lib`` and so on), so that a
view copied out of its folder still shows which grade it belongs to. The
cells inside keep their module names, ``prach_top`` and ``prach_bank``.
