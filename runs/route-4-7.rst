=========================================
Both modes and the planned clock trunk
=========================================

route-4 to route-6 rebuilt the layout from the floorplan after the first
sign-off run, each from the commit named. The figures are the flow's own
(``build/layout/*.rpt`` and logs) at the slow corner with the long-life
set-up, unless a line names the sign-off command or an own check.

What changed
------------

route-4 (commit ``cba7e43``)
  Every layout stage loads the functional and the scan shift constraints as
  two modes, each with a scene at the slow and the fast corner, so that
  hold repair sees the paths between clock domains that only shift mode
  times. Delay cells behind the adc_clk and pclk ports bring those trees'
  mean arrival to within 0.05 ns of clk's. Every port gets a buffer. Wire
  estimates foretell the extraction (the layout tool's extraction rules),
  which moved the placed and routed slack much closer together. The tree
  aims at 0.20 ns at the register clock pins. The ECO stage repairs on
  extracted wires in rounds and writes the hand-off views.

route-5 (commit ``200894f``)
  The core clock trunk of the specification replaces the top of the tree
  builder's tree: a root at the mouth of the west channel in the upper band,
  a wire down the channel to a repeater in the lower band, and one tap in
  each region that no SRAM strip crosses (west, upper band, lower band,
  east). The tree builder's buffers whose registers span several regions
  are taken out, the subtrees below them are hung on their region's tap,
  and the taps' nets are built anew. Delay cells ahead of early taps level
  their mean arrivals.

route-6 (commit ``bd2a072``)
  The repairs keep setup slack in hand for the 12% of extra wire
  capacitance with which sign-off extracts the slow corner (0.15 ns after
  the tree and on the global routes, 0.20 ns on the routed layout, with 12%
  of each slew limit and 15% of each load limit), and the trunk cells get
  their supply connections in the clock and routing stages.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-4
     - route-5
     - route-6
   * - clock tree, estimated
     - +0.040 ns, hold +0.077 ns
     - +0.136 ns, hold +0.062 ns
     - +0.256 ns, hold +0.062 ns
   * - global route overflow
     - 33,641 tracks
     - 25,899 tracks
     - 25,257 tracks
   * - global route, repaired
     - -0.175 ns, hold -0.036 ns
     - +0.220 ns, hold +0.091 ns
     - +0.223 ns, hold +0.099 ns
   * - detailed route
     - 0 markers, 0 antenna
     - 0 markers, 0 antenna
     - 0 markers, 0 antenna
   * - detailed route, extracted
     - +0.242 ns, hold -0.036 ns
     - +0.229 ns, hold +0.085 ns
     - +0.241 ns, hold +0.086 ns
   * - after the ECO stage
     - +0.242 ns, hold +0.073 ns
     - +0.081 ns, hold +0.086 ns
     - +0.241 ns, hold +0.092 ns
   * - pins at or over a limit, by the repair's count
     - 1,832
     - 1,374 before, 684 after 2 rounds
     - 1,240 before, 1,107 after 4 rounds (counting the margins)
   * - clk insertion, earliest to latest register (own check)
     - 2.231 to 3.525 ns
     - 1.985 to 2.828 ns
     - 1.988 to 2.827 ns
   * - clk skew (own check, limit 0.6 ns)
     - 1.294 ns
     - 0.842 ns
     - 0.839 ns
   * - trunk nets off the double rule (own check)
     - 24 of 738
     - not run
     - 21 of 748

The overflow counts tracks over the reduced capacity that the layer
adjustments leave on Metal2 and Metal3; detailed routing ended with no
marker each time.

route-4
-------

The first try of route-4 also repaired slew and load on the global routes.
That took 4,095 buffers, and the incremental global route then stopped::

    [WARNING GRT-1285] 2297 nets must cross the edge of the area from (0.0, 0.0) to (2845.9, 970.2) um,
    but at these settings the router counts 2072 tracks across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

The middle strips leave only the two 40 um channels, the west region and
the east region for wires that run north and south. The slew repair was
taken out of the routing stage and left to the ECO stage.

A whole sign-off run of route-4 (``--record``) ran out of memory, with a
layout run beside it, after 22 checks had reported; DRC, LVS, IR drop, the
RTL check and the record did not finish. The checks that reported:

* slack: setup -1.054 ns at the slow corner (29 endpoints), hold down to
  -0.731 ns (2,191 endpoints at the fast corner in each mode), at registers
  behind one trunk net that the router took round the strips (4.8 mm of
  wire for 1.3 mm of span, 1.11 ns of wire delay at the fast corner), set
  against port budgets that count from the mean clock arrival
* electrical: 2,096 pins over the 0.8 ns slew at the slow corner; every
  port now has a buffer (the check of port buffers passed)
* clocks: register clock-pin slew at the typical corner passed; port skew
  of clk 1.06 ns at the slow corner against 0.5 ns
* passed: lock, design, bench, size, coverage, placement, structure, grid,
  macros, antenna, crossings, equiv, gatesim, parasitics, corners, power,
  exceptions, constrained, sdc

route-5
-------

``signoff run --only slack,electrical,clocks`` on route-5 (commit
``200894f``):

* clocks: 22 of 23 items passed; the only failure was the pending row,
  which no longer had a miss under it
* slack: 35 of 36 items passed; hold is met in both modes at every corner
  (worst +0.017 ns), setup misses by 0.129 ns on 21 endpoints of the delay
  engines' step (``radicand`` to ``remainder``), where the flow read
  +0.081 ns. Sign-off extracts the slow corner with the capacitance of the
  nominal rules times 1.12; route-6 keeps margins for it.
* electrical: 1,538 pins over the 0.8 ns slew at the slow corner, and one
  SRAM read data pin at 66.9 fF against its 64 fF limit

The ECO stage of route-5 was also run with the layout tool's clock tree
evening step before the repair. Its one round was undone (clk skew 1.60 ns
by its own count before and after), so the step was dropped.

Slew misses
-----------

Reading the slew misses of route-5's ECO layout: 249 nets at the slow corner
by the flow's extraction, nearly all driven by buffers that the placement
repair put in, with 2 to 7 loads. Their routes are three to six times their
span (for example 6.2 mm of wire for 1.24 mm of span): the loads sit on both
sides of the middle strips while the driver sits in one band, so the wire
goes round through the west region. The repair of the routed layout adds
repeaters along these routes, but the rounds that add most of them leave
routing markers and are undone. A split of these nets' buffer trees in the
west region, one branch for each band, would take them off the strips.

route-7 (stopped)
-----------------

route-7 tried two more changes on top of route-6, and was stopped in
detailed routing:

* Each clock gate's registers were levelled against the mean arrival of
  clk after the setup repair of the clock stage: late branches took their
  clock from the buffer above (or from the trunk, where the nets above were
  full), early ones got delay cells. By the estimate this brought the clk
  arrivals to 2.163 to 2.758 ns (0.595 ns). But the setup repair had made
  the transmit engines' branch late on purpose (+0.687 ns from the mean) to
  close the engine step; levelling it left setup at -0.113 ns after the
  tree and -0.687 ns on the global routes.
* Slew and load were repaired on the global routes again, with the
  sign-off margins: 2,927 buffers in 2,358 nets, after which the global
  route's repaired setup was -0.486 ns and detailed routing was still
  clearing thousands of shorts after ten minutes.

Neither change was kept. The clk skew of 0.84 ns follows from that useful
skew on the engine step and from the capture branches of groups 1 and 3,
and the slew misses from the routes round the strips.

route-6e: the ECO stage on route-6
----------------------------------

route-6e keeps route-6's routed database (``6_final.def``) and runs the ECO
stage of commit ``c44b78d`` on it. Before the repair rounds, a ``sg13g2_buf_8``
beside the last delay cell of each of the adc_clk and pclk balance chains
takes over the wire to the tree's root, which the delay cell drove with
0.515 ns of slew at the slow corner (limit 0.4 ns); the two nets are routed
again in detail (no marker).

Figures of route-6e, the flow's own extraction at the slow corner:

* before the repair rounds: pins at or over a limit 1,406 (margins counted),
  hold -0.003 ns after the new buffers; after four rounds (all kept): setup
  +0.236 ns, hold +0.099 ns, 75 pins at or over a limit
* own checks (``make -k clock-checks scan-shift reset-x power equiv`` on
  ``7_eco.def``): clock slew passes at every tree pin at all three corners
  in both modes; clk insertion 1.996 to 2.839 ns, skew 0.842 ns (fails,
  limit 0.6 ns); adc_clk 1.877 to 2.004 ns and pclk 2.153 to 2.169 ns, now
  0.47 and 0.22 ns ahead of clk's mean, which hold repair covers; scan
  shift, reset, equivalence (152 s) and idle power (5.65%) pass
* trunk rule: 50 of 750 trunk nets fail, against 21 on route-6. Besides
  single-width segments, the repair rounds rerouted 29 trunk nets partly on
  Metal2 and Metal3 (476 wire and via shapes away from the pins), because
  the layer range that the routing stage gives the trunk nets is not kept
  in the layout file.

route-6f: the ECO stage of commit ``7bdfdc1`` on route-6
--------------------------------------------------------

The ECO stage now sets the trunk nets' Metal4 to Metal5 range again before
it routes, and keeps 0.25 ns of setup and 0.15 ns of hold in hand. On
route-6's routed database its rounds reached 0 pins past a limit by their
own count (183 after round 1, 11 after round 2), +0.231 ns setup and
+0.153 ns hold. Own checks: clock slew met everywhere, clk skew 0.838 ns,
36 of 750 trunk nets off the rule, scan shift, reset, equivalence and idle
power (5.65%) pass. Sign-off of this layout is signoff-4.
