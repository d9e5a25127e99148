======================
Hakodate-SIC run table
======================

The following table lists the runs that decided something, newest last. All
timing is at the SS corner (0.63 V, 100 C) with 5% derates on cells and nets,
10% on the SRAMs (typical view only, so every figure through them is an
estimate), 30 ps of setup and 8 ps of hold uncertainty. Hold is at the FF
corner. Before the clock tree the clocks are ideal.

===  ==========================  ========  ========  ========  ========  ========  =====  ============================
Run  Stage reached               WNS (ps)  TNS (ps)  Hold      Overflow  DRC       Cells  Area
===  ==========================  ========  ========  ========  ========  ========  =====  ============================
1    placement, M = 3            -21.5     -296      -15.4     n/a       n/a       62.7k  247.3 x 123.7 um
2    placement, M = 2            +115.1    0         -15.7     n/a       n/a       56.6k  242.5 x 121.2 um, 56.9%
3    clock tree (trial)          +10.4     0         -16.4     n/a       n/a       56.6k  242.5 x 121.2 um, 62%
4    placement, chains stitched  +111.5    0         -11.6     n/a       n/a       56.6k  242.5 x 121.2 um, 56.9%
5    routed, final, sign-off     +13.3     0         +4.5      0         1         56.6k  242.5 x 121.2 um, 61%
5e   run 5 with the ECO trial    +13.3     0         +3.0      n/a       14        56.6k  242.5 x 121.2 um, 61%
6    routed                      +1.2      0         n/a       0         1         58.4k  242.5 x 121.2 um, 61%
6e   ECO, final, sign-off        +13.3     0         +4.7      0         3         58.4k  242.5 x 121.2 um, 61%
7    routed, macro gap           +0.5      0         n/a       0         0         58.4k  242.5 x 121.2 um, 61%
7e   ECO, final, sign-off        +31.4     0         +6.4      0         15        58.4k  242.5 x 121.2 um, 61%
8    routed, run 7 rebuilt       +0.5      0         n/a       0         0         58.4k  242.5 x 121.2 um, 61%
8e   ECO reroute, sign-off       +32.3     0         +0.95     0         0         58.4k  242.5 x 121.2 um, 61%
9    routed, carry-save rows     -6.3      n/a       n/a       0         0         57.0k  242.5 x 121.2 um
9e   ECO, sign-off               +23.2     0         +4.9      0         0         57.0k  242.5 x 121.2 um, 60%
10   global route, own tree      +13.8     0         +10.0     0         n/a       57.0k  242.5 x 121.2 um, 58%
10e  ECO, sign-off               +26.4     0         -8.5      0         0         57.0k  242.5 x 121.2 um
11   global route, splits        +12.4     n/a       +10.0     0         n/a       57.0k  242.5 x 121.2 um
11e  ECO, sign-off               +15.0     0         +11.3     0         0         57.0k  242.5 x 121.2 um, 58.7%
11c  clean checkout, sign-off    +15.0     0         +11.3     0         0         57.0k  242.5 x 121.2 um, 58.7%
12   routed, log gate            +6.0      0         +9.1      0         0         56.8k  242.5 x 121.2 um, 58.8%
12e  ECO, final, sign-off        +49.1     0         +10.9     0         0         56.8k  242.5 x 121.2 um, 59.1%
13   routed, SRAM trunks         +10.4     0         +8.6      0         0         56.8k  242.5 x 121.2 um, 58.4%
13e  ECO, final, sign-off        +55.4     0         +11.0     0         0         56.8k  242.5 x 121.2 um, 58.6%
13c  clean checkout, sign-off    +55.4     0         +11.0     0         0         56.8k  242.5 x 121.2 um, 58.6%
13d  clean checkout, 1.4         +55.4     0         +11.0     0         0         56.8k  242.5 x 121.2 um, 58.6%
14   APB ECO on 13, sign-off     +55.4     0         +11.0     0         0         56.9k  242.5 x 121.2 um, 58.5%
14c  clean checkout, 1.5         +55.4     0         +11.0     0         0         56.9k  242.5 x 121.2 um, 58.5%
C1   compact, placement          +107.0    0         -12.6     0         n/a       56.9k  220.9 x 110.4 um, 68.9%
C2   compact, ECO, sign-off      +37.5     0         +1.2      0         0         56.9k  220.9 x 110.4 um, 70.5%
14d  clean checkout, 1.6         +55.4     0         +11.0     0         0         56.9k  242.5 x 121.2 um, 58.5%
C3t  tree trial, tap rule only   +45.0     n/a       +9.6      n/a       n/a       56.9k  220.9 x 110.4 um
C2h  hold round on C2, timing    +37.5     0         +12.1     n/a       n/a       56.9k  220.9 x 110.4 um
C3   compact, hold round, s-off  +25.8     0         +11.8     0         0         56.9k  220.9 x 110.4 um, 70.6%
14e  clean checkout, 1.6 final   +55.4     0         +11.0     0         0         56.9k  242.5 x 121.2 um, 58.5%
C3c  clean checkout, 1.6         +25.8     0         +11.8     0         0         56.9k  220.9 x 110.4 um, 70.6%
14f  clean checkout, 1.6.1       +55.4     0         +11.0     0         0         56.9k  242.5 x 121.2 um, 58.5%
C3d  clean checkout, 1.6.1       +25.8     0         +11.8     0         0         56.9k  220.9 x 110.4 um, 70.6%
15   APB reset ECO, sign-off     +56.0     0         +13.0     0         0         56.4k  242.5 x 121.2 um, 58.6%
C4   APB reset ECO, sign-off     +25.8     0         +12.3     0         0         56.4k  220.9 x 110.4 um, 70.6%
===  ==========================  ========  ========  ========  ========  ========  =====  ============================

Run 14 is run 13's final database changed by the functional ECO of the
APB slave (``eco/apb_ready.tcl``), which removed 46 cells, added 40
inverters and routed 89 nets again, signed off with
``signoff/hakodate_sic_eco.toml`` against the fixed RTL (``release15.rst``).
Its cell count is that of the fixed RTL's synthesis. Run 14c is ``make
signoff`` on a clean checkout of release 1.5, whose base stages rebuilt run
13 byte for byte and whose ECO stage rebuilt run 14 byte for byte
(``signoff_clean_934f50e.txt``).

Runs C1 and C2 are the compact derivative, the same RTL in a 220.86 x
110.43 um die at 65% starting utilization (``release16.rst``). Run C1's
figures are from placement, with ideal clocks, and its overflow from
global routing; it was stopped in detailed routing once its clock tree had
left 20 port registers beyond 25 ps. Run C2 is C1's placement with new
clock tree settings, routed, through the ECO stage and signed off except
for its hold and delay-buffer goals (``signoff_compact_c2.txt``). Run C3t
is a clock tree trial on C1's placement with the tap rule alone and a
branch window of 8 ps, figures after the tree with estimated wires; its
25 delay buffers decided the slower delay cells of run C3. Run C2h
is run C2's final database after the second hold round of
``flow/hold.tcl``, timed only (``signoff run --only timing``). Run C3 is
C1's placement with the tree settings of commit 4ad5ca7 and the hold
round, which met every goal (``signoff_compact_c3.txt``); run C3c is the
same run built again by ``make -j2 signoff`` on a clean checkout of
release 1.6, and run 14e is run 14 built again beside it, byte for byte
(``signoff_clean_608ee63.txt``, ``signoff_release16_608ee63.txt``). Run 14d is ``make
signoff-hakodate_sic`` on a clean checkout of release 1.6, whose base
stages took release 1.4's sources from the reversed patches and rebuilt
runs 13 and 14 with their final DEF and netlist byte for byte. Runs 14f and
C3d are runs 14 and C3 built again byte for byte by plain ``make signoff``
on a clean checkout of release 1.6.1 (``release161.rst``, section 4,
``signoff_clean_c2fc455.txt``, ``signoff_release161_c2fc455.txt``).

Runs 15 and C4 are the final databases of runs 14 and C3 changed by the
APB reset ECO (``eco/apb_reset.tcl``), which added three gates to the
register file and 95 and 79 hold buffers and routed 194 and 162 nets
again, signed off against the root's RTL and constraints, in which the
SRAMs' setup and hold checks carry their 10% derate (``release17.rst``,
``signoff_release17.txt``). Timed with that derate, runs 14 and C3 have
+6.0 ps and +8.6 ps of hold at FF. Their cell count is that of the root
RTL's synthesis.

Run 13d is ``make signoff`` on a clean checkout of commit 8c68fa9 (release
1.4) from an empty build folder. Release 1.4 changes only the testbenches,
so the flow's inputs are those of run 13. Its final DEF and netlist are
byte-identical to run 13's and its GDS equal in content, and its figures
are run 13e's (``signoff_clean_8c68fa9.txt``, ``release14.rst``).

Run 13c is ``make signoff`` on a clean checkout of commit 263ee6e (release
1.3) from an empty build folder. Its placed database had the same SHA-1 as
run 13's and its final DEF equalled run 13's, so its figures are run 13e's,
and it passed with ``record`` (``signoff_clean_263ee6e.txt``). ``signoff run
--release`` on it passed too (``signoff_release13.txt``). Run 13e is run 13
through the ECO and finishing stages with its whole sign-off run, which
failed ``record`` alone because the setup figure moved (``run13.txt``). Run
13 is run 12 with a trunk buffer of their own for the SRAM clock gates of
each quarter (commit c51e99d). It was built from a copy of run 12's build
from the clock tree stage on, since synthesis, floorplan and placement kept
their stage keys (``clock_tree.rst``, section 11). Run 12e is run 12 through
the ECO and finishing stages with its whole sign-off run, which also failed
``record`` alone. Run 12 is release 1.2 with a unit gate over the cadence
log (commit e06477d on the branch ``run12``, ``run12_cadence_log_gate.patch``),
built from an empty build folder and not released (``clock_tree.rst``,
section 10, and ``run12.txt``). Run 11c is ``make signoff`` on a clean
checkout of commit df9dd46 (release 1.2, with the flow inputs of f0a6aaa)
from an empty build folder. It built run 11's layout and gave run 11e's
figures (``signoff_clean_df9dd46.txt``, ``clock_tree.rst`` section 9).

In these six rows the figures of the routed runs are the flow's after
global-route repair, with the DRC count of the detailed router and the
utilization of global routing. Those of the other rows are the sign-off
command's, with the DRC count of its ``routing`` check and the utilization of
the final database from the flow's report. Every overflow is that of global
routing. No figure of these rows is missing.

Run 11 is run 10 with the tree's single loads split and the ECO stage's own reference register, scan inputs out of the functional hold repair and margins of 14 and 13 ps (commit 64f7f29); a clean checkout of the same commit built the same layout from an empty build folder, and its figures are the sign-off command's (``clock_tree.rst``, section 8). Run 10e is run 10 through the ECO and finishing stages (commit 8c348fb). Run 10 is the RTL and placement of release 1.1 with the project's own clock tree in place of the tree builder's, through global routing; its timing is the flow's after global-route repair, with hold at margin 10 ps with both corners loaded (``clock_tree.rst``). Run 9 is the RTL of commit 94651d7, whose carry-save registers keep only
the row bits that can be set (54.3% starting utilization), built from an
empty build folder through detailed routing; its timing is the flow's after
global-route repair, and its DRC count the detailed router's
(``closure.rst`` section 10). Run 9e is run 9 through the ECO stage of the
same commit, whose hold repair now covers the shift paths into scan inputs,
and the finishing stage; its figures are the sign-off command's, and its ``make signoff`` and
release run at commit 9e342e5 gave SIGNOFF PASS (``closure.rst`` sections
10.5 and 10.6). Run 8 is run 7 built again from committed files in an empty build folder
(commit 5de0b59 through routing), with the same figures at every stage. Run
8e is run 8 through the ECO stage of commit 63a58c2, which routes the whole
design again after its edits, and the finishing stage; its ``make signoff``
at commit 3901650 gave SIGNOFF PASS (``closure.rst`` section 9), and its
figures are the sign-off command's. Run 7 is run 6's netlist placed and routed again with a gap between
stacked macros and the global-route layer adjustments (commit ea4bee4), its
timing the flow's after global-route repair and its DRC count the detailed
router's. Run 7e is run 7 through the ECO stage of commit fff6258 and the
finishing stage, with its whole sign-off run (``closure.rst`` section 8), its
DRC count that of the ``routing`` check (the ``drc`` check found 5 more in the
GDS). Run 6e is run 6 through the ECO stage and the finishing stage, with its
whole sign-off run (commit 850baf0 for the flow, ``closure.rst`` section 7):
hold is the worst of both modes at FF, and the DRC count that of the
``routing`` check. Run 5e is run 5's routed database through the ECO trial, judged by the
sign-off command with ``--only``: its hold figure is the functional mode's
at FF (shift mode -1.7 ps at 2 endpoints), and its DRC count that of the
``routing`` check. Run 6 takes the register-keeping synthesis and the revised
clock script through detailed routing; its timing is the flow's after
global-route repair, and its one DRC violation is the staging-SRAM M4 miss. Hold
before the clock tree is reported for reference only; it is repaired
after the tree is built. Run 5's timing is the sign-off command's, with
extracted parasitics, in the functional mode (hold in shift mode is listed in
``signoff.rst``); its overflow is that of global routing and its DRC count
the detailed router's. Run 3's timing uses placement
parasitics and the propagated clock. The cell count is that of synthesis; the
area is the die, and the percentage the placed utilization with taps and
repair buffers.

Records
=======

* ``sizing.rst``: runs 1 and 2, the per-bin multiplier count.
* ``function.rst``: the testbench, coverage and mutants through the sign-off
  command.
* ``cts_trial.rst``: run 3, the stock clock tree on run 2's placement.
* ``route.rst``: run 5, the clock script, routing and the final database.
* ``signoff.rst``: run 5, the whole sign-off run and the project's own
  checks on the final database.
* ``closure.rst``: runs 5e to 9, the sign-off misses by class, their causes
  and fixes, run 8e's SIGNOFF PASS and run 9's carry-save rows.
* ``signoff_run8e.txt``, ``signoff_release.txt``: excerpts of ``make signoff``
  and of the release run on run 8e (release 1.0).
* ``signoff_run9e.txt``, ``signoff_release9e.txt``: the same on run 9e
  (release 1.1).
* ``paths/``: the worst setup path of each unit, by run, and for run 13 the
  worst hold path too.
* ``clock_tree.rst``: runs 10 to 13, the project's own clock tree, run 12's
  trial, release 1.3 and the causes of its two open clock items.
* ``run12.txt``, ``run12_cadence_log_gate.patch``: excerpts of run 12 and its
  change.
* ``run13.txt``: excerpts of run 13.
* ``signoff_clean_df9dd46.txt``, ``signoff_release12_df9dd46.txt``:
  ``make signoff`` and the release run on the clean checkout of release 1.2.
* ``signoff_clean_263ee6e.txt``, ``signoff_release13.txt``,
  ``seed11_run13.txt``: the same on the clean checkout of release 1.3, and
  one seeded draw of DRC windows and mutants on run 13.
* ``paths.rst``: what limits the worst setup and hold path of each unit of
  run 13.
* ``release14.rst``, ``signoff_clean_8c68fa9.txt``, ``signoff_release14.txt``,
  ``drc_windows.txt``: release 1.4, its mutant and DRC draws, unit checks,
  clean-checkout ``make signoff`` and release run.
* ``probes/``: probe scripts of the records of runs 12, 13, 14 and C3.
* ``release16.rst``, ``signoff_compact_c2.txt``, ``signoff_compact_c3.txt``,
  ``routed_compact_small.png``, ``routed_compact_c3_small.png``,
  ``paths/compact_c2.txt``, ``paths/compact_c3.txt``: release 1.6, the
  compact derivative's runs C1 to C3, their sign-off runs, layout pictures
  and worst paths by unit, and
  the clean-checkout rebuild of runs 13 and 14 (``signoff_clean_9b5544a.txt``),
  release 1.6's clean checkout and release runs of both designs
  (``signoff_clean_608ee63.txt``, ``signoff_release16_608ee63.txt``)
  and release 1.5's release run from release 1.6 (``signoff_release16.txt``).
* ``release161.rst``, ``routed_run14_small.png``,
  ``paths/setup_compare_c2.txt``, ``paths/setup_compare_c3.txt``,
  ``drc_windows_c3.txt``, ``drc_windows14.txt``,
  ``signoff_clean_c2fc455.txt``, ``signoff_release161_c2fc455.txt``:
  release 1.6.1, the picture of run 14, the cause of run C3's setup loss
  against run C2 (``probes/setup_compare.tcl``), further DRC draws on runs
  C3 and 14 (``probes/drc_draws.py``), and the clean checkout and release
  runs of both designs.

Run 4 is run 2 with the 16 scan chains stitched after global placement
(lengths 621 or 622 on ``clk`` and 224 on ``pclk``). It passed every step of
``make ci`` from a fresh clone of commit 62c5a6e: the bench, coverage and
mutants, the early sign-off run, the floorplan and scan check (16 of 16
items), gating (96.0%), SLVT share (7.0%), operand isolation, the shift simulation
of every chain, and the four-state reset simulation of the RTL and the
netlist. Its worst setup paths by unit stay within 4 ps of run 2's.
