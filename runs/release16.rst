===================================================================
Release 1.6: the root holds release 1.5, and the compact derivative
===================================================================

Release 1.6 keeps release 1.5 (run 14) as the design of record and adds
``hakodate_sic_compact``, the same RTL in a 220.86 x 110.43 um die sized
for 65% starting utilization (specification, section 16). Every figure
below names the run that made it. The runs used 8 threads, ``signoff``
1.6d and the flow at the commits named.

1 Release 1.5's sources at the root
===================================

``rtl/``, ``tb/``, ``model/`` and ``tests/`` at the root are now the
patched copy of release 1.5, with the mutant patches. The root passes
``signoff run --only lock`` against the locked testbench (2 of 2 items).
Release 1.4's sources, which build run 13, come from ``make frozen-src``,
which copies the root and takes the two patches of ``eco/`` out again in
reverse without fuzz. The copy was compared file by file with release
1.5's root (commit 934f50e) and is identical in ``rtl/``, ``tb/``,
``tests/`` and ``model/``. ``eco/design_release14.json`` points release
1.4's sign-off configuration at the copy, and ``design.json`` at the root
now describes release 1.5's RTL, which ``signoff/hakodate_sic_eco.toml``
and ``signoff/hakodate_sic_compact.toml`` read.

The netlist that Yosys writes keeps the source path of every cell in an
attribute, so the base netlist of run 13 now differs from release 1.5's in
those paths only, and every base stage runs again once. Section 6 gives
the rebuild and the comparison with run 13 and run 14.

2 Plan and review
=================

The derivative's plan is section 16 of the specification. It was reviewed
before any layout run of it, and the review's faults DR-35 to DR-39 are in
the design review, section 6. All five were fixed in the plan before run
C1: keep-outs of 2 um along the SRAM pin edges in place of 4 um (run 14
put 56 of its 2,105 hold buffers in the 4 um ones), a placement density
of 0.70, the bus pins level with the strip, and six M8 straps a supply at
19.8 um. Each is a setting of ``flow/compact.mk`` that the scripts of the
design of record read, and every setting keeps the design of record's
behaviour when it is absent.

3 Layout runs
=============

Run C1 (commit d584125) placed the derivative with 62.8% utilization
against the target density of 0.70 (GPL-0019, GPL-0023), and the floorplan
check passed 16 of 16 items once its keep-out width check had one database
unit of slack (it failed on the exact 2 um strips beside ``u_bank0`` and
``u_bank1``, which are stored rounded). Setup at placement, with ideal
clocks, was +107 ps at SS. The clock tree then left the port registers of
``clk`` early::

    After the tree: clk mean arrival slow 263.3 ps, fast 169.3 ps; 418 port registers,
      worst offset -53.4 ps (u_output.out_valid$_SDFF_PP0_/CLK), 54 beyond 25 ps.
    Port register round 4: 4 drivers resized, 0 delayed.   (and rounds 5 and 6)
    Port registers delayed by 24 buffers.
    After balancing: ... worst offset -41.1 ps (u_output.out_i[13]$_DFFE_PP_/CLK), 20 beyond 25 ps.

The port branches were 11 to 22 ps early, against 10 to 12 ps in run 13,
so the branch step (a buffer at the top of a branch more than 15 ps early)
delayed only two of them, and the group step delayed 21 leaf groups one by
one. Four groups were stuck: their driver took the next smaller size and
gave it back for its slew in every round, and the step counted that as a
change, so it never delayed them. The own clock check allows 30 ps for a
port register and 20 delay buffers. Run C1 reached global routing with no
overflow (470,337 um) and was stopped during detailed routing (801
violations after the first pass, 384 at 70% of the second), once run C2
had started from its placement.

Run C2 (commit 7a59750) is run C1's placement with two clock tree
settings: a branch more than 5 ps early takes its buffer
(``HSIC_PORT_BRANCH_EARLY``), and a group whose smaller driver was given
back takes a delay in the next round (``HSIC_PORT_UNDO_DELAY``)::

    Port branch hsic_clk_ports8 round 3: 81 registers, +11.2 ps from the mean at SS.
    Port register round 3: 0 drivers resized, 4 delayed.
    Port registers delayed by 24 buffers.
    After balancing: ... worst offset -15.3 ps (u_output.out_q[7]$_DFFE_PP_/CLK), 0 beyond 25 ps.

Eight branch buffers went in (two branches took two, since one buffer of
about 16 ps overshoots a 5 ps window) and 16 group delays, 24 in all as in
run C1. The port offsets are now within 16 ps, but the delay buffer count
stays over the goal (section 4). Global routing had no overflow (471,323
um, M2 at 53% of its capacity), detailed routing ended with 0 violations
after 13 min 37 s, and the ECO stage repaired hold in both modes, added
scan port buffers, and routed the whole design again to 0 violations in
one pass (876 s)::

    Timing as routed, functional mode     worst slack max 34.72  min -0.83
    Timing after repair, functional mode  worst slack max 34.72  min 14.00
    Timing as routed, shift mode          worst slack min -22.50
    Timing after repair, shift mode       worst slack min 13.01
    726 cells new, resized or moved; wires of 663 nets removed.

The worst setup and hold path of each unit on run C2's final database are
in ``paths/compact_c2.txt``, with the flow's constraints, which leave the
scan controls free and so mix both modes.

4 The derivative against run 14
===============================

The following table compares run 14, the design of record, with run C2,
the derivative's final database. Sign-off figures are from ``make
signoff-hakodate_sic_compact`` on run C2 (``signoff_compact_c2.txt``)
and from release 1.5's clean-checkout sign-off of run 14. Stage times are
wall-clock at 8 threads, from the flow's logs and the databases' times.

==================================  ======================  ======================
Figure                              Run 14 (release 1.5)    Run C2 (derivative)
==================================  ======================  ======================
die                                 242.46 x 121.23 um      220.86 x 110.43 um
die area                            29,393 um2              24,390 um2
starting utilization                54.05%                  65.0% (65.6% with
                                                            cell outlines)
final utilization (cells, macros)   58.5%                   70.5%
WNS / TNS at SS, functional         +55.4 ps / 0            +37.5 ps / 0
worst hold at FF, functional        +11.0 ps                +1.2 ps
worst hold at FF, shift             +11.0 ps                +1.2 ps
hold buffers                        2,105                   1,979
delay buffers on ``clk``            18                      26
insertion / skew at SS              253.1 / 86.5 ps         253.6 / 88.6 ps
port register offset at SS          24.7 ps                 28.9 ps
wirelength (routed)                 398,283 um              365,225 um
global-route overflow               0                       0
DRC (deck's windows, router)        0 / 0                   0 / 0
full load / half rate / idle        14.57 mW / 54.5% /      14.41 mW / 54.5% /
                                    0.868 mW                0.841 mW
static IR drop VDD / VSS            1.41% / 1.38%           1.16% / 1.13%
synthesis                           1 min 43 s              1 min 24 s
floorplan                           1 min 48 s              1 min 1 s
placement                           13 min 2 s              9 min 19 s
clock tree                          7 min 26 s              7 min 8 s
global route                        6 min 38 s              4 min 56 s
detailed route                      13 min 15 s             13 min 37 s
ECO stage                           14 min 23 s, then the   14 min 36 s
                                    APB ECO 8 min 58 s
finishing and report                about 4 min             about 4 min
==================================  ======================  ======================

Every check of the sign-off command passed on run C2 (27 of them), among
them setup and hold at every corner in both modes, port budgets and skew,
equivalence with the synthesis of release 1.5's RTL, the bench on RTL and
both netlists (gatesim 24 of 24), coverage and mutants, IR drop, routing,
DRC on the deck's windows and LVS. The goals failed on hold at FF: +1.2 ps
in both modes against the derivative's goal of +10 ps, on the shift path
``u_pairs.u_bins.xm_q[0]`` to ``u_spectral.u_lane0.total_high[2][18]/SI``.
The ECO stage had repaired shift hold to +13.0 ps and functional hold to
+14.0 ps on the routed parasitics and then routed the whole design again,
which moved that path by about 12 ps. In run 14 the same stage left
+11.0 ps. A second hold round on the rerouted database, as a scripted ECO
of its own, is the next step and was not run here. The own checks passed,
except the delay buffers (26 against 20), which are open in
``signoff/pending`` with the hold rows, and the 28 checks of the views
passed. The static drop is lower than in run 14 and lower than the plan's
1.7%, because the six M8 straps a supply stand closer than in run 14.

The layout picture is ``routed_compact_small.png``.

5 Mutant draws
==============

``signoff run signoff/hakodate_sic_eco.toml --only mutants --seed N -j 3``
ran for seeds 11 to 20 on release 1.5's RTL at the root (commit 32fe96f),
one after the other. Every draw passed. The following table gives the
caught counts against the bars of 26 of 30 and 14 of 20, with release
1.4's draws of the same seeds (``release14.rst``, section 1).

=====  ============  ================  ============  ================  ======
Seed   All           Control           1.4 all       1.4 control       Time
=====  ============  ================  ============  ================  ======
11     29 of 30      16 of 20          29 of 30      17 of 20          256 s
12     30 of 30      20 of 20          30 of 30      20 of 20          145 s
13     27 of 30      17 of 20          27 of 30      16 of 20          365 s
14     30 of 30      16 of 20          30 of 30      16 of 20          279 s
15     26 of 30      16 of 20          26 of 30      16 of 20          340 s
16     27 of 30      17 of 20          27 of 30      18 of 20          319 s
17     30 of 30      18 of 20          30 of 30      17 of 20          175 s
18     28 of 30      20 of 20          28 of 30      20 of 20          165 s
19     28 of 30      16 of 20          28 of 30      16 of 20          317 s
20     26 of 30      18 of 20          26 of 30      17 of 20          324 s
=====  ============  ================  ============  ================  ======

The 45 survivors were read in the RTL. None changes an output port under
a legal input sequence that the reading found. 37 cost power only, and
each makes an assertion of a unit testbench fail. Three of them had no
patch that makes the same change, and are now in
``tests/faults/mutants``: 11/111 (``pair_engine__mirror_x_load``), 16/110
(``pair_engine__mirror_y_load``) and 15/105
(``datapath__numerator_part1_load``), caught by ``sic_pair_engine_tb``,
``sic_pair_engine_tb`` and ``sic_solver_loads_tb``. Seven change nothing
observable (11/26, 15/1, 15/107, 16/1, 16/103, 17/98, 19/101), for the
reasons that release 1.4 gave for the same mutations. 19/100, new in the
fixed register file, changes ``apb_pready`` only for an access phase held
past its completion, which APB does not allow, and is the mutation of
``control__answered_lost``. No survivor was proved equivalent, and 11/26
rests on reading only.

6 Release 1.5 from main, clean checkouts and CI
===============================================

A clone of commit 32fe96f began ``make apb-final`` at 8 threads in an
empty build folder and was stopped in its clock tree stage, once the
derivative's clock tree settings changed ``flow/cts.tcl``. Pulled to
commit 7a59750, it ran ``make apb-final`` again, which kept synthesis,
floorplan and placement (11 min 34 s) and rebuilt the rest from the clock
tree in 58 min 8 s, the ECO stage of release 1.5 among it (10 min 6 s).
The final DEF and netlist of run 13 and of run 14 are byte-identical to
those of release 1.5's clean checkout, and both GDS files are equal in
content (KLayout's layout comparison), so the settings that the
derivative added leave the design of record unchanged. Pulled to commit
9b5544a, which adds records and checks only, the clone ran ``make
signoff-hakodate_sic`` in 17 min 44 s: SIGNOFF PASS with 29 checks passed
(``record`` among them), every own check, and all 28 view checks. ``make
signoff-sources`` beside it passed operand isolation, the reset
simulation of the RTL, ``make unit`` (17 of 17) and ``make unit-fault``
(53 of 53 in 575 s), all on the root's RTL
(``signoff_clean_9b5544a.txt``).

``signoff run signoff/hakodate_sic_eco.toml --release -j 8`` on that
database, in a checkout of commit bcc5e74 with the locked limits and
testbench, gave SIGNOFF PASS with 30 checks passed, ``lock`` among them, in
16 min 34 s (``signoff_release16.txt``). ``make ci`` on a fresh clone of
commit bcc5e74, with ``CI_CORES=4`` and an empty ``HOME``, passed all 14
steps in 739 s, with the derivative's flow through global placement in
629 s.

The derivative's run C2 was built in a clone of commit 7a59750 from run
C1's synthesis, floorplan and placement, which a clone of commit d584125
had built with the same stage keys, and signed off there at commit
b111194 (section 4). ``make signoff`` in one checkout, which runs both
designs one after the other, was not run. ``signoff run --release`` was
not run on the derivative, since its goals fail.

7 Not covered
=============

* The derivative's hold at FF (+1.2 ps) misses its goal of +10 ps, and
  its 26 delay buffers miss the goal of 20. Two layout attempts were made
  with a found cause each (C1: port registers early after the tree; C2:
  hold moved by the ECO's reroute, delay buffers from the early port
  branches). The third attempt and a lower utilization were not tried.
* CI lays out the derivative through global placement only. The ECO
  stages and both final databases are checked only by ``make signoff``.
* The DRC check ran on run C2 on its default draw and with seeds 16 and
  72 (``signoff run signoff/hakodate_sic_compact.toml --only drc --seed N
  -j 4``), 56 of the die's 276 windows each, with no violation. How many
  windows the three draws share was not counted, and the rest were not
  drawn.
* Survivors of the mutant draws that change nothing observable rest on
  reading the RTL, not on a proof.
