=======================
Sestri-BF design review
=======================

The plan was reviewed against the requirements before design work, and its
changed parts were reviewed again. Each finding below was shown with a
concrete failing case, and the plan was changed for each. Cases R1 to R10
come from the first review and S1 to S5 from the second. Bench runs are
named as in the testbench, and layout items name the run record that covers
them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On axis at n = 128 (about 2 cm) the delay T + R is 128.0. A delay
       bus in 7.8 format wraps it to 0, and the lane reads the wrong ring
       slot, because s mod 128 cannot give s mod 86.
     - high
     - The gather carries the excess E = T + R - n as signed Q8.8, and the
       engines subtract n/2. The address is (n + e) mod 86 plus the row
       base.
     - bench run deep
   * - R2
     - With CARRIER = 0.7 and delays of 40.25 and 41.25, the phases must be
       0.175 and 0.875 cycles. The delay fraction alone gives 0.175 for
       both, and two equal echoes sum to 1.18 instead of 2.
     - high
     - The phase is taken over the whole delay, frac(CARRIER x (n + E)),
       with an accumulator of CARRIER x n per frame.
     - bench run phase
   * - R3
     - An 85-word ring that is written during the frame holds only 84
       readable samples, so a row 84 samples behind the shortest path gets
       weight zero.
     - medium
     - Rings of 86 words. Rows 0 to 14 in SRAM i mod 3, row 15 split by
       sample parity over SRAMs 0 and 1, with a read slot reserved on both
       (24, 24 and 20 slots).
     - bench run window
   * - R4
     - A frame that starts when its set is written still passes about six
       cycles of gather and address logic, so its first slots use the
       previous sample's delays. Reading later instead lets set f + 2
       overwrite sample f - 84 while slot 22 reads it.
     - high
     - The delay side runs a frame ahead with double-buffered engine
       results. The first read starts in the cycle after the set is
       written, and the write of set f + 2 waits until frame f has read
       rows 0 to 14 (slot 19). Row 15 of that set is written at least five
       cycles after its last read.
     - RTL assertions (one address never read and written in a cycle, each
       read uses its own frame's delays), active in bench runs workload and
       adc_fast_slow
   * - R5
     - With adc_clk 100 ppm fast, sets complete every 24.9975 cycles and
       25-cycle frames fall one cycle behind per 400 sets. Within 160 us
       the last slot of frame f reads the slot that set f + 2 writes.
     - high
     - 24 read slots per frame. A frame starts when its set is written and
       at least 24 cycles after the previous one.
     - bench run adc_fast_slow
   * - R6
     - adc_rst_n low for 1 us at f = 300 flushes about five sets, but the
       next set is counted as 301. All later samples use delays about
       1.1 us off, and nothing is flagged.
     - medium
     - A flush, a FIFO overflow or a tag out of order ends the transmit
       with a sticky status bit and terminator words, and the block waits
       for the next marker. A second event before the terminators sets its
       bit too.
     - bench runs abort and resets_alone
   * - R7
     - presetn falls 0.1 ns before the clk edge at which the bridge writes
       LAG from 20 to 83. Strobe, address and data clear inside the
       register's setup window, and LAG can become 87. adc_rst_n can tear
       the FIFO's read side the same way.
     - medium
     - Each side of a crossing sees the other domain's reset through a
       synchronizer on its own clock. Held address and data are not reset,
       so a cut access takes effect whole or not at all.
     - bench run crossing_resets
   * - R8
     - 4.6 mm2 as placed needs a core of 7.4 mm2 at 62%, but the trial
       outline of 2.75 mm x 2.2 mm gives 6.05 mm2, which is 76% before the
       tree and repairs.
     - medium
     - Trial outline about 3.05 mm x 2.44 mm. The outline is set at RTL
       freeze from the scan netlist's area, with the die at 1.25:1.
     - placement run record, with the floorplan check of utilization and
       of the die's ratio
   * - R9
     - The west region would hold about 46,000 cells (1.23 mm2) in at most
       1.06 mm2 (116%). A group's lanes placed opposite the middle SRAM
       would reach 143% while the rest of the band stays under half used.
     - high
     - Regions sized from synthesized area at about 62%. Lanes spread along
       the whole half-band. The engines split into two halves at the west
       ends of the bands if the west region overflows.
     - placement run record (density map, layout picture, read-data
       transport of up to 2 mm timed at the slow corner)
   * - R10
     - With 0.2 ns clock slew the SRAM clock-to-output is 6.63 ns, 7.52 ns
       derated. With the SRAM on its own branch from the root at 2.9 ns
       insertion, slack is -0.04 ns despite a 0.5 ns offset, because the
       derates act on the uncommon clock paths.
     - high
     - Offset of about 0.8 ns sized from the derated budget. Each SRAM clock
       is taken from its capture registers' gated branch within about 1 ns
       of their leaves.
     - post-CTS timing run record (SRAM read paths and SRAM input hold at
       the slow corner with the long-life derates)
   * - S1
     - Before the transmit focus the excess is negative. With the window
       0 <= E <= LAG, a focused transmit (F = 200, y = 10, n = 380,
       PITCH = 0.65, LAG = 60, line at row 32) gives E of about -4.1 to
       -3.0 and zeroes whole lines.
     - high
     - The transmit formula holds on both sides of the focus with its sign
       rule. The window is e from LAG - 84 to LAG with m >= 0.
     - bench run window
   * - S2
     - An aborted transmit could not mark its last sample, because the last
       good word had often left the port before the abort was known, and
       the FIFO could be full when the abort came.
     - medium
     - One terminator word per line with first = last = 1, transmits of at
       least two samples so no data word has both flags, and four FIFO
       entries reserved for terminators.
     - bench run abort
   * - S3
     - Rows outside the window were still read, and such a read could hit
       the address being written in the same cycle.
     - medium
     - The read enable stays low for an out-of-window row, and the lane
       adds zero. An RTL assertion checks that the two ports never access
       one address together.
     - bench run window
   * - S4
     - Which set follows the marker as set 0 was not defined across the
       ADC crossing, so a transmit could start one set early or late and
       shift its image by one sample.
     - medium
     - Set 0 is defined at the ports, with a marker window that the system
       must keep clear of tag-0 words.
     - bench run marker
   * - S5
     - A reset of one domain returns its toggle register to zero, which
       the other side could take as a handshake toggle and complete a
       phantom access.
     - high
     - Each received toggle passes two more flops than the received reset,
       and the received reset blocks completions and new requests.
     - bench run crossing_resets
