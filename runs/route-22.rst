=====================================================================
route-22: every error event reported, and the trunk rule at vias
=====================================================================

Cause
-----

Two faults were found in the design as signed off in signoff-15. A tag
error followed by adc_rst_n before the terminator words left STATUS with
TAG_ERROR alone: the ingest's registered abort requests, which are also the
status events, were each gated with ``abort_sent`` and masked the events
below them, the overflow event waited for the ingest to be running, and the
sequencer reported an event only before its drain, in which an aborted
transmit's terminators are still to come. And the trunk check indexed no
via of another net and measured none of a trunk net's own via landings, so
a signal net's Via4 landing 0.24 um from a trunk wire passed it, while the
sign-off command holds nets with a non-default rule only to the LEF's
spacing.

Fix
---

The RTL now passes every flush, overflow and tag event to the sequencer
(the overflow while tx_active is 1), and the sequencer reports events
before its drain and, after an error, through the drain until tx_active
falls. Only the first error ends the transmit, so one set of terminator
words is sent as before. The bench's abort run now also sweeps adc_rst_n
from 4 to 220 ns after a wrong tag in set 13 (LAG 8, DEPTH 31), in 8 ns
steps, one clk cycle apart, up to the first terminator word at 226.6 ns,
and expects both bits and one set of terminators at each point. A reset
within 49 ns of the wrong tag's sample (one adc_clk and three clk periods)
can flush the word before its check, so there ADC_FLUSH alone is accepted.
On the RTL of ``089bfdc`` the sweep fails at 23 points, each with STATUS
0x208; on the new RTL it passes at two lines and, built at four, at four.
The sign-off command allows twelve bench runs, so the sweep joined the
abort run.

The trunk check now indexes the Metal4 and Metal5 boxes of every via of
every other net, routed and special, and measures each via landing of a
trunk net away from its pins (within 1.5 um of a pin a landing belongs to
the via stack into it, the stated exception). The routing stage's finder
of nets to repair applies the same rule. ``make clock-trunks-fault``
writes a copy of a layout with an added net whose Via4 lands on Metal5
0.24 um beside a trunk wire; on route-21h's routing stage the new check
fails on it ("Metal5 wire gap 0.240 um to net trunk_check_fault") where
the old one passed. Rebuilt from ``089bfdc``, route-21h itself passes the
new check: 1117 trunk nets, 10,150 via landings measured.

Layouts
-------

The RTL change gave 141,181 synthesized cells (141,075 before) and the same
outline: die 2963.52 x 2370.06 um, 61.8% at the start. Three builds
followed, each from the one before where the table says so.

==========  ============================================================  ================================================
Build       Change                                                        Outcome
==========  ============================================================  ================================================
route-22a   the new RTL, with the trunk check's rule in the routing       routing stage: 0 trunk nets off the rule after
            stage's finder                                                three plain rounds (42, 5, 1, 0), setup +0.304,
                                                                          hold +0.067 ns; ECO stage: 1 trunk net off the
                                                                          rule at the end (below); the placed design fails
                                                                          the stage check at -0.245 ns (below)
route-22b   the ECO trunk session's hold round holds the trunk, and the   same placement and routing stage; ECO stage
            restore's neighbours get the cleared-room rounds              0 trunk nets off the rule (939 nets, own check
                                                                          passes), setup +0.304, hold +0.155 ns
route-22c   setup repair at placement                                     placed +0.265 ns; routing stage 0 off (49, 3,
                                                                          1, 1, then one cleared round), setup +0.170,
                                                                          hold +0.049 ns; ECO stage 0 off, setup +0.172,
                                                                          hold +0.160 ns; every own check passes;
                                                                          signoff-16 stopped, two checks failed (below)
route-22d   a fifth ECO session routes again the nets that go far round   5 nets routed again, 0 router markers, 0 trunk
            and moves one lane cell                                       nets off the rule, setup +0.172, hold
                                                                          +0.160 ns; every own check passes; signoff-17
==========  ============================================================  ================================================

The ECO stage on route-22a
--------------------------

The ECO trunk session's cleared-room rounds brought its trunk nets off the
rule from 6 to 0, and its one hold round then pushed one
(``clknet_3_4__f_u_ingest_u_fifo__0003_``) off again. The restore gave that
net its routing-stage wire back and took up the 26 nets within 0.5 um of
it, one of them a trunk net, which the plain rounds left with a 0.2 um
stretch on Metal5 and Metal4 at (1104.5, 886.8 to 894.2) um. The trunk
check failed on it::

    clknet_3_1__f_g_group_2__u_line_buffer__0074_  Metal5/Metal4  clock_trunk 0.20/0.20  0.21/0.21
      FAIL: Metal5 wire 0.200 um wide at (1104.5, 894.2)
      FAIL: Metal4 via landing gap 0.215 um to net _3020_ at (1104.49, 894.13)

The hold round now holds every trunk net and locks its cells, as the last
repair already did, and the restore's neighbours get the cleared-room
rounds after the plain ones. On route-22b no net needed the restore, so
that second change was not exercised.

The placed design's slack
-------------------------

A clean clone of ``2915d35`` ran ``.ci/run`` and failed at the placed
design's stage check, worst setup -0.245 ns on a delay engine's root step,
where a nand2_1 drove 0.06 pF; the routing stage met timing (+0.305 ns)
and everything else passed. The placement stage had repaired only slew
and load, and route-21h's placement had met timing by +0.349 ns without
more. It now repairs setup on its estimate, with the SRAM clock offset that
the stage check models, on the failing paths alone: 2 cells resized and 10
hold buffers, +0.265 ns. Unrestricted, the same repair resized 21,362 cells,
swapped 9,320 buffers for 6,210 and rebuilt 615 cones of logic.

signoff-16 and the last nets
----------------------------

signoff-16, the whole sign-off run on route-22c, was stopped by the
machine's memory limit after about 25 minutes, because probe sessions of
the layout tool and an extraction ran beside it. By then 21 checks had
passed, slack among them, and two had failed::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 1 of 176998 loaded nets have no or partial parasitics
          (unrouted or open?): g_line\[0\].g_lane\[1\].u_rotation_lane._01472_
    FAIL  electrical   13 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew18235/A 2.115 ns (at most 0.8)

The slew was on net35820, from a buf_8 north of the middle strips to a
buf_1 south of them, 534 um apart in the channel between the strip
columns. The ECO rounds had routed it 4,610 um round the east edge, and
the last repair read it at 1.66 ns but could not buffer it. The lane net
has five pins within 20 um; the flow's extraction and its wire join them,
but the sign-off extraction, which reads the layout file in the other
layout tool, split them in two. The same tool, given the layout file with
every other net's wire taken off, split it the same way, which served as
the test of each trial. Routed again alone the net got the same wire; with
the cell on its C pin moved four sites (legalized one row down) and the
cell's four nets routed again, all of them read whole.

``flow/eco_nets.tcl`` now runs as the ECO stage's fifth session: it routes
again every net over the slew limit whose wire is over three times its
pins' half perimeter and 100 um longer, moves the named cell and routes its
nets again. On route-22c it took net35820 from 4,610 to 820 um. route-22d
is route-22c with that session; it was run on route-22c's ECO layout, and
the stage's sum was brought up to date, so that ``make`` does not run the
four sessions before it again. A clean build runs all five.

Results
-------

route-22d is the layout of commit ``d75e7e7``. A clean clone of ``e13a468``,
whose flow up to the routing stage is the same, 
ran ``.ci/run`` and passed in 26.7 minutes, beside route-22c's ECO stage on
the same machine (route-21h's clone took 14.4 minutes alone); its routing
stage wrote a ``5_route.def`` byte for byte equal to route-22c's.

=====================================  =========================  =========================
Stage                                  route-21h                  route-22d
=====================================  =========================  =========================
Synthesized cells                      141,075                    141,181
Placed design, stage check             +0.349 ns                  +0.265 ns
Clock stage, setup / hold              +0.289 / +0.090 ns         +0.240 / +0.090 ns
Global route, overflow                 8,830 tracks               19,499 tracks
Global route, setup                    -1.110 ns                  +0.090 ns
Routing stage, setup / hold            +0.220 / +0.031 ns         +0.170 / +0.049 ns
Trunk nets                             1117                       1153
Trunk nets off the rule, routing       0 (3 plain and 4           0 (3 plain and 1
                                       cleared rounds)            cleared round)
ECO stage, setup / hold                +0.218 / +0.157 ns         +0.172 / +0.160 ns
Trunk nets restored by the ECO stage   0                          0
Nets routed again by the last session  n/a                        5
=====================================  =========================  =========================

Own checks on route-22d (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` with the scan, power and equivalence checks pointed at the
ECO stage's layout and netlist):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.547 to 2.813 ns (skew 0.267 ns),   pass
                                       adc_clk 2.638 to 2.827 ns (0.189 ns),
                                       pclk 2.541 to 2.547 ns (0.006 ns)
SRAM offset                            0.58 to 1.16 ns                          reported
Clock slew, every tree pin             worst 0.337 ns (slow), 0.273 ns          pass
                                       (typical), 0.259 ns (fast), both modes
Trunk double rule                      1153 trunk nets wholly on Metal4 and     pass
                                       Metal5 at the double rule, 10,174 via
                                       landings measured
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       6.47% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

What is still weak
------------------

* The trunk repair converges in practice, not by a rule: route-22c needed
  one cleared round at the routing stage and two in the ECO trunk session.
* The restore's cleared-room rounds have not run on any build.
* Global routing starts with more overflow than route-21h's (19,499 tracks
  against 8,830) before the detailed router resolves it, with no marker.
* The fifth ECO session names one cell for the sign-off extraction's sake;
  a build without that cell stops there with an error, and in another
  layout the move is not needed. Why the
  sign-off extraction splits that net's wire is not understood, so another
  build can meet it on another net; the flow's own extraction does not show
  it.
* signoff-16 stopped for memory because other sessions ran beside it, as
  signoff-14 did.
