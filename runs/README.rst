========
Runs
========

Every run that decided something is listed here, failed ones too. The
figures come from the run's own reports. Slack is setup slack at the slow
corner (1.08 V, 125 C) with the long-life set-up, 5% OCV and 0.24 ns
uncertainty. Before the clock tree is built, clocks are ideal and the SRAM
clock pins are 0.8 ns ahead of the registers, which models the planned SRAM
clock offset (the specification, section Read timing). Hold is not timed
before the tree, and DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 9 9 7 9 6 24

   * - Run
     - Lines
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-4
     - 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 216,054 cells, 4.88 mm2 with SRAMs
   * - place-4a
     - 4
     - detailed placement
     - -6.053
     - -419.5
     - not run
     - 0.098
     - n/a
     - 245,126 cells, 70.4% of 7.91 mm2
   * - place-2a
     - 2
     - detailed placement
     - -0.288
     - -1.1
     - not run
     - 0.0975
     - n/a
     - 160,744 cells, 68.9% of 6.37 mm2
   * - place-2b
     - 2
     - detailed placement
     - -1.038
     - -11.6
     - not run
     - 0.097
     - n/a
     - 160,559 cells, 68.9% of 6.39 mm2
   * - place-2c
     - 2
     - detailed placement
     - +0.036
     - 0.0
     - not run
     - 0.0972
     - n/a
     - 159,813 cells, 68.9% of 6.39 mm2
   * - route-2
     - 2
     - ECO on the routed layout
     - +0.014
     - 0.0
     - +0.025
     - 17,682
     - 0
     - 166,689 placed cells with fill excluded
   * - signoff-1
     - 2
     - whole sign-off of route-2
     - -0.585
     - -2.094
     - -3.222 (shift)
     - n/a
     - 0
     - 70.4% of 6.39 mm2
   * - route-3
     - 2
     - ECO on the routed layout
     - -0.371
     - n/a
     - +0.010
     - 20,746
     - 0
     - after the lane change of the apodization index

   * - route-4
     - 2
     - ECO on the routed layout
     - +0.242
     - 0.0
     - +0.073
     - 33,641
     - 0
     - both modes in every stage, stock tree
   * - route-5
     - 2
     - ECO on the routed layout
     - +0.081
     - 0.0
     - +0.086
     - 25,899
     - 0
     - planned clock trunk
   * - route-6
     - 2
     - ECO on the routed layout
     - +0.241
     - 0.0
     - +0.092
     - 25,257
     - 0
     - 163,263 placed cells, 71.2% of 6.39 mm2
   * - signoff-2
     - 2
     - whole sign-off of route-6
     - -0.746
     - -1.277
     - +0.027
     - n/a
     - 0
     - 27 passed, slack and electrical open

   * - route-6e
     - 2
     - ECO on route-6's routed layout
     - +0.236
     - 0.0
     - +0.099
     - n/a
     - 0
     - 164,477 placed cells, 71.4% of 6.39 mm2
   * - signoff-3
     - 2
     - whole sign-off of route-6e
     - -0.180
     - -0.228
     - -0.021
     - n/a
     - 0
     - SIGNOFF OPEN: 27 passed, slack and electrical open

   * - route-6f
     - 2
     - ECO on route-6's routed layout
     - +0.231
     - 0.0
     - +0.153
     - n/a
     - 0
     - 170,593 placed cells, 72.4% of 6.39 mm2
   * - signoff-4
     - 2
     - whole sign-off of route-6f
     - -0.295
     - -0.425
     - +0.108
     - n/a
     - 0
     - SIGNOFF OPEN: 27 passed, slack and electrical open

   * - route-8
     - 2
     - ECO on the routed layout
     - +0.229
     - 0.0
     - +0.151
     - 12,404
     - 0
     - the kit's via resistances
   * - route-8b
     - 2
     - ECO of the test nets on route-8
     - +0.229
     - 0.0
     - +0.151
     - n/a
     - 0
     - sign-off slack +0.059 ns, electrical met (--only run)

   * - signoff-5
     - 2
     - whole sign-off of route-8b
     - +0.059
     - 0.0
     - +0.157
     - n/a
     - 0
     - SIGNOFF FAIL: 28 passed, clocks failed on one register clock pin

   * - route-9
     - 2
     - ECO on the routed layout
     - +0.188
     - 0.0
     - +0.064
     - 22,494
     - 0
     - balanced clock tree; sign-off slack -0.072 ns, 177 pins over slew (--only run)
   * - route-10
     - 2
     - ECO on the routed layout
     - +0.246
     - 0.0
     - +0.133
     - 21,673
     - 0
     - clk skew 0.273 ns, latest 2.777 ns; 89 of 1074 trunk nets off the rule

   * - signoff-6
     - 2
     - whole sign-off of route-10
     - -0.016
     - -0.016
     - +0.132
     - n/a
     - 0
     - SIGNOFF FAIL: 28 passed, slack failed at one endpoint
   * - route-11
     - 2
     - ECO on route-10, 0.35 ns in hand
     - +0.222
     - 0.0
     - +0.150
     - n/a
     - 0
     - sign-off slack +0.065 ns, 2 pins over slew (--only run)
   * - route-12
     - 2
     - ECO, nets near the slew limit buffered
     - +0.223
     - 0.0
     - +0.150
     - n/a
     - 0
     - 6 pins over slew; stopped
   * - route-13
     - 2
     - ECO, drivers near the slew limit sized up
     - +0.221
     - 0.0
     - +0.144
     - n/a
     - 0
     - 9 pins over slew; stopped
   * - route-14
     - 2
     - ECO on route-10, 18% of the slew limit in hand
     - +0.223
     - 0.0
     - +0.151
     - n/a
     - 0
     - sign-off setup -0.035 ns, 9 pins over slew up to 1.13 ns (--only run); stopped
   * - route-15a
     - 2
     - ECO, pins above 0.68 ns repaired by one design repair
     - +0.248
     - 0.0
     - +0.149
     - n/a
     - 0
     - 6 pins over slew on the flow's extraction, up to 1.09 ns; stopped
   * - route-15b
     - 2
     - ECO with a trunk repair step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trunk repair round of 19 min, 27 to 18 nets off the rule; stopped
   * - route-15
     - 2
     - ECO on the routed layout
     - +0.248
     - 0.0
     - +0.150
     - 21,673
     - 0
     - hard trunk rule and trunk repair; slew rounds at 0.68 ns

   * - signoff-7
     - 2
     - whole sign-off of route-15
     - +0.119
     - 0.0
     - +0.150
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed
   * - route-16a
     - 2
     - ECO, kept trunk wire put back, trunk held for one route
     - +0.236
     - 0.0
     - +0.151
     - n/a
     - 0
     - 24 trunk nets off the rule, 9 pins over slew up to 1.20 ns; stopped
   * - route-16b
     - 2
     - ECO as 16a, trunk cells locked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - held route unfinished after 16 min; stopped
   * - route-16c
     - 2
     - ECO, trunk held as special shapes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every round undone by the placement check; stopped
   * - route-16d
     - 2
     - ECO, trunk held behind spaced obstructions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every round undone for the router's count; stopped
   * - route-16f
     - 2
     - ECO, trunk held through the stage
     - +0.215
     - 0.0
     - +0.142
     - n/a
     - 0
     - 1 trunk net off the rule, 127 pins over slew up to 2.01 ns; not kept
   * - route-16g
     - 2
     - ECO, trunk cells locked, trunk repair with the rest held
     - +0.221
     - 0.0
     - +0.150
     - n/a
     - 0
     - 9 trunk nets off the rule (own check)
   * - signoff-8
     - 2
     - sign-off of route-16g, stopped after slack
     - -0.002
     - n/a
     - +0.127
     - n/a
     - n/a
     - slack failed on one endpoint; stopped, no figures
   * - route-16h
     - 2
     - ECO as 16g, 0.45 ns setup in hand
     - +0.216
     - 0.0
     - +0.070
     - n/a
     - 0
     - 6 trunk nets off the rule, 72 pins over slew up to 1.51 ns; not kept
   * - route-16i
     - 2
     - ECO on the routed layout, trunk cells locked
     - +0.222
     - 0.0
     - +0.150
     - n/a
     - 0
     - 11 trunk nets off the rule (own check; route-15: 23)

   * - signoff-9
     - 2
     - whole sign-off of route-16i
     - +0.032
     - 0.0
     - +0.131
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed
   * - route-17a
     - 2
     - trunk down both channels, east region along the lower band
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock tree target 2.733 ns (route-16i 2.548); stopped in the ECO stage
   * - route-17b
     - 2
     - ECO, trunk down both channels, lower band in halves
     - +0.244
     - 0.0
     - +0.151
     - n/a
     - 0
     - 8 trunk nets off the rule (own check, of 1006)
   * - route-17c
     - 2
     - ECO as 17b, trunk nets routed first in the rounds
     - +0.244
     - 0.0
     - +0.151
     - n/a
     - 0
     - layout identical to 17b; not kept
   * - route-17d
     - 2
     - ECO as 17b, less global routing capacity at the strip corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 to 10 trunk nets tapered in each round; stopped
   * - route-17e
     - 2
     - routing stage hold margin 0.15 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ECO rounds tapered 8 to 13 trunk nets; stopped
   * - route-17f
     - 2
     - clock gates split by region, all moved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock tree target 2.731 ns; stopped at the clock tree stage
   * - route-17g
     - 2
     - ECO, clock gates split by region (19 copies)
     - +0.211
     - 0.0
     - +0.151
     - n/a
     - 0
     - 9 trunk nets off the rule (flow's finder); not kept
   * - route-18
     - 2
     - ECO, whole flow again with two cuts a layer in the grid's via stacks
     - +0.303
     - 0.0
     - +0.152
     - n/a
     - 0
     - 12 trunk nets off the rule (own check, of 1005); not kept
   * - route-19a
     - 2
     - ECO, trunk repair between the tracks in the rounds' session
     - +0.244
     - 0.0
     - +0.151
     - n/a
     - 0
     - 10 trunk nets off the rule (flow's finder); not kept
   * - route-19b
     - 2
     - as 19a, rounds routed between the tracks too
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 trunk nets off the rule before the trunk repair; stopped
   * - route-19c
     - 2
     - as 19a on route-18's layout
     - +0.303
     - 0.0
     - +0.152
     - n/a
     - 0
     - 10 trunk nets off the rule (flow's finder); not kept
   * - route-19d
     - 2
     - ECO, trunk repair in a session of its own
     - +0.244
     - 0.0
     - +0.097
     - n/a
     - 0
     - 4 trunk nets off the rule (flow's finder); not kept
   * - route-19e
     - 2
     - as 19d, then a repair round and the trunk repair again
     - +0.244
     - 0.0
     - +0.151
     - n/a
     - 0
     - 4 trunk nets off the rule (flow's finder); last repair gained none; not kept
   * - route-19f
     - 2
     - as 19d, then a repair round
     - +0.244
     - 0.0
     - +0.151
     - n/a
     - 0
     - 4 trunk nets off the rule (own check, of 1006)
   * - signoff-10
     - 2
     - whole sign-off of route-17b
     - +0.095
     - 0.0
     - +0.138
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed
   * - signoff-11
     - 2
     - whole sign-off of route-19f
     - +0.093
     - 0.0
     - +0.139
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed
   * - route-20a
     - 2
     - route-19f with the routing stage's wire restored on 4 trunk nets, one repair round
     - +0.239
     - 0.0
     - +0.151
     - n/a
     - 0
     - 0 trunk nets off the rule (own check, of 1006)
   * - signoff-12
     - 2
     - whole sign-off of route-20a
     - +0.137
     - 0.0
     - +0.139
     - n/a
     - 0
     - SIGNOFF FAIL: electrical, 2 pins over the 0.8 ns slew limit (0.855 ns)
   * - route-20b
     - 2
     - as 20a, up to three repair rounds
     - +0.239
     - 0.0
     - +0.151
     - n/a
     - 0
     - 0 trunk nets off the rule (own check, of 1006)
   * - route-20c
     - 2
     - restore straight after the ECO rounds, second session's trunk repair left out
     - +0.235
     - 0.0
     - +0.151
     - n/a
     - 0
     - 4 trunk nets off the rule (flow's finder); not kept
   * - signoff-13
     - 2
     - whole sign-off of route-20b
     - +0.138
     - 0.0
     - +0.139
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed; every own check passes

   * - route-21a
     - 2
     - detailed routing
     - +0.252
     - 0.0
     - +0.051
     - 12,197
     - 0
     - outline of a 1.25:1 die at 62% of the scan netlist (7,023,720 um2); 5 trunk nets off the rule
   * - route-21b
     - 2
     - detailed routing
     - +0.276
     - 0.0
     - +0.069
     - n/a
     - 0
     - trunk cells clear of the straps; 3 trunk nets off the rule
   * - route-21c
     - 2
     - detailed routing
     - +0.236
     - 0.0
     - +0.049
     - n/a
     - 0
     - landings widened over the whole die; 14 trunk nets off the rule; not kept
   * - route-21d
     - 2
     - ECO and GDS
     - +0.240
     - 0.0
     - +0.151
     - n/a
     - 0
     - trunk repair in cleared room; 0 trunk nets off the rule; own clock slew 0.409 ns; sign-off subset FAIL on data slew (0.878 ns)
   * - route-21e
     - 2
     - detailed routing
     - +0.288
     - 0.0
     - +0.023
     - n/a
     - 0
     - long tree nets on buf_16; 1 trunk net off the rule
   * - route-21f
     - 2
     - detailed routing
     - +0.220
     - 0.0
     - +0.031
     - n/a
     - 0
     - trunk cells 2 um clear; cleared room grows; 1 trunk net off the rule
   * - route-21g
     - 2
     - ECO and GDS
     - +0.218
     - 0.0
     - +0.157
     - 8,830
     - 0
     - trunk nets near a fault routed again too; 0 off; every own check passes
   * - signoff-14
     - 2
     - whole sign-off of route-21g
     - +0.110
     - 0.0
     - +0.167
     - n/a
     - n/a
     - stopped by the memory limit after 24 checks passed (electrical and slack among them); no figure recorded
   * - route-21h
     - 2
     - ECO and GDS
     - +0.218
     - 0.0
     - +0.157
     - 8,830
     - 0
     - as 21g, the ECO's last repair always run; every own check passes
   * - signoff-15
     - 2
     - whole sign-off of route-21h
     - +0.110
     - 0.0
     - +0.167
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed; every own check passes
   * - route-22a
     - 2
     - ECO and GDS
     - +0.304
     - 0.0
     - +0.151
     - 19,929
     - 0
     - RTL with every error event reported, trunk rule at vias; 1 trunk net off the rule after the ECO stage; placed design -0.245 ns
   * - route-22b
     - 2
     - ECO and GDS
     - +0.304
     - 0.0
     - +0.155
     - 19,929
     - 0
     - ECO trunk session's hold round holds the trunk; 0 off
   * - route-22c
     - 2
     - ECO and GDS
     - +0.172
     - 0.0
     - +0.160
     - 19,499
     - 0
     - setup repair at placement (+0.265 ns placed); 0 off; every own check passes
   * - signoff-16
     - 2
     - whole sign-off of route-22c
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped by the memory limit after 21 checks passed (slack among them); parasitics (1 net in two parts) and electrical (2.115 ns slew at one pin) failed; no figure recorded
   * - route-22d
     - 2
     - ECO and GDS
     - +0.172
     - 0.0
     - +0.160
     - 19,499
     - 0
     - route-22c with the fifth ECO session (5 nets routed again); every own check passes
   * - signoff-17
     - 2
     - whole sign-off of route-22d
     - +0.050
     - 0.0
     - +0.168
     - n/a
     - n/a
     - stopped by the memory limit after 23 checks passed (parasitics, electrical and slack among them); ir, routing, drc, lvs, rtl and goals run apart as signoff-17b, not ended when recorded; no figure recorded
   * - signoff-18
     - 2
     - whole sign-off of route-22d
     - +0.050
     - 0.0
     - +0.168
     - n/a
     - 0
     - SIGNOFF PASS: 29 passed (-j 2); IR drop 0.082%, LVS clean; every own check passes
   * - route-23a
     - 2
     - routing stage, failed
     - n/a
     - n/a
     - n/a
     - 9,764
     - 4
     - RTL with one ADC flush report per fall of adc_rst_n; three cleared-room trunk rounds left 4 Metal5 shorts, extraction refused the layout
   * - route-23b
     - 2
     - ECO and GDS
     - +0.188
     - 0.0
     - +0.154
     - 9,764
     - 0
     - routing stage leaves trunk nets off the rule to the ECO stage; every own check passes
   * - signoff-19
     - 2
     - whole sign-off of route-23b
     - +0.157
     - 0.0
     - +0.156
     - n/a
     - n/a
     - SIGNOFF PASS: 29 passed (-j 2); every own check passes

Slack of route-2 to route-23b is the flow's own extraction at the slow corner; slack of
signoff-1 to signoff-19 is the sign-off command's, and its hold figure is the worst over
both modes (signoff-1: functional hold at the fast corner +0.039 ns). The global
routing overflow of route-2 counts tracks over the reduced capacity of the
layer adjustments; detailed routing ended with no marker.

Records:

* `Size and line count <size.rst>`_ (synth-4 and the choice of two lines)
* `Placement closure <placement.rst>`_ (place-4a to place-2c)
* `Bench, coverage and mutants <verification.rst>`_
* `First whole sign-off run <signoff-1.rst>`_ (route-2 and signoff-1)
* `Route after the sign-off fixes <route-3.rst>`_ (route-3)
* `Both modes and the planned clock trunk <route-4-7.rst>`_ (route-4 to route-7)
* `Second whole sign-off run <signoff-2.rst>`_ (signoff-2, on route-6)
* `Third whole sign-off run <signoff-3.rst>`_ (signoff-3, on route-6e)
* `Fourth whole sign-off run <signoff-4.rst>`_ (signoff-4, on route-6f)
* `The kit's via resistances <route-8.rst>`_ (route-8 and route-8b)
* `Fifth whole sign-off run <signoff-5.rst>`_ (signoff-5, on route-8b)
* `A balanced core clock tree <route-9.rst>`_ (route-9 to route-13)
* `Sixth whole sign-off run <signoff-6.rst>`_ (signoff-6, on route-10)
* `The trunk rule and slew near the limit <route-14.rst>`_ (route-14 to route-15)
* `Seventh whole sign-off run <signoff-7.rst>`_ (signoff-7, on route-15)
* `The clock trunk held through the ECO stage <route-16.rst>`_ (route-16a to route-16i, signoff-8)
* `Ninth whole sign-off run <signoff-9.rst>`_ (signoff-9, on route-16i)
* `The trunk down both channels <route-17.rst>`_ (route-17a to route-17g)
* `Tenth whole sign-off run <signoff-10.rst>`_ (signoff-10, on route-17b)
* `Room for the trunk at the lower middle strip <route-18.rst>`_ (route-18 and probes on route-17b)
* `The trunk repaired after the ECO rounds <route-19.rst>`_ (route-19a to route-19f)
* `Eleventh whole sign-off run <signoff-11.rst>`_ (signoff-11, on route-19f)
* `The routing stage's trunk wire restored <route-20.rst>`_ (route-20a to route-20c)
* `Twelfth whole sign-off run <signoff-12.rst>`_ (signoff-12, on route-20a)
* `Thirteenth whole sign-off run <signoff-13.rst>`_ (signoff-13, on route-20b)
* `The outline as a 1.25:1 die at 62% <route-21.rst>`_ (route-21a to route-21h, signoff-14, and the sign-off checks on route-21d)
* `Fifteenth whole sign-off run <signoff-15.rst>`_ (signoff-15, on route-21h)
* `Every error event reported, and the trunk rule at vias <route-22.rst>`_ (route-22a to route-22d, signoff-16)
* `Seventeenth whole sign-off run <signoff-17.rst>`_ (signoff-17, on route-22d)
* `Eighteenth whole sign-off run <signoff-18.rst>`_ (signoff-18, on route-22d)
* `One ADC flush report per fall of adc_rst_n <route-23.rst>`_ (route-23a and route-23b)
* `Nineteenth whole sign-off run <signoff-19.rst>`_ (signoff-19, on route-23b)
