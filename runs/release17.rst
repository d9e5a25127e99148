=====================================================================
Release 1.7: the APB reset ECO
=====================================================================

Release 1.7 mends two faults of the register file around an APB reset and
times the SRAMs' setup and hold checks with their 10% derate. Both designs
take the change by one functional ECO on their final databases: run 15 is
run 14 changed, and run C4 is run C3 changed. The runs used ``signoff``
1.6d and 8 threads for the flow. Every figure below names the run that
made it.

1 Faults and fixes
==================

Both faults lie in ``rtl/sic_registers.sv``, in the core half of the two
handshakes, which is reset by ``status_reset`` (``presetn`` taken into the
``clk`` domain). ``status_reset`` acts about three ``clk`` cycles after
``presetn`` falls, and the APB side goes on answering until its own reset
acts at edge 4.

The flag that a settings request has been seen low was cleared by
``rst | status_reset``. An APPLY accepted at edge 2, 3 or 4 after the fall
raised its request while the flag was held clear, so the core acknowledged
it without taking it, and the APB reset then returned the applied copy to
its defaults. The flag is now cleared by ``rst | (status_reset &
~settings_loaded)``: the clear by an APB reset is needed only while the
core holds no settings, at power-up and in the reload after a core reset.

``status_send = ~status_request & ~status_ack_sync`` stayed high while
``status_reset`` held ``status_request`` low, so the snapshot was reloaded
from the live core values in every ``clk`` cycle while the APB side could
still capture it on a request taken before its reset acted. ``status_send``
now also needs ``status_reset`` low, so the snapshot holds.

The following table gives the tests of ``sic_registers_tb`` that cover the
two fixes, with their verdicts on the old and the new RTL (the bench alone,
``tb/unit/run_control.sh sic_registers_tb``) and the mutant patches that
revert each fix in ``make unit-fault``.

=====================================  =====================================  =====================  =================================
Test                                   Checks                                 Old RTL                Mutant
=====================================  =====================================  =====================  =================================
apply against the fall of ``presetn``  14 passes: completion at edges 1 to    fails, 18 errors       ``control__seen_low_apb_reset``
                                       4, falls 3.0 to 8.0 ns before edge 1,  (9 accepted APPLYs
                                       ``presetn`` low 5 to 8 ``pclk``        lost)
                                       cycles, three refused as busy. An
                                       accepted APPLY must reach the core,
                                       a refused one must not
status snapshot hold                   at every ``clk`` edge after one with   fails on its           ``control__snapshot_in_apb_reset``
                                       the request or a stage of its          assertion at
                                       synchronizer high and the APB side     19,375 ns
                                       not yet in reset, the snapshot is
                                       unchanged
status snapshot across the fall of     4 passes with the status changing
``presetn``                            every 3 and 4 cycles, the fall 0.4 to  4 passes with the
                                       4.3 ns after a request enters the      stop on the first
                                       synchronizer, a read of BLOCKS or      error lifted, each
                                       SOLVER at edge 3 returns the copy      read a third value
                                       from before the fall or the
                                       request's snapshot
=====================================  =====================================  =====================  =================================

On the new RTL the bench passes with 307 checks, and ``make unit`` passed
17 of 17 benches at commit 9e43ceb. With only one fix reverted, the bench
fails on that fix's test alone. The refusal in this window is tested with
an apply busy, not with the core not ready, and the port-level outcome of
the first fault (a burst taken at half rate) is not tested at the top.

The equivalence check of ``signoff`` was tried on the edit first: the
script's functional part, cut after its edits, ran on run C3's placed
database (``base/3_place.odb``) and the result passed ``signoff run
--only equiv`` against the synthesis of the root's RTL (6 of 6 items,
42 s), while the unedited database failed it with the 56 registers that
the fixes change (``u_registers.config_request_seen_low``, 53 bits of
``status_snapshot`` and 2 of ``events_snapshot``).

2 The SRAM check derate
=======================

``constraints/func.sdc`` and ``constraints/shift.sdc`` derated the SRAMs'
delays by 10% with ``-cell_delay`` only, which leaves the setup and hold
checks at their pins at the typical 50 ps. OpenSTA scales a hold check by
the early factor and a setup check by the late one, so both are now set to
1.10 with ``-cell_check``. ``probes/sram_check_derate.tcl`` shows it on one
flop into ``we_in`` of a ``fakeram_256x128`` (``paths/sram_check_derate.txt``):

==================================  ============  =============
Derate of the SRAM                  Hold check    Setup check
==================================  ============  =============
delays only (release 1.6.1)         50.00 ps      50.00 ps
checks 0.90 early, 1.10 late        45.00 ps      55.00 ps
checks 1.10 early and late          55.00 ps      55.00 ps
==================================  ============  =============

Timed with the new constraints at the start of the ECO, run 14's worst hold
at FF fell from +11.0 ps to +6.0 ps, at the same end
(``u_pairs.u_covariance_low.u_macro/wd_in[40]``), with 93 path ends under
13 ps, and run C3's from +11.8 ps to +8.6 ps
(``u_pairs.u_covariance_low.u_macro/wd_in[113]``), with 77. No scan path
of the shift mode was under 13 ps in either. The worst setup slack stayed
+55.36 ps and +25.78 ps, so the 5 ps more of setup at the SRAM pins made
no SRAM path the worst.

3 The ECO
=========

``eco/apb_reset.tcl`` starts from a design's final database and SPEF (run
14's in the apb variant, run C3's in the hold variant) and finds the two
gates by register names and checked structure, so that it stops on a
netlist that does not match:

* the OA211 that gives the seen-low flag its next state, and its input
  from the inverted status reset, an AOI21 of the last stage of
  ``u_status_reset_sync``. An OR2 of that input and of ``settings_loaded``
  (an inverter on its QN) now drives the input.
* the AND2 of the QNs of ``status_request`` and of the acknowledge
  synchronizer, which is ``status_send``. A new AND2 with the inverted
  status reset takes over its four loads, the enables of the snapshot's
  clock gate and its three copies.

The three cells (``u_registers.apb_reset_*``) stand next to the gates that
they follow, legalized with every other cell locked. The script then reads
the root's constraints as sign-off reads them and repairs hold at 13 ps, in
the functional mode on every path end and in the shift mode on the scan
paths, as the derivative's hold round does, places the buffers with every
start cell locked, and routes the touched nets with every other wire in
place. The following table gives the two runs (logs of the ``apb_reset``
variant, ``5_apb_reset.log``).

====================================  ==================  ==================
Figure                                Run 15 (run 14)     Run C4 (run C3)
====================================  ==================  ==================
path ends under 13 ps at the start    93                  77
hold buffers added                    95                  79
cells added, resized, moved           98, 0, 0            82, 0, 0
nets routed again                     194                 162
routing passes, nets in violations    1, 0                1, 0
time of the stage                     696 s               711 s
====================================  ==================  ==================

On run 14's database the changed paths keep +692.6 ps of setup at the
clock gate enables and +715.5 ps at the flag, and +79.2 ps and +72.0 ps of
hold, on the start's parasitics with the new nets unannotated.

The picture ``eco_apb_reset_run15.png`` shows run 15 around the register
file's ECO cells (x 140 to 148 um, y 105 to 116 um), written by
``klayout -zz -r scripts/layout_picture.py`` with ``routing=1`` and
``mark=u_registers.apb_reset_`` from run 15's final DEF. The three bright
red squares are the AND2 (top) and the inverter and OR2 (bottom), and the
darker blocks are supply vias. ``routed_run15_small.png``, the README's
picture, was written the same way from the whole die with ``width=800``.

.. image:: eco_apb_reset_run15.png
   :alt: Run 15 around the register file's ECO cells

4 Sign-off
==========

The build folder started empty on this machine. ``make apb-final`` and
``make DESIGN=hakodate_sic_compact hold-final`` on a clone of commit
6333f9c built runs 13, 14 and C3 from it in 1 h 45 min, and run 14's final
DEF and netlist have the SHA-256 digests that release 1.5's clean
checkout recorded (``0edd4d1c85e103bf``, ``9024988206216cc4``,
``signoff_clean_9b5544a.txt``). The stage keys of the new Makefile equal
those of that build, so no earlier stage ran again. ``make signoff
SIGNOFF_FLAGS=--record`` at commit 5e6f17f then passed in 75 min 20 s
(``signoff_release17.txt``):

=============================  =====================  =====================
Check                          Run 15                 Run C4
=============================  =====================  =====================
sign-off command               SIGNOFF PASS, 29       SIGNOFF PASS, 29
                               checks                 checks
setup at SS (WNS)              +56.0 ps               +25.8 ps
hold at FF, func / shift       +13.0 / +13.0 ps       +12.3 / +13.0 ps
frozen against the start       6 of 6 (placement,     6 of 6
                               clock tree, ports,
                               pins, pin order,
                               outline)
equiv, rtl                     pass, pass             pass, pass
cells added, moved, removed    98, 0, 0               82, 0, 0
own checks                     pass, floorplan 16 of  pass, floorplan 16 of
                               16                     16
views                          28 of 28               28 of 28
=============================  =====================  =====================

``make unit`` passed 17 of 17 benches and ``make unit-fault`` caught 55 of
55 patches, the two new ones among them. The run renewed the figures of
both designs in ``signoff.csv``. The synthesis of the root's RTL has 468
cells fewer than release 1.6.1's (56,447 against 56,915). Counted by
master, the two netlists differ in about a hundred kinds of cell across the
datapath, most in the XNOR2, MAJ and NOR2 cells of the adders, so the
technology mapping of the whole design moved with the two-line change,
which the equivalence and RTL checks cover. Run 15's cell area is 7.1 um2
more than run 14's.

The release package is commit fe27ad5, tagged ``release-1.7``, which adds
the records and documents to 5e6f17f. ``signoff run --release`` on each
design at that commit, on the same build, gave SIGNOFF PASS with 30 checks,
the lock and ``record`` among them (57 min 30 s and 55 min 9 s side by side,
``signoff_release17_fe27ad5.txt``). CI (``.ci/run`` with an empty HOME) on
a fresh clone of fe27ad5 passed 14 of 14 steps in 847 s, its flow placing
the root's RTL under ``build/ci``.

Seeded draws of the sign-off command's DRC check (``probes/drc_draws.py``
with ``--want``) covered the windows in which the ECO placed a cell and
which the sign-off draw had left out. The following table gives them;
every draw passed.

=============================  =====================  =====================
Figure                         Run 15                 Run C4
=============================  =====================  =====================
windows with an ECO cell       26                     11
in the sign-off draw           6                      0
further draws (seeds)          7 (1, 2, 3, 4, 6, 10,  5 (1, 2, 4, 6, 11)
                               48)
windows checked in all         217 of 325             166 of 276
changed windows unchecked      none                   202 and 225
record                         ``drc_windows15.txt``  ``drc_windows_c4.txt``
=============================  =====================  =====================

5 Not covered
=============

* No plain ``make signoff`` ran on a clean checkout of the release from an
  empty build folder. The build folder of this release started empty, but
  runs 13, 14 and C3 were built in it from a clone of commit 6333f9c and
  the ECO stages then from the root at 5e6f17f, with equal stage keys.
* Run C4's windows 202 and 225, in which the ECO placed cells, were never
  drawn: no seed from 1 to 78 held either (seeds 33 to 78 were screened
  for these two alone), and the draws were stopped for time. Of the die, 108
  windows of run 15 and 110 of run C4 are unchecked, of which 63 and 68
  lie at least half over the SRAMs.
* The refusal of an APPLY in the window before the APB reset acts is
  tested with an apply busy only, and the first fault's outcome at the
  ports (a burst taken at half rate) only in the unit bench.
* The patches of ``eco/`` must be generated again whenever one of their
  files changes, or ``make frozen-src`` stops. Nothing checks that they
  were generated from release 1.6.1's commit other than the frozen builds'
  stage keys.
