==================================
Route after the sign-off fixes
==================================

route-3 rebuilt the layout from synthesis after the first sign-off run's
fixes: the lanes compute the apodization index a cycle earlier, and the
scan gates' and fill cells' supplies are connected. The figures are the
flow's own (``build/layout/*.rpt`` and logs), at the slow corner with the
long-life set-up. No sign-off run was made on this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 (signoff-1's layout)
     - route-3
   * - placement, ideal clocks
     - -0.087 ns
     - +0.272 ns
   * - clock tree, estimated
     - +0.245 ns, hold +0.100 ns
     - +0.103 ns, hold +0.100 ns
   * - global route overflow
     - 17,682 tracks
     - 20,746 tracks
   * - global route, repaired
     - -1.293 ns, hold +0.093 ns
     - -1.466 ns, hold -0.181 ns
   * - detailed route, extracted
     - -0.470 ns, hold +0.025 ns
     - -0.725 ns, hold +0.010 ns
   * - after the ECO
     - +0.014 ns
     - -0.371 ns

The SRAM offsets of the tree were 0.61 to 0.97 ns. The placed gain of the
apodization change did not survive routing: the worst paths after routing
are set by the congestion in the west region and the repair after global
routing, and they vary from run to run by several tenths of a nanosecond.

A first try of this run added slew and load repair with extracted
parasitics to the ECO stage, to answer the 1,486 slew misses of signoff-1.
It buffered 856 nets, and the incremental routing of 2,342 nets left metal
touching other nets, so extraction refused the layout::

    [ERROR RCX-0577] 233 faults of the layout; no parasitics are kept.

The repair was taken out again, and the slew misses stay open in
signoff/pending. A repair of design rules before detailed routing, on
global-route parasitics, is the next step.

Own checks on route-3
---------------------

* Equivalence of the ECO layout with the RTL (``make equiv``): pass.
* Idle power (``make power`` on ``build/layout/sestri_bf.v`` with its SPEF,
  typical corner): 130.981 mW of standard-cell power in the workload window
  (24,380 to 63,388 ns) and 8.676 mW in the idle window (64,583 to
  84,583 ns), a ratio of 6.62% against the limit of 15%, with every pin
  annotated. The power analysis of the layout tool was used; OpenROAD's
  gave about twice the clock-pin internal power of an idle flip-flop on the
  placed netlist (10.8% there against 5.76%), so the margin is smaller if
  the sign-off figures follow OpenROAD.
* Floorplan and scan targets: 11 of 11 pass, eight chains of 2,609 or 2,610
  flops.
* Stage check of the ECO layout: pass, with the setup miss listed in
  signoff/pending.
