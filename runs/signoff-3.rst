==================================
Third whole sign-off run (signoff-3)
==================================

signoff-3 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes, on route-6e: route-6's routed database after the ECO stage of commit
``c44b78d`` (the balance chains' drive buffers and four repair rounds).
It ran alone on the machine for 31 minutes and ended in **SIGNOFF OPEN**:
27 checks passed, and the two that failed, slack and electrical, are on the
pending list. The record check wrote 18 figures to ``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
Not applicable: frozen, rebuilt, levels, faults, record (figures written,
nothing to compare).

Misses by class
---------------

Setup, functional mode, slow corner (2 endpoints, the same as in
signoff-2)::

    fail setup/func/slow_1p08V_125C: -0.18023 ns (at least 0),
      u_sequencer.sh_apod[161]$_DFFE_PP_/Q to g_line[1].g_lane[1].u_rotation_lane.weight[1]$_DFF_P_/D;
      2 of 42321 endpoints miss, by 0.2276 ns in all

Hold, fast corner, both modes (5 endpoints, scan inputs between delay
engines)::

    fail hold/func/fast_1p32V_m40C: -0.02132 ns (at least 0),
      u_delay_gather.g_receive[16].u_engine.constant[13]$_DFFE_PP_/Q to
      u_delay_gather.g_receive[23].u_engine.constant[12]$_DFFE_PP_/SCD; 5 of 42304 endpoints miss, by 0.06317 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.021325 ns (at least 0), the same path; 5 of 42325 endpoints miss

Sign-off extracts the fast corner with 12% less capacitance than the
nominal rules, where the flow read +0.099 ns of hold.

Slew (both modes; the load limit now passes)::

    fail slew/func/slow_1p08V_125C: 842 pins over; worst remap5451/B 3.114 ns (at most 0.8), scan_in_gate_3/B 3.114 ns
    fail slew/func/typ_1p20V_25C: 343 pins over; worst g_group[1].u_line_buffer._1450_/A 2.002 ns
    fail slew/func/fast_1p32V_m40C: 144 pins over; worst g_group[1].u_line_buffer._1450_/A 1.719 ns

Against signoff-2 (route-6): setup -0.746 to -0.180 ns on the same two
endpoints, slew misses 1,627 to 842 at the slow corner, the two load
misses gone, and five new hold misses of at most 21 ps.

Figures of the run
------------------

::

    setup_slack_ns=-0.180  hold_slack_ns=-0.021  period_ns=8
    clock_latency_ns=2.299 (clk mean, slow)  clock_skew_ns=0.891  port_skew_ns=0.251  clock_slew_ps=106.4
    synth_cells=141075  placed_cells=164477  utilisation_pct=71.4
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,486,060  router_violations=0  drc_violations=0
    power_mw=218.81 (clock 71.86)  ir_drop_pct=0.107
    lines 99.2%, branches 98.2%, mutants 96.7%

The own checks of route-6e are in the record of route-4 to route-7: clock
slew passes at every tree pin, clk skew is 0.842 ns (limit 0.6 ns), 50 of
750 trunk nets miss the double rule, and scan shift, reset, equivalence
and idle power (5.65%) pass.
