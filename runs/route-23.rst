=====================================================================
route-23: one ADC flush report per fall of adc_rst_n
=====================================================================

Cause
-----

A write of 1 to STATUS.ADC_FLUSH while a flushed transmit was still
draining was lost. The ingest registered its flush request from
``flush_event = adc_in_reset && tx_active`` in every clk cycle, and the
received ADC reset stays high for as long as adc_rst_n is low, so the
sequencer passed an ADC flush event to the registers in every cycle up to
the fall of TX_ACTIVE, and each of them set the bit again after the write.
The interface's rule is that only a write in the same cycle as its event
loses to it (*Sestri-BF interface*, *Requests that meet*).

Fix
---

A register holds the previous cycle's ``flush_event``, and the flush request
is now its first cycle alone (commit ``afe3496``). The abort itself, the
report of a second event before the terminator words, the one set of
terminator words and the TX_ACTIVE timing are unchanged; the other status
events were already one cycle per event.

The bench's abort run ends with a new sweep (commit ``0bbc9d1``): LAG 0,
DEPTH 23, adc_rst_n falls in mid-transmit at 25 points one clk cycle apart
over a frame, and a write of 1 to ADC_FLUSH starts 56 to 112 ns later. The
read right after the write and the read after the transmit must show no
sticky bit, and at least one read after the write must still show
TX_ACTIVE at 1. On the RTL before the fix it fails in every case at two
lines and at four (STATUS 0x202 after the write, ADC_FLUSH still set); on
the new RTL all twelve runs pass in the project's simulator at two lines and
at four (24 runs; 3 of the 25 reads after the write showed TX_ACTIVE), and
the sign-off command's bench, coverage and mutant checks pass (see the
verification record).

Layouts
-------

The new RTL gave 141,016 synthesized cells (route-22d: 141,181) on the same
outline: die 2963.52 x 2370.06 um, 61.8% at the start. Placement differs
throughout, as any netlist change makes it.

==========  ============================================================  ================================================
Build       Change                                                        Outcome
==========  ============================================================  ================================================
route-23a   the new RTL, flow of commit ``a2d33ba`` less the routing      routing stage failed: one trunk net stayed off
            stage change below                                            the double rule through three plain rounds and
                                                                          needed three cleared-room rounds (54 minutes of
                                                                          detailed routing); the last left 4 Metal5
                                                                          shorts on six signal nets over the west edge of
                                                                          g_group[2].u_line_buffer.g_sram[1], between the
                                                                          ends of its VDD and VSS straps, and the stage's
                                                                          extraction refused the shorted layout
probes      two further router calls on route-23a's routed layout,        going on from the wire: 4 markers for 47
            outside the build                                             iterations, stopped; with the six nets taken up
                                                                          and kept to Metal2 to Metal4: over 1,000, then
                                                                          6 shorts at the mouth of the channel below
route-23b   the routing stage stops after its plain trunk rounds and      routing stage: 0 markers, 0 antenna violations,
            leaves the nets still off the rule to the ECO stage's trunk   3 trunk nets to the ECO stage, extracted setup
            session (commit ``048ec41``)                                  +0.190 / hold +0.024 ns, in 6 minutes; ECO
                                                                          stage: 0 trunk nets off the rule after one
                                                                          cleared round, 0 markers, setup +0.188 / hold
                                                                          +0.154 ns, in 28 minutes
==========  ============================================================  ================================================

The ECO stage's fifth session no longer moves route-22c's lane cell
(commit ``a2d33ba``): that move answered a net that the sign-off extraction
read in parts on route-22c's layout, which this placement does not have. It
stays in the tree as ``flow/eco_moves_route22c.tcl``, outside the build, and
ran as part of ``flow/eco_nets.tcl`` up to commit ``8ba9432``. On route-23b
the session found no net to route again.

=====================================  =========================  =========================
Stage                                  route-22d                  route-23b
=====================================  =========================  =========================
Synthesized cells                      141,181                    141,016
Placed design, stage check             +0.265 ns                  +0.436 ns
Clock stage, setup / hold              +0.240 / +0.090 ns         +0.227 / +0.091 ns
Global route, overflow                 19,499 tracks              9,764 tracks
Global route, setup                    +0.090 ns                  -1.928 ns, +0.197 repaired
Routing stage, setup / hold            +0.170 / +0.049 ns         +0.190 / +0.024 ns
Trunk nets                             1153                       1181
Trunk nets off the rule, routing       0 (3 plain and 1           3 (3 plain rounds; left
                                       cleared round)             to the ECO stage)
ECO stage, setup / hold                +0.172 / +0.160 ns         +0.188 / +0.154 ns
Trunk nets off the rule, ECO stage     0                          0 (2 plain and 1
                                                                  cleared round)
Nets routed again by the last session  5                          0
=====================================  =========================  =========================

Checks before sign-off
----------------------

The flow's continuous-integration checks ran on route-23b's placed and
routed stages (``make -j3 ci-placed ci-routed-stage ci-routed-equiv``): the
floorplan and scan targets, the stage checks (placed +0.436 ns, routed
+0.191 ns setup and +0.150 ns hold, 0 router markers), the sign-off
command's early checks and the equivalence of the routed netlist to the RTL
all pass.

Own checks on route-23b (``make -k -j4 clock-checks scan-shift reset-x
power equiv`` with the scan, power and equivalence checks pointed at the
ECO stage's layout and netlist):

=====================================  =======================================  ======
Check                                  Result                                   Verdict
=====================================  =======================================  ======
Insertion delay and skew, slow corner  clk 2.550 to 2.829 ns (skew 0.279 ns),   pass
                                       adc_clk 2.011 to 2.089 ns (0.078 ns),
                                       pclk 2.651 to 2.672 ns (0.021 ns)
SRAM offset                            0.61 to 1.11 ns                          reported
Clock slew, every tree pin             worst 0.302 ns (slow), 0.203 ns          pass
                                       (typical), 0.162 ns (fast), both modes
Trunk double rule                      1181 trunk nets wholly on Metal4 and     pass
                                       Metal5 at the double rule, 9,594 via
                                       landings measured
Scan shift, eight chains               2609 or 2610 stages each, exact          pass
Four-state reset                       RTL and netlist                          pass
Idle power ratio                       5.65% (limit 15%)                        pass
Equivalence of the routed netlist      equal to the RTL                         pass
=====================================  =======================================  ======

The sign-off command's parasitics, electrical and slack checks were run
alone on route-23b first (``--only parasitics,electrical,slack,routing``)
and passed; that run was stopped during its routing check so that the
whole run could start, and its figures were not read.

What is still weak
------------------

* The trunk repair converges in practice, not by a rule. route-23a's
  routing stage met a trunk net that only the third cleared-room round
  mended, at the cost of shorts; route-23b leaves such nets to the ECO
  stage, where one cleared round sufficed, but the same trouble can come
  there on another layout.
* Metal5 over the SRAMs' west edges, between the ends of the VDD and VSS
  straps, is where route-23a's last round jammed; the macro grid and the
  channel mouths were not changed.
* route-23a's routing stage and the probes were not repeated with any other
  change, so which of the cleared-room round's steps (the widened landings,
  the nets taken up within 6 um) made the shorts is not known.
