==========================================
Twelfth whole sign-off run (signoff-12)
==========================================

signoff-12 ran ``signoff run signoff/sestri_bf.toml --record`` whole, in
both modes (``func`` and ``shift``), on route-20a: route-19f's layout with
the routing stage's wire put back on the four trunk nets that the ECO stage
had left off the double rule, and one repair round after it (see "route-20:
the routing stage's trunk wire restored"). It ran alone on the machine and
took 25 minutes. It ended in

::

    SIGNOFF FAIL sestri_bf (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Lines of the report
-------------------

::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew1252/A 0.855 ns (at most 0.8), load_slew1271/X 0.8079 ns (at most 0.8)
      fail slew/shift/slow_1p08V_125C: 2 pins over; worst load_slew1252/A 0.855 ns (at most 0.8), load_slew1271/X 0.8079 ns (at most 0.8)
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed

Figures of the run (``report.json``): setup +0.137 ns, hold +0.139 ns (fast
corner, both modes), clock skew 0.262 ns, port skew 0.081 ns, clock slew
99.3 ps, IR drop 0.089%, power 223.72 mW, 177,981 placed cells, 73.3%,
10,429,139 um of wire, 0 router and 0 DRC violations.

By class of violation: one, data slew at the slow corner, 2 pins in each
mode. The flow's full extraction had read no pin over 0.8 ns; its one
repair round after the restore ended with 52 pins at or over the 0.68 ns
target (127 before it), and sign-off's slow corner reads such pins up to 13%
higher (see the ECO stage's notes in ``flow/eco.tcl``). The repair after the
restore therefore runs up to three rounds (route-20b).

``runs/signoff.csv`` held this run's figures until signoff-13 recorded its
own.
