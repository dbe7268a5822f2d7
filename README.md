# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Placed layout, run place-2c](runs/place-2c.png)

The design is **not signed off**. It is placed at full size with the timing
met at the slow corner; the clock tree, routing, GDS and the whole sign-off
run are still to come.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, long-life set-up | 8.0 ns, WNS >= 0 | WNS +0.036 ns, TNS 0 (placed, ideal clocks, planned SRAM offset) | place-2c |
| Throughput | at most 25 cycles per line sample | 25.000 | bench workload |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 140,658 synthesized at two lines | place-2c |
| Outline | 1.25:1 at 62% starting utilization | core 2825.76 x 2260.44 um, 61.9% | place-2c |
| Data and clock transition | 0.8 ns and 0.4 ns | 74 data pins over 0.8 ns after placement repair | place-2c, open |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | not built yet | open |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | not built yet | open |
| Idle standard-cell power | at most 15% of full load | not measured yet | open |
| Static IR drop | at most 2% per rail | not measured yet | open |
| Sign-off | SIGNOFF PASS in `func` and `shift` | lock, design, bench and coverage pass; the rest not run | open |

Figures come from the commit that adds them to [runs/](runs/README.rst),
where each run has its table row and record.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the flow at full size as far as it reaches (synthesis,
floorplan, placement), the placed report, the floorplan and scan target
check, the stage check (legal placement, connected supplies, slack), the
sign-off command's early checks on the placed design and the equivalence
check of the placed netlist against the RTL. `.ci/run` installs what it
needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`,
`make layout-report`, `make picture`, `make reset-x` (four-state reset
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
