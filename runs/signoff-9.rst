=====================================
Ninth whole sign-off run (signoff-9)
=====================================

signoff-9 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes (``func`` and ``shift``), on route-16i: the layout that commit
``118f860`` builds (see "route-16: the clock trunk held through the ECO
stage"). The project's own checks ran beside it on other cores; it took
about 29 minutes and ended in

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

signoff-8, on route-16g, was stopped after its slack check had failed
(setup -0.0025 ns on one endpoint) and wrote no figures; it is described in
the route-16 record.

Lines of the report
-------------------

::

    PASS  electrical   19 of 19 items passed
      slew/func/slow_1p08V_125C: 0 pins over; worst g_line[1].g_lane[2].u_rotation_lane._08982_/B1 0.7545 ns (at most 0.8)
      slew/func/fast_1p32V_m40C: 0 pins over; worst ...u_macro/A_ADDR[0] 0.1491 ns (at most 0.38)
    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.031844 ns (at least 0),
        u_sequencer.sh_apod[110]$_DFFE_PP_/Q to g_line[1].g_lane[3].u_rotation_lane.weight[6]$_DFF_P_/D
      hold/shift/fast_1p32V_m40C: 0.13089 ns (at least 0),
        u_ingest.input_data[95]$_DFF_P_/Q to u_ingest.u_fifo.g_entry[5].word[95]$_DFF_P_/D
    PASS  clocks       22 of 22 items passed
      slew/func/typ_1p20V_25C: 102.38 ps (at most 150), 0 of 20875 pins over
    PASS  routing      6 of 6 items passed
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

The worst setup path is now the apodization path from the sequencer to a
rotation lane's weight register, with 32 ps in hand (signoff-7: the
transport from the ingest buffer across the SRAM strips, +0.119 ns). The
setup margin is thinner than signoff-7's; it is listed as a weakness.

Figures of the run
------------------

::

    setup_slack_ns=+0.032  hold_slack_ns=+0.131 (fast corner, both modes)  period_ns=8
    clock_latency_ns=2.457 (clk mean, slow)  clock_skew_ns=0.307  port_skew_ns=0.117  clock_slew_ps=102.4
    synth_cells=141075  placed_cells=175440  utilisation_pct=73.2
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,456,372  router_violations=0  drc_violations=0
    power_mw=223.44 (clock 75.24)  ir_drop_pct=0.106
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Rebuild
-------

The ECO stage of commit ``118f860`` (whose comments were written after
route-16i was built) was run again on route-16i's routing-stage layout:
its ``7_eco.def`` equals route-16i's byte for byte. A clean clone of commit
``ad81335`` passed ``.ci/run`` with an empty home folder in 15.8 minutes,
and its routed layout (``5_route.def``) equals route-16i's byte for byte.

What the run does not cover
---------------------------

The sign-off command does not judge the project's own targets: the trunk
double rule, the clock slew at every tree pin at every corner (it checks
150 ps at the register clock pins at the typical corner), insertion delay
and skew against the specification's limits, the scan shift, the
four-state reset and the idle-power ratio. Those are the own checks of
``make signoff``; their results on route-16i are in the route-16 record,
and the trunk check fails there on 11 of 1074 nets. The run's DRC left out
the kit's extra rules and density, as its notes say.
