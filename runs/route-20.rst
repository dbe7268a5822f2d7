======================================================
route-20: the routing stage's trunk wire restored
======================================================

Cause
-----

route-19f leaves 4 of 1006 trunk nets off the double rule, all of them
clock nets of the delay gather's bank gates along the west end and the
bottom edge of the lower middle strip (see "route-19: the trunk repaired
after the ECO rounds"). Their narrow stretches are short Metal5 jogs at the
default width in a staircase along the strip's pin edge (y 917 to 934 um)
and Metal4 stretches in the corridor west of the strip (x 496 to 503 um).
The routing stage's layout (``6_final.def``) meets the rule on every trunk
net, and the ECO stage moves no cell on a trunk net (they are locked through
its repair rounds), so the routing stage's wire of those nets still fits
their pins. Every earlier trial routed the nets again; none had given them
back a wire that was known to keep the rule and held it there.

Probes on route-19f's final layout
----------------------------------

Short sessions of the layout tool on route-19f's ``7_eco.def``, not part of
the flow. The counts are the flow's finder, which applies the trunk check's
rule.

=================================================================  =========  ===========================================
Probe                                                              Off the    Other effects
                                                                   rule
=================================================================  =========  ===========================================
the 4 nets' routing-stage wire put back (by their statements in    5          the restored wire meets a fifth trunk
the layout file)                                                              net's wire
restored wire held (net marked special); the 311 nets with wire    3, then 0  0 router markers; setup +0.230 ns, hold
within 0.5 um of it taken up and routed again, their 6 trunk nets             +0.151 ns; 19 pins over the 0.8 ns slew
first; one round of trunk repair; hold released                               limit (the neighbours route without timing)
the same with the 550 nets within 1.0 um (21 trunk nets)           1, then 1  hold +0.043 ns; not taken further
=================================================================  =========  ===========================================

In the first version of the new session (below; not committed), a repair
round with the restored wire released mended the slew misses but pushed 2
of the 4 restored nets off the rule again. Held through the round, with the
cells on trunk nets locked, the wire stayed in place.

Fix
---

The ECO stage gets a third session:

* ``flow/eco_trunk.tcl`` ends after its repair round with the fill and
  writes ``7_eco_trunk.def`` and the names of the trunk nets still off the
  rule.
* ``flow/restore_trunk.py`` copies that layout with each such net's
  statement replaced by the routing stage's, where the net's connections
  and the cells and ports on it are the same in both (placement, master and
  orientation); any other net keeps its wire and is named.
* ``flow/eco_restore.tcl`` holds the restored wire, takes up the nets within
  0.5 um of it and routes them again, their trunk nets first with wire
  allowed between the tracks, runs up to two rounds of trunk repair beside
  it, releases it, and routes once more. Up to three repair rounds at the
  0.68 ns slew target follow (one in route-20a), with every trunk net held and the cells on them
  locked. The session then checks slew and load on the full extraction,
  fills and writes the layout and the hand-off views.

Results
-------

Two builds, both by ``make eco gds views`` or the same sessions from the
same inputs, from route-19f's final routed layout (floorplan to
``6_final.def`` unchanged):

==========  ==============================================================  ===================================
Build       Repair after the restore                                        Outcome
==========  ==============================================================  ===================================
route-20a   one round (commits ``73b6263`` and ``7896ed1``)                 0 trunk nets off the rule; sign-off
                                                                            read 2 pins over the slew limit
                                                                            (signoff-12)
route-20b   up to three rounds (commit ``7fce667``)                         kept (below); signoff-13
route-20c   as 20b, with the second session's trunk repair and its repair   8 nets restored, 486 neighbours
            round left out, so that the restore starts from the rounds'     routed again (10 trunk nets); 4
            layout (8 trunk nets off the rule) and the 1,418 hold buffers   trunk nets off the rule after the
            of that round are not added                                     trunk repair beside the restored
                                                                            wire and at the end; setup
                                                                            +0.235 ns, hold +0.151 ns; not kept
==========  ==============================================================  ===================================

``make eco gds views`` rebuilt route-20a from route-19f's routed layout with
the ECO stage's three sessions; its ``7_eco.def`` equals, byte for byte,
the one that the third session had written by hand from route-19f's final
layout, and its ``7_eco_trunk.def`` equals route-19f's ``7_eco.def``.
route-20b changes only the third session, which ran again from the same
restored layout. route-20c (a trial, not committed) shows that the second
session's trunk repair is still needed: restoring all eight nets that the
rounds push aside moves more neighbours than the corridor can take.

route-20a ended its one repair round at setup +0.239 ns and hold
+0.151 ns by the flow's extraction.

The flow's figures on route-20b:

* ECO rounds and trunk session as route-19f: setup +0.244 ns, hold
  +0.151 ns, 4 trunk nets off the rule.
* Restore: 4 of 4 nets restored; 311 nets within 0.5 um taken up, 6 of them
  trunk nets; 3 trunk nets off the rule after their route, 0 after one
  round of trunk repair and 0 after the release; 0 router markers.
* Repair with the trunk held (1007 nets with a non-default rule, 4,084
  cells locked): 127 pins at or over the 0.68 ns target before, 52 after
  the first round and 48 after the second, which ended the repair
  (setup +0.239 ns, hold +0.151 ns); 0 trunk nets off the rule; no pin over
  a slew or load limit on the full extraction; 0 router markers and 0
  antenna violations.
* Sign-off's slack and electrical checks alone (``--only slack,electrical``)
  then passed: worst data slew 0.749 ns at the slow corner, setup
  +0.138 ns, hold +0.139 ns.

Own checks on route-20b (``make -k -j4 clock-checks scan-shift reset-x
power equiv SCAN_LAYOUT=build/layout/7_eco.def
POWER_NETLIST=build/layout/sestri_bf.v EQUIV_DEF=build/layout/7_eco.def``;
route-20a gave the same figures):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.325 to 2.613 ns (skew 0.289 ns),   pass
                                       adc_clk 0.107 ns, pclk 0.018 ns skew
Clock slew, every tree pin             worst 0.378 ns (slow), 0.253 ns          pass
                                       (typical), 0.170 ns (fast), both modes
Trunk double rule                      1006 trunk nets wholly on Metal4 and     pass
                                       Metal5 at the double rule
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.85% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

Against route-19f, the skew of clk fell from 0.310 to 0.289 ns and the worst
clock slew at the fast corner from 0.222 to 0.170 ns: the restored nets are
the routing stage's, which the tree was balanced on.

What the restore does not mend
------------------------------

The restore is a fix of this layout's four nets and not of the cause: the
corridor west of the middle strips stays full, and another build can leave
other nets off the rule there. The step restores only nets whose cells kept
their place, master and orientation since the routing stage; any net that it
cannot restore, or that the routes beside the restored wire leave off the
rule, stays off it and fails the trunk check. The restore script was seen
to keep a net whose driver had been moved in a copy of the layout, and to
stop on a net name that the layout does not hold.
