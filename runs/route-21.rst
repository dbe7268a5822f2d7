=====================================================
route-21: the outline as a 1.25:1 die at 62%
=====================================================

Cause
-----

The specification fixes the outline at RTL freeze as a 1.25:1 die at 62%
starting utilization, counted as the scan netlist's standard cells and the
SRAMs over the core. The first pass (route-1 to route-20) sized a 1.25:1
core from the synthesized netlist before the scan swap. By the scan
netlist's cells that core was 66.6% used, and with the pin margins its die
was 1.242:1. Reading the documents against the scripts showed the
difference, and the floorplan check, which counted the same netlist as the
floorplan script and the core's ratio, had not seen it.

Fix
---

``flow/floorplan.tcl`` now swaps the flip-flops for their scan twins before
it sums the area, and sizes the die: with pin margins of three tracks east
and west and four rows north and south, the core height solves
1.25 h^2 + (2.5 my - 2 mx) h = core area, rounded up to whole rows, and the
core width follows from the die's ratio, rounded up to whole tracks. The
floorplan check counts the scan netlist (each flip-flop on its scan twin)
and holds the die's ratio to 1.25 within 0.25%. It fails on route-20b's
placement::

    FAIL utilization: 66.65% of the core at the start (target 62 +- 0.5)
    FAIL outline: die 2845.92 x 2290.68 um, 1.2424:1 (target 1.25:1 +- 0.25%)

and passes on the new one::

    PASS utilization: 61.82% of the core at the start (target 62 +- 0.5)
    PASS outline: die 2963.52 x 2370.06 um, 1.2504:1 (target 1.25:1 +- 0.25%)

==========================  =========================  =========================
Outline                     route-20b                  route-21
==========================  =========================  =========================
Die                         2845.92 x 2290.68 um       2963.52 x 2370.06 um
die_area_um2                6,519,092                  7,023,720
Core                        2825.76 x 2260.44 um       2943.36 x 2339.82 um
Start, scan netlist         66.6%                      61.8%
Die ratio                   1.2424                     1.2504
==========================  =========================  =========================

The scan netlist holds 2,449,571 um2 of standard cells and the SRAMs
1,807,802 um2. The RTL is unchanged.

What the new outline showed
---------------------------

The floorplan, placement and clock tree scripts find every object by query,
so they built the larger die unchanged. Seven builds followed. Floorplan and
placement are the same in all of them, and each build keeps the changes of
the one before unless the table says it was not kept.

==========  ===============================================================  ===================================================
Build       Change                                                           Outcome at the routing stage
==========  ===============================================================  ===================================================
route-21a   the new outline; trees built from buffers alone, after the       5 trunk nets off the rule after the repair rounds
            first run stopped on an inverter pair that the tree builder      (48 before them)
            put at the top of the lower east tap's tree
route-21b   cells on trunk nets moved 0.5 um clear of the TopMetal1 straps   3 off, one of them the net of a leaf buffer that
            and given a free site either side                                drove nothing
route-21c   the straps' via stack landings widened by one spacing on         79, then 61, 20 and 14 off (a probe from
            Metal4 and Metal5 over the whole die while the trunk is routed   route-21b's tree gave 71, 7, 3 and 2); not kept
route-21d   repair in cleared room (below); clock buffers left without a     0 off; after the ECO stage 0 off, own clock slew
            load taken out                                                   check 0.409 ns at 2 pins (limit 0.4), sign-off's
                                                                             electrical check 4 pins over 0.8 ns (0.878 ns)
route-21e   tree nets over 1 mm driven by buf_16                             1 off: a way into a pin 1.53 um aside
route-21f   trunk cells 2 um clear of the straps; the cleared room grows     1 off: a way into a pin 1.63 um aside
            after a round without gain
route-21g   the grown room also takes in the trunk nets near the fault       0 off; after the ECO stage 0 off, every own check
                                                                             passes; signoff-14 stopped (below)
route-21h   the ECO stage's last repair runs whether or not a trunk net      clock tree and routing stage byte for byte as
            was restored; comments only in the clock stage                   route-21g; kept (below); signoff-15
==========  ===============================================================  ===================================================

Trunk nets at the via stacks
----------------------------

Each TopMetal1 strap reaches Metal1 through a via stack at every rail of
its net, with a landing of 4 x 0.62 um on Metal4 and Metal5. The trunk nets
that the repair rounds could not mend had a short stretch at the default
width where the wire changed track beside such a landing (on route-21b a
jog of 0.41 um on Metal5, 0.3 um from the landing, where the double width
needs 0.42 um of spacing), or a way into a pin that a landing or a trunk
wire pushed more than 1.5 um aside. Routed again alone, with other seeds,
or with the nets within 0.5 um taken up, they came back the same or worse.

The routing stage now ends its trunk repair with ``trunk_clear_repair``
(``flow/trunk_repair.tcl``), which the ECO stage's trunk session also runs.
Each round holds every other trunk net, widens the landings within 2 um of
the faults by one spacing, takes up the other nets within 3 um of the
faults, routes the failing nets first and then the rest, and releases all
for a last route. After a round without gain the clearance grows by 3 um
and takes in the trunk nets near the faults too. On route-21g the plain
rounds went from 50 to 2 nets and the cleared rounds to 1, 1, 1 and 0 (at
9 um, with 6 trunk nets routed again beside the failing one), with no
router marker. Every trunk cell also stands 2 um clear of the strap
columns, which moved 2,561 of the 4,239 cells on route-21g.

Clock and slew
--------------

On route-21d an adc_clk tree net with loads on both sides of the middle
strips spanned 1.66 mm and was routed 2.08 mm round them. From its buf_8 it
read 0.409 ns at its far loads at the slow corner, 0.341 ns from a buf_16
(probe). The clock stage now gives every tree net over 1 mm a buf_16
driver (one net on route-21g), and the worst clock slew of the own check
fell to 0.314 ns.

On route-21d sign-off read a lane's carrier net at 0.878 ns against the
0.8 ns limit. The ECO stage's last repair had priced it at the 0.68 ns
target by its quick extraction, and the full extraction read 0.791 ns. That
repair now extracts every net exactly and then buffers the nets still over
the target on their own. On route-21g no trunk net needed restoring, and
the last repair, which then ran only after a restore, did not run. It now
runs in every build: on route-21h it found 1 pin at the 0.68 ns target on
the full extraction before its round and none after it.

signoff-14: route-21g's sign-off, stopped
------------------------------------------

signoff-14, a whole sign-off run on route-21g, was stopped by the machine's
memory limit after 19 minutes, because a density probe ran beside it. By then 24 checks
had passed, electrical and slack among them: worst data slew 0.764 ns at
the slow corner, setup +0.110 ns and hold +0.167 ns (the slack check's
reports). No figure of it went to ``runs/signoff.csv``. A subset run on
route-21d (``--only`` placement to power, 14 checks) had passed all but
electrical: setup +0.085 ns, hold +0.159 ns, IR drop within its limit.

Results
-------

route-21h is the layout of commits ``cc230b5`` to ``9ba1df3``. A clean clone
of ``e7b2f52`` ran ``.ci/run`` in 15.7 minutes and passed, and its routing
stage wrote a ``5_route.def`` byte for byte equal to route-21g's; route-21h
rebuilt the clock tree and routing stages from their committed inputs with
the same result. The flow's figures:

=====================================  =========================  =========================
Stage                                  route-20b                  route-21h
=====================================  =========================  =========================
Global route, overflow                 21,468 tracks              8,830 tracks
Global route, setup                    -2.159 ns                  -1.110 ns
Routing stage, setup / hold            +0.234 / +0.065 ns         +0.220 / +0.031 ns
Trunk nets off the rule, routing       0 (after 2 rounds)         0 (after 3 plain and 4
                                                                  cleared rounds)
ECO stage, setup / hold                +0.239 / +0.151 ns         +0.218 / +0.157 ns
Trunk nets restored by the ECO stage   4                          0
=====================================  =========================  =========================

Own checks on route-21h (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` with the scan, power and equivalence checks pointed at the
ECO stage's layout and netlist):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.488 to 2.807 ns (skew 0.319 ns),   pass
                                       adc_clk 2.714 to 2.860 ns (0.146 ns),
                                       pclk 2.474 to 2.489 ns (0.015 ns)
SRAM offset                            0.65 to 1.10 ns                          reported
Clock slew, every tree pin             worst 0.314 ns (slow), 0.213 ns          pass
                                       (typical), 0.196 ns (fast), both modes
Trunk double rule                      1117 trunk nets wholly on Metal4 and     pass
                                       Metal5 at the double rule
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.97% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

The latest register of adc_clk arrives at 2.860 ns, 0.14 ns under the
3.0 ns limit, the least margin of the clock checks.

What is still weak
------------------

* The trunk repair in cleared room converges, but not by a rule: on
  route-21g it took four rounds and the widest clearance. Another build can
  need more.
* The restore of the routing stage's trunk wire stays in the ECO stage as a
  fallback; on route-21h no net needed it.
