===================================
Second whole sign-off run (signoff-2)
===================================

signoff-2 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes, on route-6: ``build/layout/7_eco.def`` and its GDS, built from commit
``bd2a072`` by ``make eco gds views`` from the floorplan on (synthesis was
unchanged). The run took 35 minutes, alone on the machine, and ended in
SIGNOFF FAIL: 27 checks passed, two stayed open under their pending rows
(slack and electrical), and the record check failed only because the
pending row for the record was still in place, which this run's own
``runs/signoff.csv`` settles. The row is removed since.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
Not applicable: frozen, rebuilt, levels, faults.

Misses by class
---------------

Setup, functional mode, slow corner (2 endpoints)::

    fail setup/func/slow_1p08V_125C: -0.74586 ns (at least 0),
      u_sequencer.sh_apod[161]$_DFFE_PP_/Q to g_line[1].g_lane[1].u_rotation_lane.weight[1]$_DFF_P_/D;
      2 of 42321 endpoints miss, by 1.277 ns in all

The path runs from the sequencer's shadow apodization table to one lane's
weight register through nets that the router took round the middle SRAM
strips; two of its stages take 2.7 and 2.4 ns on edges of 0.9 ns. The flow's
own extraction read +0.241 ns for the whole layout. Every other setup check
(typical and fast corners, and shift mode) passes.

Hold: met in both modes at every corner (worst +0.027 ns, fast corner).

Slew and load (both modes)::

    fail slew/func/slow_1p08V_125C: 1627 pins over; worst g_group[0].u_line_buffer._1655_/B1 4.352 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 1177 pins over; worst g_group[0].u_line_buffer._1655_/B1 3.667 ns (at most 0.8)
    fail slew/func/fast_1p32V_m40C: 968 pins over; worst g_group[0].u_line_buffer._1655_/B1 3.11 ns (at most 0.8)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer1020/Y 625.6 fF (at most 600)

The same counts stand in shift mode. Fanout passes everywhere, and every
port has a buffer. The slew misses are the nets whose loads sit on both
sides of the middle strips (see *Slew misses* in the record of route-4 to
route-6).

Figures of the run
------------------

::

    setup_slack_ns=-0.746  hold_slack_ns=+0.027  period_ns=8
    clock_latency_ns=2.257 (clk mean, slow)  clock_skew_ns=0.843  port_skew_ns=0.209  clock_slew_ps=108.6
    synth_cells=141075  placed_cells=163263  registers=20873  utilisation_pct=71.2
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,426,693 (Metal2 2.10, Metal3 2.57, Metal4 2.88, Metal5 2.88 m)  router_violations=0  drc_violations=0
    power_mw=218.48 (clock 71.81, macros 12.72, leakage 0.04)  ir_drop_pct=0.092
    lines 99.2%, branches 98.2%, mutants 96.7% (control 100%)

``runs/signoff.csv`` holds the recorded figures; the command wrote it.

Own checks on the same layout
-----------------------------

``make -k clock-checks scan-shift reset-x power equiv`` with
``SCAN_LAYOUT``, ``EQUIV_DEF`` set to ``build/layout/7_eco.def`` and
``POWER_NETLIST`` to ``build/layout/sestri_bf.v``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains
     - pass: seven chains of 2,609 stages and one of 2,610 shift exactly
   * - four-state reset, RTL and netlist
     - pass
   * - equivalence of the ECO layout with the RTL
     - pass (exit 0, 193 s)
   * - idle power ratio (typical corner, extracted parasitics)
     - pass: 9.638 mW idle against 170.391 mW in the workload window, 5.66%
       (limit 15%)
   * - clk insertion delay and skew, slow corner
     - insertion pass (latest register 2.827 ns, limit 3.0 ns); skew fail,
       0.839 ns (limit 0.6 ns); adc_clk 0.129 ns and pclk 0.016 ns of skew
   * - clock slew at every tree pin, three corners, two modes
     - fail at the slow corner (4 pins, worst 0.515 ns) and the typical
       corner (2 pins, 0.482 ns), in both modes; the fast corner passes. The
       pins are the last delay cell of the adc_clk and pclk balance chains
       and the input of the tree root that it drives.
   * - trunk nets on Metal4 and Metal5 at the double rule
     - fail: 21 of 748 nets have default-width segments (106) or single
       spacing (19) where the global router dropped the rule to ease
       congestion

The SRAM clocks lead their capture registers by 0.62 to 1.01 ns at the slow
corner, which is the offset that the clock stage sizes (0.6 ns at least).
