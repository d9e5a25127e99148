==============================================
Hakodate-SIC integration notes
==============================================

1 Design
========

Hakodate-SIC cancels the self-interference of one antenna path of a
subband-full-duplex radio unit. It is delivered as one flat ASAP7 hard macro,
``hakodate_sic``, closed at 1.0 GHz. The front-end ASIC holds four instances,
one per antenna path of its 4T4R 100 MHz carrier. The ports and registers are
specified in *Hakodate-SIC interface*, and the design in the specification
(*Hakodate-SIC self-interference canceller*).

2 Outline and pins
==================

The outline is a rectangle of 242.46 x 121.23 um (29,393 um2) with its long
axis from west to east, sized at 54% starting utilization from the first
synthesis. The core is inset by 1.08 um on every side. The samples flow from
west to east, and the north edge carries the control ports. The pins are
placed by edge as the following table gives, on M4 on the west and east edges
and on M5 on the north edge.

=====  ===============================================================  =====
Edge   Pins                                                             Count
=====  ===============================================================  =====
west   ``in_valid``, ``in_rx_i``, ``in_rx_q``, ``in_ref_i``,            225
       ``in_ref_q``, ``dl_in``
east   ``out_valid``, ``out_i``, ``out_q``, ``dl_out``                  193
north  ``clk``, ``rst_n``, ``pclk``, ``presetn`` near the middle,       119
       APB and scan ports
south  none                                                             0
=====  ===============================================================  =====

The bus pins sit on the southern part of the west and east edges, level with
the strip in which the bus crosses the macro. The LEF gives every pin's layer
and position. Signals inside the macro use M1 to M7 and the supply uses M8 and
M9, so the top routes its own signals around the macro. The macro is placed in
the orientation R0 or MX (mirrored north to south), both of which keep the
samples flowing west to east and the M8 and M9 straps in their own
directions.

The abstract blocks M1 to M7 over the whole die, and the macro's own supply
straps occupy M8 and M9 over it, so the top routes no signal across the
macro. The macro needs no halo of its own. No cell of the macro lies in the
1.08 um margin outside its core, so the top's cells and wires may come up to
the outline under the top's own spacing rules.

The port budgets of the interface, section 2, are the external delays with
which the macro was closed, counted from the mean clock arrival at its port
registers. The top's paths to and from these pins must fit in them. They
assume a ``BUFx2_ASAP7_75t_R`` driving every input and a load of 4 fF on
every output, and the Liberty model gives the clock insertion delay to the
port registers.

3 Clocks and resets
===================

The clocks are given in the following table. They are asynchronous to each
other, and every crossing between them is inside the macro.

==========  ==========  =========  ====================================
Clock       Functional  Shift      Drives
==========  ==========  =========  ====================================
``clk``     1.0 GHz     100 MHz    datapath, sample ports, downlink bus
``pclk``    100 MHz     100 MHz    APB slave and register file
==========  ==========  =========  ====================================

The clock insertion delay that the top balances against is the mean clock
arrival at the macro's port registers, to which the port budgets count. The
following table gives it from the sign-off run of release 1.3 (run 13,
``runs/clock_tree.rst``, section 11), with the largest offset of a port
register from that mean.

=========  ==========  ==========  ==========  ====================
Clock      SS          TT          FF          Offset at SS
=========  ==========  ==========  ==========  ====================
``clk``    253.1 ps    195.4 ps    163.2 ps    24.7 ps of 418
``pclk``   175.4 ps    127.2 ps    99.6 ps     30.7 ps of 70
=========  ==========  ==========  ==========  ====================

The macro is closed with a clock uncertainty of 30 ps for setup and 8 ps for
hold, at the SS corner (0.63 V, 100 C) with OCV for setup and at the SS and
FF corners for hold. The top's jitter and its skew to the macro's clock pins
must stay within that uncertainty.

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and may be asserted and released at any time, without regard to their clock.
Each is synchronized inside the macro in three stages and then acts
synchronously, so each must stay low for at least four cycles of its own clock
with that clock running. At power-up both clocks must therefore run while the
resets are low, and ``presetn`` must have been low for four ``pclk`` cycles
before ``rst_n`` first rises, because the core loads its settings from the
APB side. After that, either reset can be applied alone and the macro needs
no order between them, except after the shift mode (section 7), but after
a core reset the core becomes ready only once the APB side is out of
reset.

4 Instances
===========

Each of the four instances has its own sample ports, APB select and downlink
bus. ``clk``, ``pclk`` and the two resets may be shared. Every instance
decodes the same 12-bit register map and returns the same ``ID``, so the top
tells them apart by their APB selects.

The power of one instance from its own testbench activity, at TT with
extracted parasitics on the final database of release 1.3 (run 13), is given
in the following table. The bus stages toggle with the bus in every mode, so
their power is the same in idle. The SRAM column is the estimate of 1.5 mW
for each of the ten SRAMs, because the SRAM Liberty has placeholder power
data.

==========  ===============  ==========  ===============
Run         Standard cells   Bus stages  SRAMs, estimate
==========  ===============  ==========  ===============
full load   14.57 mW         2.09 mW     15 mW
half rate   7.94 mW          2.09 mW     15 mW
idle        0.87 mW          2.09 mW     15 mW
==========  ===============  ==========  ===============

The standard cells in idle draw 6.0% and at half rate 54.5% of their full
load, and 96.05% of the flops are behind clock gates. Release 1.2 (run 11)
drew 14.82 mW at full load and 1.23 mW in idle, release 1.1 (run 9e)
16.76 mW and 1.43 mW; release 1.2 brought the project's own clock tree, and
release 1.3 a unit gate over the input unit's cadence log and trunk buffers
of their own for the SRAM clocks.

5 Downlink bus
==============

The 160-bit downlink bus from the fronthaul block to the DPD passes through
each macro from west to east. ``dl_out`` equals ``dl_in`` of exactly two
``clk`` cycles before, in every cycle, in idle too, and neither reset affects
it, so the top counts the two cycles in its own bus timing. The two register
stages sit in a macro-free strip along the south edge, about a third and two
thirds of the way east, on an ungated clock branch. The input budget is
550 ps and the output budget 500 ps. In the shift mode the stages are part of
the scan chains and ``dl_out`` is not defined.

6 Power
=======

``VDD`` and ``VSS`` are reached on the macro's straps on M8 and M9, which are
its supply pins, and the top joins its own grid to them. The straps are
1.6 um wide at a pitch of 21.6 um on both layers. Inside the macro, rails on
M1 and M2 join straps on M5, M6 and M7, and the SRAMs' M4 supply bars are
joined by M5 straps over each macro.

The requirement of at most 3% static drop per rail is shared between the
macro and the chip's grid. Measured from the macro's pins at the testbench
workload (60.0 mW at TT), the macro itself uses 1.41% on ``VDD`` (9.9 mV)
and 1.38% on ``VSS`` (9.6 mV), both worst beside the clock trunk buffer
``hsic_clk_trunk3``, in the sign-off run of release 1.3 (run 13). The top's
drop to the pins must therefore stay within 1.59% of 0.7 V on ``VDD`` and
1.62% on ``VSS``.

The 60.0 mW of that run and the table of section 4 (14.57 + 2.09 + 15 mW)
count differently. The sign-off's figure is 15.22 mW for all standard cells,
bus stages included, on the sign-off's own simulated workload, and 44.73 mW
for the ten SRAMs, read from its per-instance power report of run 13:
29.73 mW from the SRAM Liberty, whose power data are placeholders (1.82 mW
for a 256x128 SRAM, 2.79 to 2.82 mW for a 256x64 and 3.95 to 3.96 mW for
a 128x64 register file, as read on release 1.1), plus the estimate of
1.5 mW for each SRAM that the sign-off configuration adds on top (15 mW). Section 4 counts the SRAMs by
the estimate alone and the standard cells from the project's own testbench
workloads. The drop above therefore rests on about 30 mW more SRAM power
than the table, which makes it the larger, safer figure for sizing the
top's grid until the SRAMs have power data of their own.

7 Scan
======

The macro has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on
``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. They shift at 100 MHz
on both clocks, with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` opens
every clock gate and takes both resets straight from their pins, so the test
controller controls them. In functional operation the top holds
``scan_mode`` and ``scan_en`` low. The SRAMs are not in the chains. The scan
ports have budgets of 4 ns in and out in the shift mode. Chains 0 to 14 hold
627 or 628 flops each and chain 15 holds 192 since release 1.5 (232 before
its ECO removed the 40 APB port registers), so a full load takes 628 shift
cycles. Earlier releases of these notes gave 641 or 642 flops, which the
chain lists of runs 13 and 14 do not bear out. The chains are ordered by
clock leaf after the tree is built, and every scan port has a buffer inside
the macro.

After the shift mode each domain is undefined until its reset has been
asserted again with ``scan_mode`` low, and ``rst_n`` must not rise before
``presetn`` has, because the core loads its settings from the APB side when
its reset ends (*Hakodate-SIC interface*, section 8).

8 Hand-off views
================

The views handed to chip integration are written by ``make views`` from the
final database into ``build/views``, with the files of the following table.

==========================  ====================================================
File                        Content
==========================  ====================================================
``hakodate_sic.gds``        final layout, a copy of the flow's final GDS
``hakodate_sic.lef``        abstract with the pins, M1 to M7 blocked over the
                            whole die and the supply pins on M8 and M9
``hakodate_sic.v``          final netlist with the scan chains, without fill
                            and tap cells
``hakodate_sic_pg.v``       the same netlist with every cell and the supply
                            connections, for LVS
``hakodate_sic.spef``       parasitics extracted from the routed layout
``hakodate_sic.sdc``        functional constraints
``hakodate_sic_shift.sdc``  shift constraints
``hakodate_sic_slow.lib``   timing model at SS, 0.63 V and 100 C
``hakodate_sic_typ.lib``    timing model at TT, 0.70 V and 25 C
``hakodate_sic_fast.lib``   timing model at FF, 0.77 V and 0 C
``hakodate_sic_power.rpt``  power of the three testbench runs (specification,
                            section 13.2) with the ratios and the gating share
``MANIFEST``                SHA-256 of each file and of the database, and the
                            commit the views were written from
==========================  ====================================================

Each view is written by OpenROAD in a session of its own, one for the layout
views, one for each mode's constraints and one for each corner's timing model.
A timing model is written with the Liberty of its own corner alone, because
with the other corner loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. On a clock tree database at commit b8298d8 (run
not recorded) such a fast model came out 105 to 269 ps slower than the one
written alone, close to the SS values. SS, TT and FF use the platform's
standard-cell libraries of that corner. The SRAMs have a typical Liberty view
only, which stands in at every corner, so timing through the SRAMs rests on it
with a 10% derate and is an estimate.

The timing models are written from the functional constraints without the
input drivers, because the model would otherwise count the driving cell of the
clock port into every arc. On the same database the driver added 38 to 54 ps
to each clock-to-output arc of the SS model. The top applies its own drivers.
The model writer leaves the timing derates out, which made the arcs of the
models 2 to 74 ps optimistic on run 5's final database (``make views`` at
commit a01cc72), so every setup, hold and clock-to-output value is replaced by
the block's own derated timing (5% on cells and nets, 10% on the SRAMs'
delays and checks) from the same session. The models must therefore not be
derated again at the top, and they hold no clock uncertainty. The SS and TT models carry the latest
clock-to-output and the FF model the earliest, for hold at the top.
Clock-to-output tables keep the writer's slope and match the block at the 4 fF
load of the constraints. The models carry the clock insertion delay to the
port registers.

The constraints are read against the built tree with the SS and FF corners
loaded, as in the flow, and written out again by OpenROAD. Each port budget
therefore refers by name to the clock pin of the register nearest the mean
clock arrival, which is a pin of the netlist, and the files source no other
file.

The parasitics are extracted with the platform's extraction rules, because
its RC settings give M8 and M9 no resistance. ASAP7 has one RC set, so the one
SPEF serves every corner.

The abstract is written with every occupied layer blocked. The tool blocks
the bounding box of the macro's shapes, which leaves the south margin open and
covers the supply straps, so the obstructions on M1 to M7 are widened to the
whole die and M8 and M9 are left to the supply pins.

``make views`` ends with a check of the views against the database, as the
following table gives. ``make views-fault`` shows the check failing on an
abstract with one pin removed.

==========  ====================================================================
View        Agreement checked
==========  ====================================================================
all         present and not empty, SHA-256 as in the manifest
GDS         stream header and the ``hakodate_sic`` structure
LEF         size equal to the die, one pin for each port with its direction,
            M1 to M7 blocked over the die, supply pins on M8 and M9 only
netlist     module ports equal to the LEF pins, without and with supplies
Liberty     one pin for each port with its direction, ``clk`` and ``pclk``
            marked as clocks, nominal voltage and temperature of the corner,
            clock-to-output ordered FF, TT, SS
SPEF        design name, nets, one port for each signal port
SDC         both clocks, only ports and pins of the netlist, no sourced file,
            only SDC commands, every reference pin in the netlist
netlist     cell count by master and net count of both netlists against the
            database, with the physical-only cells named
Liberty     every arc within 2 ps of a new timing of the database at its
            corner alone, with the SPEF and the model's constraints
power       names the database of the manifest, has all three runs, the bus
            line, both ratios, the gating share and the SRAM estimate, and
            meets the limits
==========  ====================================================================

The 2 ps bound is a quarter of the hold uncertainty, since a correct model
agrees with the block to under 0.001 ps (run 5's final database,
``make views`` at commit a01cc72). ``make views-fault`` also shows the check
failing on a netlist without one cell, a slow model with one arc moved by
5 ps, a power report over the idle limit and constraints that call the
sign-off command's SDC procedures. The target ran on run 5's final database
at commit a01cc72 (28 of 28 checks, 39 minutes) and, as part of
``make signoff``, on release 1.0's final database (run 8e, commit 3901650)
and on release 1.1's (run 9e, commit 9e342e5), where all 28 checks passed and the five mode and corner sessions ran three
at a time.

9 Status
========

Release 1.7 changes both designs by one functional ECO of the register
file (``runs/release17.rst``): run 15 is the design of record, run 14
changed, and run C4 is the compact derivative of section 10, run C3
changed. Both are signed off against the same limits, the derivative also
against its own goals.

The releases are listed in the following table, each with the records of
its sign-off by ``make signoff`` and ``signoff run --release``. The run
records in ``runs/`` give the detail.

=======  =======  =================  ======  ==================================  ==========================================
Release  Commit   Tag                Run     Change                              Sign-off records in ``runs/``
=======  =======  =================  ======  ==================================  ==========================================
1.0      3901650  none recorded      8e      first signed-off layout             ``signoff_run8e.txt``,
                                                                                 ``signoff_release.txt`` (``closure.rst``,
                                                                                 section 9)
1.1      9e342e5  none recorded      9e      carry-save rows without constant    ``signoff_run9e.txt``,
                                             bits, shift hold repair into scan   ``signoff_release9e.txt`` (``closure.rst``,
                                             inputs                              section 10.6)
1.2      f0a6aaa  none recorded      11      the project's own clock tree        ``signoff_release12.txt``, clean checkout
                                                                                 of df9dd46 ``signoff_clean_df9dd46.txt``
                                                                                 and ``signoff_release12_df9dd46.txt``
                                                                                 (``clock_tree.rst``, sections 8 and 9)
1.3      263ee6e  none recorded      13      unit gate over the cadence log,     ``signoff_clean_263ee6e.txt``,
                                             SRAM clock trunk buffers, no port   ``signoff_release13.txt``
                                             or constraint changed               (``clock_tree.rst``, section 11)
1.4      8c68fa9  ``release-1.4``    13      verification only: a twelfth bench  ``signoff_clean_8c68fa9.txt``,
                                             run, 17 unit testbenches, 49        ``signoff_release14.txt``
                                             mutant patches                      (``release14.rst``)
1.5      934f50e  ``release-1.5``    14      functional ECO of the APB slave,    ``signoff_clean_934f50e.txt``,
                                             no wait state                       ``signoff_release15.txt``
                                                                                 (``release15.rst``)
1.6      608ee63  ``release-1.6``    14, C3  release 1.5's sources at the root,  ``signoff_clean_608ee63.txt``,
                                             compact derivative                  ``signoff_release16_608ee63.txt``
                                                                                 (``release16.rst``)
1.6.1    c2fc455  ``release-1.6.1``  14, C3  documents and records only: short   ``signoff_clean_c2fc455.txt``,
                                             README, DRC draws, C3's setup loss  ``signoff_release161_c2fc455.txt``
                                                                                 (``release161.rst``)
1.7      fe27ad5  ``release-1.7``    15, C4  functional ECO of the register      ``signoff_release17.txt``,
                                             file around an APB reset, SRAM      ``signoff_release17_fe27ad5.txt``
                                             check derate                        (``release17.rst``)
=======  =======  =================  ======  ==================================  ==========================================

The tag ``release-1.6`` first marked commit a4a67c5, before the derivative
closed, and the commits after 608ee63 add records only. In release 1.6,
release 1.5 was also rebuilt from main at commits 32fe96f and 7a59750 and
signed off again at commit 9b5544a (``runs/signoff_clean_9b5544a.txt``,
``runs/signoff_release16.txt``). Release 1.3's figures against those of
releases 1.2 (run 11) and 1.1 (run 9e) are compared in
``runs/clock_tree.rst``, section 11.2.

Release 1.7 is release 1.6.1's layouts changed by a functional ECO of the
register file, built as runs 15 and C4. The ECO added three gates to the
register file and 95 hold buffers (79 in the derivative), and routed only
the nets that it touched. For integration the following changes:

* An APPLY that completes with ``apb_pslverr`` low at the second to fourth
  ``pclk`` edge after ``presetn`` falls reaches the core
  (*Hakodate-SIC interface*, section 6.1), and the status copies are never
  taken from a snapshot that changes.
* The SRAMs' setup and hold checks carry the 10% derate of their delays, in
  both modes, so the timing models and the SDC views of ``make views``
  carry it too.
* Pins, outline, clock tree, placement, port budgets and scan chains are
  those of release 1.6.1, as the sign-off's frozen check confirmed against
  runs 14 and C3.

Release 1.5 is release 1.4's layout (run 13) changed by a functional ECO of
the APB slave, built as run 14 (``runs/release15.rst``). The ECO removed
the register file's 40 APB port registers with the three clock gates, the
enable gate and the two clock buffers that served only them, put an
inverter in each register's place, closed scan chain 15 over the gaps and
routed 89 nets again. At the APB port the following changes for
integration:

* Every access completes without a wait state, so an access takes two
  ``pclk`` cycles instead of three. ``apb_pready``, ``apb_prdata`` and
  ``apb_pslverr`` are driven from registers as before and change only after
  the edge that ends the setup phase, and a write takes effect at that edge.
* Around an APB reset the accesses complete at the edges of the table of
  *Hakodate-SIC interface*, section 4.1. An access that starts in the first
  cycle after ``presetn`` rises still completes with three wait states.
* The APB inputs now reach the register file through its address decode,
  where release 1.4 sampled them in port registers. Their budgets of 4 ns
  in and out are unchanged, and the worst input path keeps 5.17 ns of setup
  slack at SS and 30.7 ps of hold slack at FF inside the macro (run 14). The
  slow and fast timing models of ``make views`` carry the new arcs.
* Pins, outline, abstract, ``clk`` timing and the other ports are those of
  release 1.4. Scan chain 15 on ``pclk`` is 40 flops shorter (section 7).

An APB master that honours ``apb_pready`` works with either release, so a
top built for release 1.4 needs no change beyond the new views.

Release 1.4 changed no port, pin, constraint, view or figure of release
1.3, and its tests found the wait state that release 1.5 removes. Release
1.3 changed no port, pin or constraint of release 1.2. Its trunk buffers
for the SRAM clocks moved the insertion delays of section 3 by under 2 ps
and changed the power of section 4. Hold at FF has +13.0 ps of margin
inside the macro in both modes with the SRAM checks derated (run 15), so a
top whose flat timing sees up to 10 ps more hold demand at the macro's pins
than the block alone still meets hold there.

10 Compact derivative
=====================

The compact derivative ``hakodate_sic_compact`` is the same design in a
smaller outline, for a chip that needs the area more than the margin. It
has the RTL, ports, modes, constraints, port budgets and registers of the
design of record, so the interface, the port table of section 2 and the
clocks and resets of section 3 apply unchanged. The specification derives its
outline in section 16. The following table gives what differs for
integration.

=============================  =====================  =======================
Item                           Design of record       Compact derivative
=============================  =====================  =======================
die                            242.46 x 121.23 um     220.86 x 110.43 um
die area                       29,393 um2             24,390 um2 (17% less)
core inset                     1.08 um                1.08 um
``dl_in``, ``dl_out`` pins     3% to 33% of the       3% to 22% of the
                               west and east edges    west and east edges
other pin groups               share of each edge     same shares of the
                                                      shorter edges
M8 supply straps               21.6 um pitch          19.8 um pitch, six a
                                                      supply
M9 supply straps               21.6 um pitch          21.6 um pitch
=============================  =====================  =======================

Every pin keeps its edge, layer and order, and its position scales with
the edge except the bus pins, which end level with the derivative's bus
strip. The LEF of each design gives the exact positions, so a chip that
could take either must route to the pins of the one it places, and its
grid must reach the M8 straps of that one. The orientations R0 and MX of
section 2 hold for both.

The following table gives the derivative's figures for the top from
its sign-off run (run C4), beside the design of record's (run 15).

=================================  ======================  ======================
Figure                             Release 1.7 (run 15)    Derivative (run C4)
=================================  ======================  ======================
``clk`` mean arrival at the port   253.1 / 195.4 /         250.8 / 192.5 /
registers, SS / TT / FF            163.2 ps                159.9 ps
largest port register offset, SS   24.7 ps                 18.9 ps
worst hold at FF inside the macro  +13.0 ps, both modes    +12.3 ps functional,
                                                           +13.0 ps shift
standard cells, full / idle        14.57 / 0.869 mW        14.40 / 0.840 mW
power at the sign-off workload     60.0 mW                 59.7 mW
static drop VDD / VSS              1.41% / 1.38%           1.15% / 1.13%
top's share of the 3% limit,       1.59% / 1.62%           1.85% / 1.87%
VDD / VSS
=================================  ======================  ======================

Both designs keep at least 10 ps of hold at FF inside the macro, so a top
whose flat timing sees up to 10 ps more hold demand at the macro's pins
than the block alone still meets hold with either. The derivative's clock
tree delays its port registers with 11 cells, 6 BUFx2 and 5 LVT hold
buffers (HB1xp67 to HB3xp67), which release 1.5's tree does not use; they
are cells of the same library and stand in the netlist view like any
other.
