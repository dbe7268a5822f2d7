# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Routed layout of route-23b, Metal1 to Metal5](runs/route-23b.png)

The design is **signed off**: signoff-19 (`signoff run
signoff/sestri_bf.toml --record -j 2`, alone on the machine) gave SIGNOFF
PASS in both modes, 29 checks passed, on route-23b, the layout that commit
`048ec41` builds from the RTL of commit `afe3496`. The project's own
checks, which cover the targets that the sign-off command does not judge,
all pass on the same layout, the clock trunk double rule included (1181 of
1181 trunk nets, via landings measured). Nothing is pending
([signoff/pending](signoff/pending) is empty). The runs are recorded in
[runs/route-23.rst](runs/route-23.rst) and
[runs/signoff-19.rst](runs/signoff-19.rst); the earlier work in
[runs/signoff-18.rst](runs/signoff-18.rst),
[runs/route-22.rst](runs/route-22.rst) and back to
[runs/route-14.rst](runs/route-14.rst).

**RTL freeze.** The RTL was frozen at commit `8e9a24a`, which the first
whole sign-off run called for (setup on the apodization path), and changed
since at commits `5cdd708` and `afe3496`, each for a failing bench case
that the abort run now sweeps (see [runs/route-22.rst](runs/route-22.rst)
and [runs/route-23.rst](runs/route-23.rst)). The outline that the freeze fixes is a die of 2963.52 x
2370.06 um (1.2504:1), 7,023,720 um2, with a core of 2943.36 x 2339.82 um,
at 61.8% starting utilization of the scan netlist's standard cells and the
twelve SRAMs; the RTL changes left it as it was. The first pass had sized a
1.25:1 core from the netlist before the scan swap (die 2845.92 x 2290.68
um, 66.6% by the scan netlist); route-21 rebuilt the layout on the outline
of the specification. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner, long-life set-up | 8.0 ns, slack >= 0 | +0.157 ns | signoff-19 (slack check passed) |
| Hold, functional and scan shift modes | slack >= 0 | +0.156 ns (shift, fast corner); functional +0.347 ns (fast) | signoff-19 (slack check passed) |
| Throughput | at most 25 cycles per line sample | 25.000 | signoff-19 bench |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 141,016 synthesized at two lines | route-23b synthesis, signoff-19 size check passed |
| Outline | 1.25:1 die at 62% starting utilization of the scan netlist and SRAMs | die 2963.52 x 2370.06 um (1.2504:1), 61.82% at the floorplan | route-23b floorplan check |
| Data transition | 0.8 ns | met at every pin, corner and mode; worst 0.796 ns at the slow corner | signoff-19 (electrical check passed) |
| Clock transition | 0.4 ns at every tree pin, each corner and mode (sign-off: 150 ps at register clock pins, typical corner) | own check met at every pin, worst 0.302 ns at the slow corner; sign-off clocks check passed | route-23b own check, signoff-19 |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | clk 2.550 to 2.829 ns, skew 0.279 ns; adc_clk 2.011 to 2.089 ns, skew 0.078 ns; pclk 0.021 ns skew | route-23b own check |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | met: 1181 of 1181 trunk nets wholly on Metal4 and Metal5 at double width and spacing, 9,594 via landings held to the spacing (pin-access via stacks the only exception) | route-23b own check |
| Idle standard-cell power | at most 15% of full load | 5.65% (typical corner, extracted) | route-23b own check |
| Static IR drop | at most 2% per rail | ir check passed, static | signoff-19 |
| DRC and LVS | clean | drc and lvs checks passed; the kit's extra rules and density not run, the SRAM a black box | signoff-19 |
| Sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 29 checks passed | signoff-19 |

Figures come from the runs named, each with its row in
[runs/README.rst](runs/README.rst) and its record.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow at full size (synthesis, floorplan, placement, clock
tree, global and detailed routing). The routing stage includes the trunk
repair. The routed layout is then held to legal placement, connected
supplies, no router DRC marker and slack that signoff/pending does not
list, and proved equal to the RTL; the placed
layout is held to legal placement and setup slack, to the floorplan and
scan targets and to the sign-off command's early checks. `.ci/run` installs
what it needs and calls it; on a clean clone of commit `27a1da6` it passed
in 25 minutes alone on the machine, with an empty HOME, and its routing
stage wrote a layout byte for byte equal to route-23b's. The
ECO stage, the GDS and the whole sign-off run are left to `make signoff`.
On route-23b the routing stage took 6 minutes and the ECO stage 28, the
own checks nine; a whole `make
signoff` from a clean clone was last timed on the commit that signoff-13
records (73 minutes). Run the sign-off command alone on the machine, and
at reduced parallelism: with its default it ran out of memory on route-22d
even alone (signoff-17), and beside other jobs before (signoff-14,
signoff-16); at `-j 2` it took 2 hours 15 minutes and peaked near 29 GB of
the machine's 47 (signoff-18), and 3 hours 3 minutes at about 28 GB on
route-23b (signoff-19). `make signoff` passes `-j 2`.

`make signoff` rebuilds everything to GDS and runs the project's own checks
(clock trunks, clock slew, insertion delay and skew, scan shift, four-state
reset, idle power, equivalence) and then the whole sign-off command.

Other targets: `make synth`, `make floorplan`, `make place`,
`make layout-report`, `make cts route final eco gds views`, `make picture`,
`make reset-x` (four-state reset simulation), `make scan-shift` (scan
shift through all eight chains), `make clock-trunks-fault` (shows that the
trunk check fails on a layout with a via landing inside the trunk rule's
spacing), `make power-sources` (the drop check's feed points, after a
change of the power grid).

## What you need

* The `signoff` command, which is the project's sign-off. Only its verdict
  SIGNOFF PASS counts as signed off.
* The synthesis, layout, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Verilator and
  KLayout.
* The IHP SG13G2 PDK in `$PDK_ROOT` and OpenROAD-flow-scripts in
  `$FLOW_HOME`, which the flow reads and never copies.

## Documents

* [doc/specification.rst](doc/specification.rst): the block's design, with
  its frame scheme, arithmetic, clocks, floorplan and budgets
* [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  wherever requests meet
* [doc/design_review.rst](doc/design_review.rst): the review cases and the
  tests that cover them
* [doc/integration.rst](doc/integration.rst): notes for chip integration

The design is one level, so the flat timing of a hierarchy does not apply.

## Open items and known weaknesses

* Clock trunk double rule: the routing stage repairs the trunk in plain
  rounds only (route-23b: 3 nets left) and the ECO stage's trunk session in
  two plain rounds and cleared room (route-23b: one cleared round, 0 left).
  The rounds converge in practice, not by a rule, so another build can end
  with a trunk net off the rule, which the trunk check then fails; on
  route-23a the routing stage's cleared-room rounds, since removed, needed
  54 minutes for one net and left Metal5 shorts over an SRAM edge (see
  [runs/route-23.rst](runs/route-23.rst)). The ECO stage keeps the restore
  of the routing stage's wire as a fallback, which route-23b did not need;
  its cleared-room rounds for the restored wire's neighbours have not run on
  any build.
* The sign-off extraction read one net of route-22c in two parts while the
  flow's extraction and the layout joined it; why is not understood.
  route-22d answered it with a cell move, which stays in the tree as
  `flow/eco_moves_route22c.tcl`, outside the build (it ran in
  `flow/eco_nets.tcl` up to commit `8ba9432`, and runs again with
  `ECO_MOVES` set to that file). Another build can meet the same on another
  net; route-23b did not.
* Setup margin at sign-off is 157 ps on route-23b (signoff-19), from the
  core reset synchronizer into a lane's sum_valid register; the flow's
  extraction reads +0.188 ns. route-22d had 50 ps (signoff-18).
* The ECO stage adds several thousand hold buffers in its repair rounds at
  its 0.15 ns hold margin: more padding than the endpoints need.
* Global routing of route-23b starts with 9,764 tracks of overflow against
  the reduced capacity of Metal2 and Metal3 (route-22d: 19,499), which the
  detailed router resolves with no marker.
* Sign-off's DRC leaves out the kit's extra rules and density. The kit's
  density deck, run by hand on route-21g's GDS, breaks only minimum-density
  rules, which the chip's fill mends (integration notes).
* Data slew at sign-off reads above the flow's full extraction on long
  nets, so the ECO stage repairs to 0.68 ns; the worst pin of signoff-19 is
  at 0.796 ns (load_slew20755/A), 4 ps under the limit.
* Not exercised by the bench: an APB write to WINDOW_MISS in the same cycle
  as an increment (see [runs/verification.rst](runs/verification.rst)).
