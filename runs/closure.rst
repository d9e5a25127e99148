=============================================
Runs 5e to 7e: closure of the sign-off misses
=============================================

1 Runs
======

Run 5's whole sign-off run failed five checks (``slack`` in shift mode,
``electrical``, ``clocks``, ``routing``, ``rtl``) and the project's power-ratio
check. Each class was traced to its cause and fixed in the script that
causes it. The fixes were carried by these builds:

* The ECO stage (``flow/eco.tcl``, ``make eco``) was developed on run 5's
  routed database, which was built before the other changes. Its results on
  that database (run 5e) are in section 4.
* Run 6 is the whole flow again from the frozen RTL, with the synthesis that
  keeps every RTL register and the revised clock script (commit cca521d for
  synthesis, placement and the clock tree). It was routed (section 3), and
  its routed database went through the ECO and finishing stages of commit
  850baf0 and a whole sign-off run as run 6e (section 7).
* Run 7 is run 6's netlist placed and routed again with a gap between
  stacked macros and the global-route layer adjustments (commit ea4bee4),
  and run 7e is run 7 through the ECO stage of commit fff6258 with its whole
  sign-off run (section 8).

Figures of run 5 come from ``route.rst`` and ``signoff.rst``. Figures of
runs 6 and 7 come from the flow's logs, the project's checks on their
databases and their whole sign-off runs.

2 Register matching
===================

The sign-off comparison of the final netlist with the RTL failed on 1,071 of
9,870 registers. Three Yosys steps inside the stock synthesis command caused
it:

* ``opt_mem_widen`` folded arrays that are written whole into one wide word
  and renamed its bits (``high_sum[1][18]`` became ``high_sum[0][37]``).
* ``opt_dff`` and ``opt_merge`` took the start state of a register without
  reset as free, so they removed registers whose next state is constant
  (``seed[15]``, the sign bits ``partial[n][33]`` and ``reduced[*][65]``) and
  merged registers with equal next states. The comparison starts both sides
  from the same state, so every register downstream of those then differed.
* FSM recoding renamed the state bits of ``u_sequencer.workspace_owner``.

The synthesis script (``flow/synth.tcl``) now maps register arrays to flops
right after ``proc``, leaves out FSM recoding, and runs every flop
optimization with ``-keepdc``. A register with a synchronous reset that can
only hold its reset value is still removed, as before (the four constant bits
of ``apb_prdata``). The sign-off command's ``equiv``, ``rtl``, ``structure``
and ``size`` checks were run on the new synthesized netlist and its
floorplan database. The following table compares the two syntheses. Run 5
uses the netlist of run 2 (``sizing.rst``), and runs 6e, 7 and 7e use that
of run 6. The standard-cell count is the sign-off command's ``synth_cells``
in the whole sign-off runs of run 5 and of runs 6e and 7e. The flow's own
count and area at synthesis include the ten SRAM macros (about 7,444 um2 by
their outlines).

================================  ==================  ====================
Figure                            Run 5               Run 6
================================  ==================  ====================
standard cells at synthesis       56,551              58,377
cells with the ten SRAMs          56,561              58,387
cell area with the ten SRAMs      15,321.5 um2        15,605.6 um2
flops / clock gates               9,550 / 259         9,858 / 265
flops behind clock gates          95.99%              96.14%
RTL register bits without a flop  1,083               4 (constant outputs)
``equiv``                         pass                pass (9,861 of 9,861)
``rtl`` registers                 1,071 differ        9,865 of 9,865 proved
================================  ==================  ====================

The tool's line on the new netlist::

    registers  9865 of 9865 registers' next states proved equal to the RTL

The extra area raises the starting utilization to 55.1% of the frozen core,
against the 54% +-1 of the floorplan check, which is listed in
``signoff/pending``.

3 Clock tree and hold
=====================

Four causes were found in run 5's tree, each in the clock script:

* The long-wire repeater on a leaf net (``wire6944``, 161 ps) came from the
  tree builder's own ``-repair_clock_nets``, which the stock flow passes. The
  flow now gives the builder its arguments without it, and the clock script
  splits a leaf net whose clock pins lie more than 40 um from the driver by a
  copy of the leaf buffer beside them.
* The staging SRAMs were clocked 122 to 125 ps late at SS because the script
  took the feed net nearest to the SRAM, which was that repeater's output.
  Each SRAM clock pin now takes the feed whose arrival best matches the mean
  arrival of its own flops, measured again after placement of its buffer.
* The tree builder balanced the free branch against the gated ones with a
  chain of 14 buffers that overshot the mean by 60 ps. Chains whose flops
  arrive after the mean are shortened from their ends.
* Scan chains stitched by location crossed clock leaves 5,254 times, and
  each crossing needs hold buffers in shift mode. The chains are now
  reordered by clock leaf after the tree (*Hakodate-SIC specification*,
  section 11.2).

The 17 ps between the clock script's mean arrival (468.5 ps) and the clock
check's (485.9 ps) on run 5's database came from the clock wires: the script
estimates them on M5, while the check took the platform's default, which has
about 2.7 times the resistance. Both now read the clock layer from
``HSIC_CLOCK_LAYER`` in the flow configuration, and the check gives 468.5 ps
on that database. The following table compares the clock-tree stage of the
two runs.

=====================================  ==================  ==================
Figure                                 Run 5               Run 6
=====================================  ==================  ==================
clk mean arrival at SS / FF            468.5 / 273.2 ps    485.3 / 283.1 ps
clk skew at SS / FF (clock check)      194.1 / 122.1 ps    166.1 / 101.8 ps
delay buffers (builder, kept)          166 / 166           152 / 125
repeaters on clock nets                1                   0
port registers beyond 25 ps            192                 0 (worst -11.2 ps)
scan leaf changes along the chains     5,254               1,528
hold endpoints before repair           3,795               1,936
hold buffers after the tree            10,891              4,520
hold buffers added at global route     339                 337
setup WNS after global-route repair    +1.0 ps             +1.2 ps
global-route overflow                  0                   0
detailed route, first-pass violations  17,508 (46 min)     18,225 (54 min)
=====================================  ==================  ==================

The clock check's figures are with placement parasitics and clock wires on
M5 (run 5's re-measured with the corrected check). The tool's lines of
run 6::

    [INFO FLW-0957] Removed 27 of 152 delay buffers from 24 of 45 chains.
    [INFO FLW-0956] Split 21 long leaf nets with 27 leaf buffers.
    [INFO FLW-0953] After balancing: clk mean arrival slow 485.3 ps, fast 283.1 ps; 418 port registers, worst offset -11.2 ps, 0 beyond 25 ps.
    [INFO FLW-0966] Scan chains reordered by clock leaf (642, ..., 232 flops): 8045 scan inputs rewired, leaf changes 5254 before, 1528 after
    [INFO RSZ-0046] Found 1936 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4520 hold buffers.

The hold buffers fell by 59%, but the detailed router's first pass found as
many violations as in run 5, so the hold buffers were not the main cause of
the long detailed route. Run 6's detailed route went from 18,225 violations
through 2,041, 1,204 and 48 to 5 after its fifth pass, in 2 h 46 min at 8
threads (run 5: 17,508, 2,083, 1,271 and 54 in 2 h 37 min), with a peak of
24.6 GB. The report after the fifth pass holds the M4 spacing at the
staging SRAM's ``rd_out[0]`` pin again (section 4), three end-of-line
keep-outs on M2 at a ``u_spectral.u_workspace`` flop and one M3 spacing to
VSS. The route ended after 64 passes with one violation, the M4 spacing at
the staging SRAM's pin, in 3 h 15 min (route stage 3 h 35 min with global
routing, peak 25.2 GB). Its ECO, finishing and sign-off run as run 6e are
in section 7. The remaining skew of 166 ps lies within ``u_input``
(``staging_busy`` at 414 ps against ``write_address[8]`` at 581 ps at SS).
The tree builder places the trunk itself from the clock port, as
*Hakodate-SIC specification*, section 10.3, describes, so no trunk of the
project's own runs down the crossbar channel.

4 ECO stage on run 5
====================

The ECO stage repairs the routed database on its extracted parasitics. It
was developed on run 5's routed database and judged by the sign-off command
with ``--only`` on the resulting final database (``slack``, ``electrical``,
``lvs``, ``placement`` and ``frozen`` in one run, ``clocks`` and ``routing``
in another). That database was made by scratch scripts that do the same steps
as ``flow/eco.tcl``. The final script was then run once more on run 5's
routed database, through its edits and its routing, but not through the
finishing stage or the sign-off command (section 4.1). The following table
compares run 5's whole sign-off run with the judged ECO result.

========================  ===============================  ===============================
Item                      Run 5                            Run 5 with the ECO
========================  ===============================  ===============================
port buffers              32 scan ports without one        0
signal slew SS/TT/FF      39 / 17 / 26 pins, 347.6 ps      0 pins, worst 308.5 ps at SS
hold, shift SS / TT       -110.1 / -82.7 ps                +7.4 / +3.9 ps
hold, shift FF            -67.4 ps, 15 endpoints           -1.7 ps, 2 endpoints
hold, func SS/TT/FF       +7.8 / +6.1 / +4.5 ps            +7.4 / +5.8 / +3.0 ps
setup, func SS            +13.3 ps                         +13.3 ps
clock-pin slew at TT      78.8 ps, 12 pins                 59.2 ps, 0 pins
routing                   1 M4 spacing                     the same, and 13 corner spacings
lvs, placement, frozen    pass, pass, n/a                  pass, pass, pass
========================  ===============================  ===============================

The tool's lines on the ECO result::

    PASS  frozen       5 of 5 items passed, 413 s
    PASS  lvs          7 of 7 items passed, 505 s
    FAIL  electrical   13 of 15 items passed, 1107 s
            fail pending/slew/*: nothing fails under the pending row hakodate_sic:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row hakodate_sic:electrical:port_buffers: remove the row
    OPEN  slack        35 of 36 items passed, 1110 s
            fail hold/shift/FF: -0.001727 ns (at least 0), scan_in[8] to u_input.log_bytes[91][3]$_DFFE_PP_/SI; 2 of 20064 endpoints miss
    FAIL  clocks       16 of 17 items passed, 2463 s
            fail pending/slew/*: nothing fails under the pending row hakodate_sic:clocks:slew/*: remove the row
    FAIL  routing      5 of 9 items passed, 2565 s

The causes, one class at a time:

* Scan ports. Global placement buffers the ports before the scan stitch
  connects the scan ports, so those ports had no buffer. The ECO puts a
  ``BUFx2_ASAP7_75t_R`` inside the core next to each of the 32 scan ports.
* Shift-mode hold. The flow never saw these paths: the functional
  constraints take the scan inputs out of hold checks, and OpenSTA passes no
  clock edge through a clock gate whose test enable is held at 1, so in the
  shift mode every register behind a gate is untimed in the flow. The ECO
  repairs functional hold first, then reads the shift constraints on top with
  ``scan_mode`` released and repairs only the paths from the scan inputs. The
  2 endpoints left at FF missed by 1.7 ps because the new scan-input wires
  were estimated, not extracted, during the repair, and because with both
  corners loaded the mean-arrival reference differs from that of sign-off's
  one-corner session. The final script repairs with a margin of 25 ps
  instead of 10.
* Signal slew. All 39 pins were on one net (``net5538``), driven by a
  ``BUFx6f`` placed by placement repair and routed over 146 um to 64 loads.
  The routing stage repaired on estimated parasitics without margin and saw
  it within the limit. ``repair_design`` with a slew margin of 10% on the
  extracted parasitics added one buffer.
* Clock-pin slew. The 12 pins sat on three leaf nets whose sinks lie up to
  90 um from their buffer (the output drain control and the solver and bin
  sequencing of the pairs), not behind the repeater ``wire6944``, which
  drives only a leaf buffer and two SRAM clock buffers. The ECO gives each
  leaf with sinks slower than 55 ps at SS one ``BUFx12`` at their centre
  (four leaves). The worst pin then read 59.2 ps at TT, 0.8 ps under the
  limit, because the typical corner is up to 6 ps slower than the slow one
  on these leaves. The clock script of run 6 splits such leaves before hold
  repair (section 3).
* M4 spacing. The two staging SRAMs are stacked with no gap and meet at
  y = 78.144 um. The upper SRAM's ``rd_out[0]`` pin lies 0.048 um above its
  bottom edge, and the M4 obstruction of that SRAM covers its whole outline,
  so any wire that reaches the pin comes within less than the 0.072 um that
  M4 needs from the lower SRAM's obstruction. No route can clear it. The
  register files pass because their obstruction is inset by 0.1 um. The fix
  is in the floorplan: a gap of one or two M4 pitches between the stacked
  SRAMs.
* The 13 corner spacings came from the first version of the ECO script,
  which extracted parasitics in the editing session. That rewrote every
  net's wiring without the router's minimum-area patches, so the rerouted
  nets were routed against the wrong shapes. The script now extracts in a
  session of its own. Runs 6e and 7e used it and still ended with corner
  spacings, from another cause (sections 7 and 8.1).

A plain ``detailed_route`` in the editing session routed the whole design
again (730,412 violations at 30% of the first pass, 27 GB). The script
therefore writes a DEF in which every untouched net is fixed metal, routes
only the changed nets in a child session, and reads their wiring back.

4.1 The final script on run 5
-----------------------------

``flow/eco.tcl`` ran end to end on run 5's routed database at 4 threads in
47 minutes: the edits took 346 s and the two routing passes the rest. Its
timing figures are the flow's own, on the parasitics extracted in a child
session with both corners loaded. The tool's lines::

    [INFO FLW-0962] Timing as routed, functional mode
    worst slack max 13.26
    worst slack min 4.45
    [INFO FLW-0963] Buffered 32 scan ports.
    [INFO FLW-0965] Gave 4 clock leaves a buffer for their slow sinks.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-0962] Timing after repair, functional mode
    worst slack min 6.11
    [INFO FLW-0962] Timing as routed, shift mode
    worst slack min -76.14
    [INFO RSZ-0032] Inserted 60 hold buffers.
    [INFO FLW-0962] Timing after repair, shift mode
    worst slack min 25.44
    [INFO FLW-0966] 115 cells new, resized or moved; wires of 53 nets removed.
    [INFO FLW-0968] Routing pass 1 around 69474 held nets.
    [INFO FLW-0972] Routing again 8 nets in conflict: clknet_1_0__leaf__51126_ clock_leaf18224 net18230 net18244 net18292 net5582 net6723 net6770
    [INFO FLW-0968] Routing pass 2 around 69634 held nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0970] ECO done after 2816 s.

The first routing pass ended at 4 violations after its 10 iterations, where
new wires met held ones, and the second pass, with those 8 nets rerouted
too, ended at none. The finishing stage and a sign-off run of this database
were not run.

5 Power ratios
==============

The power-ratio check now leaves out exactly the bus stages that
*Hakodate-SIC specification*, section 14.9, defines, found on the database by
connectivity (1,820 cells of run 5: 320 registers, 1,480 buffers and
inverters, 20 clock leaf buffers), and prints their power on a line of its
own. On run 5's final database with its SPEF, at TT:

============  ===========  =============  ==========
Workload      Power        Bus stages     Ratio
============  ===========  =============  ==========
full load     17.174 mW    2.246 mW       100%
half rate     9.729 mW     2.246 mW       56.6%
idle          1.644 mW     2.247 mW       9.6%
============  ===========  =============  ==========

The tool's line::

    POWER RATIO PASS: half rate 56.6% (limit 60%), idle 9.6% (limit 15%) of 17.17 mW full load, standard cells without the bus stages

The following table breaks run 5's power down by group, in mW.

==============================  ======  =========  =========  =======
Group                           Cells   Full load  Half rate  Idle
==============================  ======  =========  =========  =======
clock tree, free-running        156     1.219      1.219      1.219
clock tree, behind gates        2,060   3.980      2.170      0.002
clock gates                     259     0.154      0.110      0.046
flops behind gates              9,167   4.772      2.520      0.019
flops on free branches          42      0.042      0.041      0.041
synchronizers                   21      0.014      0.014      0.014
hold buffers                    10,710  0.761      0.471      0.160
other buffers and inverters     6,807   1.461      0.746      0.022
other logic                     37,917  4.680      2.339      0.000
leakage                                 0.091      0.099      0.122
==============================  ======  =========  =========  =======

The free-running clock tree is 74% of the idle figure. The delay buffers that
balance the gated branches against the free one are 0.674 mW of it, and 128
clock gates hang on the free tree (96 of them the per-byte gates of the
cadence log in ``u_input``), which keeps 30 free leaf buffers toggling. The
delay chains of run 6 are shorter (section 3), and the power check on
run 6e's final database is in section 7.

6 Continuous integration
========================

CI took 3,875 s on the last landing. The flow is its long pole, so it now
starts first at normal priority, the function checks run beside it at a lower
priority on every core, and the checks on the placed database run side by
side once it ends. Each step is timed, and the power check moved to
``make signoff``. A fresh clone at commit cca521d with these changes took
2,598 s on this machine, with a load of 10 to 26 from other jobs. The flow
took 2,271 s of it, 1,448 s in global placement, of which the timing-driven
mode is about two thirds. CI still runs the whole placement stage, although
its flow check needs to reach only global placement. Ending it there needs
the scan stitch moved into the global-placement hook and the floorplan
check's halo test judged before legalization, which would change run 6's
flow and is left for the next build.

For run 7 the scan stitch moved into the global-placement hook
(``flow/place.tcl``), where the database is the same as at the start of the
resizing step that stitched it before, and CI now ends the flow at global
placement. The floorplan check judges the halo there on the placement rows,
since global placement still overlaps cells with the macros (154 cell
centers inside macros on a CI run's database), and on the cells once they
are legal. With a 2 um halo in a copy of the settings it failed on
``ROW_281_1`` and four more rows. A fresh clone at commit ea4bee4, run with
``CI_CORES=6`` beside run 7 and an ECO trial, took 1,923 s: the flow 1,686 s,
of which synthesis took 325 s and global placement 1,113 s, and the function
checks 631 s beside it. Its floorplan step failed on the earlier halo test,
which commit e1d133c replaced. Global placement spends 478 of its 812
iterations in the routability mode, which inflates cells five times without
reaching its congestion target (the weighted congestion stays between 1.05
and 1.06) and then returns to the best snapshot. A target that the first
check meets would save most of that time, but it changes the placement and
is left for the next build.

7 Run 6 through the ECO stage and sign-off
==========================================

Run 6's routed database went through ``flow/eco.tcl`` at commit 850baf0 and
the finishing stage. The ECO took 22 minutes at 8 threads, and finishing to
GDS 9 minutes. Its own lines::

    [INFO FLW-0962] Timing as routed, functional mode
    worst slack max 13.34
    worst slack min -4.90
    [INFO FLW-0963] Buffered 32 scan ports.
    [INFO FLW-0965] Gave 0 clock leaves a buffer for their slow sinks.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 33 hold buffers.
    [INFO FLW-0962] Timing after repair, functional mode
    worst slack min 6.08
    [INFO FLW-0962] Timing as routed, shift mode
    worst slack min -101.92
    [INFO RSZ-0032] Inserted 96 hold buffers.
    [INFO FLW-0962] Timing after repair, shift mode
    worst slack min 25.27
    [INFO FLW-0966] 162 cells new, resized or moved; wires of 63 nets removed.
    [INFO FLW-0972] Routing again 4 nets in conflict: _031526_ net12622 net12690 net7712
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0970] ECO done after 1317 s.

The finishing stage was started by its ORFS targets directly rather than by
``make final``, because the floorplan script had changed for run 7 in the
meantime and make would have rebuilt run 6 from the floorplan on.

The whole sign-off run (``signoff run signoff/hakodate_sic.toml -j 11
--record``, 38 minutes) gave SIGNOFF FAIL with 27 checks passing. Every item
of ``slack`` passed, and it failed only because the pending row for shift
hold no longer had anything to cover, so the row was removed. ``routing``
was open on three violations. The following table compares the classes with
run 5.

=========================  ==================================  ==================================
Item                       Run 5 (commit 202859b)              Run 6 with the ECO (850baf0)
=========================  ==================================  ==================================
setup, SS                  +13.3 ps                            +13.3 ps
hold, functional           +4.5 ps                             +4.7 ps (FF)
hold, shift                -110.1 ps at 14 scan inputs         +4.7 ps (FF)
port buffers               32 scan ports without               0
signal slew, SS            39 pins over, worst 347.6 ps        0 over, worst 296.7 ps
clock slew, TT             12 pins over, worst 78.8 ps         0 over, worst 35.8 ps
port skew, clk, SS         32.2 ps                             18.6 ps (limit 50)
rtl registers              1,071 unmatched                     pass
routing                    1 (M4 spacing)                      3 (M4 spacing, 2 corner spacings)
IR drop, VDD               1.26%                               1.25%
power, workload            62.4 mW                             62.1 mW
mutants                    93.3% / 90.0%                       93.3% / 90.0%
=========================  ==================================  ==================================

The two corner spacings (M2 between ``_000646_`` and ``_011154_``, M3
between ``_031028_`` and ``drain_start``) each join a net that the ECO routed
again with a held one. The child router sees held wiring as special metal
and reported 0 violations, so neither was routed again. The stage now runs
the checker that sign-off uses (``drt::check_drc``) on boxes around every
rerouted net once the wiring is spliced back, and routes the nets of each
violation again, in up to three passes. The checker found both violations
on run 6's final database in about 6 s a box.

Of the project's own checks on this database, gating (96.14%), SLVT share
(5.69%) and the shift simulation of all 16 reordered chains passed. The
clock check failed: 6 nets of the ``clk`` tree had no parasitics. Each is
the output of a ``BUFx12`` leaf buffer (``clkbuf_3_1__f__053306_`` and five
more) whose sinks the clock script had all moved to other leaves, so the
buffer drove no load and had no wire. The ECO stage now removes buffers that
drive no load, repeatedly, before its other edits. On run 6's routed
database it removed exactly those six.

The power check on this database (``scripts/power_ratio.py``, 18 minutes)
passed: without the bus stages, full load 17.00 mW, half rate 9.50 mW
(55.9%) and idle 1.38 mW (8.1%), with the bus stages at 2.10 mW in every
run. The free-running clock tree draws 1.03 mW of the idle figure and the
hold buffers 0.10 mW.

8 Run 7
=======

Run 7 starts again from the floorplan on run 6's netlist (commit ea4bee4),
with three changes:

* Stacked macros stand two M4 pitches (0.096 um) apart. The lowest pin of a
  macro lies 0.048 um above its edge, and wide metal on M4 needs 0.072 um
  from the full-outline obstruction of an abutting macro, so the staging
  SRAM's ``rd_out[0]`` had no clean access.
* Global routing only, through ``flow/global_route.tcl``, sets the layer
  adjustments to 0.60 on M2, 0.45 on M3, 0.30 on M4 and 0.15 on M5 to M7 in
  place of the platform's 0.25 on every layer. On run 6's tree, global
  routing alone then loaded M2 to 50% and M5 to 12% of their capacity (37%
  and 8% before, of a larger share), with the same wirelength (524,247 um
  against 525,488 um) and no overflow. The detailed router needs much of M2
  and M3 for pin access, which the platform's setting gave to signal wires.
  The placer keeps the platform's setting.
* The scan stitch runs in the global-placement hook (section 6).

The following table compares the stages of runs 6 and 7. Run 7 ran beside
other jobs on the same machine (ECO trials, a CI clone and the hand-off
views), so its times are if anything too long.

=====================================  ==================  ==================
Figure                                 Run 6               Run 7
=====================================  ==================  ==================
setup after the tree (flow, SS)        +5.5 ps             +11.6 ps
hold buffers after the tree            4,520               4,950
port registers beyond 25 ps            0 of 418            0 of 418
global route overflow                  0                   0
M2 / M5 usage at global route          37.2% / 7.8%        50.6% / 11.6%
hold buffers at global route           337                 227
setup at global route (flow, SS)       +1.2 ps             +0.5 ps
detailed route, pass 0                 18,225 in 54 min    14,371 in 48 min
detailed route, pass 1                 2,041 in 66 min     1,385 in 61 min
detailed route, pass 2                 1,204 in 32 min     737 in 24 min
detailed route, pass 3                 48 in 13 min        15 in 9 min
passes, violations left                64, 1 (M4)          6, 0
detailed route in all                  3 h 15 min          2 h 29 min
route stage                            3 h 35 min          2 h 38 min
=====================================  ==================  ==================

The router now ends with no violation, and the staging SRAM pin routes
clean. The first pass is still long. It spends 6 CPU hours at 8 threads,
so the cause of the slow first pass is not the crowding of M2 alone, and it
remains open.

8.1 ECO stage on run 7
----------------------

``make eco`` ran on run 7's routed database with the ECO script of commit
fff6258 in 52 minutes at 8 threads. Its own lines::

    [INFO FLW-0962] Timing as routed, functional mode
    worst slack max 30.25
    worst slack min -2.02
    [INFO FLW-0974] Removed 6 buffers without loads.
    [INFO FLW-0963] Buffered 32 scan ports.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [INFO FLW-0962] Timing after repair, functional mode
    worst slack min 6.12
    [INFO FLW-0962] Timing as routed, shift mode
    worst slack min -111.06
    [INFO RSZ-0032] Inserted 88 hold buffers.
    [INFO FLW-0962] Timing after repair, shift mode
    worst slack min 27.34
    [INFO FLW-0966] 149 cells new, resized or moved; wires of 63 nets removed.
    [INFO FLW-0975] Pass 1: 41 boxes checked, 31 nets in conflict.
    [INFO FLW-0975] Pass 2: 16 boxes checked, 20 nets in conflict.
    [INFO FLW-0975] Pass 3: 12 boxes checked, 26 nets in conflict.
    [INFO FLW-0970] ECO done after 3146 s.

The check after each pass finds conflicts that the child router reported
neither before nor after: almost all are corner spacings (13 of the 13
two-net violations after pass 2) between a rerouted net and a held one. The
child router takes held wiring as special metal and does not apply the
corner-spacing rule to it, so each pass routes the nets of the last
conflicts cleanly against each other and makes new corner spacings with
other held neighbours. The passes therefore do not converge (31, 20 and 26
nets). The same script on run 6's routed database went from 23 to 9 to 6
nets. Holding the untouched wiring as special metal was chosen to keep the
router from taking up every net again, which happened when the editing
session had extracted parasitics itself. Extraction now runs in a child
session, so the next attempt routes the changed nets in the editing session
with every other net as regular wiring, where the router applies every rule.

8.2 Sign-off of run 7
---------------------

The finishing stage took 7 minutes, and the whole sign-off run (``signoff
run signoff/hakodate_sic.toml -j 10 --record``, 31 minutes) gave SIGNOFF
FAIL with 27 checks passing. ``routing`` failed on 15 corner spacings (M2 5,
M3 10) and ``drc`` on 5 corner-to-corner spacings in the GDS (M2.S.6 2,
M3.S.6 3), all between nets of the ECO's reroute and held neighbours
(section 8.1). The staging SRAM's M4 spacing is gone, so its pending row was
removed. The following table compares the sign-off figures with run 6e.

=========================  ========================  ========================
Item                       Run 6e                    Run 7 with the ECO
=========================  ========================  ========================
setup, SS                  +13.3 ps                  +31.4 ps
hold, both modes, FF       +4.7 ps                   +6.4 ps
signal slew, SS            0 over, worst 296.7 ps    0 over, worst 276.2 ps
clock slew, TT             0 over, worst 35.8 ps     0 over, worst 28.1 ps
port skew, clk, SS         18.6 ps                   18.3 ps
IR drop, VDD / VSS         1.25% / 1.15%             1.25% / 1.15%
power, workload, TT        62.1 mW                   62.2 mW
routing                    3                         15 (corner spacing)
drc                        pass                      5 (corner spacing)
=========================  ========================  ========================

The project's own checks on run 7's final database all passed: gating
96.14%, SLVT share 5.60%, the shift simulation of all 16 chains, and the
clock check, whose insertion delay at SS is 430.6 ps and skew 171.3 ps
(252.6 and 105.9 ps at FF), now that the ECO removes the six leaf buffers
that drove no load. The power check gave, without the bus stages, full load
17.01 mW, half rate 9.53 mW (56.1%) and idle 1.46 mW (8.6%), and 2.13 mW for
the bus stages. ``make views`` was not run on run 7.

9 Run 8: run 7 rebuilt, ECO routing as a whole
==============================================

9.1 Rebuild
-----------

Run 8 is ``make final`` and ``make signoff`` in a checkout whose build folder
began empty, so every stage ran again from committed files. Synthesis,
placement, the clock tree and routing ran at commit 5de0b59, whose inputs to
those stages are those of run 7, at 8 threads. Every figure that the two
runs share came out the same: 4,950 hold buffers and setup +11.58 ps after
the tree, global routing with no overflow (M2 at 50.56%, M5 at 11.56%), and
the detailed router's violations after each iteration, 14,371, 1,385, 737,
15, 1 and 0. The stage times on an otherwise idle machine were:

=====================  ============  ===========================
Step                   Run 8         Run 7
=====================  ============  ===========================
synthesis              1 min 56 s    about 6 min
global placement       8 min 58 s    about 30 min (whole stage)
clock tree             7 min 49 s    26 min
global routing         6 min 50 s    16 min 30 s
detailed routing       54 min 43 s   2 h 29 min
=====================  ============  ===========================

Run 7's stages shared the machine with other runs. On the idle machine the
detailed router's first iteration took 20 minutes and the whole route 55, so
the slow first iteration of run 7 (section 8) is put down to that load.

9.2 ECO routing
---------------

The ECO script of commit be8460f routed the changed nets in a child session
from the kept wiring, with every other net as regular wiring. The edits were
those of run 7's ECO (27 and 88 hold buffers, 32 scan-port buffers, six
loadless leaf buffers removed; 212 nets without wiring). The router did not
converge on them::

    [INFO FLW-0968] Routing pass 1: 212 nets to check, wiring of 0 removed first.
    [INFO DRT-0199]   Number of violations = 2367.
    [INFO DRT-0199]   Number of violations = 2051.
        Completing 90% with 2047 violations.

Its iterations took about 16 minutes each, so the run was stopped after the
third. A check of the edited database before routing, in four 40 um tiles at
the south-west corner, found the same four markers as in the routed
database of the base variant, so the edits themselves had not broken the
kept wiring. The kind of the 2,047 violations is not known: the router
writes its report only at its end. The ECO script now removes all signal
wiring and routes the whole design again inside the routing stage's guides,
which route to no violation in six iterations, and clears and reroutes the
nets of any remaining violation in up to two further passes.

9.3 ECO stage on run 8
----------------------

``make final`` with the ECO script of commit 63a58c2 made the same edits
(figures as in section 8.1) and then routed the whole design again inside
the routing stage's guides. The ECO stage took 57 minutes at 8 threads and
the finishing stage 4::

    [INFO FLW-0966] 149 cells new, resized or moved; wires of 63 nets removed.
    [INFO FLW-0967] Edits done after 113 s.
    [INFO FLW-0968] Routing pass 1 over the whole design.
    [INFO FLW-0977] Wiring of 65513 nets removed before routing.
    [INFO DRT-0199]   Number of violations = 14524.
    [INFO DRT-0199]   Number of violations = 1449.
    [INFO DRT-0199]   Number of violations = 758.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0975] Pass 1: 0 nets in the router's violations.
    [INFO FLW-0970] ECO done after 3438 s.

The reroute cost hold margin: the functional repair's +6.1 ps became
+0.95 ps at FF in sign-off, on a scan path into
``u_pairs.u_solver.weight_address[2]``. Setup rose to +32.3 ps.

9.4 Sign-off of run 8e
----------------------

``make signoff`` at commit 9184973 ran the sign-off command, the own checks
and the views side by side, and gave SIGNOFF FAIL only because three rows
in ``signoff/pending`` (the corner spacings of run 7e) no longer had
anything under them. With the rows removed, ``make signoff`` at commit
3901650 gave SIGNOFF PASS, 30 checks passed and four not applicable
(``antenna``: the kit has no antenna rules; ``rebuilt``: no view is
committed; ``levels``: no hardened block; ``faults``: no project fault is
listed), in 23 minutes for the sign-off run and about 27 for the whole
target. Its output is excerpted in ``signoff_run8e.txt``. The ``drc`` check
ran its deck on 65 of the die's 325 windows, as it does by default; the
other windows were not checked.

=========================  ========================  ========================
Item                       Run 7e                    Run 8e
=========================  ========================  ========================
setup, SS                  +31.4 ps                  +32.3 ps
hold, both modes, FF       +6.4 ps                   +0.95 ps
signal slew, SS            0 over, worst 276.2 ps    0 over, worst 278.7 ps
clock slew, TT             0 over, worst 28.1 ps     0 over, worst 28.2 ps
port skew, clk, SS         18.3 ps                   18.5 ps
IR drop, VDD / VSS         1.25% / 1.15%             1.25% / 1.15%
power, workload, TT        62.2 mW                   62.2 mW
routing                    15 (corner spacing)       0
drc                        5 (corner spacing)        0
=========================  ========================  ========================

The own checks on the final database passed: floorplan (15 of 16 items,
utilization open as listed), gating 96.14%, SLVT 5.60%, operand isolation,
the shift simulation of all 16 chains, the four-state reset simulation of
the RTL and the netlist, the clock check (insertion 430.5 ps and skew
173.3 ps at SS) and the power report (full load 17.01 mW, half rate 56.1%,
idle 8.6%, bus stages 2.13 mW). ``make views`` wrote the hand-off views
from the final database and its 28 checks passed.

9.5 Continuous integration
--------------------------

A fresh clone at commit 11a5a0e, run as ``HOME= CI_CORES=4 .ci/run`` beside
the routing of run 8 (8 threads), passed all 12 steps in 894 s: the flow to
global placement 770 s, the function checks 328 s beside it, then the early
sign-off run 123 s and the shift simulation 70 s. The clone before it
(commit be8460f) failed its flow step after 211 s: the flow's goals named
in one call ran side by side under CI's parallel make, and pin placement
read a database still being written. The flow's calls now run serially.
The bench run ``rate_mid_burst`` came after that clone and was not in it.

9.6 Release run
---------------

``signoff run signoff/hakodate_sic.toml --release`` on the same database
and commit (3901650), with its own output folder and 6 jobs beside the
second ``make signoff``, gave SIGNOFF PASS with the release bars (30 checks
passed, the same four not applicable; report field ``release`` true), in
about 26 minutes. Its output is in ``signoff_release.txt``. The project's
own row for the starting utilization is not a sign-off item and stays open
(``signoff/pending``).

9.7 Release 1.0 from a fresh clone, stopped
-------------------------------------------

A fresh clone of commit 958e494 (release 1.0's design, flow and sign-off
inputs with its records) ran ``make signoff`` from an empty build folder on
a new build machine (15 cores, 47 GB), beside run 9 (section 10). Through
the clock tree it gave run 8's figures: 4,950 hold buffers at 2,104
endpoints, setup +11.58 ps and hold +5.91 ps after the tree, and the same
chain lengths (642 x 11, 641 x 4, 232). Global routing ended with no
overflow. Its detailed routing then ran beside run 9's, each router at 20 to
23 GB, and with 1.4 GB of memory left the clone's run was stopped in the
router's second iteration (7,469 violations at 60%), after 2 h 8 min, so that
run 9 could go on. It was not started again, so ``make signoff`` of release
1.0 from a fresh clone has still not run to its end. A fresh clone of
commit 94651d7 (run 9's inputs) started ``make signoff`` beside run 9's ECO
stage; it reached detailed routing in under an hour and was stopped in the
same way in the router's second iteration, when the two routers left
1.2 GB of memory.

10 Run 9: carry-save rows without constant bits, shift repair into scan inputs
=============================================================================

10.1 Synthesis and starting utilization
---------------------------------------

The floorplan check's row for the starting utilization (55.1% against 54%
+-1) was the last open item of the project's own checks. Optimizing the
RTL without ``-keepdc`` (Yosys ``opt -full``, ``wreduce`` and ``opt_dff``
after ``proc`` and ``flatten``) showed 237 register bits whose next state is
constant and about 100 that equal another register. 218 of the constant
bits are row bits of the multipliers' registered carry-save rows that no
operand can set: a carry row's lowest bit, and the low bits of rows built
only from Booth rows of higher weight. Commit 94651d7 keeps only the span of
each such row that can be set, in ``sic_complex_multiplier``,
``sic_solver_multiplier`` and the rows of ``sic_product_sum`` that
``sic_butterfly`` registers, with an assertion on the cleared bits.
``scripts/carry_save_spans.py`` follows each tree with masks of the bits
that can be set; its ``--check`` fails when a span in the RTL drops one,
and was seen to fail with the butterfly's row 2 cut to bits 9-32. The
registers that equal others, and the constant bits outside these rows,
were left as they are.

==============================  ==================  ==================
Figure                          Run 8               Run 9
==============================  ==================  ==================
flops at synthesis              9,858               9,640
cell area with the SRAMs        15,757 um2          15,547 um2
starting utilization            55.1%               54.3%
==============================  ==================  ==================

The two multiplier benches, the pair engine bench (``M`` = 2, 3 and 4, in
Verilator and Icarus), the spectral bench and ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the new RTL, with the same
four surviving mutants as before (``function.rst``).

10.2 Placement, clock tree and routing
--------------------------------------

Run 9 ran the flow from an empty build folder at 8 threads, beside the
fresh clone of section 9.7 until that clone was stopped (1 h 32 min, with
both placements, trees and routers side by side on 15 cores), and took
2 h 31 min through detailed routing.

==========================================  ==================  ==================
Figure                                      Run 8               Run 9
==========================================  ==================  ==================
chains (flops)                              642 x 11, 641 x 4,  628 x 3, 627 x 12,
                                            232                 232
hold buffers after the tree (endpoints)     4,950 (2,104)       5,275 (2,246)
clk mean arrival after the tree, SS / FF    461.9 / 267.9 ps    474.8 / 278.4 ps
setup / hold after the tree                 +11.58 / +5.91 ps   +6.71 / +8.10 ps
global route wirelength, overflow           521,822 um, 0       511,176 um, 0
hold buffers at global route (endpoints)    not recorded        257 (223)
setup after global-route repair             +0.5 ps             -6.3 ps
detailed route violations by iteration      14,371 ... 0        13,628, 1,314,
                                                                699, 11, 3, 3, 0
==========================================  ==================  ==================

The global-route figures of run 8 come from the fresh clone of section
9.7, which repeated run 8 to that point. Setup at global route is the
repair's estimate; as routed and extracted, the ECO stage read +21.2 ps
of setup and +2.4 ps of hold (functional mode, FF) before its edits.

10.3 Continuous integration
---------------------------

A fresh clone at commit 94651d7, run as ``HOME= CI_CORES=4 .ci/run`` beside
run 9's detailed routing (8 threads), passed all 13 steps in 1,480 s, among
them the new ``carry_save_spans`` step and the floorplan check with the
utilization at 54.3% of the core at synthesis (57.2% placed with taps and
repair). The flow step took 1,270 s and the function step 503 s beside it;
on an idle machine run 8's clone took 894 s.

10.4 ECO stage on run 9
-----------------------

``make signoff`` ran the ECO stage of commit 94651d7 on run 9's routed
database, beside the second fresh clone of section 9.7 until that clone
was stopped (1 h 21 min). The new
repair of the shift paths into scan inputs held 22,461 other path ends
false and added 17 buffers::

    [INFO FLW-0962] Timing as routed, functional mode
    worst slack max 21.18
    worst slack min 2.41
    [INFO FLW-0963] Buffered 32 scan ports.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    [INFO FLW-0962] Timing after repair, functional mode
    worst slack min 8.18
    [INFO FLW-0962] Timing as routed, shift mode
    worst slack min -58.12
    [INFO RSZ-0032] Inserted 79 hold buffers.
    [INFO FLW-0981] Shift mode, paths into scan inputs: 22461 other path ends held false.
    worst slack min 8.23
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO FLW-0962] Timing after repair, shift mode
    worst slack min 10.00
    [INFO FLW-0966] 144 cells new, resized or moved; wires of 63 nets removed.
    [INFO FLW-0977] Wiring of 64284 nets removed before routing.
    [INFO DRT-0199]   Number of violations = 13762.
    [INFO DRT-0199]   Number of violations = 1335.
    [INFO DRT-0199]   Number of violations = 630.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0975] Pass 1: 0 nets in the router's violations.
    [INFO FLW-0970] ECO done after 6238 s.

The stage took 1 h 44 min against run 8's 57 minutes, most of it in the
router's first two iterations while the clone's router ran beside it.

10.5 Sign-off of run 9e
-----------------------

``make signoff`` at commit bbeb412 (run 9's inputs of 94651d7) ran the
sign-off command, the own checks and the views side by side once the
finishing stage had written the final database. Every own check passed,
the utilization row among them (54.3% at synthesis, 60.2% placed with taps
and repair), and ``make views`` passed its 28 checks. The sign-off command
gave SIGNOFF FAIL on ``record`` alone, 29 checks passed and the same four
not applicable: three of its figures had moved by more than 2% from run
8e's record, as the change meant them to (``synth_cells`` 56,997 against
58,377, ``cell_area_um2`` 9,626.2 against 9,846.5, ``wire_length_um``
399,430 against 407,650). ``signoff run --record`` on the same database
then wrote run 9e's figures to ``signoff.csv``.

=========================  ========================  ========================
Item                       Run 8e                    Run 9e
=========================  ========================  ========================
setup, SS                  +32.3 ps                  +23.2 ps
hold, functional, FF       +0.95 ps or more          +4.9 ps (``dl_in[121]``)
hold, shift, FF            +0.95 ps (into a scan     +5.3 ps (into an SRAM
                           input)                    write-data pin)
hold into scan inputs      +0.95 ps at FF            +16.3 ps at TT, +19.6 ps
                                                     at SS
signal slew, SS            0 over, worst 278.7 ps    0 over, worst 281.5 ps
clock slew, TT             0 over, worst 28.2 ps     0 over, worst 33.2 ps
port skew, clk, SS         18.5 ps                   10.5 ps
IR drop, VDD / VSS         1.25% / 1.15%             1.25% / 1.15%
power, workload, TT        62.2 mW                   61.9 mW
routing, drc               0, 0                      0, 0
clock insertion / skew SS  430.5 / 173.3 ps          437.4 / 154.9 ps
gating, SLVT               96.14%, 5.60%             96.05%, 6.32%
power ratios               56.1% / 8.6% of 17.01 mW  56.1% / 8.5% of 16.76 mW
=========================  ========================  ========================

The shift paths into scan inputs no longer set the worst hold; at FF the
worst is now an input port path of the downlink bus (functional mode) and
an SRAM write-data pin (shift mode), both about +5 ps. The ``drc`` check
ran its deck on 65 of the die's 325 windows, as it does by default; the
other windows were not checked. Setup lost 9 ps against run 8e, on a solver
operand path (``u_pairs.u_solver.cycle[3]`` to a multiplier's
``left_operand[5]``).

10.6 Release 1.1: sign-off and release run at commit 9e342e5
------------------------------------------------------------

With run 9e's figures recorded, ``make signoff`` at commit 9e342e5 (every
stage up to date from run 9's build, sign-off at 7 jobs) gave SIGNOFF PASS,
30 checks passed and four not applicable (``antenna``: the kit has no
antenna rules; ``rebuilt``: no view is committed; ``levels``: no hardened
block; ``faults``: no project fault is listed), ``record`` among the passed
with 21 of 21 items. Every own check passed (floorplan 16 of 16, the
utilization at 54.3%), and ``make views`` passed its 28 checks; the target
took 50 minutes. Its output is excerpted in ``signoff_run9e.txt``.
``signoff run signoff/hakodate_sic.toml --release`` on the same database,
with its own output folder and 6 jobs beside it, gave SIGNOFF PASS with
the release bars (30 checks passed, the same four not applicable; report
field ``release`` true), in about 56 minutes (``signoff_release9e.txt``).
``signoff/pending`` holds no row. Release 1.1 is commit 9e342e5.
