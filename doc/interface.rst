=====================
Sestri-BF interface
=====================

Sestri-BF takes ADC words on adc_clk, is configured over APB on pclk and
delivers line samples on a valid/ready stream on clk. A transmit starts at a
pulse on tx_marker. This document gives what you see at the ports and
registers, which is enough to verify the block from. Times are taken at the
ports, at rising clock edges.


Ports
=====

The module header lists the ports in this order. The parameter is
``NUM_LINES`` (2 to 4, default 2, the size that is built).

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.0 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assert
   * - ``adc_clk``
     - in
     - 1
     -
     - ADC clock, 25.0 ns
   * - ``adc_rst_n``
     - in
     - 1
     -
     - ADC-domain reset, active low, asynchronous assert
   * - ``adc_valid``
     - in
     - 1
     - adc_clk
     - a word is present
   * - ``adc_tag``
     - in
     - 3
     - adc_clk
     - the word carries channels 8 x tag to 8 x tag + 7
   * - ``adc_data``
     - in
     - 192
     - adc_clk
     - lane j in bits 24j+23:24j, I in lane bits 11:0 and Q in 23:12, two's
       complement
   * - ``out_data``
     - out
     - 64
     - clk
     - output word
   * - ``out_valid``
     - out
     - 1
     - clk
     - out_data holds a word
   * - ``out_ready``
     - in
     - 1
     - clk
     - the receiver takes the word
   * - ``tx_marker``
     - in
     - 1
     - clk
     - transmit marker, one cycle or longer, the rising edge counts
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20.0 ns
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assert
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB3
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``pready``
     - out
     - 1
     - pclk
     - access completes
   * - ``pslverr``
     - out
     - 1
     - pclk
     - access error, valid with pready
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of each clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - holds each synchronized reset inactive
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (connected when the chains are stitched)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs (0 in the RTL, connected when stitched)

In functional use, hold ``scan_en`` and ``test_mode`` at 0.


ADC input
=========

The ADC side samples adc_valid, adc_tag and adc_data at each adc_clk edge.
A word with adc_valid = 0 is ignored. Eight words with tags 0 to 7 make one
set, which is one sample of all 64 channels, and the ADC sends one set per
200 ns. Words need not be back to back. A transmit waits for its sets
without a time limit, and only adc_rst_n or rst_n ends it early.

Words are accepted only during a transmit. The ADC side starts with the
first tag-0 word after it sees the transmit start, and that word's set is
set 0. From then on the tags must run 0, 1, ..., 7, 0, ... without a gap.
Words outside a transmit, and words while adc_rst_n or rst_n holds the logic
behind them in reset, are dropped without a status bit.


Transmit marker
===============

A rising edge of tx_marker is accepted when CTRL.ENABLE = 1 and
STATUS.READY = 1. READY is 1 when no transmit is active and the precompute
of the delay constants is idle. The precompute reruns after reset and after
each write to PITCH, FOCUS or a LINE_ELEV register, but only while no
transmit is active, and it takes at most 128 clk cycles. A write while it
runs makes it run once more afterwards, so READY can stay 0 for up to 256
clk cycles after that write. A marker that is not accepted sets
STATUS.MARKER_IGNORED.

At the accepted marker the shadowed registers are copied, and the transmit
uses the copies until it ends (see *Registers*). tx_marker must be low for
at least one clk cycle between two rising edges.

Set 0 and the marker window
---------------------------

Let t_m be the clk edge at which tx_marker is first sampled high, and let a
word's sampling edge be the adc_clk edge at which it is taken. The marker
reaches the ADC side through this chain:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Stage
     - Time
   * - tx_marker input register holds 1
     - edge t_m
   * - edge detect and acceptance
     - the cycle after t_m
   * - sequencer's tx_active register set
     - edge t_m + 8 ns
   * - ingest's accept enable register set
     - edge t_m + 16 ns
   * - first synchronizer flop on adc_clk
     - holds 1 after an edge at or after t_m + 27 ns, holds 0 after an edge
       at or before t_m + 13 ns
   * - second synchronizer flop
     - one adc_clk edge later
   * - acceptance of the word in the ADC input register
     - same cycle as the second flop's output

The 27 ns are two clk cycles, the 8 ns bound of the crossing path (setup
included) and the largest clk insertion delay of 3.0 ns, with the adc_clk
insertion taken as zero. The 13 ns are two clk cycles less the largest
adc_clk insertion delay of 3.0 ns, with the clk insertion taken as zero. A word
sampled at edge a is therefore judged by the first flop's value from edge
a - T, where T is the adc_clk period. For T from 24 ns to 26 ns this gives
the rule:

- A tag-0 word sampled at or before t_m + 37 ns is not accepted.
- The first tag-0 word sampled at or after t_m + 53 ns is accepted, unless
  an earlier one was.
- Between t_m + 37 ns and t_m + 53 ns the outcome is not defined, and the
  system must place no tag-0 word there.

To make a given set the set 0, sample its tag-0 word 53 ns or more after
t_m, and the tag-0 word of the set before it no later than t_m + 37 ns. At
the nominal 200 ns per set, the tag-0 word of set 0 falls between t_m + 53
ns and t_m + 237 ns. The receive delays count from set 0, so fire the
transmit at the time that set 0 represents.

Spacing of transmits
--------------------

The ADC side needs to see the transmit end, and the words that it accepted
after the end need to leave the FIFO, before the next transmit starts. The
block does not check this. The next marker must therefore not be sampled
before the tag-0 word of set LAG + N + 3 of the running transmit, which is
four sets after its last one. After a transmit that ended with an error,
allow at least 400 ns between TX_ACTIVE falling and the next marker.

Send no marker while adc_rst_n is low or within 200 ns after it rises. The
ADC side may then be too late to take set 0 by the rule above, and the
transmit can also end with ADC_FLUSH.


Output stream
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - out_data bits
     - Content
   * - 29:0
     - I line sum, 30-bit two's complement
   * - 59:30
     - Q line sum, 30-bit two's complement
   * - 61:60
     - line index l
   * - 62
     - first, 1 for n = 0
   * - 63
     - last, 1 for n = N - 1

A word is transferred at a clk edge at which out_valid and out_ready are
both 1. While out_valid is 1 and out_ready is 0, out_valid and out_data
hold. While rst_n is low out_valid is 0.

A transmit delivers the samples n = 0 to N - 1 in order, one sample of each
line per set, and the words of one sample leave in line order 0 to
NUM_LINES - 1. N is at least 2, so no data word has first = last = 1. The
latency from the last read of a sample to the port is given in *Sestri-BF
specification*, section *Latency*.

Drop rules
----------

The output FIFO has 20 entries behind the output register, and the word on
out_data is not counted in them. The count is taken before any transfer at
the same edge.

- A data word that arrives while 16 or more entries are held is dropped.
- A terminator word that arrives while 20 entries are held is dropped.
- Each drop sets STATUS.OUT_OVERFLOW.

Each word is judged alone, so a sample can lose some of its lines and keep
others. A terminator word can be dropped only if out_ready stays low across
two aborted transmits. The transmit goes on after a drop.


Transmit end and errors
=======================

A transmit ends normally when frame LAG + N - 1, the frame of sample N - 1,
has made its reads. The words of that sample leave after the end, with
last = 1. A transmit ends with an error on one of these events, and the
matching STATUS bit is set:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Event
     - STATUS bit
     - Condition
   * - ADC flush
     - ADC_FLUSH
     - adc_rst_n goes low during a transmit (the FIFO is flushed)
   * - FIFO overflow
     - FIFO_OVERFLOW
     - the ADC side drops a word of the transmit because the FIFO is full.
       The dropped word counts in the tag order, so the overflow alone sets
       no TAG_ERROR.
   * - Tag out of order
     - TAG_ERROR
     - an accepted word has another tag than the next in 0..7

No further frame starts after the error. A frame that has started completes,
and its words leave. After an ADC flush or a tag error, every sample whose
set's tag-7 word was sampled before the event leaves, except that the
samples of the last two such sets may or may not, and no later sample
leaves. After a FIFO overflow, which needs an ADC faster than the
specification, which samples leave is free. The terminator words then
follow, one per line in line order, even if no data word of the transmit has
left. A terminator word has
first = last = 1, I = Q = 0 and the line index. Words left in the FIFO are
discarded, and the block waits for the next marker.

A flush outside a transmit empties the FIFO and sets no bit. The ADC side
takes words until it sees the end. Words after set LAG + N - 1 must keep the
tag order: a wrong tag among them before the end ends the transmit with
TAG_ERROR and can stop its last frame. Words taken after the end are
discarded and set no status bit.


APB access
==========

The port is an APB3 slave with wait states. An access completes in the
cycle in which pready is 1, within 240 ns at the nominal clock periods, from
the pclk edge that starts the setup phase to the edge at which pready is
sampled 1. pslverr is valid only with pready, and prdata is valid only
with pready in a read. The access crosses into the core and back, so its
wait states vary with the clock phases. The access is taken when psel is
seen in the setup phase, so penable is not read, and pready stays 0 until
the access phase in which it completes. No register is wider than 16 bits,
so pwdata[31:16] is not read either.

An access to an unmapped address completes with pslverr = 1. A read then
returns 0 and a write has no effect. The registers of lines at or above
NUM_LINES read 0 and ignore writes without an error, and such a write does
not rerun the precompute. Writes to the read-only ID register and to the
read-only STATUS bits are ignored without an error.

While the APB side sees the core in reset, an access completes without wait
states with pslverr = 1 and prdata = 0. While presetn holds the APB side in
reset, pready, pslverr and prdata are 0, and no access is taken.


Registers
=========

The registers sit in the core domain. Addresses are byte addresses in a
4 KiB space, and each register is 32 bits wide. Bits outside a field read 0
and ignore writes. Reads return the live value. The registers marked as
shadowed are copied at the accepted marker, and a running transmit uses the
copy.

.. list-table::
   :header-rows: 1
   :widths: 12 14 11 11 10 42

   * - Address
     - Name
     - Access
     - Reset
     - Shadowed
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - no
     - [0] ENABLE, markers are accepted only when 1
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - no
     - [0] OUT_OVERFLOW, [1] ADC_FLUSH, [2] FIFO_OVERFLOW, [3] TAG_ERROR,
       [4] MARKER_IGNORED (sticky, write 1 to clear), [8] TX_ACTIVE,
       [9] READY (read only)
   * - 0x008
     - WINDOW_MISS
     - R, any write clears
     - 0
     - no
     - [15:0] count of out-of-window rows, saturating at 65535
   * - 0x010
     - LAG
     - RW
     - 0
     - yes
     - [6:0], a value above 84 in bits 6:0 stores 84
   * - 0x014
     - DEPTH
     - RW
     - 2
     - yes
     - [11:0] N, a value below 2 in bits 11:0 stores 2
   * - 0x018
     - PITCH
     - RW
     - 0
     - yes
     - [9:0] row pitch in samples, Q2.8
   * - 0x01C
     - CARRIER
     - RW
     - 0
     - yes
     - [15:0] f0/fs, Q0.16
   * - 0x020
     - FNUM
     - RW
     - 0
     - yes
     - [11:0] 32 x f-number x pitch in samples
   * - 0x024
     - FOCUS
     - RW
     - 0
     - yes
     - [10:0] transmit focal depth, samples of one-way distance
   * - 0x040 + 8l
     - LINE_POS_l
     - RW
     - 0
     - yes
     - [5:0] row of line l (l = 0..3)
   * - 0x044 + 8l
     - LINE_ELEV_l
     - RW
     - 0
     - yes
     - [13:0] elevation offset of the plane of line l, Q6.8
   * - 0x080 + 4i
     - APOD_i
     - RW
     - 0
     - yes
     - [7:0] apodization weight i (i = 0..31), 255 is about 1.0
   * - 0x100
     - ID
     - R
     - 0x5BF0000L
     - no
     - [3:0] NUM_LINES, 0x5BF00004 at four lines

Addresses not in the table are unmapped. The formulas that use the
configuration are in *Sestri-BF specification*, section *Delay
computation*.

TX_ACTIVE is 1 from the accepted marker until 20 clk cycles after the last
frame that runs has issued slot 23 (after an error that finds no frame
running, 20 cycles after the error), so every word of the transmit,
terminator words included, has been handed to the output FIFO when it falls.
The precompute keeps READY low while it is pending or running. A marker is
never accepted with a PITCH, FOCUS or LINE_ELEV value that the precompute
has not yet used.

WINDOW_MISS counts each row of each line that falls outside the read window
in a frame with 0 <= n <= N - 1. Read it after TX_ACTIVE has fallen for
the count of the whole transmit, because during a transmit it can lag the
frames by a few cycles.


Resets
======

Each reset must stay low for at least 400 ns, with all three clocks running.
The resets can be released in any order. Each domain leaves reset two edges
of its own clock after its reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What is reset
     - What you see
   * - rst_n
     - the core domain, with the registers, the transmit state, the line
       buffers' control, the output FIFO, and the core sides of the ingest
       FIFO and the bridge
     - Registers return to their reset values (ENABLE = 0, STATUS and
       WINDOW_MISS 0). A running transmit ends without terminator words,
       held output words are lost and out_valid is 0. ADC words are dropped.
       APB accesses complete at once with pslverr = 1. After the release
       the precompute runs, so READY is 0 for up to 128 cycles.
   * - adc_rst_n
     - the ADC side, with the input registers, the synchronizers and the
       write side of the FIFO, and through the crossing the FIFO's read side
     - The FIFO is flushed on both sides. A running transmit ends with
       ADC_FLUSH and terminator words, and output words already formed
       still leave. Registers, configuration and the APB port are kept.
   * - presetn
     - the APB side of the bridge, and through the crossing the core side's
       pending request
     - An access in progress takes effect whole or not at all. Registers,
       the transmit and the streams are kept.

After a reset ends:

- An APB access that starts within 100 ns after rst_n rises completes
  either with pslverr = 1 or normally. A write that completes with
  pslverr = 1 has no effect. A later access is performed normally.
- A marker is ignored while the core is still in reset, without a status
  bit. Right after the release it is ignored with MARKER_IGNORED, because
  READY is 0 and ENABLE is 0.
- An ADC word in the first cycle after adc_rst_n rises is dropped.
- A marker held high across the release of rst_n counts as a rising edge at
  the release.
- An APB access whose setup phase starts while the bridge is still in reset
  waits with pready low and is performed when the bridge leaves reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to a shadowed register during a transmit
     - The live register changes and reads return it. The transmit keeps
       its copy. A write to PITCH, FOCUS or LINE_ELEV reruns the precompute
       after the transmit, and READY stays 0 until it is done.
   * - APB write in the clk cycle in which a marker is accepted
     - The shadow copy takes the value from before the write. A write to
       CTRL.ENABLE in that cycle does not change whether the marker is
       accepted. A write to PITCH, FOCUS or LINE_ELEV takes effect for the
       next transmit.
   * - SRAM read and write of one address
     - Cannot occur. The write of a set waits for the reads of the frame two
       sets back, and rows outside the window are not read.
   * - Marker during a transmit, in the cycle in which TX_ACTIVE falls, or
       while READY or ENABLE is 0
     - Ignored, MARKER_IGNORED is set.
   * - Marker in the same cycle as an error that ends the transmit
     - The marker is ignored because the transmit is still active.
       MARKER_IGNORED and the error's bit are both set, and the terminator
       words follow.
   * - Two error events in the same cycle, or a second one before the
       terminators
     - Each event's bit is set. One set of terminator words is sent.
   * - out_ready low with the output FIFO full
     - Words are dropped by the drop rules and OUT_OVERFLOW is set.
   * - APB write of 1 to a STATUS bit in the same cycle as its event
     - The event wins and the bit stays 1.
   * - APB write to WINDOW_MISS in the same cycle as an increment
     - The count restarts from that cycle's increment, so the rows of that
       cycle are kept.
   * - APB read of WINDOW_MISS or STATUS during a transmit
     - Returns the value in the clk cycle in which the core side serves the
       read.
   * - APB access cut by rst_n
     - Completes with pslverr = 1. A write that was performed is undone by
       the reset of the registers.
   * - APB access cut by presetn
     - A write is performed whole or not at all. A read returns nothing to
       the bus.
   * - ADC word while the core or the ADC side is in reset
     - Dropped.


Test ports
==========

In scan shift, hold scan_en and test_mode at 1, and hold rst_n, adc_rst_n
and presetn at 1, because the reset synchronizers are in the chains and
their flip-flops are cleared directly from those pins. All three clocks
then run at 25 MHz from one source. The eight chains run from scan_in[i] to
scan_out[i]. Their lengths are equal within 1%: chains 0 to 6 hold 2609
flip-flops and chain 7 holds 2610 (route-21 record). In the RTL scan_in is
unconnected and scan_out is 0, because the chains are stitched during
placement.
