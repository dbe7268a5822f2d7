=========================================
Eleventh whole sign-off run (signoff-11)
=========================================

signoff-11 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in
both modes (``func`` and ``shift``), on route-19f: route-17b's layout with
the trunk repaired after the ECO rounds (see "route-19: the trunk repaired
after the ECO rounds"). It ran alone on the machine and took 30 minutes.
It ended in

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
      slew/func/slow_1p08V_125C: 0 pins over; worst load_slew910/A 0.7642 ns (at most 0.8)
      slew/func/fast_1p32V_m40C: 0 pins over; worst ...u_macro/A_DIN[12] 0.1397 ns (at most 0.38)
    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.09299 ns (at least 0),
        u_ingest.wr_data[146]$_DFF_P_/Q to g_group[0].u_line_buffer.hold_lane[146]$_DFFE_PP_/D
      hold/shift/fast_1p32V_m40C: 0.13865 ns (at least 0),
        u_ingest.input_data[11]$_DFF_P_/Q to u_ingest.u_fifo.g_entry[5].word[11]$_DFF_P_/D
    PASS  clocks       22 of 22 items passed
      slew/func/typ_1p20V_25C: 98.981 ps (at most 150), 0 of 20875 pins over
      port_skew/func/slow_1p08V_125C/clk: 0.083448 ns (at most 0.5)
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.090917 % (at most 2), 1.09 mV at clkbuf_0_u_delay_gather__01061_
    PASS  routing      6 of 6 items passed
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

Against signoff-10, setup is 2 ps lower (+0.093 ns, the same transport path
from the ingest buffer across the SRAM strips), hold is unchanged
(+0.139 ns), and the worst data slew fell from 0.781 to 0.764 ns. The
placed cells rose by 1,421 to 177,646, and utilization by 0.2 points, from
the repair round after the trunk repair (1,418 hold buffers).

Figures of the run
------------------

::

    setup_slack_ns=+0.093  hold_slack_ns=+0.139 (fast corner, both modes)  period_ns=8
    clock_latency_ns=2.285 (clk mean, slow)  clock_skew_ns=0.314  port_skew_ns=0.083  clock_slew_ps=99.0
    synth_cells=141075  placed_cells=177646  utilisation_pct=73.3
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,433,375  router_violations=0  drc_violations=0
    power_mw=223.67 (clock 75.28)  ir_drop_pct=0.091
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Rebuild
-------

A clean clone of commit ``a2fcb08`` passed ``.ci/run`` with an empty home
folder in 16.3 minutes, and its routed layout (``5_route.def``) equals
route-19f's byte for byte.

What the run does not cover
---------------------------

The sign-off command does not judge the project's own targets: the trunk
double rule, the clock slew at every tree pin at every corner (it checks
150 ps at the register clock pins at the typical corner), insertion delay
and skew against the specification's limits, the scan shift, the
four-state reset and the idle-power ratio. Those are the own checks of
``make signoff``; their results on route-19f are in the route-19 record,
and the trunk check fails there on 4 of 1006 nets. The run's DRC left out
the kit's extra rules and density, as its notes say.
