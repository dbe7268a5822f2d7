==================================================
Eighteenth whole sign-off run (signoff-18)
==================================================

signoff-18 ran ``signoff run signoff/sestri_bf.toml --record -j 2`` whole,
in both modes, on route-22d (the layout that commit ``d75e7e7`` builds),
alone on the machine. It ended with the verdict::

    SIGNOFF PASS sestri_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 2 hours 15 minutes (8,104 s to the last check). The whole runs
before it on this layout and the one before (signoff-16, signoff-17) ran at
the command's default parallelism and were stopped by the machine's
memory limit; at ``-j 2`` the machine's memory in use peaked near 29 GB of
47 GB (main process about 20 GB), read every 30 s. signoff-17b, the run of
the six checks that signoff-17 did not reach, was stopped with the session
before it gave a verdict; signoff-18 judged those six as part of the whole
run. The run's figures are in ``runs/signoff.csv``.

Lines of the report
-------------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          10 of 10 items passed
        note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
    PASS  crossings    9 of 9 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 1466 of 66418 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      6 of 6 items passed
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed

From the items::

    setup/func/slow_1p08V_125C   +0.050163 ns, u_sequencer.sh_apod[24] to
                                 g_line[1].g_lane[0].u_rotation_lane.weight[0]
    hold/func/fast_1p32V_m40C    +0.16823 ns, u_ingest.started to u_ingest.input_data[78]/SCD
    hold/shift/fast_1p32V_m40C   +0.16824 ns, the same path
    setup/shift/slow_1p08V_125C  +15.888 ns
    slew/func/slow_1p08V_125C    0 pins over; worst _3794_/A 0.7571 ns (at most 0.8)
    clock slew, typical          89.36 ps at register clock pins (at most 150)
    port_skew, slow, clk         0.044 ns (at most 0.5); adc_clk 0.157 ns (at most 0.75)
    drop/VDD                     0.070583 % (at most 2), 0.847 mV
    drop/VSS                     0.082083 % (at most 2), 0.985 mV
    drc deck                     590 KLayout rules, 0 markers
    lvs                          compared 368359 instances, 177499 nets and 370 ports
    routing                      0 of 177519 signal nets open, 0 shorts, 0 violations
    power                        228.9 mW, workload at the typical corner
    mutants                      all 96.667 % (29 of 30), control 100 % (20 of 20)

The mutant survivor is the gather's ``step_index[4]`` stuck at 0 in
``step_index == 12``, the one analysed in the verification record.

Own checks
----------

The project's own checks on route-22d all pass; their figures are in the
route-22 record: 1153 trunk nets wholly on Metal4 and Metal5 at the double
rule with 10,174 via landings measured, clk 2.547 to 2.813 ns (skew
0.267 ns), adc_clk 2.638 to 2.827 ns, worst clock slew 0.337 ns, eight scan
chains exact, four-state reset clean, idle power 6.47% and the routed
netlist equal to the RTL. They ran on the same build (own22d), not again
for this record.
