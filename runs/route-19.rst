==================================================
route-19: the trunk repaired after the ECO rounds
==================================================

Cause
-----

route-17b's routing stage meets the trunk rule, and the ECO stage's repair
rounds leave 8 of 1006 trunk nets off it at the southwest corner of the
lower middle strip (see "route-18: room for the trunk at the lower middle
strip"). Two probes on route-17b's final layout showed what mends them
(short sessions of the layout tool, not part of the flow):

=============================================================  ====================  =======================
Probe                                                          Off the rule          Worst setup / hold
=============================================================  ====================  =======================
as built                                                       8                     +0.244 / +0.151 ns
the off-rule trunk nets routed again first, in rounds, with    5, 4, then 4          +0.244 / +0.084 ns
wire allowed between the tracks
=============================================================  ====================  =======================

On the tracks alone, such rounds had left 10 on route-16g's layout. The new trunk
wires move the clock of the registers below them, so hold falls on scan
paths between the delay gather's engines.

Fix
---

The ECO stage now ends in a second session, from the layout that its repair
rounds write (``flow/eco_trunk.tcl``):

* two rounds of trunk repair, each routing the off-rule trunk nets again
  ahead of the others with wire allowed between the tracks;
* one repair round, which brings hold back to the stage's 0.15 ns margin;
* the stage's former last steps: the check of slew and load on the full
  extraction, fill, the layout and the hand-off views.

Trials
------

All trials but route-19c start from route-17b's final layout (floorplan to
the final layout unchanged) and change the ECO stage only. The counts are the flow's
finder, which applies the trunk check's rule.

==========  ==============================================================  ==================  ===========================================
Trial       ECO stage                                                       Off the rule        Outcome
==========  ==============================================================  ==================  ===========================================
route-19a   trunk repair with wire between the tracks at the end of the     8, 7, 8; 9 after    setup +0.244 ns, hold +0.151 ns; not kept
            rounds' session, then one repair round and the trunk repair     the repair round;
            again                                                           10 at the end
route-19b   as 19a, with wire between the tracks in the rounds' routes      12 before the       stopped
            too                                                             trunk repair, 11
route-19c   as 19a, on route-18's layout                                    14, 13, 12, 11,     setup +0.303 ns, hold +0.152 ns; not kept
                                                                            11; 10 at the end
route-19d   second session: two rounds of trunk repair                      8, 5, 4             setup +0.244 ns, hold +0.097 ns; not kept
route-19e   as 19d, then one repair round and two more rounds of trunk      4 after the         setup +0.244 ns, hold +0.151 ns; the last
            repair                                                          repair round, 4     trunk repair gained none in 14 minutes
                                                                            at the end
route-19f   as 19d, then one repair round                                   4                   kept (below)
==========  ==============================================================  ==================  ===========================================

The trunk repair gains only in a session of its own, and a third round
gained nothing in over ten minutes in the probe, so the stage stops at two.
The repair round after it found 24 hold endpoints under the 0.15 ns margin
and, in mending them, added 1,418 hold buffers and resized 474 cells
(0.2% of cell area); its routes pushed no trunk net off the rule.

Results
-------

route-19f is commits ``50ecd25`` and ``5e101da``. The flow's figures:

* ECO rounds, as route-17b: setup +0.244 ns, hold +0.151 ns, 8 trunk nets
  off the rule.
* Trunk repair in the second session: 8, then 5 and 4 nets off the rule;
  hold +0.097 ns after it.
* Repair round: setup +0.244 ns, hold +0.151 ns, no pin over a slew or load
  limit on the full extraction; 4 trunk nets off the rule.

Own checks on route-19f (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` on its layout, 4.8 minutes):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.324 to 2.634 ns (skew 0.310 ns),   pass
                                       adc_clk 0.108 ns, pclk 0.018 ns skew
Clock slew, every tree pin             worst 0.378 ns (slow), 0.253 ns          pass
                                       (typical), 0.222 ns (fast), both modes
Trunk double rule                      4 of 1006 trunk nets miss                fail
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.85% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

Against route-17b, the skew of clk rose from 0.289 to 0.310 ns and the worst
clock slew at the fast corner from 0.170 to 0.222 ns, at the input of a
buffer in the tree of one of the delay gather's bank gates
(``clkbuf_3_5_0_u_delay_gather__01061_``). The four nets still off the rule
are clock nets of the delay gather's bank gates, with 115 narrow stretches,
6 narrow gaps and one via down to Metal3 away from a pin, along the west end
and the bottom edge of the lower middle strip (x 497 to 720 um, y 913 to
1050 um). The sign-off run on route-19f is signoff-11 (see "Eleventh whole
sign-off run").
