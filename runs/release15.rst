==========================================
Release 1.5: functional ECO of the APB slave
==========================================

Release 1.4 (run 13) answered every APB access one ``pclk`` edge late, with
one wait state, where the Hakodate-SIC interface, section 4.1, gives none.
``sic_registers_wait_tb`` failed on all 18 of its accesses. Release 1.5
fixes the register file's RTL and changes run 13's final database by a
scripted functional ECO instead of a new layout. The result is run 14.
Every figure below names the run that made it. Sign-off ran with
``signoff`` 1.6d.

1 The fix
=========

Release 1.4's register file sampled ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata[24:0]`` into 40 port
registers (``select_q``, ``enable_q``, ``write_q``, ``address_q``,
``write_data_q``) and answered from those copies at the edge after the
setup-phase edge. The fix reads the bus live, so that ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` are loaded at the edge that ends the
setup phase, and every effect of a write (register file, APPLY and its
settings request, STATUS clear) happens at that same edge. The logic behind
the port registers is unchanged: each use of a port register became a use
of the port itself. Every other register keeps its name.

The frozen design's RTL, tests and scripts stay as they are, so that
``make`` rebuilds run 13. The fix is ``eco/apb_ready.patch`` and the test
changes are ``eco/apb_ready_tests.patch``, which ``make eco-src`` applies
without fuzz to a copy of the sources in ``build/eco/src``. The copy's
synthesis (``make apb-synth``, the apb variant's ``1_2_yosys.v``) is the
reference netlist of the ECO.

The reset synchronizer sets the edges around an APB reset, and the fix
leaves it alone. The slave leaves reset at the third ``pclk`` edge after
``presetn`` rises, as before. An access that straddles the end of the reset
completes exactly at the fifth edge, and one whose setup phase is the
fourth edge now completes at the fifth instead of the sixth (interface,
section 4.1, table).

Before the ECO, the fix was reviewed against the interface by a reviewer
who had no part in it (*Hakodate-SIC design review*, section 5). The
review simulated back-to-back accesses, STATUS reads against status updates,
APPLY against a busy handshake, unmapped addresses, the rise and fall of
``presetn`` edge by edge, and 3,000 random back-to-back accesses. It found
no fault in the fixed RTL and six in the documents and tests, DR-29 to
DR-34, which are fixed.

2 The ECO stage
===============

``make apb-eco`` runs ``eco/apb_ready.tcl`` on run 13's final database
(the eco variant's ``6_final.odb``), with its SPEF and the functional
constraints, and leaves ``5_route.odb`` in the apb variant, which ``make
apb-final`` finishes to ``6_final`` and GDS. The base build of a fresh
clone rebuilds run 13 from the committed files: the clean checkout's final
DEF and netlist are byte-identical to run 13's (section 6).

2.1 Edits
---------

The script compares the registers of the fixed RTL's synthesis with those of
the routed netlist by name, without Yosys's kind suffix: 9,640 routed, 9,600
in the synthesis, 40 to remove and none added. It stops if the fixed RTL
adds a register. Each removed register's scan flop has only an inverted
output, so an ``INVx1_ASAP7_75t_R`` named ``u_registers.eco_NAME`` takes
its place at its origin, from its data net (the port through its input and
hold buffers) to its old output net, whose functional loads stay. The loads
on the scan path (scan inputs, or buffers that lead only to scan inputs and
ports) move to the register's own scan input net, so the chain closes over
the gap. Nets that lost a load are then followed back, and each driver left
without loads is removed. The following table gives the changes of run 14.

=========================  ===================================================
Change                     Cells
=========================  ===================================================
removed, 40 registers      ``u_registers.select_q``, ``enable_q``,
                           ``write_q``, ``address_q[0..11]``,
                           ``write_data_q[0..24]``
removed, clock gates       ``_98552_`` (ICGx3, enable ``apb_psel``, over
                           ``address_q`` and ``write_q``), ``_98434_`` (ICGx3)
                           and its clone ``_98434__copy1`` (ICGx2), enable
                           ``apb_psel & apb_pwrite``, over ``write_data_q``
removed, enable gate       ``_97648_`` (AND2x2), which formed that enable
removed, clock buffers     ``hsic_pclk_leaf22`` (BUFx2, the leaf of
                           ``select_q`` and ``enable_q``) and
                           ``hsic_pclk_tap4`` (BUFx4, which drove only it)
added, 40 inverters        ``u_registers.eco_select_q``, ``eco_enable_q``,
                           ``eco_write_q``, ``eco_address_q_0`` to ``_11``,
                           ``eco_write_data_q_0`` to ``_24``
resized                    none
=========================  ===================================================

Each inverter connects two pins (80 in all). The stage's log counts 40
moves of scan pins, one for each removed register; a pin moved onto a
register that is removed later moves again, so that three pins end on new
nets. The scan path thus closes over three gaps in chain 15, which loses the 40 registers and now holds 192
flops: the scan input of ``apb_pready`` takes the scan-in buffer's net
``scan_port8497``, which fed ``enable_q``; the hold buffer ``hold9057`` in
front of ``answered``'s scan input takes ``_01662_``, which fed
``write_q``; and the scan-out buffer of chain 15 takes ``_09879_``, which
fed ``write_data_q[11]``. The stage writes the chain list of the apb variant
from the base variant's, less the 40 registers. No flop was added, so no
register needs a chain position or a clock leaf. No hold buffer was added
or removed.

2.2 Placement and routing
-------------------------

Every inverter stands at its register's origin, inside the register's old
outline, so it is legal where it is, and no other cell moved (the frozen
comparison counts 0 cells moved). The finishing session put 52 filler cells
into the gaps. The wiring of the 89 nets whose pins changed was removed,
and global routing ran incrementally for them. Detailed routing, in a child
session with every other wire in place, ended its first pass with no
violation: 68 violations after the first iteration, then 1, 7, 3 and 0.

The following excerpt of run 14 shows the 40 inverters in red, at the
north edge between x = 136 and 162 um. It was written by
``klayout -zz -r scripts/layout_picture.py`` with ``window=136,108,162,121.23``
and ``mark=u_registers.eco_`` from the final DEF of the clean checkout.

.. image:: eco_apb_run14.png
   :alt: Run 14, the register file's corner at the north edge, ECO inverters in red

2.3 Timing of the changed paths
-------------------------------

The 94 path ends behind the new inverters and the moved scan pins (two of
them scan inputs) were timed before routing on run 13's parasitics, with
the changed nets unannotated. The worst hold slack was
+24.0 ps at FF (``u_registers.answered``), over the stage's margin of
14 ps, so no hold repair ran. Setup on these ``pclk`` paths has more than
9 ns to spare. The following table gives the APB port paths of the final
databases, timed with their own SPEF by ``probes/apb_paths.tcl``.

==============================  ===================  ===================
Path, worst slack               Run 13               Run 14
==============================  ===================  ===================
APB inputs, setup at SS         5,744.7 ps, into     5,165.6 ps, into
                                ``_98434__copy1``    ``apb_prdata[8]``
APB inputs, hold at FF          13.7 ps, into        30.7 ps, into
                                ``write_data_q[13]`` ``file_loading[7]``
APB outputs, setup at SS        5,810.9 ps           5,814.2 ps
APB outputs, hold at FF         31.2 ps             32.0 ps
==============================  ===================  ===================

The input paths now pass the address decode and the read multiplexer or
write enables, about 0.6 ns more at SS, and their hold rises because every
path runs through that logic. The output paths start from the same
registers as before.

2.4 Run time
------------

In the clean checkout (section 6) the stage took 538 s (8 min 58 s) at 8
threads: 43 s for the edits and the incremental global routing, and about
6 minutes for the detailed routing pass with its pin access. Finishing and
GDS took about 4 minutes, most of it in the final report. The stage's log
is the apb variant's ``5_apb.log``. Its result equals that of the first
ECO run, made before the clean checkout: final DEF and netlist are
byte-identical.

3 Sign-off of the ECO'd database
================================

The ECO has a sign-off configuration of its own, as the project's rule for
an ECO gives, while ``signoff/hakodate_sic.toml`` still describes release
1.4's database. ``signoff/hakodate_sic_eco.toml`` judges run 14 with the
locked limits of release 1.4, against the fixed RTL (``eco/design.json``, which names the
copy's RTL, testbench, cases and model) and with the copy's synthesis as
``files.synth``. Its ``[frozen]`` table starts from run 13's final database
and keeps placement, clock tree, ports, pins, pin order and outline, with
the 46 removed cells under ``except``. The frozen comparison of release
1.4's own hold ECO with the routed database of the base variant stands as
signed off in release 1.4's configuration. The following table gives the
frozen comparison's figures on run 14.

==================  =====
Figure              Run 14
==================  =====
cells added         40
cells removed       46
cells resized       0
cells moved         0
nets rerouted       95
==================  =====

The comparison counts 95 nets: the 89 that the stage routed again and the
output nets of the six swept cells, which are gone. A comparison of the two
final DEFs (``probes/def_changes.py``) finds the same 95 nets and 138
cells (the 46 removed, the 40 inverters and the 52 fill cells), and no
other difference. They lie in 15 of the die's 325 DRC windows (240, 263 to
265, 288 to 290, 299, 312 to 316, 318 and 324), so the rest of run 14 is
run 13's layout.

``equiv`` proved the ECO'd netlist against the fixed RTL's synthesis, and
``rtl`` compared it with the fixed RTL (34 of 30,349 points rest on random
runs, as on run 13). The following table gives the figures that moved
from run 13, with their cause. The rest, among them setup +55.4 ps at SS,
hold +11.0 ps at FF in both modes, the ``clk`` tree (insertion 253.1 ps,
skew 86.5 ps, 18 delay buffers), 2,105 hold buffers, full-load power
14.57 mW and IR drop, are unchanged.

==========================  ============  ============  =====================================
Figure                      Run 13        Run 14        Cause
==========================  ============  ============  =====================================
cells at synthesis          56,840        56,915        the fixed RTL's synthesis
registers                   9,640         9,600         the 40 port registers
cell area                   9,164.5 um2   9,150.6 um2   40 scan flops, 3 clock gates and
                                                        3 more cells for 40 inverters
timed endpoints             42,868        42,702        the removed registers' pins
excepted endpoints          1,492         1,590         in shift mode the held APB inputs
                                                        reach 49 more registers
wire length                 398,384 um    398,283 um    rerouted nets
``pclk`` flops              232           192           the port registers
``pclk`` mean arrival, SS   175.4 ps      173.8 ps      the removed registers, most behind
                                                        clock gates, leave the mean
scan chain 15               232 flops     192 flops     the port registers
idle power                  0.870 mW      0.868 mW      the port registers sampled the bus
==========================  ============  ============  =====================================

4 Tests
=======

The testbench changes of ``eco/apb_ready_tests.patch`` are written from the
interface, not from the RTL. The top-level testbench checks the completion
edge of every APB access exactly, with no wait state in normal operation and
the reset table of section 4.1, in place of a latest edge. All 12 runs pass
on the fixed RTL, with 99.90% of lines and 99.55% of branches covered, and
all 12 fail on release 1.4's RTL (for example "write 0x004 with its setup
phase at pclk edge 80 ... completed at edge 82, expected at 81").
``sic_registers_wait_tb`` passes, and its row has left ``signoff/pending``,
which is now empty.

``make unit`` passes its 17 testbenches, and ``make unit-fault`` catches
all 50 mutant patches. The three patches of the register file were rebased
onto the fixed RTL with the same mutation, and ``control__w1c_clear_wins``
is new (DR-30). ``control__answered_lost`` changes no access of a master
that follows AMBA APB, since the live ``apb_penable`` is low in the cycle
after every completion, and it is caught by a step of
``sic_registers_access_tb`` that holds the access phase past completion,
which the interface now covers (DR-31).

5 Own checks
============

On run 14, in the clean checkout: scan shift through every chain (16
chains of 192 to 628 flops), gating (96.05% of 9,600 flops), SLVT share
(5.97%), the clock check, the four-state reset simulations of the fixed
RTL and its synthesis, operand isolation, the power report (idle 0.868 mW,
half rate 54.5% and idle 6.0% of 14.57 mW at full load) and the checks of
the views that ``make views`` wrote from run 14 (28 of 28). The views'
slow model moved by up to 40.9 ps on the APB input arcs (``apb_paddr[6]``
setup), which now reach the register file's decode.

6 Clean checkout, release run and CI
====================================

A clone of commit 2d5af6f (release 1.4 with its records) ran ``make
final`` into an empty cache folder at 8 threads, which rebuilt run 13 in
1 h 02 min 32 s. Its final DEF and netlist are byte-identical to run 13's.
The clone was then pulled to commit 934f50e, whose base stages keep their
keys, and ran ``make signoff`` in 38 min 34 s: the copy of the sources, the
fixed RTL's synthesis, the ECO stage (538 s), finishing, the sign-off run,
the own checks and the views (``signoff_clean_934f50e.txt``). The sign-off
command gave SIGNOFF PASS with 29 checks passed, ``record`` among them,
against the figures recorded from the first ECO run, and the checkout had
no locked limits beside it for ``lock``. The bench passed on the RTL and
on both netlists (gatesim 24 of 24), the default mutant draw caught 28 of
30 and 18 of 20 in control logic, ``make unit`` passed 17 of 17 and ``make
unit-fault`` caught 50 of 50 in 566 s. The final DEF and netlist of run 14
are byte-identical to the first ECO run's and its GDS equal in content
(KLayout's layout comparison), so the checks made on the first run's
database, among them the DRC draws below, stand for run 14.

``signoff run --only drc --seed N`` ran on run 14 for seeds 16, 72, 17 and
39, which on run 13 had drawn the windows in which run 14 differs. With the
default draw they checked 190 windows, 14 of the 15 changed ones among
them, and found no violation (``drc_windows14.txt``). Window 324, in the
north-east corner, holds the rerouted scan nets of chain 15 beside its
ports. No draw on run 13 or 14 reached it, and it stays unchecked.

``signoff run signoff/hakodate_sic_eco.toml --release -j 8`` on that
database, in a checkout of commit 3f84c18 with the locked limits, gave
SIGNOFF PASS with 30 checks passed, ``lock`` among them, in 19 min 13 s
(``signoff_release15.txt``).

``make ci`` on a fresh clone of commit 3f84c18, with an empty ``HOME`` and
``CI_CORES=4``, passed all 16 steps in 811 s, beside the release run. The
two new steps are the copy of the sources (``eco_src``) and the synthesis of
the fixed RTL with the reset simulation of its netlist
(``eco_reset_netlist``, 134 s). An earlier run on commit 4724948 passed
all 16 in 787 s.

7 Not covered
=============

CI runs the checks of the sources, the testbench, coverage and mutants on
the fixed RTL in the patched copy, and synthesizes it, but the flow that
it runs through global placement is release 1.4's, from the frozen sources.
It does not run the ECO stage, the sign-off of run 14 or its views, which
need run 13's routed database and run only in ``make signoff``. The ECO
script handles only registers that the fixed RTL removes and whose output
it takes from their data input; another change would need a script of its
own. ``make unit`` at the root of the repository tests release 1.4's frozen
RTL, where ``sic_registers_wait_tb`` fails as it did, and the release's
unit checks run in the copy (``make -C build/eco/src unit``).

The ECO script repeats about 40 lines of ``flow/eco.tcl``, the finishing
session and the reader of the router's violation report, because the
frozen script cannot be changed to share them.
