==============================
Bench, coverage and mutants
==============================

The sign-off command's function checks were run on the RTL with
``signoff run signoff/sestri_bf.toml --only lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass in Verilator, about 4 s of simulation together;
       ``line_sample_cycles`` 25.000
   * - coverage
     - passes (lines and branches over 90%)
   * - mutants, first try
     - error: with no mutant on, the runs ``apb`` and ``resets_alone`` fail
   * - mutants, APB bridge kept as written
     - pass, 3 survivors
   * - mutants, after the bench changes
     - pass, 29 of 30 and 20 of 20 caught, 1 survivor
   * - mutants, class-driven bench inputs marked public, no module kept
     - pass, 1 survivor
   * - bench, coverage and mutants after the error-event change (commit
       ``9dc3636``)
     - pass; lines 99.2%, branches 98.2%; mutants 93.3% (control 100%),
       2 survivors
   * - bench, coverage and mutants after the flush-report change (commit
       ``afe3496``)
     - pass; lines 99.2%, branches 98.2%; mutants 96.7% (control 100%),
       1 survivor (the gather's ``step_index[4]``, below); the abort run's
       new ADC_FLUSH clear sweep fails on the RTL before that commit

Random start state
------------------

The mutant runs start every flip-flop from random values. Two causes made the
RTL fail there. The output FIFO's pointers and count sat behind a closed
clock gate while the reset synchronizer started low, so they kept their
start values after reset; the gate now also opens while the FIFO is not
empty. The assertions fired at the first clock edge, before the reset
synchronizer had cleared; they now skip that edge. All twelve runs then passed
in Verilator from zeros, all ones and seven random seeds, and in the
project's simulator from two random starts.

APB reads one access late
-------------------------

With the RTL rebuilt by the open synthesis front end and run in Verilator,
every APB read returned the data of the previous access::

    BENCH FAIL 1558.931 ns apb: reset value: register 000 reads 00000200, expected 00000000
    BENCH FAIL 2098.931 ns apb: reset value: register 014 reads 00000000, expected 00000002

Gate simulation of the synthesized and final netlists failed the same way
(signoff-1), while the RTL passed in Verilator and every form passed in the
project's simulator. The cause is in Verilator 5.046, not in the design: the
bench drives psel, paddr and the resets from class methods, and Verilator
does not re-evaluate continuous logic that such a write feeds. In the
flattened netlists psel reaches the bridge's state and hold enables through
continuous assignments, so the bridge saw psel still high after an access
and started a second copy of it with the old address. A 15-line
reproduction (a continuous AND of a class-driven signal and a flip-flop)
behaves the same. The ten class-driven bench signals are now marked
``public_flat_rw``, and the bridge's earlier ``[[mutants.keep]]`` entry was
removed. The mutant check then passed with the bridge mutated like every
other module (1 survivor).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - engine k = 25, ``trial[16]`` stuck at 0 in the remainder select
     - caught by ``deep`` after two far-field transmits (pitch 1023 and 700,
       roots near 2^19) were added
   * - group 0 ``wr_ready`` inverted in the ready that counts sets
     - caught by ``adc_fast_slow`` after a transmit with 50 sets at 23.8 ns
       was added; this is faster than the 24 ns that the specification
       allows, and it is the only way found to make the write interlock
       hold a tag-0 word
   * - ``step_index[4]`` stuck at 0 in ``step_index == 12``
     - survives; it differs only when the index is 28, which happens only on
       a load edge (load wins) or during the precompute between transmits
       (the next load overwrites it). The gather's outputs were identical
       to the design's in all twelve runs. No formal proof was run.
   * - sequencer, ``START`` read as ``IDLE`` in the phase set of
       ``wr_allow_new_set``
     - survives (seen after the error-event change, which moved the line);
       it changes the value only in START, where the set count has just
       been cleared by the marker so both forms allow the set, and in IDLE,
       where no word is offered because tx_active is 0. No formal proof was
       run.

Also seen: with words still queued in the ingest FIFO when a transmit ends,
which needs the ADC clock faster than the specification allows, the
sequencer's ``set_counts`` assertion fires. Within the specification it does
not.

Marker window
-------------

The interface document's marker window was one core cycle early: it let the
transmit-active register feed the ADC side's synchronizer, whereas the
ingest's accept enable, one clk register later, does. The window is now
"not accepted at or before t_m + 37 ns, accepted from t_m + 53 ns" (it was
29 and 45 ns), and the bench's marker sweep holds each transmit to the
corrected window. The bench, coverage, mutant and netlist simulation checks
(``--only bench,coverage,mutants,gatesim``) passed with it. In the sweep a
tag-0 word 35.7 ns after the marker edge was not taken and one at 43.7 ns
was, both inside the undefined part of the window.

Not exercised by the bench: an APB write to WINDOW_MISS in the same cycle
as an increment. The interface document gives its outcome (the count
restarts from that cycle's increment), but the bench cannot place the
write on a chosen core cycle from the APB side, so no run checks it.
