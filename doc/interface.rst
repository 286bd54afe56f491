Wakefield-NLC interface
=======================

This is what a user of the block sees at its ports and registers. The
arithmetic behind the results, the capture format and the estimator's rules
are given in the specification (doc/specification.rst).

Release 1.2 changes nothing that is seen here. Its ports, pin order, memory
map, registers, fields, reset values, results, latency and throughput are
those of release 1.1. Its new clock gates drop only clock edges on which the
registers behind them would hold their value, and the equivalence proof of
the 1.2 RTL against 1.1's covers every register and output.

Release 1.3 is the 1.1 GHz grade of release 1.2. Its ports, pin order,
registers, fields, reset values and memory map are exactly those of release
1.2. Only the period of ``clk`` differs, 0.909 ns in place of 1.0 ns, so the
latency of 5 cycles is 4.545 ns in place of 5 ns.

Release 1.4 is release 1.2 with spare cells and changes nothing that is seen
here. Release 1.4.1 has the ports, registers, fields, reset values and memory
map of release 1.4, and skips a valid block that ends at shift 0 instead of
stepping it (section Registers).

Release 2.0 is release 1.4.1 at DEPTH 2. Its ports, pin order, bus
transfers, memory map, registers, fields and reset values are those of
release 1.4.1, except that ID reads 0x4E4C0201 and that the profile numbers
run to 63, one bank row to a lane (section Release 2.0).

Release 2.0.1 is release 2.0 with one more sticky bit in EVENTS, which
records a valid block skipped at shift 0, and with CAPTURE's complete and
profile fields as section Registers gives them (section Release 2.0.1).
Everything else seen here, ID included, is that of release 2.0.

Ports
-----

All ports but clocks, resets and scan lie on the south edge, west to east in
the order of this table. Within a lane the sample bits come LSB first, then
the dither bit, then the result bits LSB first.

=====================  =====  =======  ==========================================
port                   dir    clock    function
=====================  =====  =======  ==========================================
lane<i>_sample[11:0]   in     clk      sample of sub-converter i, i = 0 to 3
lane<i>_dither         in     clk      dither bit of that sample (1 is +D)
lane<i>_result[13:0]   out    clk      corrected sample, 5 cycles later
frame_strobe           in     clk      frame strobe, one cycle high
ahb_hsel               in     hclk     AHB-Lite slave select
ahb_haddr[13:0]        in     hclk     byte address
ahb_htrans[1:0]        in     hclk     transfer type
ahb_hwrite             in     hclk     write
ahb_hsize[2:0]         in     hclk     transfer size, only 3'b010 is accepted
ahb_hready             in     hclk     previous transfer finished
ahb_hwdata[31:0]       in     hclk     write data
ahb_hreadyout          out    hclk     transfer finished
ahb_hresp              out    hclk     ERROR response
ahb_hrdata[31:0]       out    hclk     read data
clk                    in              compute clock, 1.0 GHz (1.1 GHz in
                                       release 1.3)
rst_n                  in              compute reset, active low, asynchronous
hclk                   in              fabric clock, 400 MHz, asynchronous to clk
hresetn                in     hclk     fabric reset, active low, released on an
                                       hclk edge
scan_en                in              scan shift enable, 0 in functional mode
scan_in[7:0]           in              scan chain inputs
scan_out[7:0]          out             scan chain outputs
=====================  =====  =======  ==========================================

Sample path
-----------

Every cycle of ``clk`` the block takes one sample and dither bit from each
lane and returns one result for each lane, with no stall. The result of the
sample presented in cycle k is at the result port in cycle k + 5, with or
without correction. Lane 0's predecessor is lane 3 of the cycle before.

The result ports read zero while the compute reset is asserted and until the
first sample after its release has reached them. After a compute reset the
coefficients are zero, so the results equal 4x until a profile is swapped in.

A frame strobe in cycle k with a loaded profile pending swaps it in, and the
sample of cycle k is the first one corrected with it. A strobe with nothing
pending changes nothing. A strobe while the loader is busy swaps nothing and
sets EVENTS.strobe_busy.

Bypass (CONTROL.bypass) forces the weighted terms to zero and keeps the
latency. A change of bypass reaches the results within 8 cycles of the
register write completing on ``clk``; results in those cycles may be either.

Bus transfers
-------------

The AHB-Lite slave runs on ``hclk`` and holds one transfer at a time. Only
32-bit accesses to word-aligned addresses are supported.

========================================  ======================================
transfer                                  response
========================================  ======================================
IDLE or BUSY                              zero-wait OKAY
read or write of a mapped word            4 to 8 wait states, as below, when
                                          no other request holds the clk side
                                          or the SRAM, then OKAY
hsize other than 3'b010                   two-cycle ERROR
haddr[1:0] not zero                       two-cycle ERROR
unmapped address                          two-cycle ERROR
write to the capture bank                 two-cycle ERROR
write to a read-only register             two-cycle ERROR
any transfer while the compute side is    two-cycle ERROR
in reset, as seen by the slave
========================================  ======================================

The ``clk`` side serves a transfer in a fixed number of ``clk`` cycles, so
the wait states follow from r, the ``hclk`` period divided by the ``clk``
period, at any phase of the two clocks. An isolated transfer takes:

===========  ==============  ==============  ================  ================
r            ``hclk`` with   ``hclk`` with   register access   bank read or
             ``clk`` at      ``clk`` at      or low-word       high-word write
             1.0 GHz         1.1 GHz         bank write
                             (release 1.3)
===========  ==============  ==============  ================  ================
2.5 exactly  400 MHz         above rating    5                 6
2.5 to 3     333 to 400 MHz  367 to 400 MHz  5                 5 or 6
3 to 4       250 to 333 MHz  275 to 367 MHz  4 or 5            5
4 to 5       200 to 250 MHz  220 to 275 MHz  4                 5
5 to 6       167 to 200 MHz  183 to 220 MHz  4                 4 or 5
above 6      below 167 MHz   below 183 MHz   4                 4
===========  ==============  ==============  ================  ================

With r at 3, 4, 5 or 6 itself, either figure of the rows on each side can
occur. A transfer whose address phase comes within one ``hclk`` cycle of the
last one's OKAY waits up to two cycles more, while the handshake returns to
idle.

A transfer is taken in the address phase when ahb_hsel, ahb_hready and
ahb_htrans[1] are high. Write data is taken in the first cycle of the data
phase. The slave then crosses to ``clk`` by a request and acknowledge
handshake and holds ahb_hreadyout low until the answer returns. The ERROR
response is ahb_hresp high for two cycles, with ahb_hreadyout low in the
first and high in the second. While hresetn is low the slave takes no
transfer and drives ahb_hreadyout high and ahb_hresp low.

Memory map
----------

==================  ======================================================
byte address        contents
==================  ======================================================
0x0000 to 0x001F    registers, below
0x0020 to 0x07FF    unmapped
0x0800 to 0x0FFF    coefficient bank: row r at 0x0800 + 8r (low word) and
                    0x0804 + 8r (high word)
0x1000 to 0x1FFF    unmapped
0x2000 to 0x3FFF    capture bank, read only: lane i, row r at
                    0x2000 + 0x800 i + 8r (low word) and + 4 (high word)
==================  ======================================================

A write of a bank row's low word is held in a register of the slave's
``clk`` side. A write of the high word commits the row, made of the written
high word and the last low word written. A read of either word reads the row
from the SRAM. The held low word resets to zero with the compute reset.

Registers
---------

All registers are 32 bits in the ``clk`` domain. Bits not listed read zero
and ignore writes. The compute reset sets every field to zero, which gives
the values in the reset column. ID is a constant, shown there at the default
DEPTH of 3. ``hresetn`` changes no register.

======  ===============  ======  ==========  ===========================================
offset  name             access  reset       fields
======  ===============  ======  ==========  ===========================================
0x00    ID               RO      0x4E4C0301  31:16 0x4E4C, 15:8 DEPTH, 7:0 0x01
0x04    CONTROL          RW      0x0         0 bypass, 1 adapt
0x08    PROFILE_NEXT     RW      0x0         5:0 profile (4:0 at DEPTH 3)
0x0C    PROFILE_STATUS   RO      0x0         5:0 active profile, 8 clean, 9 loading,
                                             10 pending, 11 reload requested,
                                             21:16 loaded profile
0x10    CAPTURE          RW      0x0         write: 0 arm. read: 0 armed, 1 capturing,
                                             2 estimator busy, 3 last block valid,
                                             4 complete, 13:8 last capture's profile
0x14    ESTIMATOR        RW      0x0         5:0 shift, 0 to 45
0x18    EST_STATUS       RO      0x0         15:0 steps taken, 16 last block stepped,
                                             17 last block skipped
0x1C    EVENTS           RW1C    0x0         0 strobe_busy, 1 swap_in_capture,
                                             2 bypass_in_capture, 3 unclean_capture,
                                             4 reload_cancelled, 5 + i lane i
                                             saturated (i = 0 to 3, release 1.1),
                                             9 shift_zero_skip (release 2.0.1)
======  ===============  ======  ==========  ===========================================

Field details:

- CONTROL.adapt: when set, every valid capture is followed by an estimator
  step on the capture's profile, in release 1.4.1 only at a shift of 1 to 45.
  When clear, captures only fill the capture bank.
- PROFILE_NEXT: a write starts the loader on that profile, clears pending,
  cancels a reload request (EVENTS.reload_cancelled when one was standing)
  and restarts a load in progress. Reading returns the value written.
- PROFILE_STATUS.clean: the active coefficients equal the bank rows of the
  active profile (specification, section Coefficient bank and profiles).
  loaded profile is the profile in the shadow registers.
- PROFILE_STATUS.loaded profile changes when a load starts. A reload request
  that meets a PROFILE_NEXT write in the same cycle counts as cancelled.
- CAPTURE.arm: written 1, the capture starts at the first frame strobe at
  which no capture runs and the estimator is idle. An arm while armed has no
  effect, and complete with it. armed stays set until the capture starts;
  complete is set when a capture ends and stays set until the next arm that
  sets armed.
- CAPTURE 13:8 takes the capture's profile in the cycle in which capturing
  first reads 1, with the profile that a swap at the starting strobe brings
  in.
- ESTIMATOR.shift: a value above 45 is stored as 45.
- EST_STATUS: steps taken counts estimator steps since reset and stops at
  0xFFFF. last block stepped and last block skipped tell what the estimator
  did with the last completed capture while adapt was set: a valid block is
  stepped, an invalid one skipped. In release 1.4.1 a valid block that ends
  at shift 0 is skipped as well. From the cycle after a stepped block ends,
  last block stepped and last block skipped both read 0 until the reload
  request. From the cycle after that request, last block stepped reads 1 and
  steps taken counts the step.
- EVENTS: sticky bits, each cleared by writing 1. swap_in_capture,
  bypass_in_capture and unclean_capture raise one bit for each reason that
  made a capture invalid, whether CONTROL.adapt is set or clear.
  A raise and a clear of one bit in the same ``clk`` cycle leave it set, so
  no event is lost.
- EVENTS.lane i saturated (bits 8:5, release 1.1; they read zero in 1.0):
  set in every cycle in which lane i's sum unit limits its result to 8191 or
  -8192, whatever else runs. A result that equals a limit without having
  been limited raises nothing. The bit is set one ``clk`` cycle after the
  limited result appears at the result port, so a read whose access reaches
  ``clk`` after that cycle sees it. With bypass set the weighted terms are
  zero and 4x of a 12-bit sample fits 14 bits, so a bypassed lane never
  raises its bit. In the 8 cycles after a change of bypass the bit follows
  the result that was actually limited.

Some reset values read like a state that the block is not in:

- PROFILE_STATUS reads zero after the compute reset, but the active
  coefficients are zero and not those of profile 0. clean stays 0 until the
  first swap, so a capture started before it is invalid. The loaded profile
  field reads 0 with nothing loaded.
- PROFILE_NEXT reads 0, and the reset starts no load.
- CAPTURE 13:8 reads 0 until the first capture after the reset starts.
- ESTIMATOR.shift resets to 0, at which a step applies the whole
  accumulator, so the shift is written before CONTROL.adapt is set.

Release 1.4.1 takes no step at shift 0. A valid block that ends while
ESTIMATOR.shift reads 0 with CONTROL.adapt set is skipped as an invalid block
is, and leaves the fields below. The shift is taken in the ``clk`` cycle in
which the capture ends, so a shift write must reach ``clk`` before that cycle
to apply to the block. Releases 1.0 to 1.4 keep the step at shift 0, and
with it the order of writes above.

==================================  ===============================
field                               after a valid block at shift 0
==================================  ===============================
EST_STATUS steps taken              unchanged
EST_STATUS last block stepped       0
EST_STATUS last block skipped       1
CAPTURE estimator busy              0
CAPTURE last block valid            1
CAPTURE complete                    1
CAPTURE last capture's profile      the capture's profile
PROFILE_STATUS reload requested     unchanged, no request is raised
EVENTS                              no bit raised by the block
bank rows of the capture's profile  unchanged
==================================  ===============================

The estimator's accumulators and the profile of its last step are kept, so a
later step on that profile carries the remainder of the step before.

Release 2.0
-----------

Release 2.0 is built at DEPTH 2, so each lane has five coefficients in one
bank row and the bank holds 64 profiles. Every register keeps its offset,
fields and access, and only the values below differ from release 1.4.1.

=================================  =========================  =========================
item                               release 1.4.1, DEPTH 3     release 2.0, DEPTH 2
=================================  =========================  =========================
ID                                 0x4E4C0301                 0x4E4C0201
PROFILE_NEXT profile               4:0, 0 to 31               5:0, 0 to 63
PROFILE_STATUS profile fields      0 to 31                    0 to 63
CAPTURE last capture's profile     0 to 31                    0 to 63
coefficients of a lane             8, in two rows             5, in one row
rows of profile P                  8P to 8P + 7               4P to 4P + 3
rows of lane i                     8P + 2i and 8P + 2i + 1    4P + i
low word of lane i's first row     0x0800 + 64P + 16i         0x0800 + 32P + 8i
=================================  =========================  =========================

In a row of release 2.0 the low word holds coefficients 0 to 2 in bits 29:0
and bits 1:0 of coefficient 3 in bits 31:30. The high word holds bits 9:2 of
coefficient 3 in bits 7:0 and coefficient 4 in bits 17:8, and its bits 31:18
hold no coefficient.

After a step, CAPTURE.estimator busy stays set for the replay, which is
shorter at DEPTH 2. The replay's length, the terms and the sum are given in
the specification (section Release 2.0). Everything else that this
description states for release 1.4.1 holds for 2.0, including the
saturation events of release 1.1 and the skip of a valid block that ends at
shift 0.

Release 2.0.1
-------------

Release 2.0.1 adds EVENTS bit 9, which tells software that the estimator
skipped a valid block because ESTIMATOR.shift read 0. The ports, pin order,
bus transfers, memory map, results, latency of 5 cycles with and without
correction, four samples a cycle, and every other register, field and reset
value are those of release 2.0.

======  ===============  ======  =====  ==========================================
bit     name             access  reset  set by
======  ===============  ======  =====  ==========================================
9       shift_zero_skip  RW1C    0      a valid block that ends with CONTROL.adapt
                                        set and ESTIMATOR.shift at 0
======  ===============  ======  =====  ==========================================

The bit is set in the ``clk`` cycle in which the estimator sets EST_STATUS.last
block skipped for such a block, and it becomes visible in the same cycle as
last block skipped. An invalid block sets last block skipped and raises the EVENTS bit of
its reason, but not bit 9. A stepped block, at any shift from 1 to 45, and a
block that ends with CONTROL.adapt clear never raise it. The table of
section Registers for a valid block at shift 0 holds in 2.0.1 as well,
except that the block raises EVENTS bit 9.

A write of 1 to bit 9 clears it. A raise and a clear in the same ``clk``
cycle leave the bit set, as for every EVENTS bit. Like the lane saturated
bits, the bit is held on the free-running ``clk``, so its one-cycle raise is
never lost, whether or not a bus transfer runs.

``rst_n`` clears the bit, and no access completes while it acts, so the
first access after the release reads 0. ``hresetn`` alone leaves it as it
is (section Resets).

ID reads 0x4E4C0201 in both releases, so no register tells 2.0 from 2.0.1.
On release 2.0 bit 9 is not listed, so it reads 0 and ignores writes.

Releases 1.0 to 2.0 differ from the CAPTURE fields of section Registers in
two ways, and 2.0.1 does not. An arm while armed clears complete. CAPTURE
13:8 takes the new capture's profile two cycles after capturing first reads
1, so a read taken in those two cycles gives capturing with the previous
capture's profile.

Requests that meet
------------------

Each SRAM has one port, shared by fixed priority: capture and estimator
first, then the loader, then the bus. The bus waits, and never gets ERROR for
waiting.

=====================================  =====================================
requests                               outcome
=====================================  =====================================
capture against estimator, capture     never together: an arm waits until the
SRAMs                                  estimator is idle
bus read of the capture bank during    the read takes a cycle in which the
a capture or replay                    capture and the estimator leave that
                                       SRAM free, and returns the row as it
                                       stands, so during a capture a row not
                                       yet written reads the previous block
bus bank access against the            the bus access waits until the whole
estimator's write-back                 write-back (reads and writes of the
                                       profile's rows) has ended, so the bus
                                       write lands last, and before the load
                                       of the reload request that follows,
                                       so the reloaded copy holds it and is
                                       clean
bus bank access against the loader     the loader goes first, the bus waits
                                       for the free cycles between its reads
PROFILE_NEXT write against a reload    the write cancels the request; a
request                                request raised after the write is
                                       carried out only if its profile is
                                       active and nothing loads or is
                                       pending. A request that finds a load
                                       running or a profile pending stands,
                                       with PROFILE_STATUS.reload requested
                                       set, until the loader is idle. It is
                                       then carried out if its profile is
                                       active, and otherwise dropped without
                                       an event
PROFILE_NEXT write during a load or    the loader restarts on the new
with a profile pending                 profile; the old one is never swapped
                                       in after the write has reached clk
frame strobe against the loader        a strobe while loading swaps nothing
                                       and sets EVENTS.strobe_busy
frame strobe within 3 cycles of a      the order is free: the strobe either
PROFILE_NEXT write reaching clk        swaps the earlier pending profile or
                                       finds the loader busy
arm while a capture or replay runs     held, then starts at the first strobe
                                       after both have ended
bank write to the active profile's     the profile stops being clean, and a
rows (bus or estimator)                capture then in progress is invalid
bus write to the capture profile's     the estimator steps the values stored
rows while the estimator replays       when its write-back reads them
bank write to a profile that is        the copy is stale for any write to
loading or pending                     its rows after the load has started,
                                       even where the loader reads the row
                                       later: when it swaps in, the active
                                       profile is not clean
transfer while hresetn is low          not taken
transfer in flight when hresetn        finished on clk, its answer dropped,
asserts                                once the slave has raised its
                                       request. Dropped before that.
transfer in the first cycle after      taken; it waits until the clk side is
hresetn is released                    idle, then completes normally
transfer while rst_n acts              ERROR, from the time the slave sees
                                       the reset until it sees the release
=====================================  =====================================

Resets
------

Each reset is applied with both clocks running. ``rst_n`` is held low for at
least 16 ``hclk`` cycles at every assertion, not only at power-up.

``rst_n`` alone clears the lanes' active and shadow coefficients, the
loader, capture and estimator, sets every register to its reset value
(section Registers), and keeps the contents of all six SRAMs. A bank row
being written when it asserts is either written whole or not at all, and no
other row changes. Results read zero until samples after the release reach
the ports, and equal 4x until a profile is loaded and swapped in. The
accumulators of the estimator are cleared before its next step.

The lane saturated bits of EVENTS are cleared by ``rst_n`` like every other
field, and are raised again only by samples taken after its release.

``hresetn`` alone resets the AHB-Lite slave and nothing in the ``clk``
domain. The registers, the held low word, the coefficients, the loader,
capture and estimator go on as before, so a read in the first cycle after
the release returns the register values from before the reset, changed only
by a write that was in flight. The slave never cuts a handshake short: a
transfer that has reached ``clk`` is finished there and its answer is
dropped. After the release the slave starts no handshake until the ``clk``
side shows idle through a freshly filled synchronizer, and a transfer that
arrives meanwhile waits.

Both resets together leave every register at its reset value. Transfers
after their release get ERROR until the slave sees the release of ``rst_n``,
as for ``rst_n`` alone.

The slave's request and its held address and data are not reset by
``hresetn``, and are cleared only after the slave has seen the compute reset
for eight ``hclk`` cycles. The ``clk`` side never serves a request that it saw
during its reset or was serving when the reset asserted. If that request is
still raised after the release, it is answered with ERROR.
