============================================
Fifteenth whole sign-off run (signoff-15)
============================================

signoff-15 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in
both modes (``func`` and ``shift``), on route-21h: the outline rebuilt as a
1.25:1 die at 62% of the scan netlist and the SRAMs, with the clock and
routing changes of route-21 (see "route-21: the outline as a 1.25:1 die at
62%"). It ran alone on the machine and took 28 minutes. It ended in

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
      slew/func/slow_1p08V_125C: 0 pins over; worst load_slew10409/A 0.7643 ns (at most 0.8)
      slew/func/fast_1p32V_m40C: 0 pins over; worst ...u_macro/B_ADDR[1] 0.1662 ns (at most 0.38)
    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.11041 ns (at least 0),
        u_sequencer.sh_apod[19]$_DFFE_PP_/Q to g_line[1].g_lane[2].u_rotation_lane.weight[3]$_DFF_P_/D
      hold/func/fast_1p32V_m40C: 0.16713 ns (at least 0),
        u_ingest.input_data[109]$_DFF_P_/Q to u_ingest.input_data[159]$_DFF_P_/SCD
    PASS  clocks       22 of 22 items passed
      slew/func/typ_1p20V_25C: 118.2 ps (at most 150), 0 of 20875 pins over
      port_skew/shift/slow_1p08V_125C/clk: 0.14062 ns (at most 1.2)
      port_skew/func/slow_1p08V_125C/clk: 0.10063 ns (at most 0.5)
    PASS  ir           2 of 2 items passed
      drop/VSS: 0.075333 % (at most 2), 0.904 mV at clkbuf_0_u_delay_gather__01060_
    PASS  routing      6 of 6 items passed
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: density was not checked

Against signoff-13 (route-20b), setup fell from +0.138 to +0.110 ns and
the worst path moved from the transport across the SRAM strips to the
apodization weight from the sequencer's shadow register into a lane. Hold rose from +0.139 to +0.167 ns, the worst data slew
from 0.749 to 0.764 ns, and the sign-off clock slew from 99.3 to 118.2 ps.
The placed cells fell from 177,981 to 174,540 and the utilization from
73.3% to 67.9%.

Figures of the run
------------------

::

    setup_slack_ns=+0.110  hold_slack_ns=+0.167 (fast corner, both modes)  period_ns=8
    clock_latency_ns=2.567 (adc_clk mean, slow)  clock_skew_ns=0.307  port_skew_ns=0.141  clock_slew_ps=118.2
    synth_cells=141075  placed_cells=174540  utilisation_pct=67.9
    die 2963.52 x 2370.06 um (7,023,720 um2), core 2943.36 x 2339.82 um
    wire_length_um=10,446,107  router_violations=0  drc_violations=0
    power_mw=226.38 (clock 78.24)  ir_drop_pct=0.075
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Own checks
----------

The project's own checks on the same layout (``make -k -j4 clock-checks
scan-shift reset-x power equiv`` with the scan, power and equivalence
checks pointed at the ECO stage's layout and netlist) all pass; their
figures are in the route-21 record: every one of the 1117 trunk nets lies
wholly on Metal4 and Metal5 at the double rule, clk spans 2.488 to
2.807 ns (skew 0.319 ns) and adc_clk 2.714 to 2.860 ns, the worst clock
slew is 0.314 ns at the slow corner, the eight scan chains shift exactly,
the four-state reset passes on the RTL and the netlist, the idle-power
ratio is 5.97% and the routed netlist is equal to the RTL. The floorplan
check passes on the placed layout (61.82%, 1.2504:1). signoff/pending is
empty.

Rebuild
-------

A clean clone of commit ``e7b2f52``, whose clock tree and routing scripts
build route-21g's and route-21h's routing stage, passed ``.ci/run`` with an
empty home folder in 15.7 minutes, and its routed layout equals route-21g's
byte for byte. route-21h itself was built by ``make eco gds views`` from
the placed layout with the committed scripts, and its clock tree and routed
layouts equal route-21g's byte for byte. A clean clone of commit
``347d6dc``, which records this run, passed ``.ci/run`` in 14.4 minutes,
and its routed layout equals route-21h's byte for byte. A whole
``make signoff`` from a clean clone was not run on these commits; it was
last run on the commit that signoff-13 records.

What the run does not cover
---------------------------

The sign-off command does not judge the project's own targets (the trunk
double rule, the clock slew at every tree pin at every corner, insertion
delay and skew against the specification's limits, the scan shift, the
four-state reset and the idle-power ratio); the own checks above do. The
run's DRC left out the kit's extra rules and density, as its notes say. A
density run of the kit's deck on route-21g's GDS is in the integration
notes.
