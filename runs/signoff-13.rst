============================================
Thirteenth whole sign-off run (signoff-13)
============================================

signoff-13 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in
both modes (``func`` and ``shift``), on route-20b: route-19f's layout with
the routing stage's wire put back on the four trunk nets that the ECO stage
had left off the double rule, and up to three repair rounds after it (see
"route-20: the routing stage's trunk wire restored"). It ran alone on the
machine and took 28 minutes. It ended in

::

    SIGNOFF PASS sestri_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, size, placement, structure, grid,
antenna, macros, crossings, equiv, mutants, gatesim, parasitics,
electrical, slack, corners, power, constrained, clocks, exceptions, sdc, ir,
routing, lvs, drc, rtl, goals. Not applicable, with the command's reasons:
frozen (the configuration freezes nothing), rebuilt (no rebuilt view is
listed), levels (no macro is a hardened block), faults (no fault is listed
for this run), record (the figures were written to ``runs/signoff.csv``, not
compared).

Lines of the report
-------------------

::

    PASS  electrical   19 of 19 items passed
      slew/func/slow_1p08V_125C: 0 pins over; worst g_line[1].g_lane[3].u_rotation_lane.carrier[7]$_DFF_P_/D 0.7494 ns (at most 0.8)
      slew/func/fast_1p32V_m40C: 0 pins over; worst ...u_macro/A_DIN[12] 0.1415 ns (at most 0.38)
    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.13756 ns (at least 0),
        u_ingest.wr_data[146]$_DFF_P_/Q to g_group[0].u_line_buffer.hold_lane[146]$_DFFE_PP_/D
      hold/shift/fast_1p32V_m40C: 0.13865 ns (at least 0),
        u_ingest.input_data[11]$_DFF_P_/Q to u_ingest.u_fifo.g_entry[5].word[11]$_DFF_P_/D
    PASS  clocks       22 of 22 items passed
      slew/func/typ_1p20V_25C: 99.3 ps (at most 150), 0 of 20875 pins over
      port_skew/func/slow_1p08V_125C/clk: 0.081406 ns (at most 0.5)
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.088917 % (at most 2), 1.07 mV at clkbuf_leaf_24_u_delay_gather__01061_
    PASS  routing      6 of 6 items passed
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

Against signoff-11 (route-19f), setup rose from +0.093 to +0.138 ns on the
same transport path from the ingest buffer across the SRAM strips, hold is
unchanged (+0.139 ns), the worst data slew fell from 0.764 to 0.749 ns and
the clock skew from 0.314 to 0.262 ns. The placed cells rose by 335 to
177,981 (the repair rounds after the restore).

Figures of the run
------------------

::

    setup_slack_ns=+0.138  hold_slack_ns=+0.139 (fast corner, both modes)  period_ns=8
    clock_latency_ns=2.282 (clk mean, slow)  clock_skew_ns=0.262  port_skew_ns=0.081  clock_slew_ps=99.3
    synth_cells=141075  placed_cells=177981  utilisation_pct=73.3
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,428,622  router_violations=0  drc_violations=0
    power_mw=223.72 (clock 75.27)  ir_drop_pct=0.089
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Own checks
----------

The project's own checks on the same layout (``make -k -j4 clock-checks
scan-shift reset-x power equiv`` with the scan, power and equivalence
checks pointed at the ECO stage's layout and netlist) all pass; their figures are in the route-20
record: the trunk check finds every one of the 1006 trunk nets wholly on
Metal4 and Metal5 at the double rule, clk spans 2.325 to 2.613 ns (skew
0.289 ns), the worst clock slew is 0.378 ns at the slow corner, the eight
scan chains shift exactly, the four-state reset passes on the RTL and the
netlist, the idle-power ratio is 5.85% and the routed netlist is equal to
the RTL. signoff/pending is empty.

Rebuild
-------

A clean clone of commit ``c98c8ec`` passed ``.ci/run`` with an empty home
folder in 15.3 minutes, and its routed layout (``5_route.def``) equals
route-20b's byte for byte. A second clean clone of the same commit ran
``make signoff`` with an empty home folder: it rebuilt everything from the
RTL in 73 minutes, its ``7_eco.def`` and routed netlist equal route-20b's
byte for byte, every own check passed, and the sign-off command ended in
SIGNOFF PASS with 29 checks passed and the same setup and hold slack. Its
lock check was not applicable, as the command said, since the clone's
folder has no lock beside it to compare with.

What the run does not cover
---------------------------

The sign-off command does not judge the project's own targets (the trunk
double rule, the clock slew at every tree pin at every corner, insertion
delay and skew against the specification's limits, the scan shift, the
four-state reset and the idle-power ratio); the own checks above do. The
run's DRC left out the kit's extra rules and density, as its notes say, and
the chip fills the block and checks density (see the integration notes).
