======================================
route-17: the trunk down both channels
======================================

Cause
-----

The specification's trunk runs down both channels on Metal4. Up to
route-16i it ran down the west channel only: a root at the channel's mouth
in the upper band, a repeater at its mouth in the lower band, and the east
region fed from that repeater along the lower band. route-16i also left 11
of 1074 trunk nets off the double rule, ten of them in one spot west of the
west channel (see "route-16: the clock trunk held through the ECO stage").

All runs here start from route-16i's placement (floorplan and placement
unchanged, ``3_place.def`` identical) and change the clock tree stage or
later stages only. route-17b's change is commit ``483fd5a``; the changes of
the other trials are not kept in the repository and are described here.

The trunk as built from route-17b
---------------------------------

The root and the band driver beside it stay at the west channel's mouth in
the upper band, and the band driver feeds the taps of the upper band and the
west region as before. Each channel now has a driver at its mouth in the
upper band, fed by the root, and a repeater at its mouth in the lower band,
with the wire between them down the channel on Metal4. The lower band is
split midway between the channels into two halves, each with its own tap
fed by its channel's repeater, and the east region's tap, at mid-height, is
fed by the east channel's upper driver.

========================  ============  ============  ===========
Tap                       Registers     Sinks         Delay cells
========================  ============  ============  ===========
upper band                4,822         28            0
west region               8,217         37            0
lower band, west half     1,531         7             1
lower band, east half     2,700         2             1
east region               1,741         3             1
========================  ============  ============  ===========

Trials
------

==========  ==============================================================  ===================================================
Trial       Change                                                          Outcome
==========  ==============================================================  ===================================================
route-17a   east channel added; its lower repeater feeds the east region    clock tree stage: taps' latest mean arrival 2.435 ns
            along the lower band; the lower band keeps one tap              and branch target 2.733 ns (route-16i: 2.327 and
                                                                            2.548 ns); stopped in its ECO stage
route-17b   as 17a, with the lower band split into halves and the east      kept (below)
            region fed from the east channel's upper driver
route-17c   17b's ECO stage with every trunk net given to the repair        ``7_eco.def`` identical to 17b's; not kept
            rounds' routes as a net to route first
route-17d   17b's ECO stage with global routing counting 30% less of        the rounds' routes tapered 9, 9, 9, 10, 9, 9 and 8
            Metal4 and Metal5 round both west corners of the middle         trunk nets (17b: 8, 9, 10, 8, 8, 8, 8, 8); stopped
            strips (135 x 135 um each)
route-17e   17b with the routing stage's hold repair at the ECO stage's     routing stage hold +0.109 ns (17b: +0.065 ns); the
            0.15 ns margin (0.10 ns before), so that the hold cells are     ECO stage's first round still added 3,987 hold cells
            routed with the rest                                            and 1,280 repeaters, and its routes tapered 8, 10,
                                                                            12 and 13 trunk nets; stopped
route-17f   17b with each clock gate whose registers span regions split     the tree builder put inverters under the east tap,
            into a copy per region, and every such gate moved into the      which the trunk's scripts do not follow; with them
            region of most of its registers                                 kept out, the east tree was 0.36 ns slower (its
                                                                            accumulator and output gates had moved) and the
                                                                            branch target 2.731 ns; stopped
route-17g   as 17f, with only the gates that get a copy moved: 19 copies    branch target 2.502 ns; routing stage 3 trunk nets
            (delay gather bank gates 1, 2, 3, 5 and 7, the gather and       off the rule after its repair (17b: 0); ECO stage
            transmit gates, the ingest gates)                               setup +0.211 ns, hold +0.151 ns, 9 trunk nets off
                                                                            the rule; not kept
==========  ==============================================================  ===================================================

route-17a's east region is reached down the east channel and then along the
lower band and up to mid-height again, about 0.8 mm more wire than it needs,
and the root drives 1.4 mm more wire, which delayed every tap. route-17b
feeds the east region from the channel's upper mouth and shares the lower
band between the two channels, so that no tap is far from its feed.

route-17b
---------

The flow's figures:

* Clock tree stage: branch target 2.412 ns and clk mean register arrival
  2.420 ns at the slow corner (route-16i: 2.548 and 2.590 ns); setup
  +0.256 ns, hold +0.064 ns.
* Routing stage: 1005 trunk nets under the rule, 0 off the rule after the
  trunk repair, 0 router markers, 0 antenna violations; extracted setup
  +0.234 ns, hold +0.065 ns.
* ECO stage: setup +0.244 ns, hold +0.151 ns, no pin over a slew or load
  limit on the full extraction, 8 trunk nets off the rule.

Own checks on route-17b (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` on its layout):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.324 to 2.614 ns (skew 0.289 ns),   pass
                                       adc_clk 0.108 ns, pclk 0.018 ns skew
Clock slew, every tree pin             worst 0.378 ns (slow), 0.253 ns          pass
                                       (typical), 0.170 ns (fast), both modes
Trunk double rule                      8 of 1006 trunk nets miss                fail
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.85% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

The SRAM offsets are 0.653 to 0.725 ns for the upper groups and 0.996 to
1.088 ns for the lower ones. The worst clock slew, 0.378 ns at an adc_clk
tree buffer's input, is 22 ps under the limit (route-16i: 0.371 ns).

The 8 trunk nets off the rule are all clock nets of the delay gather's
bank gates. Their 55 narrow stretches and 8 narrow gaps lie at x 457 to
581 um and y 638 to 939 um, all but one within 60 um of the southwest
corner of the lower middle strip (x 542, y 922 um). The sign-off run on
route-17b is signoff-10 (see "Tenth whole sign-off run").

What limits the trunk rule
--------------------------

Pictures of route-17b's Metal4 and Metal5 at that corner show every
Metal4 track taken between x 500 and 542 um beside the strip's west end:
the traffic between the bands on the west side passes there, since the
middle strips block Metal4 from x 542 to 2679 um except in the channels. The
delay gather's bank gates stand in the west region and clock registers in
the west region and in the west ends of both bands (bank gate 2 clocks 283
registers in the west region, 414 in the lower band and 264 in the upper
band), so their tree nets cross that corner.

The routing stage keeps the rule there (0 nets off it on route-17b). The
ECO stage's first repair round adds about 1,240 repeaters and 5,040 hold
cells and routes 19,000 nets again, and its routes lay 8 trunk nets at the
default width. Probes on route-16i's final layout (short sessions of the layout tool,
not part of the flow) routed the off-rule trunk nets again first, with the
signal nets near them taken up as well:

=================================================================  ============
Probe                                                              Off the rule
=================================================================  ============
as built                                                           12
4,744 signal nets within 3 um of the nets' wire taken up           11
2,682 signal nets within 20 um of the narrow stretches taken up    10
=================================================================  ============

The counts are the flow's finder, which applies the trunk check's rule.
Neither left a router violation, and neither closed the rule: the room is
short over the whole corner, not beside the nets alone.

route-17d, route-17e and route-17g then tried three different causes: the
ECO stage's routes spreading into the corner (17d), the hold cells that the
ECO stage adds after detailed routing (17e), and the gated trees that cross
the corner (17g). None closed the rule. On route-17g the gather's trees no
longer cross the corner, but the ECO stage's routes left 9 other trunk
nets off the rule instead (a bank gate copy's tree, two adc_clk tree nets,
a leaf net of the lower band's west tap, an SRAM branch net and three
gather nets). The trunk rule therefore stays open at route-17b's 8 nets:
the routing stage meets it, and the ECO stage's repairs, about 5,000 cells
routed after the trunk, take the tracks that it needs wherever routing is
short, which is west of the middle strips. Closing it needs fewer repairs
after routing or more Metal4 there, which is a change of the floorplan or
of the repair strategy.
