====================================
Sixth whole sign-off run (signoff-6)
====================================

signoff-6 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in both
modes, on route-10: the layout that commit ``5685991`` builds, with the
balanced core clock tree (see route-9.rst). It ran alone on the machine for
about 34 minutes and ended in **SIGNOFF FAIL**: 28 checks passed and one
failed, slack, by 16 ps at a single endpoint. The record check wrote its
figures to ``runs/signoff.csv``.

Passed: lock, design, bench, size, coverage, placement, structure, grid,
macros, antenna, crossings, equiv, mutants, gatesim, parasitics,
electrical, corners, power, exceptions, constrained, clocks, sdc, ir,
routing, lvs, rtl, drc, goals. Not applicable: frozen, rebuilt, levels,
faults, record.

The clocks check, which failed signoff-5 on one register clock pin, passes,
and its pending row is gone. Electrical passes with no pin over a slew,
load or fanout limit.

The miss
--------

::

    fail setup/func/slow_1p08V_125C: -0.015915 ns (at least 0),
      u_ingest.wr_data[148]$_DFF_P_/Q to g_group[0].u_line_buffer.hold_lane[148]$_DFFE_PP_/D;
      1 of 42321 endpoints miss, by 0.01591 ns in all

The path is the transport from the ingest buffer to a line buffer in the
upper band. It crosses the SRAM strips through ten buffers, most of them
``sg13g2_buf_1`` and ``sg13g2_buf_2`` driving 100 to 230 fF of wire each,
about 6.6 ns of the 8 ns cycle. The flow's own extraction of the same
layout read +0.246 ns for the worst path; sign-off's slow-corner extraction
carries 12% more capacitance, which costs this wire-bound path more than the
0.25 ns that the ECO stage kept in hand.

Figures of the run
------------------

::

    setup_slack_ns=-0.016  hold_slack_ns=+0.132 (fast corner)  period_ns=8
    clock_latency_ns=2.447 (clk mean, slow)  clock_skew_ns=0.284  port_skew_ns=0.091  clock_slew_ps=93.6
    synth_cells=141075  placed_cells=171374  utilisation_pct=72.7
    die 2845.92 x 2290.68 um (6,519,092 um2), core 2825.76 x 2260.44 um
    wire_length_um=10,352,230  router_violations=0  drc_violations=0
    power_mw=222.92 (clock 75.28)  ir_drop_pct=0.106
    coverage: lines 99.2%, branches 98.2%; mutants 96.7% (control 100%)

Own checks on the same layout: see route-9.rst, section route-10.
