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

Run C2's sign-off (section 4) left two goals open: hold at FF of +1.2 ps
against +10 ps, and 26 delay buffers on ``clk`` against 20. Each had a
found cause, and run C3 (commit 4ad5ca7) took a fix for each.

The delay buffers. Of run C2's 24 port delays, two branches, one leaf and
one tap took chains of two or three BUFx2, since one BUFx2 adds about 16
ps, and seven went under one tap, ``hsic_clk_tap87``, that clocks only
``u_output``'s port registers (``out_i``, ``out_q``), one or two in front
of each copy of their clock gate. ``flow/cts.tcl`` takes two more
settings, which ``flow/compact.mk`` sets and the design of record leaves
unset: a second delay on the same pin takes the delay's next slower cell
(BUFx2, then the LVT hold buffers HB1xp67 to HB4xp67, which add about 22,
32, 44 and 56 ps at SS by their Liberty tables) in place of another
buffer in a chain (``HSIC_PORT_DELAY_CELLS``), and a tap that clocks port
registers only, one of whose groups is more than 15 ps early, takes one
delay at its input while its registers' mean is early by more than the
branch window (``HSIC_PORT_TAP_DELAY``). With slower cells at hand, the
branch window went from 5 to 2 ps. Run C3 starts from run C1's
placement, as run C2 did::

    Port branch hsic_clk_ports8 round 2: 81 registers, -5.9 ps from the mean at SS.
    Port branch hsic_clk_ports8 round 3: 81 registers, +1.9 ps from the mean at SS.
    Port tap hsic_clk_tap87 round 1: 23 registers, -30.7 ps from the mean at SS.
    Port register round 1: 1 drivers resized, 3 delayed, 2 taps delayed.
    ...
    Port registers delayed by 11 buffers.
    After balancing: ... worst offset +16.0 ps (u_input.sample_q[49]$_DFFE_PP_/CLK), 0 beyond 25 ps.

A trial of the tap rule alone with a branch window of 8 ps, on the same
placement and stopped after the tree, took 25: the branches that kept a
mean of -6 ps left six leaves under them more than 15 ps early, each with
a delay of its own. With the settings absent, the clock tree stage of the
design of record wrote a ``4_cts.odb`` byte-identical to run 13's.

The hold. The ECO stage repairs hold on the parasitics of the routing
stage and then routes the whole design again, which moved the repaired
scan path of run C2 by 12 ps. ``flow/hold.tcl`` is a stage of the
derivative's own after the ECO stage's finishing (``make hold`` and
``make hold-final``, variant ``hold``): it reads the final database with
the SPEF that the finishing stage extracted, reads the functional
constraints as sign-off does (the reference register that sign-off's
procedure picks on this extraction, which must not lie on a port path),
repairs every path end under 13 ps, then, in shift mode, the scan inputs
and scan outputs under 13 ps with every other end held false, legalizes
only the new cells, and routes only the nets whose pins or cells changed,
with every other wire in place. A net whose pin the router finds without
an access point (DRT-1231) loses its wiring too, and the pass runs again.
On run C2's final database, at 4 threads, the round found 23 functional
ends under 13 ps (worst +1.2 ps, the scan path above; most of the others
``dl_in`` port paths), added 23 buffers, rerouted 46 nets, and met
DRT-1231 once, on a scan enable pin of ``u_pairs.u_solver`` next to a new
buffer; its net was routed again and the pass ended with 0 violations.
``signoff run --only timing`` then gave hold at FF of +12.1 ps in the
functional mode and +13.0 ps in shift, with setup unchanged at +37.5 ps.

Run C3 ran the tree, routing, the ECO stage and the hold round at 8
threads. Global routing had no overflow (470,509 um), detailed routing
ended with 0 violations in 12 min 16 s (363,842 um), and the ECO stage
with 0 in one pass. The hold round::

    Hold as finished, functional mode: 20 path ends under 13 ps, worst -1.6 ps at u_spectral.u_lane0.total_high[2][18]$_DFFE_PP_/SI.
    Hold after repair, functional mode: no path end under 13 ps.
    Hold as finished, shift mode, scan paths: no path end under 13 ps.
    Edits: 20 cells added, 0 resized, 0 moved, 40 nets to route again, after 56 s.
    Pass 1: 0 nets in the router's violations.
    Hold round done after 510 s.

The worst setup and hold path of each unit on run C3's final database are
in ``paths/compact_c3.txt``.

4 The derivative against run 14
===============================

The following table compares run 14, the design of record, with runs C2
and C3 of the derivative; run C3 is its final database. Sign-off figures
are from ``make signoff-hakodate_sic_compact`` on each run
(``signoff_compact_c2.txt``, ``signoff_compact_c3.txt``) and from release
1.5's clean-checkout sign-off of run 14; hold buffers are counted by
``scripts/hold_buffers.py``. Stage times are wall-clock at 8 threads,
from the flow's logs and the stamps' times; run C3's come from the clean
checkout of section 6, which built it again with the same results.

==================================  ==================  ==================  ==================
Figure                              Run 14              Run C2              Run C3 (final)
==================================  ==================  ==================  ==================
die                                 242.46 x 121.23 um  220.86 x 110.43 um  220.86 x 110.43 um
die area                            29,393 um2          24,390 um2          24,390 um2
starting utilization                54.05%              65.0% (65.6% with   65.0% (65.6% with
                                                        cell outlines)      cell outlines)
final utilization (cells, macros)   58.5%               70.5%               70.6%
WNS / TNS at SS, functional         +55.4 ps / 0        +37.5 ps / 0        +25.8 ps / 0
worst hold at FF, functional        +11.0 ps            +1.2 ps             +11.8 ps
worst hold at FF, shift             +11.0 ps            +1.2 ps             +13.0 ps
hold buffers                        2,105               1,979               2,072
delay buffers on ``clk``            18                  26                  13
insertion / skew at SS              253.1 / 86.5 ps     253.6 / 88.6 ps     250.8 / 91.4 ps
port register offset at SS          24.7 ps             28.9 ps             18.9 ps
wirelength (routed)                 398,283 um          365,225 um          364,552 um
global-route overflow               0                   0                   0
DRC (deck's windows, router)        0 / 0               0 / 0               0 / 0
full load / half rate / idle        14.57 mW / 54.5% /  14.41 mW / 54.5% /  14.39 mW / 54.4% /
                                    0.868 mW            0.841 mW            0.840 mW
static IR drop VDD / VSS            1.41% / 1.38%       1.16% / 1.13%       1.15% / 1.13%
synthesis                           1 min 43 s          1 min 24 s          1 min 27 s
floorplan                           1 min 48 s          1 min 1 s           1 min 3 s
placement                           13 min 2 s          9 min 19 s          8 min 0 s
clock tree                          7 min 26 s          7 min 8 s           6 min 7 s
global and detailed route           19 min 53 s         18 min 33 s         14 min 1 s
ECO stage                           14 min 23 s, then   14 min 36 s         11 min 33 s
                                    the APB ECO
                                    8 min 58 s
finishing and report                about 4 min         about 4 min         2 min 16 s
hold round and its finishing        none                none                6 min 24 s and
                                                                            2 min 7 s
==================================  ==================  ==================  ==================

Every check of the sign-off command passed on run C2 (27 of them), and
its goals failed on hold at FF: +1.2 ps in both modes against the
derivative's goal of +10 ps, on the shift path ``u_pairs.u_bins.xm_q[0]``
to ``u_spectral.u_lane0.total_high[2][18]/SI``. The ECO stage had
repaired shift hold to +13.0 ps and functional hold to +14.0 ps on the
routed parasitics and then routed the whole design again, which moved
that path by about 12 ps. Its own checks passed except the delay buffers
(26 against 20). Both were open in ``signoff/pending`` until run C3.

On run C3, ``make signoff-hakodate_sic_compact`` passed all 27 checks of
the sign-off command and every goal: hold at FF +11.8 ps in the
functional mode and +13.0 ps in shift, 13 delay buffers, insertion 250.8
ps and skew 91.4 ps, full load 14.39 mW and idle 0.840 mW. Its verdict was
SIGNOFF FAIL only on the three rows that ``signoff/pending`` still held
for run C2, since the command fails a row under which nothing fails, and
the own clock check did the same for its row; the rows were then removed
(commit 0f1f526), and the clean checkout of section 6 signed it off. The
28 checks of the views passed. Setup fell from +37.5 to +25.8 ps; the worst
path runs from ``u_spectral.u_sequencer.inverse`` into
``u_spectral.u_lane0.total_high[2][6]`` (``paths/compact_c3.txt``), and
why it lost 12 ps against run C2 was not analysed.
The static drop is lower than in run 14 and lower than the plan's 1.7%,
because the six M8 straps a supply stand closer than in run 14.

The layout picture of run C2 is ``routed_compact_small.png`` (cells and
macros), that of run C3 ``routed_compact_c3_small.png`` (with its
routing).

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
b111194 (section 4). Run C3 was built in a work folder of its own from
the same placement and signed off in a clone of commit 4ad5ca7.

Release 1.6 from one clean checkout. A fresh clone of commit 0f1f526,
with an empty build folder, ran ``make -j2 signoff``, which builds and
signs off both designs side by side, each flow stage at 8 threads. Both
flows ended in 53 minutes (18:57 to 19:50 UTC). The final DEF and netlist
of run 13, run 14 and run C3 are byte-identical to those of release 1.5's
rebuild (section 6 above, clone of commit 9b5544a) and of run C3's own
build, and their GDS files equal in content (KLayout's layout comparison);
the clock tree and placement databases of run C3 are byte-identical too.
The sign-off was then run three times in that checkout, each time on the
same databases, since no stage's inputs changed:

* At commit 0f1f526 the two designs' own checks wrote the gating check's
  script file into one folder at the same time, and the design of
  record's check read a broken one (``invalid command name "ose"``). The
  run was stopped. Commit 5963c66 gives each design's own checks folders
  of their own (it also took out ``routed_compact_small.png``, run C2's
  picture, by mistake; commit 71f2046 puts the same file back).
* At commit 5963c66 ``signoff run`` gave SIGNOFF PASS on both designs (29
  checks each, ``record`` among them), ``make unit`` passed 17 of 17 and
  ``make unit-fault`` 53 of 53, in 25 min 29 s in all, but the reset
  simulation of each netlist ended early: given a relative work folder,
  it ran its compiled model from another folder. Commit 608ee63 makes the
  folder absolute.
* At commit 608ee63 ``make -j2 signoff`` passed in 26 min 54 s, with no
  flow stage to run: SIGNOFF PASS on both designs (29 checks each,
  ``record`` among them), every own check of both (floorplan and scan
  targets, gating, SLVT share, scan shift, the reset simulation of each
  netlist, the clock check), all 28 view checks of each, operand
  isolation, the reset simulation of the RTL, ``make unit`` (17 of 17) and
  ``make unit-fault`` (53 of 53) (``signoff_clean_608ee63.txt``). The
  derivative's clock check reads 13 delay buffers, 250.8 ps of insertion
  and 91.4 ps of skew, as in run C3's own sign-off.

``signoff run --release`` on each design, in a checkout of commit 608ee63
with the locked limits and testbench and the clean checkout's build
folder, side by side: SIGNOFF PASS on both with the release bars, 30
checks passed each (``lock`` among them), in 15 min 18 s for release 1.5
(run 14) and 14 min 18 s for the derivative (run C3)
(``signoff_release16_608ee63.txt``). ``.ci/run`` (``make ci``) on a fresh
clone of commit 608ee63, with ``CI_CORES=4`` and no ``HOME``, passed all
14 steps in 494 s, the derivative's flow through global placement in 427
s. Release 1.6 is commit 608ee63.

7 Not covered
=============

* Only 65% was laid out. Three attempts were made, each after a found
  cause (C1: the port balancing's resize loop; C2: the ECO stage's reroute
  and chains of delay buffers; C3 closed).
* Run C3's setup margin (+25.8 ps) is 12 ps below run C2's; the cause was
  not analysed.
* The hold round's retry on a pin without an access point (DRT-1231) was
  seen once, on run C2; run C3 did not need it.
* CI lays out the derivative through global placement only. The ECO
  stages, the hold round and both final databases are checked only by
  ``make signoff``.
* The DRC check ran on run C2 on its default draw and with seeds 16 and
  72, and on run C3 on its default draw (``signoff run ... --only drc
  --seed N -j 4`` and the sign-off runs), 56 of the die's 276 windows each,
  with no violation. How many windows the draws share was not counted, and
  the rest were not drawn.
* Survivors of the mutant draws that change nothing observable rest on
  reading the RTL, not on a proof.
