==================================
Fifth whole sign-off run (signoff-5)
==================================

signoff-5 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes, on route-8b: the layout that commit ``9895aec`` builds (the kit's via
resistances in estimates and extraction, and the ECO stage's repair of the
scan_en and test_mode nets). It ran alone on the machine for about 32
minutes and ended in **SIGNOFF FAIL**: 28 checks passed and one failed,
clocks, on a single register clock pin that the pending list did not name.
The record check wrote its figures to ``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, electrical, sdc, constrained,
exceptions, goals. Not applicable: frozen, rebuilt, levels, faults, record.

Slack and electrical pass for the first time in a whole run: worst setup
+0.059 ns and worst hold +0.157 ns over both modes and all corners, and no
pin over a slew, load or fanout limit.

The miss
--------

::

    fail slew/func/typ_1p20V_25C: 214.81 ps (at most 150),
      u_delay_gather.g_transmit[0].u_engine.radicand[25]$_DFF_P_/CLK; 1 of 20875 pins over
    fail slew/shift/typ_1p20V_25C: the same pin

This register hangs behind ``wire6``, a repeater that the long-wire repair of
the clock stage (``repair_clock_nets``, over 1,000 um) put on the leaf clock
net ``clknet_leaf_0_u_delay_gather__01066_``.
The same register is the latest of clk in the own insertion-delay check
(3.285 ns, limit 3.0 ns). The project's clock-slew check holds every tree pin
to 0.4 ns at each corner and passes; the sign-off command's 150 ps at the
typical corner is the tighter bar here.

Figures of the run
------------------

::

    setup_slack_ns=+0.059  hold_slack_ns=+0.157  period_ns=8
    clock_latency_ns=2.407 (clk mean, slow)  clock_skew_ns=1.209  port_skew_ns=0.247  clock_slew_ps=214.8
    synth_cells=141075  placed_cells=173804  utilisation_pct=73.0
    die 2845.92 x 2290.68 um (6,519,091 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,473,600  router_violations=0  drc_violations=0
    power_mw=223.06 (clock 74.66)  ir_drop_pct=0.119

Own checks on the same layout (``make -k clock-checks scan-shift reset-x
power equiv`` on ``7_eco.def``): scan shift (8 chains), four-state reset,
equivalence (202 s) and idle power (5.69%) pass; clock slew passes at every
tree pin at all three corners in both modes (worst 0.320 ns); clk insertion
3.285 ns and skew 1.213 ns fail (limits 3.0 and 0.6 ns); 85 of 796 trunk
nets miss the double rule. See route-8.rst for the causes.
