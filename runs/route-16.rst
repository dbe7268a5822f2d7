====================================================
route-16: the clock trunk held through the ECO stage
====================================================

Cause
-----

On route-15 the routing stage left 1 trunk net off the double rule and the
ECO stage's repair rounds 23 (the project's own trunk check; see "route-14
and route-15: the trunk rule and slew near the limit"). Mending the trunk
after the rounds had failed (route-15b and the plain reroute trial). The
trials below keep the trunk from being moved instead. All of them start
from route-15's routing-stage layout (floorplan to routing unchanged,
commit ``14b504f``) and change only the ECO stage; the trunk counts are the
flow's own finder, which applies the trunk check's rule.

Probes on route-15's layouts
----------------------------

Each probe is a short session of the layout tool on the routed DEF; none is part of
the flow.

* Trunk nets marked special with their wire and rule in place: extraction
  reads them as before (setup +0.220 ns and hold +0.098 ns on the
  routing-stage layout both ways), and the legalizer's placement check
  passes. 10,700 nets that came within 1 um of the trunk's wire at the
  rule's width had their wire taken off and were routed again with the
  trunk held: 0 router violations while held and after release, no trunk
  net newly off the rule (still 1), and no trunk wire moved. The router
  therefore keeps the rule's spacing from a special net's wire.
* Trunk nets marked special with their wire copied into special shapes:
  extraction reads the shapes, but the legalizer's placement check fails
  every cell under a special shape on Metal2 or below (4,153 cells), and
  without those shapes the nets are open and extraction stops.
* Obstructions at the rule's spacing over the trunk's wire: the router
  counts each obstruction against the wire under it (about 14,000 to
  15,500 violations that it cannot mend, and that the repair rounds count
  as new).

ECO-stage trials
----------------

==========  ==============================================================  ===========  ===============================================
Trial       ECO stage                                                       Trunk nets   Outcome
                                                                            off rule
==========  ==============================================================  ===========  ===============================================
route-16a   the rounds as route-15; each trunk net that they left off the   31, then 24  8 kept wires fitted (the other 23 nets had a
            rule gets back a copy of its wire kept before the rounds; the                cell moved by the rounds' legalization); the
            trunk is then held as special shapes behind obstructions and                 held route pushed other nets aside: 9 pins over
            the other nets routed round it                                               the 0.8 ns slew limit, up to 1.20 ns; stopped
route-16b   as 16a, with the cells on trunk nets locked                     10           all 10 wires put back; the held route fought 20
                                                                                         to 60 violations for over 16 minutes; stopped
route-16c   trunk held through the whole stage as special shapes            (none run)   every repair round undone by the placement
                                                                                         check (cells under special shapes); stopped
route-16d   trunk held through the whole stage, wire in place, behind       (none run)   every round undone for about 15,500 new router
            obstructions at the rule's spacing                                           violations; stopped
route-16e   as 16d, with a route ahead of the rounds so that they start     (none run)   stopped in its first round once the probe
            from the router's count                                                      without obstructions had passed
route-16f   trunk held through the whole stage, wire in place, no           1            the rounds' routes left violations beside the
            obstructions; cells locked                                                   trunk west of the west channel and the rounds
                                                                                         put their repairs back there: hold stayed at
                                                                                         +0.057 ns through the first rounds, and 127
                                                                                         pins ended over 0.8 ns, up to 2.01 ns; not kept
route-16g   cells locked; the rounds as route-15; the trunk nets that they  11, 10, 10   kept (below)
            left off the rule routed again first and apart with every
            other trunk net held; then the whole trunk held through the
            slew rounds and released at the end
route-16h   as 16g, with 0.45 ns of setup kept in hand in all rounds        6, 6, 6      hold repair waited for the third round; after
            (0.35 before)                                                                the trunk repair and the held slew rounds 72
                                                                                         pins over 0.8 ns, up to 1.51 ns, and hold
                                                                                         +0.070 ns; not kept
route-16i   route-15's stage with the cells on trunk nets locked until its  12           kept: the flow's setup +0.222 ns, hold +0.150
            last route; no hold of the trunk                                             ns, no pin over 0.8 ns; signoff-9 passes
==========  ==============================================================  ===========  ===============================================

route-16g
---------

The flow's figures on its own extraction, ECO log of route-16g:

* Cells on trunk nets locked: 4,155. The first repair rounds end at setup
  +0.225 ns and hold +0.149 ns (route-15: +0.248 and +0.150 ns after all
  rounds) and leave 11 trunk nets off the rule (route-15: 23 at the end,
  27 in route-15b after the rounds).
* The trunk repair with the other 1,065 trunk nets held: 11, then 10 and
  10 after two rounds (5 and 10 minutes). The ten nets lie west of
  the west channel, eight of them among the delay gather's clock nets; each
  has a stretch of Metal4 or Metal5 at the default width away from its
  pins.
* The slew rounds at the 0.68 ns target with the whole trunk held: setup
  +0.221 ns, hold +0.150 ns, no pin over the 0.8 ns limit on the full
  extraction.
* Release and a last route: 0 router violations, 10 trunk nets off the rule
  (the own check counts 9 of 1074).

Own checks on route-16g: insertion delay and skew pass (clk 2.489 to
2.859 ns, skew 0.370 ns; adc_clk skew 0.177 ns; pclk 0.021 ns), clock slew
worst 0.371 ns at the slow corner, scan shift through the eight chains
passes, the four-state reset passes, the routed netlist is equal to the
RTL, and the trunk check fails on 9 of 1074 nets.

Sign-off of route-16g (signoff-8)
---------------------------------

``signoff run signoff/sestri_bf.toml --record`` on route-16g, stopped after
its first 21 checks, since the slack check had failed and the next layout
was to be built into the same folder; no figure of it went to
``signoff.csv``. Lock, design, bench, coverage, size, placement, structure,
grid, antenna, macros, crossings, equiv, mutants, gatesim, parasitics,
electrical (worst data slew 0.750 ns at the slow corner), corners and power
passed; **slack failed**: setup -0.0025 ns at the slow corner in ``func``,
one endpoint, ``u_ingest.wr_data[48]`` to
``g_group[0].u_line_buffer.hold_lane[48]``, the transport from the ingest
buffer across the SRAM strips; hold +0.127 ns (fast corner, ``shift``).
DRC, LVS and the later checks did not run.

The flow's own extraction and timer read the same path at +0.410 ns: its
data arrive 0.407 ns later in sign-off, each of its eight repeaters, most
of them ``buf_1`` and ``buf_2`` driving 40 to 160 fF of wire, 5 to 9% slower,
as the 12% of extra capacitance of sign-off's slow corner gives. The ECO
stage kept 0.35 ns of setup in hand for that, which covers route-15's paths
(+0.119 ns in signoff-7) but not this one.

route-16i
---------

route-16i keeps one part of the trials: the cells on trunk nets (4,155
buffers, clock gates and antenna cells) are locked from the start of the
repair rounds to the stage's last route, so that legalization does not move
them and route their nets again. Nothing else of route-15's ECO stage
changes (commit ``118f860``). The flow's figures:

* First repair rounds: setup +0.226 and +0.225 ns, hold +0.146 and
  +0.149 ns, pins at or over 88% of a limit 191 and 3 (route-15: +0.248
  and +0.150 ns).
* Slew rounds at the 0.68 ns target: setup +0.222 ns, hold +0.150 ns, no
  pin over 0.8 ns on the full extraction.
* Trunk nets off the rule at the end: 12 by the flow's finder, 11 of 1074
  by the own check (route-15: 23).

Own checks on route-16i (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` on its layout):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.488 to 2.785 ns (skew 0.297 ns),   pass
                                       adc_clk 0.129 ns, pclk 0.020 ns skew
Clock slew, every tree pin             worst 0.371 ns (slow), 0.249 ns          pass
                                       (typical), 0.198 ns (fast), both modes
Trunk double rule                      11 of 1074 trunk nets miss               fail
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.84% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

The trunk check's 11 nets hold 122 shapes off the rule: 39 Metal4 and 69
Metal5 stretches at the default width, 8 and 5 gaps of single spacing on
Metal4 and Metal5, and 1 stretch of Metal3 away from a pin. Ten of the
nets miss it in one spot of about 140 x 80 um west of the west channel
(x 495 to 635 um, y 855 to 940 um), mostly the delay gather's clock nets,
where route-16f's routes also left violations with the trunk held: the
router finds too few tracks there to keep the rule and still make way for
the repairs. The eleventh is a line buffer's gated clock net beside the west
channel (x 1157 to 1290 um). The sign-off run on route-16i is signoff-9 (see "Ninth whole
sign-off run").

What limits the trunk rule
--------------------------

Every way tried keeps the rule only where it costs the repairs routing
room, and the room is short west of the west channel: held trunk nets
(route-16a to route-16h) turn the repairs' detours into slew and setup
misses there, and free ones are pushed aside and lose the rule. Closing it
needs more room at that place (the delay gather's clock nets and the
trunk's taps beside the west channel), which is a change of placement or
of the tree, ahead of routing; it was not tried in this run.
