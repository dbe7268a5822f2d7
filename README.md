# Sestri-BF

Sestri-BF is the receive beamformer block of a row-column volumetric
ultrasound probe ASIC. It takes 64 row channels of baseband I/Q from the AFE
as eight 24-bit lanes, keeps 85 samples of every row in twelve two-port
512 x 32 SRAMs, and forms parallel receive lines for each focused column
transmit, one sample of every line per 25 core cycles. The block is one flat
level, `sestri_bf`, on IHP SG13G2 at 125 MHz for the long-life grade, and it
is built at two lines (`NUM_LINES = 2`, see [runs/size.rst](runs/size.rst)).

![Routed layout of route-21h, Metal1 to Metal5](runs/route-21h.png)

The design is **signed off by the sign-off command**: signoff-15, the whole
run of `signoff run signoff/sestri_bf.toml --record` in both modes on
route-21h (the layout that commit `9ba1df3` builds), ended in
**SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), setup +0.110 ns and hold +0.167 ns. The project's
own checks, which cover the targets that the sign-off command does not
judge, all pass on the same layout, the clock trunk double rule included
(1117 of 1117 trunk nets), and [signoff/pending](signoff/pending) is empty.
The run and the work behind it are recorded in
[runs/signoff-15.rst](runs/signoff-15.rst) and
[runs/route-21.rst](runs/route-21.rst); the earlier trunk work in
[runs/route-20.rst](runs/route-20.rst) back to
[runs/route-14.rst](runs/route-14.rst).

**RTL freeze.** The RTL is frozen at commit `8e9a24a`, the last change to
`rtl/`, which the first whole sign-off run called for (setup on the
apodization path). The outline that it fixes is a die of 2963.52 x
2370.06 um (1.2504:1), 7,023,720 um2, with a core of 2943.36 x 2339.82 um,
at 61.8% starting utilization of the scan netlist's standard cells and the
twelve SRAMs. The first pass had sized a 1.25:1 core from the netlist
before the scan swap (die 2845.92 x 2290.68 um, 66.6% by the scan netlist);
route-21 rebuilt the layout on the outline of the specification. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner, long-life set-up | 8.0 ns, slack >= 0 | +0.110 ns | signoff-15 |
| Hold, functional and scan shift modes | slack >= 0 | +0.167 ns, worst corner (fast), both modes | signoff-15 |
| Throughput | at most 25 cycles per line sample | 25.000 | signoff-15 bench |
| Latency, last row read to output | at most 9 cycles | 8 cycles (RTL assertion, every run) | bench |
| Size | about 105,000 cells planned, ceiling 210,000 | 141,075 synthesized at two lines, 174,540 placed | signoff-15 |
| Outline | 1.25:1 die at 62% starting utilization of the scan netlist and SRAMs | die 2963.52 x 2370.06 um (1.2504:1), 61.8% at the floorplan, 67.9% placed | route-21h floorplan check, signoff-15 |
| Data transition | 0.8 ns | met at every pin, corner and mode; worst 0.764 ns at the slow corner | signoff-15 |
| Clock transition | 0.4 ns at every tree pin, each corner and mode (sign-off: 150 ps at register clock pins, typical corner) | own check met at every pin, worst 0.314 ns at the slow corner; sign-off 118.2 ps | route-21h own check, signoff-15 |
| Clock insertion delay and skew | 3.0 ns and 0.6 ns | clk 2.488 to 2.807 ns, skew 0.319 ns; adc_clk 2.714 to 2.860 ns, skew 0.146 ns; pclk 0.015 ns skew | route-21h own check |
| Clock trunks on Metal4 and Metal5, double rule | every trunk net | met: 1117 of 1117 trunk nets wholly on Metal4 and Metal5 at double width and spacing (pin-access via stacks the only exception) | route-21h own check |
| Idle standard-cell power | at most 15% of full load | 5.97% (typical corner, extracted) | route-21h own check |
| Static IR drop | at most 2% per rail | 0.075% | signoff-15 |
| DRC and LVS | clean | 0 markers, LVS clean (the kit's extra rules and density not run) | signoff-15 |
| Sign-off | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 29 passed | signoff-15 |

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
layout is held to the floorplan and scan targets and to the sign-off
command's early checks. `.ci/run` installs what it needs and calls it; on a
clean clone of commit `347d6dc` it passed in 15 minutes. The ECO stage, the
GDS and the whole sign-off run are left to `make signoff`. On route-21h the
layout took about 30 minutes from the placed design, the own checks five
and the sign-off command 28; a whole `make signoff` from a clean clone was
last timed on the commit that signoff-13 records (73 minutes). Run the
sign-off command alone on the machine: beside another job it ran out of
memory (signoff-14).

`make signoff` rebuilds everything to GDS and runs the project's own checks
(clock trunks, clock slew, insertion delay and skew, scan shift, four-state
reset, idle power, equivalence) and then the whole sign-off command.

Other targets: `make synth`, `make floorplan`, `make place`,
`make layout-report`, `make cts route final eco gds views`, `make picture`,
`make reset-x` (four-state reset simulation), `make scan-shift` (scan
shift through all eight chains), `make power-sources` (the drop check's
feed points, after a change of the power grid).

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

* Clock trunk double rule: the routing stage meets it on route-21h after
  three plain repair rounds and four rounds in cleared room, the last with
  the widest clearance and six neighbouring trunk nets routed again. The
  rounds converge in practice, not by a rule, so another build can end with
  a trunk net off the rule, which the trunk check then fails (see
  [runs/route-21.rst](runs/route-21.rst)). The ECO stage keeps the restore
  of the routing stage's wire as a fallback, which route-21h did not need.
* The ECO stage adds several thousand hold buffers in its repair rounds at
  its 0.15 ns hold margin, and the second session's hold round on route-19
  added 1,418 for 24 endpoints: more padding than those endpoints need.
* Setup margin at sign-off is 110 ps (signoff-15); the flow's extraction
  reads 0.108 ns more (+0.218 ns), and on the paths across the SRAM strips
  it has read up to 0.41 ns more (route-16 record). The ECO stage keeps
  0.35 ns in hand for that.
* The latest adc_clk register arrives at 2.860 ns, 0.14 ns under the 3.0 ns
  insertion limit (route-21h).
* Sign-off's DRC leaves out the kit's extra rules and density. The kit's
  density deck, run by hand on route-21g's GDS, breaks only minimum-density
  rules, which the chip's fill mends (integration notes).
* Data slew at sign-off read 11% above the flow's full extraction on a
  long net of route-21d, so the ECO stage repairs to 0.68 ns; the worst pin
  of signoff-15 is at 0.764 ns, 36 ps under the limit.
