# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Routed layout of route-20b, Metal1 to Metal5](runs/route-20b.png)

The design is **signed off by the sign-off command**: signoff-13, the whole
run of `signoff run signoff/sestri_bf.toml --record` in both modes on
route-20b (the layout that commit `7fce667` builds), ended in
**SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), setup +0.138 ns and hold +0.139 ns. The project's
own checks, which cover the targets that the sign-off command does not
judge, all pass on the same layout, the clock trunk double rule included
(1006 of 1006 trunk nets), and [signoff/pending](signoff/pending) is empty.
The run and the work behind it are recorded in
[runs/signoff-13.rst](runs/signoff-13.rst) and
[runs/route-20.rst](runs/route-20.rst); the earlier trunk trials in
[runs/route-19.rst](runs/route-19.rst), [runs/route-18.rst](runs/route-18.rst),
[runs/route-17.rst](runs/route-17.rst), [runs/route-16.rst](runs/route-16.rst)
and [runs/route-14.rst](runs/route-14.rst).

**RTL freeze.** The RTL is frozen at commit `8e9a24a`, the last change to
`rtl/`, which the first whole sign-off run called for (setup on the
apodization path). The outline that it fixes: core 2825.76 x 2260.44 um,
die 2845.92 x 2290.68 um, 6,519,092 um2, from 62% starting utilization of
the scan netlist's standard cells and the twelve SRAMs, at 1.25:1. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner, long-life set-up | 8.0 ns, slack >= 0 | +0.138 ns | signoff-13 |
| Hold, functional and scan shift modes | slack >= 0 | +0.139 ns, worst corner (fast), both modes | signoff-13 |
| Throughput | at most 25 cycles per line sample | 25.000 | signoff-13 bench |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 141,075 synthesized at two lines, 177,981 placed | signoff-13 |
| Outline | 1.25:1 at 62% starting utilization | core 2825.76 x 2260.44 um (61.9% at the floorplan), 73.3% placed | signoff-13 |
| Data transition | 0.8 ns | met at every pin, corner and mode; worst 0.749 ns at the slow corner | signoff-13 |
| Clock transition | 0.4 ns at every tree pin, each corner and mode (sign-off: 150 ps at register clock pins, typical corner) | own check met at every pin, worst 0.378 ns at the slow corner; sign-off 99.3 ps | route-20b own check, signoff-13 |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | clk 2.325 to 2.613 ns, skew 0.289 ns; adc_clk 0.107 ns; pclk 0.018 ns | route-20b own check |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | met: 1006 of 1006 trunk nets wholly on Metal4 and Metal5 at double width and spacing (pin-access via stacks the only exception) | route-20b own check |
| Idle standard-cell power | at most 15% of full load | 5.85% (typical corner, extracted) | route-20b own check |
| Static IR drop | at most 2% per rail | 0.089% | signoff-13 |
| DRC and LVS | clean | 0 markers, LVS clean (the kit's extra rules and density not run) | signoff-13 |
| Sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 29 passed | signoff-13 |

Figures come from the runs named, each with its row in
[runs/README.rst](runs/README.rst) and its record.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow at full size (synthesis, floorplan, placement, clock
tree, global and detailed routing). The routing stage includes the trunk repair. The routed layout is then held to legal
placement, connected supplies, no router DRC marker and slack that
signoff/pending does not list, and proved equal to the RTL; the placed
layout is held to the floorplan and scan targets and to the sign-off
command's early checks. `.ci/run` installs what it needs and calls it. The
ECO stage, the GDS and the whole sign-off run are left to `make signoff`,
which took 73 minutes from a clean clone of the commit that signoff-13
records: about 40 minutes to rebuild the layout, five minutes of own checks
and 28 minutes for the sign-off command.

`make signoff` rebuilds everything to GDS and runs the project's own checks
(clock trunks, clock slew, insertion delay and skew, scan shift, four-state
reset, idle power, equivalence) and then the whole sign-off command.

Other targets: `make synth`, `make floorplan`, `make place`,
`make layout-report`, `make cts route final eco gds views`, `make picture`, `make reset-x` (four-state reset
simulation), `make scan-shift` (scan shift through all eight chains).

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

* Clock trunk double rule: met on route-20b by putting the routing stage's
  wire back on the 4 trunk nets that the ECO stage's routes had pushed off
  it, and routing the other nets around it. That mends this layout's nets,
  not the cause: the corridor west of the middle strips, where every Metal4
  track is taken, stays full, and another build can leave other nets off
  the rule there. The restore takes only nets whose cells have not moved
  since the routing stage; a net that it cannot restore fails the trunk
  check (see [runs/route-20.rst](runs/route-20.rst)).
* The ECO stage's second session ends with a repair round that adds 1,418
  hold buffers and resizes 474 cells to mend 24 hold endpoints under its
  0.15 ns margin (route-19 record): more padding than those endpoints need.
* Setup margin at sign-off is 138 ps (signoff-13), on the transport from the
  ingest buffer across the SRAM strips; on such paths the flow's extraction
  reads up to 0.41 ns more slack than sign-off's slow corner (route-16
  record), and the ECO stage keeps 0.35 ns in hand for that.
* The worst clock slew on the own check is 0.378 ns at the slow corner, 22
  ps under the 0.4 ns limit (route-20b).
* Sign-off's DRC leaves out the kit's extra rules and density.
