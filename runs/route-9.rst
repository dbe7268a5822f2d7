===============================================
route-9 to route-13: a balanced core clock tree
===============================================

Cause
-----

signoff-5 failed its clocks check on one register clock pin (214.8 ps at
the typical corner against 150 ps), and the project's own check read clk
from 2.071 to 3.285 ns at the slow corner with the long-life derates (skew
1.213 ns against 0.6 ns, insertion 3.285 ns against 3.0 ns). The trees of
route-8b's clock stage were read net by net:

* The late register, ``u_delay_gather.g_transmit[0].u_engine.radicand[25]``,
  stood beside the transmit engines' clock gate, but the tree builder had
  put it in a leaf cluster 500 um away; the long-wire repair of the clock
  stage (``repair_clock_nets``, over 1,000 um) then put a repeater on that
  leaf net.
* The same repair put a second repeater on the root net of that gate's
  tree, after the tree builder had balanced it, which made the gate's upper
  half 0.3 ns later than the rest.
* The root of the trunk drove the channel, the upper tap and the west tap on
  one net; the repair buffered that net, and the path to the lower band and
  the east region, the longest of the trunk, took one stage more. The taps
  are balanced by their mean, so every tap waited for it.
* Below the taps, branches behind clock gates were balanced coarsely (a tap
  tree's own skew up to 0.34 ns), and the SRAM capture branch of group 1 was
  0.48 ns early.
* Setup repair at the clock stage moved registers and spent skew on
  purpose.

Changes
-------

* Commit ``d4a0a3e`` (tools) and ``c8e1dd4``: leaf clusters span at most
  120 um; the long-wire repair keeps only the repeaters that the trunk
  drives; a band driver beside the root feeds the upper and west taps, so
  the root drives the channel alone; the branches of the core tree are
  raised with delay cells up to the latest register arrival, from the clock
  port down, at clock gates and tree buffers, so that each SRAM moves with
  its capture registers; the constraints are read again before the repair,
  since the port budgets count from the mean arrival.
* Commit ``7edb68a``: that balance may put delay ahead of a trunk cell.
* Commit ``03d3a25``: the ECO stage's repair of the test nets is open to
  the nets that scan_en and test_mode hold constant and to no other.
* Commit ``5685991`` (tools): the clock stage's setup repair leaves out only
  its finish, which changes the clock tree, and keeps its cell moves.

Trials
------

Trial layouts were taken from the clock stage through detailed routing in
scratch copies of the repository, and judged on the routing stage's
extraction at the slow corner with the derates, over the flip-flop clock
pins of clk:

* Branches balanced from the taps, no band driver, plain setup repair:
  2.594 to 3.042 ns (skew 0.447 ns, insertion over 3.0 ns).
* With the band driver, and the setup repair kept from moving cells:
  2.332 to 2.791 ns (skew 0.459 ns). The two capture branches that are fed
  from the trunk above the taps stayed early, which led to the walk from the
  clock port.
* The layout tool's own command that evens out a standing tree, with a
  0.3 ns skew bound and without timing, changed nothing on route-8b's clock
  stage: each round was taken back for 12 ps of setup.
* Detailed routing with the trunk nets routed first gave
  a routed layout file of the same size to the byte, the same slack and the
  same count of trunk nets off the double rule, 67 (files not compared
  further).

route-9
-------

route-9 is commits ``d4a0a3e`` to ``7edb68a``, from the floorplan to the
ECO stage at four threads, with the clock stage's setup repair kept from
moving cells.

* clock stage: 217 delay cells ahead of 217 branches; clk from 2.436 to
  2.649 ns on placement estimates; setup +0.179 ns, hold +0.098 ns
* global routing: -1.554 ns before its repair, +0.204 ns and +0.100 ns
  after; detailed routing 0 markers; extracted +0.187 ns and +0.053 ns,
  clk from 2.497 to 2.766 ns (skew 0.269 ns)
* ECO stage as it stood: the repair of the test nets, open to every net,
  put 221 buffers and resized 229 cells; the buffers legalized far from their
  loads among the locked cells, and setup fell to -0.643 ns. With commit
  ``03d3a25`` it changed 10 cells on the 9,418 nets that scan_en and
  test_mode hold constant: +0.188 ns setup and +0.064 ns hold, with 99 pins
  still at or over a limit after six repair rounds.

``signoff run signoff/sestri_bf.toml --only parasitics,slack,electrical,clocks``
on route-9: clocks and parasitics pass (clocks failed only on its pending
row, which the command asked to remove); slack fails at -0.072 ns on two
endpoints (``u_ingest.wr_data[164]`` to ``g_group[1].u_line_buffer.hold_lane[164]``)
and electrical on 177 pins over the slew limit at the slow corner (worst
2.625 ns at ``g_group[1].u_line_buffer._1472_/B1``). These nets cross the
SRAM strips between the bands, with up to 0.57 pF of wire behind a driver
that stands at one end, where the clock stage's setup repair had put it
while it moved no cell. Own checks on route-9: clk 2.527 to 2.794 ns, skew
0.267 ns (pass); clock slew worst 0.361 ns (pass); 65 of 1074 trunk nets off
the double rule.

route-10
--------

route-10 is commit ``5685991``: the same flow with the clock stage's setup
repair free to move cells. Its clock stage came out identical to that of a
plain setup repair.

* clock stage: 217 delay cells ahead of 217 branches; setup +0.229 ns, hold
  +0.042 ns (placement estimates)
* global routing: overflow 21,673 tracks over the reduced capacity; every
  one of the 1,074 trunk nets kept the rule; -1.011 ns before its repair,
  +0.221 ns and +0.100 ns after
* detailed routing: 0 markers, 0 antenna violations; extracted +0.236 ns
  and +0.062 ns
* ECO stage: +0.382 ns and -0.312 ns before; four rounds to 0 pins at or
  over a limit; 9 cells on the test nets; +0.246 ns setup and +0.133 ns hold
  after, 0 router markers

Own checks on route-10 (``make -k -j4 clock-checks scan-shift reset-x power
equiv`` on ``7_eco.def``):

* clk insertion 2.504 to 2.777 ns, skew 0.273 ns; adc_clk 2.390 to 2.498 ns
  (0.108 ns); pclk 2.423 to 2.439 ns (0.017 ns): pass (limits 3.0 and 0.6 ns)
* clock slew at every tree pin: worst 0.379 ns at the slow corner, 0.255 ns
  typical, 0.171 ns fast, in both modes: pass (limit 0.4 ns)
* scan shift through the eight chains (2,609 or 2,610 flops each): pass
* four-state reset simulation: pass
* equivalence of the ECO layout's netlist with the RTL: pass (166 s)
* idle power ratio: 5.83% (limit 15%): pass
* trunk double rule: 89 of 1074 trunk nets fail, fail. 88 of them carry
  Metal4 or Metal5 segments that the detailed router laid at the default
  width (DEF ``TAPER``) away from any pin, and 53 gaps of single spacing;
  the global router kept the rule on every net. Still pending.

route-11 and route-12
---------------------

signoff-6 read -0.016 ns of setup on route-10 at one endpoint (see
signoff-6.rst), on a path that crosses the SRAM strips with about 6 ns of
buffered wire, where the flow's own extraction had read +0.246 ns for the
worst path.

route-11 is route-10's routed layout with the ECO stage keeping 0.35 ns of
setup in hand in place of 0.25 ns: three repair rounds to 0 pins at or over
a limit, +0.222 ns setup and +0.150 ns hold on the flow's extraction.
``signoff run signoff/sestri_bf.toml --only parasitics,slack,electrical`` on
it: slack passes in both modes at every corner (setup +0.065 ns, hold
+0.136 ns); electrical fails on two pins at the slow corner,
``rebuffer2152/A`` at 0.816 ns and ``load_slew1107/A`` at 0.802 ns against
0.8 ns. On the flow's extraction of route-11, 10 nets had a load pin above
0.70 ns and 204 above 0.64 ns. Own checks on route-11: clk 2.505 to
2.801 ns (skew 0.296 ns), adc_clk 0.112 ns, pclk 0.017 ns, clock slew worst
0.381 ns, scan shift, four-state reset, equivalence and idle power (5.85%)
pass; 83 of 1073 trunk nets miss the double rule.

Two repairs of the nets near the slew limit followed, each as a step of
the ECO stage after its rounds, on route-11's routed layout:

* route-12 opened the functional nets with a load pin above 85% of the limit
  (77 nets) to the repair of the test nets, with 18% in hand. It added
  buffers that, legalized among the locked cells, stood far from their
  nets: +0.223 ns setup, but six pins over the limit on the flow's own
  extraction, up to 1.05 ns.
* route-13 only sized up the driver of each such net, one size at a time,
  until the net was below 82% of the limit (75 size steps). The larger cells
  did not fit where they stood and moved: +0.221 ns setup, nine pins over
  the limit, up to 1.19 ns.

Both were stopped before a sign-off run, and the ECO stage is again that of
route-11 (commit ``e889755``). The two pins stay on the pending list. A
repair that may move the neighbours of a changed cell, or one more round
of the ECO stage's own repair with a larger slew margin, are the next
candidates; neither was run.

==========  =========  =========  ===========================  ============
Run         Setup      Hold       Slew, slow corner            Run by
==========  =========  =========  ===========================  ============
route-10    -0.016     +0.132     met                          signoff-6
route-11    +0.065     +0.136     2 pins, up to 0.816 ns       sign-off, --only
route-12    +0.223     +0.150     6 pins, up to 1.05 ns        flow extraction
route-13    +0.221     +0.144     9 pins, up to 1.19 ns        flow extraction
==========  =========  =========  ===========================  ============

The flow at commit ``e889755`` rebuilt route-11's ECO stage from route-10's
routed layout with the same result (+0.222 ns setup, +0.150 ns hold on the
flow's extraction), and ``signoff run signoff/sestri_bf.toml --only
parasitics,slack,electrical,clocks`` on it read the same: parasitics,
slack and clocks pass (setup +0.065 ns, hold +0.136 ns), and electrical is
open on the two pins that the pending list names.
