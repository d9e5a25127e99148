=====================================================================
Release 1.6.1: the hand-off package of release 1.6
=====================================================================

Release 1.6.1 is release 1.6 (commit 608ee63) as a chip team takes it: the
same RTL, constraints, floorplan and flow settings, so that runs 13, 14
and C3 are built again byte for byte, with a short README, the release
history in the integration notes (section 9), and the cause of run C3's
setup loss against run C2.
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
