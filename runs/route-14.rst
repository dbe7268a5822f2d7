=============================================================
route-14 and route-15: the trunk rule and slew near the limit
=============================================================

Cause
-----

route-11 left two misses (see the record of route-9 to route-13): two pins
over the 0.8 ns data slew limit at the slow corner in sign-off
(``rebuffer2152/A`` 0.816 ns, ``load_slew1107/A`` 0.802 ns), and 83 of 1073
trunk nets off the double rule in the project's own trunk check.

Slew near the limit
-------------------

The flow's full extraction of route-11 (``extract_parasitics`` with the
kit's rules) read the two pins at 0.727 and 0.747 ns, above the 0.704 ns
that the ECO stage's repair rounds aim for, and 102 pins above 0.68 ns. The
rounds read most nets by a quicker extraction and only the nets near a
limit exactly, so these two were not repaired. Sign-off's slow-corner
parasitics (``build/signoff/.../parasitics``) were read into the same
timer: over the 830 pins above 0.6 ns on the flow's extraction, sign-off
read from 0% to 13.2% more slew (median 8.2%, 95th percentile 11.4%). A pin
at 0.68 ns here reads at most 0.77 ns there.

* A trial with every net extracted exactly inside the repair rounds was
  stopped: its rounds read slews of up to 3.2 ns on pins that the full
  extraction reads near 0.7 ns, and its figures were not taken as credible.
* route-14 kept 18% of the slew limit in hand in the repair rounds (12%
  before), from route-10's routed layout. ``signoff run
  signoff/sestri_bf.toml --only parasitics,slack,electrical,clocks`` on it:
  nine pins over the limit at the slow corner in both modes, up to 1.13 ns
  (``load_slew1058/A``), and setup -0.035 ns on the transport path of
  signoff-6. Stopped; the rounds keep 12%.
* route-15a (below) repaired every pin above 0.68 ns on the full extraction
  after the rounds with one repair of design limits, and legalized the new
  and resized cells with the cells within 15 um free to move. No cell had
  to move, but the repair put repeaters on straight lines across the SRAM
  strips, and their nets were routed round the strips: on the flow's
  extraction six pins over 0.8 ns, up to 1.09 ns (``load_slew19554/A``,
  about 2,000 um of wire between two repeaters 690 um apart). Stopped.
* route-15 runs two more repair rounds after the rounds and the test-net
  step, with the data slew limit lowered to 0.68 ns; the rounds place their
  repeaters where the wires run, route, extract and undo a round that made
  timing worse.

The trunk rule
--------------

The trunk check's misses are short stretches of Metal4 or Metal5 at the
default width (DEF ``TAPER``) or at single spacing, mostly wrong-way jogs on
Metal5 of about 1 um beside the vias to Metal4. Trials on route-11's routed
layout, each counted by the flow's own finder (the same rule as the check):

=========================================================  ==================
Trial                                                      Trunk nets off rule
=========================================================  ==================
route-11 as routed                                         86 (check: 83)
the 86 nets routed again, first and apart                  52 (check)
the same, with the wires within 1 um taken up, 4 rounds    86, 70, 61, 61
the nets marked against tapering                           as above (ignored)
only the trunk nets routed, every other signal net left    67
out (no congestion at all)
the rule's spacing marked hard, nets routed again          86, 26, 20 (check)
=========================================================  ==================

The router lays the jogs even with nothing else routed, so congestion is not
the cause. With the rule's spacing marked hard (``HARDSPACING``) it keeps
the rule far more often. route-15 therefore marks the rule hard in the
routing stage and routes the trunk nets that miss it again after the
detailed route, first and apart, in up to three rounds (``trunk_repair.tcl``).

route-15
--------

Commit ``14b504f`` builds route-15 from route-10's clock tree (the floorplan,
placement and clock stages are unchanged):

* Routing stage: 57 trunk nets with tapered wire after the detailed route
  (78 on route-10 with the spacing soft); the finder counted 55, then 9, 1
  and 1 after the three rounds of the trunk repair; 0 router DRC markers;
  setup +0.219 ns and hold +0.056 ns on the flow's extraction (route-10:
  +0.236 and +0.062 ns).
* ECO stage: the repair rounds end at +0.248 ns setup and +0.150 ns hold
  with no pin at or over 88% of a limit on their extraction. After the
  test-net step the full extraction read 119 pins above 0.68 ns, up to
  0.77 ns (``load_slew207/A``). The two rounds at the lowered limit kept
  setup and hold (+0.248 and +0.150 ns), and the full extraction of the
  written layout reads its worst pin at 0.68 ns (119 pins above 0.66 ns),
  which sign-off's 13% at most would take to 0.77 ns.
* The ECO stage's routes take the trunk rule off 27 nets again. The same
  trunk repair as a step of the ECO stage was tried (route-15b): its first
  round ran 19 minutes, the router fighting 20 to 40 violations, and left
  18 nets off the rule. Stopped, and left out of the ECO stage.

Sign-off and own checks on route-15
-----------------------------------

The whole sign-off run on route-15, signoff-7, ended in **SIGNOFF PASS**
(29 checks passed; see "Seventh whole sign-off run"): setup +0.119 ns,
hold +0.150 ns, worst data slew 0.7587 ns at the slow corner against
0.8 ns, clock slew 105.2 ps at the register clock pins at the typical
corner.

The own checks of ``make signoff``, run by ``make -k -j4 clock-checks
scan-shift reset-x power equiv`` on the same layout:

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.506 to 2.802 ns (skew 0.296 ns),   pass
                                       adc_clk 0.125 ns, pclk 0.021 ns skew
SRAM clock offset, beside them         0.662 to 1.079 ns                        report
Clock slew, every tree pin             worst 0.370 ns (slow), 0.249 ns          pass
                                       (typical), 0.198 ns (fast), both modes
Trunk double rule                      23 of 1074 trunk nets miss               fail
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.85% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

The trunk check's 23 nets hold 145 shapes off the rule: 61 Metal4 and 84
Metal5 stretches at the default width, 9 and 11 gaps of single spacing on
Metal4 and Metal5, and 11 stretches or vias below Metal4 away from a pin.
The routing stage had left one such net; the routes of the ECO stage's
repair rounds bring the rest back, and the ECO-stage repair of route-15b
was too slow to keep. A last trial on route-15's written layout, not kept:
the trunk nets off the rule routed again with a plain detailed route (not
first), two rounds: the flow's finder counted 24, then 18, then 19, in
21 minutes. The row stays on the pending list with this figure; a repair
that holds the trunk wire through the ECO stage's routes, rather than one
that mends it afterwards, is the next candidate.
