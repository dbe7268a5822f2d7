===================
Placement closure
===================

These runs took the design from the first floorplan to placed timing that
meets the period at the slow corner with the long-life set-up. Each stage
reruns from the DEF of the one before (``make place layout-report``), and
the figures are from ``build/layout/3_place.rpt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - place-4a
     - first floorplan at four lines
     - -6.053
     - -419.5
   * - place-2a
     - two lines, scan ports gated by test_mode, planned SRAM offset in the report
     - -0.288
     - -1.1
   * - place-2b
     - front values registered at each lane, ADC word registered at each group
     - -1.038
     - -11.6
   * - place-2c
     - LAG, line position and carrier copied at each lane
     - +0.036
     - 0.0

place-4a
--------

At four lines (245,126 placed cells) two classes failed. The scan ports
carry a 10 ns budget in both modes, which no path on the 8 ns core clock can
meet, and the timer still checked the scan data pins with scan_en held at 0.
Each chain end now passes an AND with test_mode, so in functional mode
scan_in reaches no flip-flop and scan_out is a constant 0. The functional
paths were the lanes' address computation, 14 logic levels from the
sequencer's front registers up to 2 mm away.

place-2a
--------

With two lines the core is 2825.76 x 2260.44 um at 61.9% starting
utilization. Without the planned SRAM offset the read paths showed -0.457
ns, as the specification's read budget predicts (7.51 ns derated
clock-to-output, 0.30 ns repair buffer, 0.39 ns setup in 7.76 ns). With the
0.8 ns offset modelled they have +0.34 ns::

    7.51    7.51 ^ g_group[0].u_line_buffer.g_sram[0].u_sram.u_macro/B_DOUT[0]
    0.30    7.81 ^ max_cap8115/X (sg13g2_buf_2)
    0.80    8.80   clock network delay (ideal)
            0.34   slack (MET)

The remaining misses were two wires across the die: the shadow carrier from
the sequencer into each lane's carrier multiply (-0.29 ns) and the ingest's
word and tag into group 3's write multiplexer (-0.17 ns).

place-2b
--------

Each lane now registers the front values it receives, and each line buffer
registers the ADC word before its three write cycles (the next word is taken
in the third). The read request leaves one cycle later, which does not
change the latency from the SRAM read to the output, and the write release
after slot 19 keeps its margin (the specification, section Frames). The
carrier multiply was cured, but the shadow LAG now led the list at -1.04 ns,
because the address adders moved next to the lane's new registers and left
LAG as their only input from the sequencer::

    -1.04 u_sequencer.sh_lag[1] -> g_line[1].g_lane[0].u_rotation_lane.rd_en[1]

place-2c
--------

Each lane also keeps copies of LAG, its line position and the carrier,
loaded on its own clock, so no input of the address or the phase comes from
across the die. The worst path is now inside the engine bank (the bank's
constant square into an engine's radicand adder, +0.04 ns), and the SRAM
reads have +0.38 ns.

Open after place-2c
-------------------

* 74 pins exceed the 0.8 ns data slew limit after placement repair (worst
  1.10 ns, on long lane and sequencer nets). The clock-tree stage repairs
  design rules again.
* Hold and clock-tree timing are not run at this stage.
* The SRAM read margin rests on the 0.8 ns offset, which the clock tree must
  still build (review case R10).
