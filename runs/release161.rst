=====================================================================
Release 1.6.1: the hand-off package of release 1.6
=====================================================================

Release 1.6.1 is release 1.6 (commit 608ee63) as a chip team takes it: the
same RTL, constraints, floorplan and flow settings, so that runs 13, 14
and C3 are built again byte for byte, with a short README, the release
history in the integration notes (section 9), the cause of run C3's setup
loss against run C2, further DRC draws on both final databases, and one
sign-off of both designs at one commit, c2fc455, tagged ``release-1.6.1``.
The runs used ``signoff`` 1.6d and 8 threads for the flow. Every figure
below names the run that made it.

1 README and integration notes
==============================

The README now gives the design, one picture of run 14's final database,
the status, the targets of the design of record, the derivative's goals,
the open and weak items, the tools, the use and the contents. The release
history that it carried (the commit, tag, run, change and sign-off records
of releases 1.0 to 1.6) is one table in the integration notes' status
section, and every figure that left the README is held in ``runs/``.
``flow/compact.mk`` lost its two empty sections (Routing and Finishing).
The Makefile keys each stage on the configuration up to the next stage's
section, so the derivative's stages from the clock tree on run again in an
existing build folder. No setting changed.

The picture of run 14, ``routed_run14_small.png``, was written like run
C3's by ``klayout -zz -r scripts/layout_picture.py`` with ``width=800`` and
``routing=1`` from run 14's final DEF (the apb variant's ``6_final.def``) in
the build folder of release 1.6's clean checkout.

2 Run C3's setup margin
=======================

Run C3's worst setup path at SS runs from the flag register
``u_spectral.u_sequencer.inverse`` to ``u_spectral.u_lane0.total_high[2][6]``
with +25.8 ps, against run C2's worst of +37.5 ps. ``probes/setup_compare.tcl``
timed this path and run C2's worst path on each run's databases at SS with
their own SPEF (``paths/setup_compare_c2.txt`` and ``paths/setup_compare_c3.txt``
for the final databases). It gives the flow's figures, +37.52 ps for run C2
and +25.78 ps for run C3.

The flag register drives 636 loads through a tree of 18 buffers and an
inverter, and the path passes 7 of them, up and down the spectral unit
(y = 81.5, 26.7, 71.8 and 24.6 um). The tree takes about 670 ps of the
891 ps of data delay. Both runs start from run C1's placement
(``3_place.odb`` is byte-identical in both builds), the path's cells, sizes
and clock cells are the same, and after the clock tree it has 68.96 ps in
run C2 and 68.99 ps in run C3. The following table gives the path and the
design's worst slack at each stage, in ps. The clock tree stage estimates
the wires, and the routing stage's database is read with the ECO stage's
extraction of it.

=========================  =============  =============  ==========  ==========
Stage                      Path, C2       Path, C3       WNS, C2     WNS, C3
=========================  =============  =============  ==========  ==========
clock tree (4_cts)         68.96          68.99          44.97       44.97
routed (5_route)           40.39          36.08          34.72       36.08
ECO stage (eco/6_final)    40.52          25.80          37.52       25.80
hold round (hold/6_final)  none           25.78          none        25.78
=========================  =============  =============  ==========  ==========

Three effects of routing make the loss, and no script did other than it
states:

* Global routing's stock setup repair works at a margin of 0 ps. In run C2
  it found 27 failing ends on this tree and fixed them by one threshold
  swap, ``place6043`` from LVT to SLVT. In run C3 it found none, so the
  buffer stayed LVT and takes 97.75 ps against 77.61 ps::

    C2  [INFO RSZ-0094] Found 27 endpoints with setup violations.
    C2  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    C3  [INFO RSZ-0098] No setup violations found

* Run C3 launches 16.1 ps earlier. In run C2 the router took a detour on
  the clock gate's output net ``u_spectral_gate.u_icg_copy10_clk`` (59.5 um
  routed against 35.0 um in run C3, half perimeter 33.4 um; the global
  route guide already climbs to y = 100.3 um), and the root net is 9.7 um
  longer. The late launch is the likely reason why run C2's repair at
  global routing saw the tree fail and run C3's did not. The global route
  parasitics were not rebuilt, so this was not confirmed.
* The ECO stage routes every signal net again and does not time setup
  after it. This moved the path by -10.3 ps in run C3 (wire delay along
  the tree, for example 21.4 to 25.2 ps into ``_67386_/A``) and by +0.1 ps
  in run C2.

The following table compares the path on the two final databases, in ps.

==============================  ========  ========  ========
Figure                          Run C2    Run C3    C3 - C2
==============================  ========  ========  ========
launch clock arrival            284.20    268.12    -16.08
data path, clock to D           862.23    891.40    +29.17
of which ``place6043``           77.61     97.75    +20.14
capture clock arrival           220.78    219.16     -1.62
setup time                       14.92     14.92      0.00
slack                            40.52     25.78    -14.74
design WNS                       37.52     25.78    -11.74
==============================  ========  ========  ========

The clock settings of run C3 do not touch either branch of the path: no
port delay cell lies on them, and the tap rule acted on ``hsic_clk_tap8``
and ``hsic_clk_tap87`` only. They changed the tree elsewhere, and so the
router's input. The second hold round placed 20 cells, none on the path
or its clocks (25.80 to 25.78 ps). Run C2's worst path
(``u_pairs.u_solver.cycle[1]`` to ``right_operand[2]``) has +61.31 ps in
run C3.

The loss is an outcome of the settings, not a fault of a script, so the
derivative was not built again. Its margin rests on one threshold swap and
on the routes of two clock nets. A next layout of the derivative would try
``SETUP_SLACK_MARGIN = 25`` in ``flow/compact.mk``, so that the repairs of
the floorplan, clock tree and global routing stages work this tree while
it is within 25 ps (a new layout from the floorplan on, with the SLVT
share to watch), and a setup repair at about 20 ps in the ECO stage before
its reroute, under a setting that the design of record leaves unset. A
copy of the flag register for each lane would shorten the tree, but that
changes the RTL. Not looked at: why the router took the detour in run C2,
the global route parasitics, run C2h, and the FF corner.

3 DRC windows
=============

The ``drc`` check runs its deck on a draw of the die's windows of 10 um:
65 of run 14's 325 windows and 56 of the derivative's 276. A window over an
SRAM, which the check reads as its LEF pins, is seldom drawn
(``release14.rst``, section 5). ``probes/drc_draws.py`` ran further draws
(``signoff run ... --only drc --seed N -j 4``, each with its own ``--out``)
on the final databases of release 1.6's clean checkout, which release 1.6.1
builds again byte for byte (section 4). Each draw's clips were mapped to the
grid by ``probes/drc_windows.py`` as soon as they were written. A draw ran
to its end only if it held a window that no earlier draw had checked (run
C3) or window 324 (run 14). Any other draw was stopped before its deck had
finished and counts as screened, not checked. The clips of every finished
draw were deleted once mapped.

On run C3, seeds 1 to 113 gave 44 draws that ran to their end, beside the
default draw, and 69 that were screened. Every draw passed. The following
table gives the windows checked (``drc_windows_c3.txt``).

==================================  ==================
Draws                               Windows checked
==================================  ==================
default                             56 of 276
default and seeds 1 to 3            142 of 276
default and 12 seeds (1 to 12)      204 of 276
45 draws                            245 of 276
==================================  ==================

The draws had not stopped adding windows when they were ended at 01:36
UTC to give the machine to the release runs of section 4: each of the last
20 that ran to their end added one window or two. 31 windows were never
checked. 18 of them lie over the SRAMs for more than 99% of their area (the
die has 32 such windows), 10 for half of it or more, and 3 for less
(windows 229, 230 and 275, with 26%, 0% and 23%). They stay open.

On run 14, release 1.5 had checked 14 of the 15 windows that its ECO
changed, all but window 324 in the north-east corner, which holds the
rerouted scan nets of chain 15 beside their ports. Of seeds 100 to 495, 395
were screened and seed 193 drew window 324. It passed (``PASS drc 3 of 3
items passed, 432 s``), and with it the draws on run 14 checked 204 of
its 325 windows and all 15 changed ones (``drc_windows14.txt``). No draw
on run 14 found a violation.

4 Clean checkout, release runs and CI
=====================================

A fresh clone of commit c2fc455 with an empty build folder ran plain
``make signoff`` (the designs one after the other, each flow stage at 8
threads) from 22:49 UTC on 2026-12-24, beside the DRC draws of section 3.
Runs 13, 14 and C3 came out byte-identical to release 1.6's clean
checkout (final DEF and netlist, GDS equal in content by KLayout's layout
comparison). The following table gives the end of each step, read from the stage
stamps and the log.

======================================================  ============
Step                                                    End (UTC)
======================================================  ============
run 13, synthesis to final database                     23:46
run 14, the ECO of release 1.5                          23:59
design of record: sign-off command, own checks, views   00:21
run C3, synthesis to the hold round's final database    01:33
derivative: sign-off command, own checks, views;        01:56
source checks and ``make unit`` (17 of 17)
``make unit-fault``                                     02:05
======================================================  ============

Both sign-off runs gave SIGNOFF PASS with 29 checks, and every own check
and view check passed. ``make unit-fault`` caught 47 of 53 patches and the run ended with an
error after 3 h 15 min 53 s. The cache disk had filled: the six patches
whose unit testbench was compiled last could not be built (``fatal error:
cannot write PCH file: No space left on device``), so none of them ran.
Old build folders of earlier releases were deleted, which left 34 GB free,
and ``make signoff`` ran again in the same checkout, with no flow stage to
run. It passed in 44 min 36 s, from 02:06 to 02:51 UTC: SIGNOFF PASS on
both designs with 29 checks each (``record`` among them), every own check
of both (floorplan and scan targets, gating, SLVT share, scan shift, the
reset simulation of each netlist, the clock check), all 28 view checks of
each, operand isolation, the reset simulation of the RTL, ``make unit``
(17 of 17) and ``make unit-fault`` (53 of 53)
(``signoff_clean_c2fc455.txt``). The figures are those of release 1.6's
clean checkout: run 14 +55.4 ps setup and +11.0 ps hold, run C3 +25.8 ps
and +11.8 ps, 13 delay buffers on ``clk``, 250.8 ps of insertion and
91.4 ps of skew. Release 1.6.1 is commit c2fc455, tagged
``release-1.6.1`` after these runs passed.

``signoff run --release`` on each design, in a checkout of commit c2fc455
with the locked limits and testbench and the clean checkout's build folder,
gave SIGNOFF PASS with the release bars on both, 30 checks each (``lock``
among them), in 24 min 53 s for run 14 and 24 min 54 s for run C3, each at
6 threads beside the build (``signoff_release161_c2fc455.txt``). A first
release run of run 14, from a checkout placed where the locked limits
could not be found, gave N/A for ``lock`` and does not count.

``.ci/run`` (``make ci``) on a fresh clone of commit c2fc455, with
``CI_CORES=4`` and no ``HOME``, passed all 14 steps in 762 s, beside the
build and the DRC draws.

5 Not covered
=============

* The DRC draws on run C3 were ended while they still added a window a
  draw, and 31 of its 276 windows were never checked (section 3). On run
  13, 39 of 325 were never checked (``release14.rst``, section 5).
* The cause of run C2's clock detour and the global route parasitics of
  section 2 were not looked at, and run C3's margin was not improved.
* The build of section 4 was made once, and its sign-off ran twice: the
  first ``make signoff`` ended with an error when the disk filled during
  ``make unit-fault``, and the second, with no flow stage to run, passed.
  No single ``make signoff`` built and signed off both designs without a
  stop.
