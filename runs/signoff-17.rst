==================================================
Seventeenth whole sign-off run (signoff-17)
==================================================

signoff-17 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in
both modes, on route-22d (the layout that commit ``d75e7e7`` builds), alone
on the machine. After 28 minutes, with 23 checks passed, the machine's
memory limit stopped its main process (23 GB) while the rule decks, the
layout extraction for LVS and the drop analysis ran beside it. It wrote no
verdict and no figure to ``runs/signoff.csv``. signoff-16 on route-22c had
stopped the same way, with other sessions beside it (route-22 record).

Passed before it stopped: lock, design, bench, size, coverage, placement,
structure, grid, antenna, macros, crossings, equiv, mutants, gatesim,
parasitics, electrical, slack, corners, power, exceptions, constrained,
clocks, sdc. Not applicable: frozen, rebuilt. Not reached: ir, routing,
drc, lvs, rtl, goals.

The six checks that it did not reach were then run on the same layout with
``signoff run signoff/sestri_bf.toml --only ir,routing,drc,lvs,rtl,goals -j 2``
(signoff-17b). That run had not ended when this record was written, so
those six checks stand unjudged on route-22d.

Lines of the report
-------------------

From the timing reports that signoff-17 wrote before it stopped::

    setup, func, slow_1p08V_125C: +0.0502 ns,
      u_sequencer.sh_apod[24]$_DFFE_PP_ to g_line[1].g_lane[0].u_rotation_lane.weight[0]$_DFF_P_
    hold, both modes, fast_1p32V_m40C: +0.1682 ns
    slew, func, slow_1p08V_125C: worst _3794_/A 0.757 ns (at most 0.8)
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed

Against signoff-15 (route-21h), setup fell from +0.110 to +0.050 ns on the
same kind of path (the apodization weight from the sequencer's shadow
register into a lane), hold stayed near +0.17 ns and the worst data slew
fell from 0.764 to 0.757 ns.

Own checks
----------

The project's own checks on route-22d all pass; their figures are in the
route-22 record: 1153 trunk nets wholly on Metal4 and Metal5 at the double
rule with 10,174 via landings measured, clk 2.547 to 2.813 ns (skew
0.267 ns), adc_clk 2.638 to 2.827 ns, worst clock slew 0.337 ns, eight scan
chains exact, four-state reset clean, idle power 6.47% and the routed
netlist equal to the RTL.

Not done
--------

No whole run has ended on route-22d, so route-22d is not signed off by the
rule of the README. The next run should be whole, alone, at reduced
parallelism (``-j``).
