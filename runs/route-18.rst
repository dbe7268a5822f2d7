======================================================
route-18: room for the trunk at the lower middle strip
======================================================

Cause
-----

route-17b leaves 8 of 1006 trunk nets off the double rule, all of them
within about 60 um of the southwest corner of the lower middle SRAM strip
(x 542, y 922 um), where every Metal4 track between x 500 and 542 um is
taken (see "route-17: the trunk down both channels"). The routing stage
meets the rule there; the ECO stage's repairs and their routes push the
trunk off it. The runs here look for room at that corner, and for a route
after the repairs that keeps the rule. Nothing of them is kept; route-17b
stays the signed-off layout (signoff-10).

route-18: two cuts a layer in the grid's via stacks
---------------------------------------------------

Each Metal1 rail joins each TopMetal1 strap above it by a stack of vias
with ten cuts a layer, whose pads on Metal2 to Metal5 are 4 um wide at every
rail, so that each strap takes about nine Metal4 tracks (0.42 um pitch) out
of every 30 um. Two straps (x 500 and 530 um) stand in the corridor west of
the middle strips. route-18 gives the stacks two cuts a layer
(``add_pdn_connect -max_columns 2`` for the rails), which leaves pads of
0.61 um and frees about six tracks a strap on Metal2 and Metal4. The grid is
part of the floorplan, so the whole flow ran again from the floorplan (29
minutes to the views at four threads).

========================================  ==================  ==================
Figure                                    route-17b           route-18
========================================  ==================  ==================
Global route overflow                     21,468 tracks on    14,554 tracks on
                                          9,410 gcell edges   6,511 gcell edges
Clock tree branch target                  2.412 ns            2.358 ns
Routing stage: trunk nets off the rule    22, then 0          71, then 4
after the first route, then after the
trunk repair
Routing stage, extracted setup / hold     +0.234 / +0.065 ns  +0.304 / +0.066 ns
ECO stage setup / hold                    +0.244 / +0.151 ns  +0.303 / +0.152 ns
Trunk nets off the rule at the end        8 (own check)       14 (flow's finder),
                                                              12 of 1005 (own
                                                              check)
========================================  ==================  ==================

The slimmer stacks gave the router a third less overflow and the repairs
60 ps more setup slack, but not the trunk: 62 of route-18's 75 narrow
stretches lie again within 60 um of the same strip corner (x 440 to 600 um,
y 850 to 960 um), and the others at the west channel's upper mouth, in the
west region and in the lower band. Not kept: the trunk rule is the open
target, and route-18 misses it on more nets.

Probes on route-17b's final layout
----------------------------------

Short sessions of the layout tool on route-17b's ``7_eco.def``, not part of the flow.
The counts are the flow's finder, which applies the trunk check's rule.

=========================================================  =========  ===========================================
Probe                                                      Off the    Other effects
                                                           rule
=========================================================  =========  ===========================================
as built                                                   8
every net with Metal4 or Metal5 wire in x 420 to 620 um,   9          22 router markers left
y 600 to 980 um taken up (37 trunk nets, 2,782 signal
nets) and routed again, the trunk nets first
every wire taken up and the whole layout routed again as   53, then   0 router markers; setup +0.240 ns, hold
the routing stage does (global route with its layer        8, 6, 4    +0.099 ns, but pins at up to 3.26 ns of
adjustments, antenna repair, detailed route, three rounds             slew, since the ECO stage's repeaters stand
of trunk repair)                                                      where the old routes ran
the same on route-18's final layout                        54, then   setup -0.218 ns, pins at up to 2.50 ns
                                                           8, 3, 3    of slew
=========================================================  =========  ===========================================

Routing the trunk first with the corner cleared leaves as many nets off the
rule as the ECO stage's routes do, so the room is short over the corner and
not only beside the trunk. A fresh route of the whole layout brings the
trunk near the rule again, but the repairs on which sign-off's slack and
slew rest are fitted to the routes that they were made on, and a route that
moves the others needs those repairs again, whose routes push the trunk as
before.

What limits the trunk rule
--------------------------

The lower middle strip's southwest corner lies on the shortest way from the
lower band to the upper band and to the west region's upper half, since the
middle strips block Metal4 from x 542 to 2679 um except in the channels. The
delay gather's bank gates stand in the west region and clock registers on
both sides of that corner, so their tree nets cross it, as do the signal
traffic between the bands and the ECO stage's repairs on it. With the
floorplan and the repairs as they are, the best figure after these runs
stayed route-17b's, 8 of 1006 trunk nets off the rule, until route-19
repaired the trunk after the rounds (see "route-19: the trunk repaired
after the ECO rounds").
