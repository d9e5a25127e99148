==========================================
Release 1.4: verification of run 13
==========================================

Release 1.4 has the RTL, flow scripts, constraints and layout of release
1.3 (run 13). It adds a twelfth run of the top-level testbench
(``sequences``), unit testbench checks of what that testbench cannot see,
and further draws of mutants and DRC windows on run 13's final database.
Every figure below names the run that made it. The draws ran with
``signoff`` 1.6d, each with its own ``--out``, on the final database of
the clean checkout of release 1.3 (commit 263ee6e).

1 Mutant draws
==============

``signoff run signoff/hakodate_sic.toml --only mutants [--seed N] -j 4``
ran for the default draw and seeds 11 to 20, first with the testbench of
release 1.3 (commit b69d2d7) and then with that of release 1.4 (commit
48c4bb1), on the same RTL. The following table gives the caught counts.
The bars are 26 of 30 over all modules and 14 of 20 in control logic, and
the counts leave out the mutants that the check proved equivalent or set
aside by its rules and redrew.

=======  ==============  ==============  ==============  ==============  =======
Draw     All, 1.3 bench  All, 1.4 bench  Control, 1.3    Control, 1.4    Verdict
=======  ==============  ==============  ==============  ==============  =======
default  28 of 30        28 of 30        18 of 20        18 of 20        PASS
11       29 of 30        29 of 30        17 of 20        17 of 20        PASS
12       29 of 30        30 of 30        20 of 20        20 of 20        PASS
13       26 of 30        27 of 30        14 of 20        16 of 20        PASS
14       30 of 30        30 of 30        16 of 20        16 of 20        PASS
15       26 of 30        26 of 30        14 of 20        16 of 20        PASS
16       27 of 30        27 of 30        16 of 20        18 of 20        PASS
17       30 of 30        30 of 30        15 of 20        17 of 20        PASS
18       26 of 30        28 of 30        20 of 20        20 of 20        PASS
19       26 of 30        28 of 30        15 of 20        16 of 20        PASS
20       25 of 30        26 of 30        17 of 20        17 of 20        PASS
=======  ==============  ==============  ==============  ==============  =======

With the testbench of release 1.3, seed 20 failed (25 of 30) and seeds 13
and 15 met both bars exactly. With that of release 1.4 every draw passes.
Seeds 15 and 20 still meet the bar over all modules exactly, and seeds 13
and 16 clear it by one, because the survivors left there are seen only in
power or not at all (section 2). The other draws clear both bars by two or
more.

The new run catches 16 survivors of the release 1.3 testbench: 12/25,
13/8, 13/97, 13/99, 15/104, 15/109, 16/90, 16/103, 17/99, 17/106, 18/3,
18/6, 19/10, 19/31, 19/99 and 20/3 (seed/number). Each was first repeated
from its draw's ``mutants/runs/N.log.cmd`` and with every other run of the
testbench, and passed all of them. Each is caught in the release 1.4 draw
of its seed, which lists it as caught in ``mutants.csv``. The sequences
and the outcomes that they check are given in ``tests/cases/README.rst``
and in the Hakodate-SIC interface, sections 4.1, 5.9 and 8.

2 Remaining survivors
=====================

The 50 survivors of the eleven release 1.4 draws were read in the RTL
and run with every testbench run. None changes a port under a legal
input sequence that the reading found, so the top-level testbench, which
may not look inside ``dut``, cannot catch them. Those that cost power are
caught by an assertion in a unit testbench, shown failing on a copy of
the unit with the mutant applied (``make unit-fault``, section 3). The
others change nothing at any port or in power, for the reason given. No
survivor was proved equivalent here, and none is listed as such. The
following table gives them by draw.

=======  ==============================================  ====================================
Draw     Survivors (number, change)                      Class, caught by
=======  ==============================================  ====================================
default  15 pairs gate enable stuck at 1                 power, hakodate_sic_gates_tb
default  16 solver multiplier row valid stuck at 1       power, sic_solver_multiplier_tb
default  97 staging clear starts at row 16               no port (rows 0 to 15 are never read
                                                         unmasked before written),
                                                         sic_input_tb
default  111 output SRAM enable, read term stuck at 1    power, sic_output_tb
11       26 output gate enable loses burst count bit 1   none seen: two bursts queued with
                                                         the output unit idle was never
                                                         reached in 102,225 cycles with two
                                                         queued; not proved
11       91 reciprocal load condition inverted           power, sic_pair_engine_tb
11       96 output SRAM enable, write term stuck at 1    power, sic_output_tb
11       110 weight address loads every cycle            power, sic_pair_engine_tb
13       9 output gate burst term stuck at 1             power, hakodate_sic_gates_tb
13       10 staging read while the pass stalls           power, sic_spectral_tb
13       14 pairs gate test enable stuck at 1            power, hakodate_sic_gates_tb
13       100 pairs enable in every phase                 power, sic_sequencer_tb
13       101 staging data loads every cycle              power, sic_input_tb
13       109 time base counts in idle                    power, hakodate_sic_gates_tb
13       112 workspace bank 2 data loads every cycle     power, sic_workspace_tb
14       97 mirror data loads outside its stage          power, sic_pair_engine_tb
14       99 floor flag loads every cycle                 power, sic_pair_engine_tb
14       108 drain start set in reset                    power, sic_sequencer_tb
14       111 bank 0 write mask loads without a write     power, sic_workspace_tb
15       1 first code constant of cancellation 0         none: multiplier 1 carries the same
                                                         terms in those phases, so the decode
                                                         is unchanged
15       6 drain word count odd term stuck at 1          power, sic_output_loads_tb
15       18 sequencer gate test enable inverted          power, hakodate_sic_gate_cycles_tb
15       24 pairs gate reset term inverted               power, hakodate_sic_gate_cycles_tb
15       97 weight address loads in stage b always       power, sic_solver_loads_tb
15       100 burst queue entry 3 loads every cycle       power, sic_output_loads_tb
15       105 numerator loads three times a window        power, sic_solver_loads_tb
15       108 valid_q reset value 1                       none: one extra time-base count
                                                         after reset, used only as a
                                                         difference
16       2 pairs enable, phase bit 3 stuck at 0          none: phase code 13 is never reached
16       3 drain word count bit 5 stuck at 1             power, sic_output_loads_tb
16       19 pairs gate enable stuck at 1                 power, hakodate_sic_gates_tb
16       98 bank 1 write mask loads every cycle          power, sic_spectral_loads_tb
16       107 cadence-log shadow loads in reset           none: each bit is rewritten before
                                                         it is read
17       92 APB answered flag cleared a cycle early      none for a legal APB master, which
                                                         drops apb_penable after completion
17       97 bank 3 write mask loads every cycle          power, sic_spectral_loads_tb
17       98 workspace owner at drain end                 none: the owner is read only while
                                                         its port is active
18       19 output gate enable stuck at 1                power, hakodate_sic_gate_cycles_tb
18       24 spectral gate test enable stuck at 1         power, hakodate_sic_gate_cycles_tb
19       12 spectral gate enable stuck at 1              power, hakodate_sic_gate_cycles_tb
19       24 bank 2 written every cycle                   power, sic_spectral_loads_tb
19       97 output busy, issue term stuck at 1           power, sic_output_loads_tb
19       100 cadence-log byte loads in reset             none: as 16/107
19       103 covariance word loads after writes          power, sic_pair_engine_loads_tb
19       110 seed loads every stage a                    power, sic_solver_loads_tb
20       9 drain word count bit 0 stuck at 1             power, sic_output_loads_tb
20       10 cancellation parity loads every cycle        power, sic_pair_engine_loads_tb
20       21 output gate test enable stuck at 1           power, hakodate_sic_gate_cycles_tb
20       23 pairs gate enable stuck at 1                 power, hakodate_sic_gates_tb
20       93 second twiddle loads outside the inverse     power, sic_spectral_loads_tb
20       97 solver sum loads every busy cycle            power, sic_solver_loads_tb
20       102 block running counts in clear phases        none: the count is cleared at the
                                                         next take, before it is read
=======  ==============================================  ====================================

Seed 11's survivor 26 rests on a search, not a proof: the mutants check
left it undecided, and it stays listed as a survivor with that reason.
Classes rest on reading the RTL and on simulation. No power figure was
measured for any mutant.

3 Unit checks
=============

``make unit`` runs 17 unit testbenches under four runners (``tb/unit``)
and ``scripts/unit_verdicts.py`` reads their verdicts against
``signoff/pending``. ``make unit-fault`` applies each of the 49 patches
under ``tests/faults/mutants`` to its own copy of ``rtl/`` and requires
every testbench that the patch names to fail. Each patch holds one
mutant of a survivor of section 2, or of a port-visible survivor, as a
second catch at the unit level. The following table gives the runs at
commit 48c4bb1 on four cores.

=====================  ==========================================  ========
Target                 Result                                      Time
=====================  ==========================================  ========
make unit              16 of 17 pass, ``sic_registers_wait_tb``    3 min 23 s
                       open (section 4)
make unit-fault        49 of 49 patches caught                     6 min 24 s
make faults            ``unit_verdicts.py`` fails on its bad       seconds
                       verdict file, as required
=====================  ==========================================  ========

``make unit`` runs in CI and in ``make signoff``, and ``make unit-fault``
in ``make signoff``.

4 Bug found: APB wait state
===========================

The Hakodate-SIC interface, section 4.1, gives no wait state in normal
operation, so that an access takes two ``pclk`` cycles. The design of
release 1.4 answers every access with ``apb_pready`` low at the first
access-phase edge and high at the second, which is one wait state.
``sic_registers_wait_tb`` accesses each of the nine mapped offsets in
idle, once to read and once to write, and fails on all 18::

    ERROR edge 59: read of ID (0x000) completed at edge 59 with 1 wait state:
    apb_pready rose after edge 58 and was first sampled high at edge 59
    (setup phase at edge 57), where interface section 4.1 has no wait state
    and completion at edge 58

The count was read again from a waveform of the same run, and a slave
that answers without a wait state passed the testbench. The top-level
testbench never asserted the count and prints "1 APB wait states at most"
in its runs. The miss stands in ``signoff/pending`` under
``unit.sic_registers_wait_tb``. Its fix changes the RTL of the register
file and is not part of this release. An APB master that honours
``apb_pready`` works with the design as it is, at three ``pclk`` cycles an
access.

5 DRC windows
=============

The ``drc`` check runs its deck on 65 of the die's 325 windows (25 by 13)
in each draw. ``signoff run ... --only drc --seed N -j 4`` ran on run 13's
final database for further seeds, and ``probes/drc_windows.py`` mapped
each draw's clips to the grid. ``drc_windows.txt`` lists the windows of
each draw. Every draw passed, so no draw found a violation that the check
judges. The following table gives the windows checked.

==========================  ===================================
Draws                       Windows checked
==========================  ===================================
default and seed 11         114 of 325
68 draws                    286 of 325
==========================  ===================================

The draw weights the windows by their content, so that a window over an
SRAM, which the check reads as its LEF pins, is seldom drawn: the last
draws each added one new window or none. 39 windows were never
checked. Of these, 25 lie over the SRAMs for more than 99% of their
area (the die has 40 such windows), 9 for half of it or more, and
5 for less. ``drc_windows.txt`` lists them with their share. The
unchecked windows stay open.

Six further draws (seeds 64, 65, 66, 78, 99 and 100) did not finish and are
left out. The cache disk of the build machine filled with the draws' clips
at about 06:17 UTC, so that their clips or logs could not be written
(errno 28), and they were not run again. The draws were then stopped.

6 Clean checkout and release run
================================

A clone of commit 8c68fa9 ran ``make signoff`` from an empty build folder
at the default 8 threads in 1 h 24 min 47 s, beside mutant draws, DRC
draws and two CI runs (``signoff_clean_8c68fa9.txt``). The sign-off
command gave SIGNOFF PASS with 29 checks passed, ``record`` among them,
and the checkout had no locked limits beside it for ``lock``. The new run
passed on the RTL and on both netlists (bench 16 of 16 items, gatesim 24 of
24), and every own check passed, ``make unit`` with its one open item and
``make unit-fault`` with 49 of 49 patches caught in 551 s, as did all 28
checks of the views. The final DEF and netlist are byte-identical to those
of run 13's clean checkout and the GDS equal in content (KLayout's layout
comparison), so no layout figure moved. ``signoff run --release -j 8`` on
that database, in a checkout of the same commit with the locked limits,
gave SIGNOFF PASS with 30 checks passed in 18 min 52 s
(``signoff_release14.txt``). The row of ``signoff/pending`` is the
project's own, under a key that the sign-off command does not read.

7 CI
====

``make ci`` on a fresh clone of commit 566bc8a, with an empty ``HOME`` and
``CI_CORES=4``, passed all 14 steps in 769 s, beside the clean checkout's
``make signoff`` and DRC draws. ``make unit`` took 215 s of it. A first run
on commit 8c68fa9 was stopped after its closing summary was found to leave
out the new unit step, which the summary would have counted as a failure,
and 566bc8a adds the step to the summary.
