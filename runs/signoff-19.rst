==================================================
Nineteenth whole sign-off run (signoff-19)
==================================================

signoff-19 ran ``signoff run signoff/sestri_bf.toml --record -j 2`` whole,
in both modes, on route-23b (the layout that commit ``048ec41`` builds from
the RTL of commit ``afe3496``), alone on the machine, from 23:52. The
machine's memory in use peaked near 28 GB of 47, read every 30 s.

Lines of the report
-------------------

It ended with the verdict::

    SIGNOFF PASS sestri_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

after 10,963 s (3 hours 3 minutes). The checks::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 726 s
    PASS  placement    3 of 3 items passed, 738 s
    PASS  crossings    9 of 9 items passed, 811 s
    PASS  antenna      1 of 1 items passed, 1051 s
    PASS  grid         7 of 7 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 6732 s
    PASS  lvs          10 of 10 items passed, 6867 s
    PASS  power        5 of 5 items passed, 6998 s
    PASS  bench        17 of 17 items passed, 7364 s
    PASS  macros       7 of 7 items passed, 7365 s
    PASS  electrical   19 of 19 items passed, 7710 s
    PASS  parasitics   3 of 3 items passed, 7713 s
    PASS  slack        36 of 36 items passed, 7722 s
    PASS  corners      12 of 12 items passed, 7722 s
    PASS  rtl          7 of 7 items passed, 7788 s
    PASS  coverage     3 of 3 items passed, 8241 s
    PASS  ir           2 of 2 items passed, 9074 s
    PASS  exceptions   3 of 3 items passed, 9337 s
    PASS  constrained  19 of 19 items passed, 9338 s
    PASS  clocks       22 of 22 items passed, 9338 s
    PASS  sdc          24 of 24 items passed, 9338 s
    PASS  routing      6 of 6 items passed, 10128 s
    PASS  gatesim      24 of 24 items passed, 10341 s
    PASS  mutants      2 of 2 items passed, 10963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

From the tool reports of the ended slack and electrical checks (the items'
own texts are written with the verdict)::

    setup/func/slow_1p08V_125C   +0.1570 ns, u_core_reset.second to
                                 g_line[1].g_lane[3].u_rotation_lane.sum_valid
    hold/shift/fast_1p32V_m40C   +0.1564 ns, u_ingest.input_data[29] to
                                 u_ingest.input_data[173] (scan shift)
    hold/func/fast_1p32V_m40C    +0.3471 ns
    setup/shift/slow_1p08V_125C  +16.523 ns
    slew, slow corner            worst load_slew20755/A 0.7956 ns (at most 0.8),
                                 both modes

Own checks
----------

The project's own checks on route-23b all pass; their figures are in the
route-23 record.
