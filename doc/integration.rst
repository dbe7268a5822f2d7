===============================
Sestri-BF integration notes
===============================

Sestri-BF is delivered as one hard block, ``sestri_bf``, with its data
flowing from the ADC lanes on the west edge to the output stream on the east
edge. Its outline is a 1.25:1 rectangle that is fixed at RTL freeze, and the
abstract gives the final size and pin positions. These notes cover what the
chip must provide around it.

The hand-off holds the GDS, the LEF abstract, Liberty timing models of the
functional mode at the slow and fast long-life corners, the netlist, the
SPEF, the constraints of both modes and the long-life set-up script. The
constraints come twice. ``constraints/func.sdc`` and
``constraints/shift.sdc`` are the sources: they read the set-up script,
which applies the derates of the one corner whose library is loaded, and
the sign-off command's procedure that places each port budget at the mean
clock arrival. ``sestri_bf.sdc`` (functional) and ``sestri_bf_shift.sdc``
(scan shift) are written from the final layout with the budgets resolved to
numbers, so they stand alone, but they carry the larger late derates of the
slow and fast corners together. Time one corner with the sources, or with
the written files and that corner's derates from the set-up script.


Port budgets
============

Budgets count from the mean clock arrival at the block's registers. The
timing model carries the block's clock insertion delays, so include them
when you balance the chip's clocks to the block's clock pins. Every input
is timed as driven by ``sg13g2_buf_4`` and every output as loaded with
30 fF. Drive the inputs at least that strongly and keep the output loads
within that.

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 14 36

   * - Ports
     - Edge
     - Clock
     - Budget
     - What the chip must meet
   * - ``adc_valid``, ``adc_tag``, ``adc_data``
     - west
     - adc_clk
     - input 11 ns
     - stable at the port from 11 ns after an adc_clk edge until that edge
       of the next cycle
   * - ``out_data``, ``out_valid``
     - east
     - clk
     - output 3.6 ns
     - 3.6 ns from the port to the receiving register, setup included
   * - ``out_ready``
     - east
     - clk
     - input 3.6 ns
     - at the port within 3.6 ns after a clk edge
   * - ``tx_marker``
     - north
     - clk
     - input 3.2 ns
     - at the port within 3.2 ns after a clk edge
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - north
     - pclk
     - input 10 ns
     - at the port within 10 ns after a pclk edge
   * - ``prdata``, ``pready``, ``pslverr``
     - north
     - pclk
     - output 10 ns
     - 10 ns from the port to the receiving register, setup included
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - north
     - shift clock
     - 10 ns each way
     - in scan shift at 25 MHz

All inputs also have a hold budget of zero, so do not let them change
before the edge that samples them. The resets are asynchronous and have no
budget.


Clocks
======

The periods and uncertainties of ``clk``, ``adc_clk`` and ``pclk`` are in
*Sestri-BF specification*, section *Clocks, crossings and resets*. The three
clocks are asynchronous to one another, and the block takes any phase
between them. The setup uncertainty of 3% of each period covers your jitter.
The block keeps up with an adc_clk period down to 24 ns, and it is verified
at 1% fast and 1% slow. Keep all three clocks running while any reset is
asserted and between transmits, because the crossings see resets and the
transmit state only through them. Between transmits the block gates its own
clocks.

In scan shift, drive all three clock pins from one tester source at 25 MHz.


Resets
======

``rst_n``, ``adc_rst_n`` and ``presetn`` are active low and assert
asynchronously, and each is released inside the block on its own clock.
Hold each low for at least the minimum length given in *Sestri-BF
interface*, section *Resets*, with the clocks running. They can be released
in any order. At power-up, assert all three together. Hold
``test_mode`` at 0 in function, because at 1 it holds the block's resets
inactive.

After rst_n the registers are at their reset values and markers are
ignored until software sets CTRL.ENABLE and the precompute of the delay
constants has finished. A reset of one domain alone is described in
*Sestri-BF interface*, section *Resets*.


Power grid and drop
===================

The block's grid has Metal1 rails, horizontal Metal5 straps over the SRAM
strips and vertical VDD and VSS straps on TopMetal1 over the whole core. The
TopMetal1 straps are the supply pins of the abstract. The SRAMs' VDDARRAY!
is joined to VDD inside the block. The block uses no TopMetal2.

Run your TopMetal2 VDD and VSS straps horizontally across the block at a
200 um pitch for each net, and place vias down to each TopMetal1 strap of
the same net that they cross. The block's static IR-drop check feeds the
grid at those crossings, and its limit of 2% per rail counts from them. The
drop of the chip's TopMetal2 grid and pads up to the crossings comes on top,
so it must fit within the chip's own share of the supply budget.

The positions that the check assumes are listed with the power sources of
the block's sign-off configuration, which ``make power-sources`` writes from
the routed layout. If your straps sit elsewhere, the feed points move by
less than one pitch, and the block's drop check should be rerun with your
positions.

Route nothing of the chip over the block below TopMetal2. Signals inside
the block use Metal1 to Metal5, and TopMetal1 carries its straps.

The block's rows hold standard-cell fillers without decap cells, and its
layout has no metal or Activ fill. Fill the block with the chip's fill, and
check the density rules at the chip, since the block's sign-off ran its DRC
without the kit's density and extra rules. The kit's density deck, run on
the block's GDS of route-21g without fill, breaks only minimum-density
rules, which fill mends: the global minimum on Metal1 to Metal5 (35%) and on
TopMetal1 and TopMetal2 (25%), and the 25% minimum in 800 um windows on
Metal2 to Metal5 (26 to 31 windows a layer). No maximum-density rule and
no Activ or GatPoly rule is broken. The extra rules were not run.


Scan
====

The block has full scan on eight chains, from ``scan_in[i]`` to
``scan_out[i]``, of equal length within 1%: chains 0 to 6 hold 2609
flip-flops and chain 7 holds 2610 (route-21 record). In scan shift, hold
``scan_en`` and ``test_mode`` at 1, and hold ``rst_n``, ``adc_rst_n`` and
``presetn`` at 1. ``scan_en`` opens every clock gate, and ``test_mode``
holds the synchronized resets inactive. The reset synchronizers themselves
are in the chains and are cleared directly from the reset pins.

A chain that crosses clock domains does so through one lockup latch, so the
chains shift correctly from one tester source. In scan shift every path
between the domains is timed for setup and hold, because one source drives
all three clock pins. Capture runs under the functional constraints, which
cut the hold check between the asynchronous domains, so pulse one clock
domain per capture cycle and no capture depends on hold between domains.
