====================================
First whole sign-off run (signoff-1)
====================================

The first whole run of ``signoff run signoff/sestri_bf.toml`` judged the
layout ``build/layout/7_eco.def`` and its GDS, built from commit ``f3dd9b9``
by ``make synth place layout-report cts route final eco gds views`` in 14
minutes. The run took 26 minutes and ended in SIGNOFF FAIL: 22 checks passed
and 8 failed. DRC and LVS of the GDS passed, and so did routing (0 router
markers), antennas, the grid, equivalence, the RTL comparison, the bench,
coverage, mutants and power.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix or state
   * - gatesim
     - 8 of 24
     - every run that reads APB registers gets the data of the previous
       access, on the synthesized and the final netlist
     - open; the same fault as in the mutant runs (see the verification
       record), root cause being traced
   * - structure
     - 4 of 6
     - two scan lockup latches and 19 unread APB inputs were not listed
     - listed under ``[[allow]]`` with reasons; interface document states
       the unread inputs
   * - crossings
     - 7 of 10
     - the FIFO words are ``g_entry[*].word`` in the netlist, and the
       shift-mode entry for the resets matched nothing
     - entries corrected
   * - ir
     - error
     - one VSS feed point lay on a short TopMetal1 piece of the SRAM grid
     - the feed-point generator keeps only straps
   * - slack
     - 32 of 36
     - setup -0.585 ns at the slow corner (22 endpoints) from the shadow
       apodization table into the lanes; hold -3.22 ns in shift (251
       endpoints) on paths between clock domains
     - setup: the lane computes the apodization index a cycle earlier;
       shift hold open
   * - electrical
     - 6 of 19
     - 1,486 pins over the 0.8 ns slew at the slow corner (worst 5.98 ns on
       nets behind hold buffers), 2 over the load limit, and the scan_out
       gates over their 300 fF at the port
     - the ECO stage now repairs slew and load with extracted parasitics;
       the scan_out gates open
   * - clocks
     - 20 of 22
     - register clock-pin slew 185.7 ps at the typical corner (limit 150),
       941 of 20,955 pins
     - open
   * - record
     - error
     - ``runs/signoff.csv`` had no row
     - written by a run with ``--record``

Figures of the run::

    period_ns=8  setup_slack_ns=-0.58546  hold_slack_ns=-3.2226
    setup_slack_func_slow_1p08V_125C_ns=-0.585  hold_slack_func_fast_1p32V_m40C_ns=0.039
    clock_latency_ns=3.981  clock_skew_ns=0.612  clock_slew_ps=185.7  port_skew_ns=0.173
    synth_cells=140633  placed_cells=166689  utilisation_pct=70.4
    die 2845.92 x 2290.68 um, core 2825.76 x 2260.44 um (1.25:1)
    power_mw=178.41 (clock 31.40, macros 12.72)  router_violations=0  drc_violations=0

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains (``make scan-shift``)
     - pass, every chain shifts exactly its reported length
   * - four-state reset, RTL and netlist (``make reset-x``)
     - pass
   * - equivalence of the ECO layout (``make equiv``)
     - pass in 162 s
   * - clock trunks on Metal4 and Metal5 at the double rule
     - fail: 213 of 695 trunk nets have wires or vias on Metal2 and Metal3
       away from pins, default-width segments or single spacing
   * - clock insertion delay and skew, clock slew at every tree pin
     - not run on this layout (the trunk check stopped the make target);
       the signoff figures above give 3.98 ns latency and 0.61 ns skew
       against the limits of 3.0 and 0.6 ns
   * - idle power ratio
     - not run on this layout

Not checked in this run: the kit's extra DRC rules (``extra_rules =
false``, as a release run leaves them out above 10,000 cells) and the
density rules.
