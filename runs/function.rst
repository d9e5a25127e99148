==============================================
Function: testbench, coverage and mutants
==============================================

1 Runs
======

The self-checking testbench ran through the sign-off command on the RTL of
the two-multiplier design (``signoff run signoff/hakodate_sic.toml --only
design,bench`` and ``--only mutants,coverage -j 6``). Every run of the bench
passed bit-exact against the reference model, with every output sample and
its cycle checked. The ten runs together took 9.5 s of simulation.

The figures of the sustained full-rate workload are given in the following
table.

=======================  ========  ==========================================
Figure                   Value     Limit
=======================  ========  ==========================================
block_cycles             4,998     at most 5,400
latency_cycles           11,951    at most 12,000, one value in every run
latency_half_cycles      18,079    the half-rate formula, one value
resolve_blocks           2         at most 4
=======================  ========  ==========================================

2 Coverage and mutants
======================

Coverage reached 99.9% of lines (1,913 of 1,915) and 99.5% of branches
(1,087 of 1,092). Not reached:

* the default arm of the sequencer's phase case, which no state reaches;
* the sequencer's waits for a busy solver before the table clear and before
  the per-bin phase. With two multipliers the solver batch (about 3,100
  cycles) always ends before the next block reaches either point, including
  a padded block queued behind a full block (run ``random_bursts``, burst of
  385 samples), so no bench run can reach them;
* the scan-mode arm of the reset synchronizer's bypass, since the bench holds
  ``scan_mode`` low;
* one arm of a product-table function in the per-bin engine that only
  ``M = 4`` uses.

The mutants check caught 28 of 30 over all modules (2 more proved
equivalent) and 18 of 20 in control logic. Four drawn mutants survived. Each
changes only when logic is clocked or an SRAM is enabled, not any output, so
no test can tell them apart from the design; the proof that would replace
them did not finish on a design of this size:

* ``u_pairs_gate.enable`` stuck at 1 (the pair engine's unit clock gate
  always open);
* ``reduce_valid`` stuck at 1 in a solver multiplier (a pipeline register
  loads in every cycle, and its result is used only with its valid);
* bit 4 of the staging clear's start row inverted. The staging ring is never
  read at a position that was not written after reset, because the history of
  a burst's first block and the padded positions are forced to zero, so the
  clear has no visible effect;
* ``u_output.ram_read`` stuck at 1 in the output RAM's enable (the RAM reads
  in every cycle; only the streamer's own reads are used).

3 Not run
=========

Gate-level simulation (gatesim), equivalence and every layout check need the
final netlist and database, which did not exist when these runs were made.
They ran later in the whole sign-off runs. On run 5's final database
``gatesim`` passed 20 of 20 runs and ``equiv`` passed, while ``routing``
failed on one M4 spacing (``signoff.rst``). On runs 6e and 7e both passed
again, and of the layout checks only ``routing`` failed, with ``drc`` too on
run 7e (``closure.rst``, sections 7 and 8.2).
