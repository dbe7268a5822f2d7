=========================================
route-8: the kit's via resistances
=========================================

Cause
-----

On route-6f the sign-off command read 658 pins over the 0.8 ns slew limit
and -0.295 ns of setup, where the flow's own extraction of the same layout
read no pin past a limit and +0.231 ns. The two parasitics files were put
side by side for one of the failing nets (the net into
``g_group[0].u_line_buffer._1786_/B1``): both give it about 0.48 pF, but
the sign-off file gives it 4.17 kohm and the flow's 1.47 kohm. The
platform's RC script, which the flow sources after the technology LEF, sets
Via1 to Via4 to 2 ohms, a tenth of the LEF's 20 ohms, and the flow's
estimates and extraction took that value; sign-off extracts with the kit's.
Reading sign-off's slow-corner file into the flow's timer gave 646 of the
658 pins. The other 12 lie on the scan_en and test_mode nets, which both
modes hold constant and which the flow's timer leaves out of its slew
check.

Changes
-------

* Commit ``ded4967``: each cut layer gets back its LEF resistance after the
  platform's RC script (``flow/load.tcl``), and the clock stage's repair of
  slew and load lifts the functional hold on scan_en and test_mode, as the
  placement stage does.
* The ECO stage then repairs slew and load on the scan_en and test_mode
  nets once more, after its repair rounds, with the functional hold lifted
  and every other cell locked, and routes the nets that it touched again.

Figures
-------

route-8 is commit ``ded4967`` from synthesis to the ECO stage, at four
threads, with the flow's own extraction at the slow corner:

* clock stage: setup +0.022 ns, hold +0.036 ns (placement estimates)
* global routing: -0.511 ns before its repair, +0.223 ns setup and
  +0.100 ns hold after; overflow 12,404 tracks over the reduced capacity
  (route-6: about 25,000)
* detailed routing: 0 markers; extracted setup +0.230 ns, hold +0.076 ns
* ECO stage: +0.394 ns setup and -0.337 ns hold before its rounds (the kit's
  via resistances now count), +0.229 ns and +0.151 ns after four rounds,
  0 pins past a limit, 0 router markers

``signoff run signoff/sestri_bf.toml --only parasitics,slack,electrical``
on that layout (sign-off's own extraction): slack passes in both modes at
every corner, worst setup +0.058 ns and worst hold +0.157 ns; 36 pins over
the slew limit at the slow corner (worst ``scan_in_gate_3/B``, 1.696 ns)
and 8 at the typical one, all on the scan_en and test_mode nets; load and
fanout met.

route-8b is route-8's routed database with the ECO stage of the commit that
adds the repair of the test nets: 7 cells resized and 3 buffers added on
those nets, 0 router markers, +0.229 ns setup and +0.151 ns hold, and the
flow's timer, with the functional hold lifted, reads no pin past a limit.

``signoff run signoff/sestri_bf.toml --only parasitics,slack,electrical``
on route-8b: both checks pass in both modes at every corner (setup
+0.059 ns, hold +0.157 ns; no pin over a slew, load or fanout limit). Their
only items that fail are the pending rows for slack and electrical, which
the command asks to remove, and they are removed.

Own clock checks on route-8b (``make -k clock-checks``):

* clock slew passes at every tree pin at all three corners in both modes
  (worst 0.320 ns at the slow corner, limit 0.4 ns)
* clk insertion 2.071 to 3.285 ns and skew 1.213 ns both fail (limits 3.0
  and 0.6 ns). The latest register hangs behind ``wire6``, a repeater that
  the clock stage's long-wire repair (``repair_clock_nets``, over 1,000 um)
  put on the leaf clock net of the delay engines' transmit
  bank, and the transmit engines' branch arrives at 2.85 to 2.90 ns, against
  a mean of 2.58 ns, from the setup repair's useful skew. adc_clk: 0.242 ns
  of skew, passes
* 85 of 796 trunk nets miss the double rule (route-6f: 36 of 750)

A tighter skew bound for the tree builder (0.05 ns in place of 0.30 and
0.20 ns) was tried on route-8's placement and stopped at the clock stage:
the tree then held inverters and inverter pairs that the trunk build does
not take apart, and by the builder's own count the registers still lay
0.87 ns apart. It was not kept.

Two ECO-stage attempts at the register behind ``wire6`` were run on
route-8's routed database and not kept:

* keeping every clock net from the repair rounds (``set_dont_touch`` on the
  3,811 clock nets): round 1 ended with 858 pins at or over a limit and
  +0.050 ns of hold, round 2 was undone, and the run was stopped;
* taking out the repeaters that the rounds put on clock nets: it found
  none, since ``wire6`` comes from the clock stage's long-wire repair
  (``repair_clock_nets -max_wire_length 1000``), which found 6 long clock
  wires on route-8 and put 7 buffers on them. The leaf net holds a register
  over 1,000 um from its leaf buffer; the cure belongs to the clock stage
  and has not been run.
