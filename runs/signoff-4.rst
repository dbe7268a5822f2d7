===================================
Fourth whole sign-off run (signoff-4)
===================================

signoff-4 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes, on route-6f: route-6's routed database after the ECO stage of commit
``7bdfdc1`` (trunk kept on Metal4 and Metal5 while the ECO routes, 0.25 ns
of setup and 0.15 ns of hold kept in hand). It ran alone on the machine for
about 30 minutes and ended in **SIGNOFF OPEN**: 27 checks passed, and the
two that failed, slack and electrical, are on the pending list. The record
check wrote its figures to ``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
Not applicable: frozen, rebuilt, levels, faults, record.

Misses by class
---------------

Setup, functional mode, slow corner (2 endpoints, the same as in signoff-2
and signoff-3)::

    fail setup/func/slow_1p08V_125C: -0.29451 ns (at least 0),
      u_sequencer.sh_apod[161]$_DFFE_PP_/Q to g_line[1].g_lane[1].u_rotation_lane.weight[1]$_DFF_P_/D;
      2 of 42321 endpoints miss, by 0.4245 ns in all

Hold is met in both modes at every corner (worst +0.108 ns, fast corner).

Slew (both modes; load and fanout met)::

    fail slew/func/slow_1p08V_125C: 658 pins over; worst scan_in_gate_3/B 3.121 ns (at most 0.8), remap5451/B 3.121 ns
    fail slew/func/typ_1p20V_25C: 271 pins over; worst scan_in_gate_3/B 1.927 ns
    fail slew/func/fast_1p32V_m40C: 100 pins over; worst g_group[0].u_line_buffer._1786_/B1 1.307 ns

Against signoff-3: slew misses 842 to 658 at the slow corner, the five hold
misses gone, and the setup miss on the two apodization endpoints -0.180 to
-0.295 ns. The flow's extraction reads 0 pins past a limit with 12% slew
margin and +0.231 ns of setup on this layout, so sign-off's slower reading
of these long routes is larger than the margins kept.

Figures of the run
------------------

::

    setup_slack_ns=-0.295  hold_slack_ns=+0.108  period_ns=8
    clock_latency_ns=2.286 (clk mean, slow)  clock_skew_ns=0.880  port_skew_ns=0.231  clock_slew_ps=105.3
    synth_cells=141075  placed_cells=170593  utilisation_pct=72.4
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,595,516  router_violations=0  drc_violations=0
    power_mw=219.80 (clock 71.89)  ir_drop_pct=0.104

Own checks on the same layout (``make -k clock-checks scan-shift reset-x
power equiv`` on ``7_eco.def``): scan shift (8 chains), four-state reset,
equivalence (147 s) and idle power (5.65%) pass; clock slew passes at
every tree pin at all three corners in both modes; clk insertion 1.994 to
2.831 ns passes and skew 0.838 ns fails (limit 0.6 ns); 36 of 750 trunk
nets miss the double rule (151 single-width segments and 31 single
spacings where the global router dropped the rule, and 6 shapes on Metal3
away from the pins).
