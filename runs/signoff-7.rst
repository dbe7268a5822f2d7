======================================
Seventh whole sign-off run (signoff-7)
======================================

signoff-7 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes (``func`` and ``shift``), on route-15: the layout that commit
``14b504f`` builds (see "route-14 and route-15: the trunk rule and slew near
the limit"). It ran alone on the machine for about 36 minutes and ended in

::

    SIGNOFF PASS sestri_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, size, placement, coverage, structure, grid,
macros, antenna, crossings, equiv, mutants, gatesim, parasitics,
electrical, slack, corners, power, exceptions, constrained, clocks, sdc, ir,
routing, lvs, rtl, drc, goals. Not applicable, with the command's reasons:
frozen (the configuration freezes nothing), rebuilt (no rebuilt view is
listed), levels (no macro is a hardened block), faults (no fault is listed
for this run), record (the figures were written to ``runs/signoff.csv``, not
compared).

The pending row of the electrical check was taken out before the run,
since the flow's full extraction of route-15 read no pin above 0.68 ns; the
row of the project's own trunk check stays (see below).

Lines of the report
-------------------

::

    PASS  electrical   19 of 19 items passed
      slew/func/slow_1p08V_125C: 0 pins over; worst load_slew405/A 0.7587 ns (at most 0.8)
      slew/func/fast_1p32V_m40C: 0 pins over; worst ...u_macro/B_ADDR[2] 0.1445 ns (at most 0.38)
    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.11919 ns (at least 0),
        u_ingest.wr_data[148]$_DFF_P_/Q to g_group[0].u_line_buffer.hold_lane[148]$_DFFE_PP_/D
      hold/shift/fast_1p32V_m40C: 0.14978 ns (at least 0),
        u_ingest.input_data[119]$_DFF_P_/Q to u_ingest.u_fifo.g_entry[1].word[119]$_DFF_P_/D
    PASS  clocks       22 of 22 items passed
      slew/func/typ_1p20V_25C: 105.23 ps (at most 150), 0 of 20875 pins over
    PASS  coverage     lines 99.226 % (769 of 775), branches 98.246 % (336 of 342)
    PASS  routing      6 of 6 items passed
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

The worst setup path is the transport from the ingest buffer to a line
buffer across the SRAM strips that failed signoff-6 by 16 ps; it now has
0.119 ns in hand.

Figures of the run
------------------

::

    setup_slack_ns=+0.119  hold_slack_ns=+0.150 (fast corner, both modes)  period_ns=8
    clock_latency_ns=2.467 (clk mean, slow)  clock_skew_ns=0.295  port_skew_ns=0.096  clock_slew_ps=105.2
    synth_cells=141075  placed_cells=176355  utilisation_pct=73.3
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,483,937  router_violations=0  drc_violations=0
    power_mw=223.81 (clock 75.30)  ir_drop_pct=0.106
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Rebuild
-------

A clean clone of commit ``e49fbf9`` passed ``.ci/run`` with an empty home
folder in 18.9 minutes, and its routed layout (``5_route.def``) equals
route-15's byte for byte.

What the run does not cover
---------------------------

The sign-off command does not judge the project's own targets: the trunk
double rule, the clock slew at every tree pin at every corner (it checks
150 ps at the register clock pins at the typical corner), insertion delay
and skew against the specification's limits, the scan shift, the
four-state reset and the idle-power ratio. Those are the own checks of
``make signoff``; their results on route-15 are in the route-14 and
route-15 record. The run's DRC left out the kit's extra rules and density,
as its notes say.
