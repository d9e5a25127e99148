=============================================
Runs 10 and 11: the project's own clock tree
=============================================

1 Run
=====

Run 10 replaces the tree builder with the clock script of the specification,
section 10.3, on the RTL, outline, macro and pin placement and constraints of
release 1.1. It starts from the placement of commit c692667 (run 9's flow,
rebuilt from an empty build folder at 8 threads) and was taken through the
clock tree stage and global routing, where it is judged below, and then
through detailed routing. The excerpts of the reports are in
``clock_run10.txt``.

2 Trials on the placed database
===============================

The structure was settled in ten trials of the tree alone, each timed with
placement parasitics and clock wires on M5 before any repair. The following
table gives the figures of the ``clk`` flops at SS.

=====  ================================================  =========  =========
Trial  Change                                            Mean (ps)  Skew (ps)
=====  ================================================  =========  =========
1      six stages, leaf buffers below the group gates    307.7      135.7
2      stages balanced by size                           311.5      110.8
3      group gates copied for each leaf cluster          290.5      86.4
4      root buffer at the centre of the H                320.6      97.8
5      root back at the pin, SRAM gates on the trunk     294.8      93.4
6      one root buffer for each half of the die          286.1      93.5
7      taps by unit and region below the unit gates      275.7      79.6
10     port branches and port delays                     274.7      75.7
=====  ================================================  =========  =========

Trial 1 showed the root net as the largest stage (about 90 ps from the root
output to the trunk outputs), as the review of the clock plan had computed,
and a stage of leaf buffers that cost about 45 ps. Copying the group gates
for each leaf cluster removed that stage. A root at the centre of the H
moved the long wire onto the port net, whose driver in the constraints is a
BUFx2, and was taken back. Putting the taps below the unit gate copies
(trial 7) cut the free-running tap nets and took another 10 ps. The bus
stages then lay 58 ps before the mean, so they got branches of their own,
which the finishing step delays as a whole.

3 Result
========

The following table compares run 10 with run 9, the tree builder's tree of
release 1.1, at the same stages. Run 9's clock figures at the tree stage are
the clock script's own estimate (``closure.rst``, section 10.1); run 10's
come from ``scripts/check_clock.py`` on the database of the stage.

=======================================  ====================  ====================
Figure                                   Run 9                 Run 10
=======================================  ====================  ====================
clk mean arrival after the tree, SS/FF   474.8 / 278.4 ps      274.7 / 178.6 ps
clk skew after the tree, SS / FF         not recorded          75.7 / 59.5 ps
delay buffers on clk                     up to 10 in a chain   21
SRAM clock against its registers, SS     at their mean         38 to 65 ps early
port register offset, worst              +8.5 ps               -17.9 ps at FF
clock pin slew, SS                       not recorded          45.6 ps
setup / hold after the tree              +6.71 / +8.10 ps      +28.49 / +9.75 ps
hold buffers after the tree              5,275                 1,730
hold buffers at global route             257                   90
global route wirelength, overflow        511,176 um, 0         502,792 um, 0
setup / hold after global-route repair   -6.3 ps / n/a         +13.8 / +10.0 ps
=======================================  ====================  ====================

The hold buffers by class, from ``scripts/hold_buffers.py``, are given in
the following table. Run 9's database after the tree was rebuilt over, so
its classes are those at global route (257 of its buffers were added
there).

============================  =======  =====  =====  =====  =====
Database                      Total    SRAM   Scan   Port   Logic
============================  =======  =====  =====  =====  =====
run 10 after the tree         1,730    73     357    325    975
run 10 at global route        1,820    73     391    343    1,013
run 9 at global route         5,532    1,053  692    494    3,293
run 9e final                  5,644    1,054  743    540    3,307
============================  =======  =====  =====  =====  =====

The SRAM class fell from 1,053 to 73, because each SRAM clock now arrives
38 to 65 ps before its registers at SS (19 to 45 ps at FF). The logic class
fell to a third with the skew. The worst setup path of each unit is in
``clock_run10.txt``. The pairs engine's multiplier operands are the worst
(+28.5 ps), and the unit gate enables keep more than 140 ps.

Detailed routing of run 10 took 25 min 53 s at 8 threads with a peak of
12.0 GB, on a machine otherwise running only the power simulations of
section 4. Run 9 took 1 h 34 min with a peak of 24.3 GB, beside the
placement, tree and router of a fresh clone for part of that time. The
router's violations by iteration are given in the following table.

=======  =====================================  ===============
Run      Violations by iteration                Wire length
=======  =====================================  ===============
run 9    13,628, 1,314, 699, 11, 3, 3, 0        399,253 um
run 10   12,759, 1,302, 570, 6, 0               394,514 um
=======  =====================================  ===============

4 Power
=======

``scripts/power_ratio.py`` measured run 10 first on its global-route
database and run 9e on its final database the same way, with placement
parasitics: 14.87 mW at full load against 16.98 mW, and 1.19 mW in idle
against 1.49 mW. Once run 10e was finished (section 6), it was measured
like release 1.1, on the final database with its extracted parasitics, the
same testbench workloads and the TT Liberty: 14.90 mW at full load (release
1.1 16.76 mW), 55.5% at half rate (56.1%) and 8.0% in idle, 1.19 mW (8.5%,
1.43 mW), with the bus stages apart. The groups are given in the following
table in mW.

===========================  ============  ============  ============  ============
Group                        Run 9e full   Run 9e idle   Run 10e full  Run 10e idle
===========================  ============  ============  ============  ============
clock tree, free-running     1.061         1.061         0.749         0.749
clock tree, behind gates     3.989         0.002         1.085         0.000
clock gates                  0.163         0.046         1.495         0.093
flops behind gates           4.819         0.020         4.822         0.020
hold buffers                 0.439         0.110         0.384         0.152
leakage                      0.089         0.119         0.080         0.107
total                        16.762        1.432         14.905        1.194
===========================  ============  ============  ============  ============

The gated tree's buffers are mostly gone, and the 838 gate copies now
carry that load. In idle the free-running tree is 0.75 mW. On the
global-route estimate it was 0.80 mW: the free taps (0.34 mW, which drive
the 116 group gates on the free branch), the trunk (0.21 mW) and the
stand-ins of the free unit stage (0.12 mW). The idle target of 1.0 mW is
missed, and the hold buffers that the ECO added draw 0.15 mW of the idle
figure. A trial that moved
the free group gates up to the unit stage, so that the free tap nets would
stop at them, put 161 loads on the trunk and raised the mean insertion
delay to 309 ps with a port register 66 ps early, and was dropped. A second
trial that gave the free group gates twice the flops saved only 14 copies
and left a clock pin at 63.7 ps of slew, and was dropped too. A third
trial moved the free group gates halfway to their taps. Measured with
placement parasitics on the trial databases before repair, it took the
free-running tree from 0.801 to 0.784 mW, too little to keep.

5 ECO stage
===========

The ECO stage of run 10 took 1,612 s. As routed and extracted, hold was
+2.77 ps in the functional mode and -34.3 ps in the shift mode. The
functional repair at the new margin of 16 ps found 3,379 endpoints and
inserted 3,291 hold buffers, and the shift repair 62, which leaves both
modes at +16.0 ps on the ECO's extraction. After the stage the design
holds 5,173 hold buffers by ``scripts/hold_buffers.py``: 80 SRAM, 3,191
scan, 512 port and 1,390 logic. The scan class grew from 391 to 3,191, so
the cause is the functional repair, whose constraints leave ``scan_en``
free as the flow's do: at 16 ps it also pads the flop-to-flop shift paths,
whose hold lies just above the uncertainty when both flops share a leaf.
The next ECO holds ``scan_en`` at 0 for the functional repair and leaves
the scan inputs to the shift repair that follows, with its own margin.

6 Final database and sign-off
=============================

Run 10e is run 10 through the ECO and finishing stages (commit 8c348fb for
every input of the flow). The clock check on the final database with its
extracted parasitics, the power report from the same workloads with the
same parasitics as release 1.1's, and the sign-off run give the figures in
the following table.

==========================  ====================  ===============  ================
Figure                      Release 1.1 (run 9e)  Run 10e          Target
==========================  ====================  ===============  ================
clk insertion delay, SS     437.4 ps              256.5 ps         at most 300 ps
clk skew, SS / FF           154.9 ps / --         79.1 / 64.0 ps   at most 100 ps
delay buffers on clk        chains of up to 10    21               at most 20
repeaters on leaf nets      not counted           0                none
port register offset        10.5 ps (sign-off)    -21.7 ps         within 30 ps
clock pin slew, SS          not counted           47.5 ps          at most 60 ps
hold buffers, final         5,644                 5,173            at most 2,822
full load, standard cells   16.76 mW              14.90 mW         at most 15.9 mW
idle                        1.43 mW (8.5%)        1.19 mW (8.0%)   at most 1.0 mW
half rate                   56.1%                 55.5%            at most 60%
setup WNS, SS, sign-off     +23.2 ps              +26.4 ps         at least 0
worst hold, FF, sign-off    +4.9 ps               -8.5 ps          at least +10 ps
detailed route              1 h 34 min            25 min 53 s      --
==========================  ====================  ===============  ================

``signoff run`` on run 10e failed one check, ``slack``: one endpoint misses
hold in the functional mode at every corner, by 8.5 ps at FF, on the path
from ``dl_in[57]`` to ``u_downlink.first_stage[57]``. The sign-off takes the
port budgets from the register nearest the mean, which arrives at 151.7 ps
at FF on the early side, while that bus register's clock arrives at
176.9 ps, 25 ps later. The bus branch was balanced at SS with downsized
buffers (BUFx4 and BUFx3), which are relatively slower at FF, as finding
DR-24 foresaw. The ECO stage's own view of the same path had more than
16 ps, so its reference register differs from the sign-off's; that was not
yet traced. The run ended with SIGNOFF FAIL: 28 checks passed, ``slack``
failed as above and ``record`` failed because run 10e's figures differ from
run 9e's in ``runs/signoff.csv``, as expected for a new tree.

7 Open after run 10e
====================

Run 11 (section 8) answers each item of this list but the idle power.


* ``scripts/check_clock.py`` fails the delay buffer count: 21 against the
  target of 20. Eleven are the port delays of section 10.3. The other ten
  are tree buffers that drive a single load, where a unit or tap cluster of
  one region holds one driver. The check counts them, since such a buffer
  balances rather than distributes. Merging single clusters into their
  neighbours is the next change.
* The insertion delay and skew are placement estimates. The routed and
  extracted figures come from the final database, once the run is routed.
* Hold buffers after the ECO exceed half of run 9e's (section 5).
* Idle power is 1.19 mW, against the target of 1.0 mW (section 4).
* Sign-off of run 10e fails one hold path of the bus (section 6), and the
  hold margin of +10 ps at FF is not reached.
* Run 10 was built in a working checkout, not a clean one.

8 Run 11
========

8.1 Changes
-----------

Run 11 is run 10 with three changes (commit 64f7f29), each from a cause
found on run 10e:

* Delay buffers. A unit stand-in or a tap whose cluster held one cell of
  the stage below was a delay buffer (ten of run 10e's 21). The clock
  script now splits that cell in two, half of its loads to a copy of it
  beside them, so that the driver above drives two (specification,
  section 10.3). Trial t16, the tree alone on the same placement, split 11
  drivers and left 12 delay buffers on ``clk``: 10 port delays and one
  branch that ends on a single register (``u_output.out_valid``), whose
  leaf cannot be split. Mean 276.1 ps and flop skew 79.1 ps at SS before
  repair, against 274.7 and 75.7 ps in run 10's trial.
* The reference register of the ECO stage. A probe on run 10e's final
  database with the sign-off's parasitics gave the bus input path
  ``dl_in[57]`` -8.48 ps at FF with the FF corner alone loaded and -9.45 ps
  with both corners, as in sign-off, so the number of corners was not the
  cause. The ECO's constraints, read on the ECO's own extraction of the
  routed database, had picked ``u_downlink.first_stage[158]``, a bus
  register on the same branch, as the register nearest the mean; the
  repair then took credit for the shared branch and saw +28.6 ps on the
  path. The ECO stage now reads the functional constraints with the
  reference chosen among the registers on no port path (run 11:
  ``u_pairs.u_solver.cycle[0]``, 0.7 ps from the mean).
* Hold margins. The functional repair no longer times the scan inputs,
  which the shift repair covers, and its margin is 14 ps; the shift repair
  of the scan inputs has 13 ps. On run 10's routed database, 2,711 scan
  inputs had less than 16 ps and 472 less than 14 ps. A probe of the ECO
  edits on that database inserted 515, 62 and 383 hold buffers against
  run 10's 3,291 and 62.

8.2 Figures
-----------

Run 11 was built in the working checkout from run 10's placement, at
8 threads. A clean checkout of commit 64f7f29, with an empty build folder
and ``make signoff`` at the default 8 threads, built the same layout: the
routed databases had the same SHA-1, the DEFs written from both finished
databases were equal, and every stage reported the same figures. The
excerpts are in ``clock_run11.txt``; the picture of the final database is
``routed_run11_small.png``. The worst setup path of each unit after global
route and on the final database, by the flow's own report with its
constraints, is in ``paths/run11_grt.txt`` and ``paths/run11.txt``; the
flow's metric after global-route repair gave setup +12.4 ps and hold
+10.0 ps.

=====================================  ====================  ====================  ====================
Figure                                 Run 9e (release 1.1)   Run 10e              Run 11
=====================================  ====================  ====================  ====================
hold buffers after the tree stage      5,275                 1,730                 1,781
hold buffers after global route        5,532                 1,820                 1,872
hold buffers, final                    5,644                 5,173                 2,773
  of them SRAM / scan / port / logic   1,054/743/540/3,307   80/3,191/512/1,390    42/766/450/1,515
global route overflow, wire length     0                     0, 502,792 um         0, 503,067 um
detailed route time                    1 h 34 min            25 min 53 s           26 min 28 s
detailed route violations by pass      13,628 ... 0          12,759 ... 0          12,760, 1,181, 555,
                                                                                   19, 0
clk insertion delay, SS (extracted)    437.4 ps              256.5 ps              254.7 ps
clk skew, SS / FF (extracted)          154.9 ps / --         79.1 / 64.0 ps        86.1 / 65.8 ps
delay buffers on clk                   chains of up to 10    21                    12
port register offset, SS               10.5 ps               -21.7 ps              -21.2 ps
clock pin slew, SS                     --                    47.5 ps               46.3 ps
full load, standard cells              16.76 mW              14.90 mW              14.82 mW
idle                                   1.43 mW               1.19 mW               1.23 mW
half rate                              56.1%                 55.5%                 55.6%
setup WNS, SS, sign-off                +23.2 ps              +26.4 ps              +15.0 ps
worst hold, FF, sign-off (func/shift)  +4.9 / +5.3 ps        -8.5 / +13.2 ps       +11.3 / +11.3 ps
sign-off power, IR drop                61.9 mW, 1.25%        60.2 mW, 1.49%        60.1 mW, 1.61%
=====================================  ====================  ====================  ====================

The hold buffer counts come from ``scripts/hold_buffers.py`` on the
databases of each stage (run 9e's from section 3). Run 11's power comes
from ``scripts/power_ratio.py`` on the clean checkout's final database with
its extracted parasitics, the method of release 1.1's figures; the
breakdown by group of section 4 was not measured again on run 11. The
worst hold in both modes is the path from
``u_spectral.u_workspace.bank_read_row[2]`` into SRAM
``u_spectral.u_bank0``, at +11.29 ps; the bus input path that failed in run 10e
(``dl_in[57]``) has +25.8 ps. Setup at SS fell from +26.4 to +15.0 ps, still met.

8.3 Sign-off
------------

``make signoff`` on the clean checkout of commit 64f7f29 ran to its end in
2 h 44 min (164 min wall clock, 14:28 to 17:13), beside run 11's last
stages and two partial sign-off runs on the same 15-core machine. Its
verdict was SIGNOFF FAIL with 29 checks passed and one failed, ``record``,
because ``runs/signoff.csv`` still held run 9e's figures. Every own check
passed (floorplan and scan, gating 96.05%, SLVT 6.31%, isolation, scan
shift, both reset simulations, the clock check above, the power report) and
``make views`` passed its view checks. The figures were then recorded from
run 11's database with ``signoff run --record`` over the checks that give
them (placement, routing, power, slack, constrained, exceptions), and
committed (f0a6aaa); that commit changes no input of the flow or of the
build. The release run follows in section 8.4.

8.4 Release run
---------------

``signoff run signoff/hakodate_sic.toml --release`` ran on the clean
checkout's final database after that checkout was moved to commit f0a6aaa
(the recorded figures; no input of the flow changed, so ``make`` rebuilt
nothing). It gave SIGNOFF PASS with the release bars: 30 checks passed,
``lock`` and ``record`` among them, and antenna, rebuilt, levels and faults
did not apply. It took 62 min at ``-j 6`` beside the four draws of section
8.5. Its default draw of mutants caught 28 of 30 and 18 of 20, with the
same four survivors as release 1.1 (``function.rst``). The excerpt is in
``signoff_release12.txt``.

8.5 Further draws of DRC windows and mutants
--------------------------------------------

``signoff run signoff/hakodate_sic.toml --only drc,mutants --seed N`` ran on
the same final database at commit f0a6aaa for seeds 11 to 14, each with its
own ``--out``, side by side with the release run. Each draw ran the deck on
65 of the die's 325 windows (a grid of 25 by 13) and found no violation.
The windows of each draw were read from the clip that the deck ran on
(the box of the layout in each window's GDS on layer 21/0, mapped to the
grid). Together with the release run's default draw, the five draws
checked 184 distinct windows of the 325; the other 141 were not checked.

=====  ============  ==================  ==================  =========
Seed   DRC windows   Mutants, all        Mutants, control    Verdict
=====  ============  ==================  ==================  =========
11     65, clean     29 of 30 caught     17 of 20 caught     PASS
12     65, clean     29 of 30 caught     20 of 20 caught     PASS
13     65, clean     26 of 30 caught     14 of 20 caught     PASS, at
                                                             both bars
14     65, clean     30 of 30 caught     16 of 20 caught     PASS
=====  ============  ==================  ==================  =========

The bars are 26 of 30 and 14 of 20; the counts leave out the mutants that
the check proved equivalent or set aside by its rules and redrew. Seed 13
met both bars exactly, so the benches' margin on some draws is nil. The
survivors are listed below, each with the reason that the benches miss it
and the test that would catch it. The reasons are read from the mutated
line and its near context in the RTL; their uses were not traced in full,
and none was proved. The top-level bench and its
cases are locked during this release, so none of these tests was added.

====  ====  ==========================================  ==========================================  ==========================================
Seed  No.   Mutant                                      Why no bench fails                          Test that would catch it
====  ====  ==========================================  ==========================================  ==========================================
11    26    ``burst_count != 0`` in the output gate's   the gate closes with exactly two bursts     a case that leaves two bursts queued while
            enable loses bit 1                          queued and the output unit otherwise idle;  the output unit is idle and checks the
                                                        no case reaches that state                  output words that follow
11    91    the load condition of ``reciprocal`` in     the register then loads in every other      a check of ``reciprocal`` at the cycle
            the solver is inverted                      cycle, and ``reciprocal_sum`` seems         after RECIPROCAL_CYCLE in a solver unit
                                                        unchanged by the time it is read            bench, or a case whose sum changes then
11    96    ``write_valid`` stuck at 1 in the output    the SRAM is enabled in every cycle, which   a bench that counts SRAM enables in idle
            SRAM's enable                               costs power and changes no output           (power, not function)
11    110   ``cycle == WRITE_CYCLE`` stuck at 1 in the  the address loads in every cycle, and the   a case in which ``pointer`` or ``window``
            load of ``weight_address``                  value at the write equals the intended one  changes in the cycle after WRITE_CYCLE
12    25    the reset term of the sequencer gate's      flops behind the gate miss the reset only   a reset asserted in mid-block with the
            enable stuck at 0                           when the gate is closed during reset; the   sequencer gate closed, then a full block
                                                        benches reset with the gate open            checked bit-exact
13    8     ``scan_mode`` stuck at 1 in the APB reset   ``presetn`` then acts without its           a scan-mode case, or a check of the
            synchronizer's bypass                       synchronizer; the benches release it        release of ``presetn`` against ``pclk``
                                                        synchronously, so no output differs         in the four-state reset simulation
13    9     ``burst_count != 0`` stuck at 1 in the      the output gate stays open; power only      a bench that checks the output gate closes
            output gate's enable                                                                    in idle (power, not function)
13    10    ``fire`` stuck at 1 in ``staging_read``     the staging SRAM is read in extra cycles    a check of the staging reads per block in
                                                        whose data are not used                     the sequencer's unit bench
13    14    ``scan_mode`` stuck at 1 at the pairs       the pairs gate never closes; power only     an idle-power or gate-closure assertion
            gate's test enable
13    97    ``descriptor_take`` stuck at 1 in the       the base loads in every cycle and equals    a case with a new descriptor queued while
            sequencer's ``active_base`` load            the queued descriptor's while one block     the current block still runs
                                                        runs
13    99    ``burst_pop`` stuck at 0 in ``~burst_pop``  the count is off only when a burst arrives  a case with a burst arriving in the cycle
            of the input's burst count                  in the very cycle another is popped         that another leaves
13    100   ``phase == TABLE_CLEAR`` stuck at 1 in      the pairs gate stays open; power only       a gate-closure assertion in idle
            ``pairs_enable``
13    101   ``read_pending`` stuck at 1 in the          staging data load in every cycle and hold   a case with a stall between a staging read
            staging data load                           the right word when used                    and the use of its data
13    109   ``burst_count != 0`` stuck at 1 in the      ``time_now`` counts in every cycle; it      a case with a long gap between bursts
            input's ``time_now`` count                  differs only across idle gaps that no case  that checks the time stamps after it
                                                        has
13    112   ``capture[2]`` stuck at 1 in the            bank 2's read data register loads in every  a case whose bank 2 read data change
            workspace                                   cycle and holds the right word when used    before use, or a workspace unit bench
14    97    the condition of the ``ym`` data stage in   the pair data register loads at other       a bins unit bench that checks ``ym_q``
            the bins unit inverted                      phases; the value used appears the same     against the model at every product phase
14    99    the load condition of ``floor_flag``        the flag is computed in every cycle from a  a case whose determinant changes after
            stuck at 1                                  determinant that is stable when read        FLOOR_CYCLE before the flag is read
14    108   bit 0 of the reset value of ``phase``       reset starts the sequencer in a neighbour   a check of the first block after reset
            inverted                                    of CLEAR_START that reaches the same state  against the cleared tables
14    111   ``write_enable_next[0]`` inverted in the    bank 0's write row is latched when no       a workspace bench with bank 0 writes that
            workspace's write row load                  write follows; the write uses its own       are not back to back
                                                        row
====  ====  ==========================================  ==========================================  ==========================================

9 Clean checkout and power by group
===================================

9.1 make signoff
----------------

A clean checkout of commit df9dd46, with an empty build folder, ran
``make signoff`` at the default 8 threads from 20:10:26 to 20:57:38 UTC
(47 min 12 s) to SIGNOFF PASS: 30 checks passed, ``lock`` and ``record``
among them, with antenna, rebuilt, levels and faults not applicable; every
own check and all 28 view checks passed. Its flow inputs and sign-off
configuration are those of the recorded commit f0a6aaa. Its figures are
run 11's: setup +14.98 ps, hold +11.29 ps, 42,816 timed endpoints, wire
395,340 um, sign-off power 60.08 mW; clk insertion 254.7 ps, skew 86.1 ps,
12 delay buffers, port offset -21.2 ps, pin slew 46.3 ps; power 14.815,
8.237 and 1.226 mW. Detailed routing took 7 min 52 s on this machine,
against 26 min 28 s for run 11 on the build machine of the previous
session, so route times of the two are not comparable. The excerpt is
``signoff_clean_df9dd46.txt``.

9.2 Power by group
------------------

The breakdown of section 4, measured the same way on run 11's final
database (the clean checkout's), is given in the following table in mW
next to run 9e's. The excerpt is ``power_run11.txt``.

===========================  ============  ============  ============  ============
Group                        Run 9e full   Run 9e idle   Run 11 full   Run 11 idle
===========================  ============  ============  ============  ============
clock tree, free-running     1.061         1.061         0.822         0.822
clock tree, behind gates     3.989         0.002         1.078         0.000
clock gates                  0.163         0.046         1.488         0.091
flops behind gates           4.819         0.020         4.834         0.020
hold buffers                 0.439         0.110         0.218         0.112
leakage                      0.089         0.119         0.079         0.106
total                        16.762        1.432         14.815        1.226
===========================  ============  ============  ============  ============

The rows not shown (flops on free branches, synchronizers, other buffers
and logic) make up the rest of each total. In idle, the free-running
cells of ``clk`` drew 0.814 mW: 0.368 mW in 21 taps, 0.194 mW in the four
trunk buffers, 0.110 mW in eight stand-ins of the unit stage, 0.048 mW in
the two root buffers, 0.047 mW in seven leaf buffers and 0.037 mW in the
two feeds of the staging SRAMs. On the clean checkout's tree-stage
database, 163 group gates hang on the free branch with 1,550 flops; 96
of them are the bytes of the input unit's cadence log, each with its own
enable, so no gate copy can be saved among them. A clock gate's clock pin
is 2.27 fF in the TT Liberty, against 0.49 fF for a flop's, so the free
taps carry about 23 fF of gate pins each and were sized up to BUFx24 by the
balance step. The idle goal of 1.0 mW is listed in ``signoff/pending``
under ``power_ratio.idle_goal``.

10 Fourth idle trial: a unit gate over the cadence log (run 12)
=================================================================

10.1 Change
-----------

Section 9.2 found 96 of the 163 group gates on the free branch to be the
bytes of the input unit's cadence log, each with its own enable and no
unit gate above it. The log is written only by a staging write, at most
once a sample. Run 12 adds a unit gate over the log's write pointer,
shadow byte and 96 bytes, with the staging write (``write_valid``, a
register) ORed with the reset as its enable and ``scan_mode`` on its test
enable, as at the other unit gates; each byte keeps its own gate below it.
The RTL change and its lines in the specification (sections 10.2 and 10.3)
are ``run12_cadence_log_gate.patch``, commit e06477d on the branch
``run12``; they are not part of release 1.2. The unit benches of the input
and output units (with ``scan_mode`` tied low) and ``signoff run --only
design,bench`` passed on it with the same latency, block and re-solve
figures; the whole sign-off run below includes the bench, coverage,
mutants and equivalence.

10.2 Figures
------------

A clean checkout of e06477d with an empty build folder ran ``make
signoff`` at the default 8 threads in 57 min. The excerpts are
``run12.txt``.

=====================================  ====================  ====================
Figure                                 Run 11 (release 1.2)  Run 12 (trial)
=====================================  ====================  ====================
idle, tree stage, placement estimate   1.300 mW              0.956 mW
free-running tree, idle, tree stage    0.884 mW              0.541 mW
idle, final                            1.226 mW              0.922 mW
full load, final                       14.815 mW             14.67 mW
half rate, final                       55.6%                 54.6%
hold buffers after the tree stage      1,781                 2,499
hold buffers after global route        1,872                 3,047
hold buffers, final                    2,773                 4,089
  of them SRAM / scan / port / logic   42/766/450/1,515      253/827/917/2,092
clk insertion delay, SS                254.7 ps              265.7 ps
clk skew, SS                           86.1 ps               86.5 ps
delay buffers on clk                   12                    12
port register offset, SS               -21.2 ps              -22.1 ps
setup WNS, SS, sign-off                +15.0 ps              +49.1 ps
worst hold, FF, sign-off               +11.3 ps              +10.9 ps
sign-off run                           SIGNOFF PASS          29 passed, FAIL on
                                                             record alone (setup
                                                             figure moved)
=====================================  ====================  ====================

The gate met the idle goal: 0.922 mW at the final database, 6.3% of full
load. It broke the hold-buffer goal of at most 2,822 (half of run 9e's),
which run 11 met. Two causes account for most of the 1,316 more buffers,
read from the databases of both runs by following each hold buffer to the
pins at the end of its chain:

* Bus inputs. In run 11 the two branches of the first bus stage, which
  captures ``dl_in``, lay -13.0 and -14.2 ps from the mean after the tree,
  inside the 15 ps window, and only the two branches of the second stage
  got a delay buffer. In run 12 the first stage's branches lay -14.9 and
  -16.3 ps from the mean; both got a delay buffer (the first in a later
  round, once the mean had moved), which put all 160 registers of the
  first stage at the mean, about 15 ps later, and ``dl_in`` took 532 hold
  buffers against 118.
* SRAM inputs. The SRAM clocks of ``u_bank0``, ``u_bank2`` and
  ``u_covariance_low`` lay 12 to 19 ps closer to the mean of their
  registers than in run 11 (-33.6, -28.7 and -40.8 ps against -47.0,
  -40.7 and -59.6 ps), and the chains that end at these SRAMs or at the
  logic in front of them grew by about 460. The SRAM clocks arrived later,
  and the registers did not move: an OpenROAD session on both tree-stage
  databases with placement parasitics gave the input of ``u_bank0``'s
  feed at 171.7 ps against 160.1 ps (``u_bank2`` 174.0 against 162.5,
  ``u_covariance_low`` 176.0 against 164.5), with the mean of their
  registers within 4 ps of run 11's and the output of the trunk buffer
  within 1 ps. All three feeds sit at the north edge on the net of trunk
  buffer ``hsic_clk_trunk1``, where they sat in run 11, and the new unit
  gate ``u_input.u_log_gate.u_icg`` sits on the same net at (58.2,
  113.2) um, the latest of its 26 loads at 166.9 ps: the gate's load on
  the north part of that net made the SRAM feeds there about 11.5 ps
  later, while the feeds of the south row (``u_bank1``, ``u_bank3``) moved
  by under 1 ps.

The first cause is a threshold that the branches of a new placement
crossed; the second comes from the gate itself.

10.3 Bus-branch trials
----------------------

Two changes to the bus-branch step of the finishing script were tried on
run 12's placement and stopped at the tree stage, where the step prints
each branch: a smaller size at the branch top before any delay buffer
(BUFx12 to BUFx10) moved the branches from -15.5 ps to -18.8 ps, earlier,
and a larger size (BUFx12 to BUFx16f) moved them to -21.0 ps, earlier too;
the top drives only a few taps, and BUFx12 is the slowest of the sizes
there. Neither was run further, and the step is unchanged.

10.4 Decision
-------------

Release 1.2 stays run 11: it meets every target of the job but the idle
goal, and run 12 trades the idle goal for the hold-buffer goal. The idle
goal stays open in ``signoff/pending``, with run 12's figure and its cost
beside release 1.2's 1.23 mW. The next steps are to keep the unit stage off
the branch of a trunk net that feeds the north SRAMs (or to give those
feeds a driver of their own, at the cost of idle power), and a bus-branch
delay finer than one buffer (delaying only some of a branch's taps), each
judged at the tree stage on run 12's placement. Even with both causes
removed in full, run 12 would hold about 3,400 hold buffers, since its
global-route repair added 548 against run 11's 91.

11 Run 13: release 1.3
======================

11.1 Changes
------------

Run 13 is run 12 with one change to the clock script, from the second
cause of section 10.2: the SRAM clock gates of each quarter get an SRAM
trunk buffer of their own, placed among them and fed from the root, so
that no load of the unit stage on a trunk net delays them (specification,
section 10.3; review DR-28). It keeps run 12's RTL (the unit gate over the
cadence log, DR-27) and run 12's synthesis, floorplan and placement, whose
stage keys are unchanged, and was built from the clock tree stage on, at
8 threads. At the tree stage the SRAM clocks lay 56 to 105 ps before the
mean of their registers (run 12: 28 to 69 ps, run 11: 40 to 67 ps), and
the bus branches lay -10.1 to -11.6 ps from the mean, inside the 15 ps
window, so no bus branch was delayed. The excerpts are ``run13.txt``.

11.2 Figures
------------

=====================================  ====================  ====================  ====================
Figure                                 Run 9e (release 1.1)  Run 11 (release 1.2)  Run 13 (release 1.3)
=====================================  ====================  ====================  ====================
hold buffers after the tree stage      5,275                 1,781                 1,272
hold buffers after global route        5,532                 1,872                 1,560
hold buffers, final                    5,644                 2,773                 2,105
  of them SRAM / scan / port / logic   1,054/743/540/3,307   42/766/450/1,515      0/800/589/716
detailed route violations by pass      13,628 ... 0          12,760, 1,181, 555,   13,114, 1,216, 727,
                                                             19, 0                 8, 0
detailed route time                    1 h 34 min            26 min 28 s           7 min 6 s (faster
                                                                                   build machine)
clk insertion delay, SS                437.4 ps              254.7 ps              253.1 ps
clk skew, SS                           154.9 ps              86.1 ps               86.5 ps
delay buffers on clk                   chains of up to 10    12                    18
port register offset, SS               10.5 ps               -21.2 ps              -24.7 ps
clock pin slew, SS                     --                    46.3 ps               49.0 ps
full load, standard cells              16.76 mW              14.82 mW              14.57 mW
idle                                   1.43 mW               1.23 mW               0.870 mW
half rate                              56.1%                 55.6%                 54.5%
free-running tree, idle                1.061 mW              0.822 mW              0.512 mW
setup WNS, SS, sign-off                +23.2 ps              +15.0 ps              +55.4 ps
worst hold, FF, sign-off               +4.9 ps               +11.3 ps              +11.0 ps
sign-off power, IR drop VDD / VSS      61.9 mW, 1.25%        60.1 mW, 1.43/1.61%   60.0 mW, 1.41/1.38%
=====================================  ====================  ====================  ====================

Run 13 meets every target of the job: at most 300 ps of insertion delay,
100 ps of skew and 20 delay buffers, no leaf repeater, port offsets within
30 ps, pin slew within its limit, hold buffers at every stage at most half
of run 9e's, worst hold at least +10 ps at FF in both modes, full load at
most 15.9 mW and idle at most 1.0 mW. The delay buffers rose from 12 to
18: the finishing step gave the port register groups other than the bus
14 delay buffers in three rounds (run 11: 6) and the single register of
the last port branch 2; the cause of the larger count was not traced. The
worst hold at FF is the path from ``u_pairs.u_bins.covariance_write_data``
into SRAM ``u_covariance_low`` at +11.0 ps. ``make signoff`` on run 13 ran
to SIGNOFF FAIL on ``record`` alone (the setup figure moved from +15.0 to
+55.4 ps), with 29 checks, every own check and all 28 view checks passed;
``signoff run --record`` then recorded its figures.

11.3 Power by group
-------------------

===========================  ============  ============  ============  ============
Group                        Run 11 full   Run 11 idle   Run 13 full   Run 13 idle
===========================  ============  ============  ============  ============
clock tree, free-running     0.822         0.822         0.512         0.512
clock tree, behind gates     1.078         0.000         1.156         0.000
clock gates                  1.488         0.091         1.501         0.057
flops behind gates           4.834         0.020         4.845         0.020
hold buffers                 0.218         0.112         0.186         0.106
leakage                      0.079         0.106         0.077         0.102
total                        14.815        1.226         14.569        0.870
===========================  ============  ============  ============  ============

11.4 Sign-off of release 1.3
----------------------------

A clean checkout of commit 263ee6e, with an empty build folder, ran
``make signoff`` at the default 8 threads from 23:52:48 UTC to 01:10:41 UTC
(1 h 17 min 53 s) to SIGNOFF PASS: 30 checks passed, ``lock`` and ``record``
among them, every own check and all 28 view checks. It built run 13's
layout: its placed database had the same SHA-1 as run 13's, the DEF of
its final database was equal to run 13's, and its figures are run 13's
(``signoff_clean_263ee6e.txt``). A seeded
draw and CI ran beside it for part of the time. ``signoff run --release``
on that checkout's final database then gave SIGNOFF PASS with the release
bars, 30 checks passed, in 20 min 29 s (``signoff_release13.txt``). One
seeded draw of DRC windows and mutants on run 13 (``--seed 11``) passed
with 29 of 30 and 17 of 20 mutants caught and the four survivors that
release 1.2 had in the same draw (``seed11_run13.txt``).
