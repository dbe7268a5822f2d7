# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Placed layout, run place-2c](runs/place-2c.png)

The design is **not signed off**. It has been taken at full size through
placement, clock tree, routing, an ECO stage, GDS and one whole run of the
sign-off command (signoff-1, on the layout of commit `f3dd9b9`), which passed
22 checks, DRC and LVS among them, and failed 8. Every miss is listed in
[signoff/pending](signoff/pending) and recorded in
[runs/signoff-1.rst](runs/signoff-1.rst). The RTL is not frozen yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner, long-life set-up | 8.0 ns, slack >= 0 | -0.585 ns, 22 endpoints (the path is changed since; placed slack after the change +0.272 ns) | signoff-1 |
| Hold, functional mode | slack >= 0 | +0.039 ns (fast corner) | signoff-1 |
| Hold, scan shift mode | slack >= 0 | -3.22 ns on 251 paths between clock domains | signoff-1, open |
| Throughput | at most 25 cycles per line sample | 25.000 | bench workload |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 140,633 synthesized at two lines | signoff-1 |
| Outline | 1.25:1 at 62% starting utilization | core 2825.76 x 2260.44 um, 61.9% | place-2c |
| Data transition | 0.8 ns | 1,486 pins over at the slow corner | signoff-1, open |
| Clock transition | 0.4 ns at every tree pin | 0.460 ns on a scratch layout; register clock pins 185.7 ps at the typical corner against 150 ps | open |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | 3.98 ns and 0.61 ns | signoff-1, open |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | 213 of 695 nets miss | route-2, open |
| Idle standard-cell power | at most 15% of full load | 6.62% (8.68 mW idle, 130.98 mW workload, routed netlist with extracted parasitics, typical corner) | route-3 |
| Static IR drop | at most 2% per rail | not measured (feed point error) | signoff-1, open |
| DRC and LVS | clean | 0 markers, LVS clean | signoff-1 |
| Sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF FAIL, 22 passed, 8 failed | signoff-1 |

Figures come from the runs named, each with its row in
[runs/README.rst](runs/README.rst) and its record.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow at full size (synthesis, floorplan, placement, clock
tree, global and detailed routing). The routed layout is then held to legal
placement, connected supplies, no router DRC marker and slack that
signoff/pending does not list, and proved equal to the RTL; the placed
layout is held to the floorplan and scan targets and to the sign-off
command's early checks. `.ci/run` installs what it needs and calls it. The
ECO stage, the GDS and the whole sign-off run are left to `make signoff`,
which takes about an hour.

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
