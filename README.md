# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Routed layout of route-19f, Metal1 to Metal5](runs/route-19f.png)

The design is **signed off by the sign-off command**: signoff-11, the whole
run of `signoff run signoff/sestri_bf.toml --record` in both modes on
route-19f (the layout that commit `5e101da` builds), ended in
**SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), setup +0.093 ns and hold +0.139 ns. One target of
the specification that the sign-off command does not judge is still missed:
the double rule on the clock trunk nets, which the project's own trunk
check fails on 4 of 1006 nets (8 on route-17b), so `make signoff` fails on
that check. It stands in [signoff/pending](signoff/pending); the run and
the trials behind it are recorded in [runs/signoff-11.rst](runs/signoff-11.rst),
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
| Core clock setup, slow corner, long-life set-up | 8.0 ns, slack >= 0 | +0.093 ns | signoff-11 |
| Hold, functional and scan shift modes | slack >= 0 | +0.139 ns, worst corner (fast), both modes | signoff-11 |
| Throughput | at most 25 cycles per line sample | 25.000 | signoff-11 bench |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 141,075 synthesized at two lines, 177,646 placed | signoff-11 |
| Outline | 1.25:1 at 62% starting utilization | core 2825.76 x 2260.44 um (61.9% at the floorplan), 73.3% placed | signoff-11 |
| Data transition | 0.8 ns | met at every pin, corner and mode; worst 0.764 ns at the slow corner | signoff-11 |
| Clock transition | 0.4 ns at every tree pin, each corner and mode (sign-off: 150 ps at register clock pins, typical corner) | own check met at every pin, worst 0.378 ns at the slow corner; sign-off 99.0 ps | route-19f own check, signoff-11 |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | clk 2.324 to 2.634 ns, skew 0.310 ns; adc_clk 0.108 ns; pclk 0.018 ns | route-19f own check |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | 4 of 1006 nets miss (short stretches that the detailed router lays at the default width, or at single spacing, along the west end and bottom edge of the lower middle strip) | route-19f own check, open |
| Idle standard-cell power | at most 15% of full load | 5.85% (typical corner, extracted) | route-19f own check |
| Static IR drop | at most 2% per rail | 0.091% | signoff-11 |
| DRC and LVS | clean | 0 markers, LVS clean (the kit's extra rules and density not run) | signoff-11 |
| Sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 29 passed | signoff-11 |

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
which takes about two hours: about an hour to rebuild the layout, five
minutes of own checks and 30 minutes for the sign-off command (signoff-11).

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

* Clock trunk double rule: 4 of 1006 trunk nets miss it (route-19f), all
  of them clock nets of the delay gather's bank gates along the west end and
  bottom edge of the lower middle strip, where every Metal4 track is taken.
  The routing stage meets the rule, and the ECO stage's repairs, about
  10,000 hold buffers and repeaters routed after the trunk, push these nets
  off it; the trunk repair that follows them in a session of its own brings
  8 back to 4. Holding the trunk, giving it routing room, repairing hold
  ahead of detailed routing, splitting the gated trees by region (9 nets),
  freeing Metal4 under the grid's straps (12 nets), routing the corner or
  the whole layout again and a third round of trunk repair did not close it;
  closing it needs fewer repairs after routing or more Metal4 west of the
  middle strips. The trials are in [runs/route-19.rst](runs/route-19.rst),
  [runs/route-18.rst](runs/route-18.rst),
  [runs/route-17.rst](runs/route-17.rst) and
  [runs/route-16.rst](runs/route-16.rst).
* Setup margin at sign-off is 93 ps (signoff-11), on the transport from the
  ingest buffer across the SRAM strips; on such paths the flow's extraction
  reads up to 0.41 ns more slack than sign-off's slow corner (route-16
  record), and the ECO stage keeps 0.35 ns in hand for that.
* The worst clock slew on the own check is 0.378 ns at the slow corner, 22
  ps under the 0.4 ns limit (route-19f).
* Sign-off's DRC leaves out the kit's extra rules and density.
