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

The outline is a rectangle with a 2:1 aspect ratio and its long axis from west
to east. Its size is set from the first synthesis at 54% starting
utilization. The specification estimates a die close to 215 x 108 um, and
``runs/`` records the measured outline. The samples flow from west to east, and the
north edge carries the control ports. The pins are placed by edge as the
following table gives.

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

The macro is closed with a clock uncertainty of 30 ps for setup and 8 ps for
hold, at the SS corner (0.63 V, 100 C) with OCV for setup and at the SS and
FF corners for hold. The top's jitter and its skew to the macro's clock pins
must stay within that uncertainty.

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and may be asserted and released at any time, without regard to their clock.
Each is synchronized inside the macro in three stages and then acts
synchronously, so each must stay low for at least four cycles of its own clock
with that clock running. At power-up both clocks must therefore run while the
resets are low. Either reset can be applied alone and the macro needs no
order between them, but after a core reset the core becomes ready only once
the APB side is out of reset, because it reloads its settings from there.

4 Instances
===========

Each of the four instances has its own sample ports, APB select and downlink
bus. ``clk``, ``pclk`` and the two resets may be shared. Every instance
decodes the same 12-bit register map and returns the same ``ID``, so the top
tells them apart by their APB selects.

The plan estimates about 40 mW of standard-cell power and 15 mW of SRAM power
(1.5 mW for each of the ten SRAMs) per instance at full load. Both are
estimates until the figures of the signed-off database are recorded.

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
its supply pins, and the top joins its own grid to them. The macro is closed
at a static drop of at most 3% per rail, measured from these pins at the
testbench workload. The top's own drop to the pins adds to the macro's, so the
chip's budget for each rail is shared between the two levels, and the top
must keep its part within what remains after the macro's 3%.

7 Scan
======

The macro has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on
``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. They shift at 100 MHz
on both clocks, with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` opens
every clock gate and takes both resets straight from their pins, so the test
controller controls them. In functional operation the top holds
``scan_mode`` and ``scan_en`` low. The SRAMs are not in the chains. The scan
ports have budgets of 4 ns in and out in the shift mode, and the chain lengths
are recorded with the runs.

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
``MANIFEST``                SHA-256 of each file and of the database, and the
                            commit the views were written from
==========================  ====================================================

The power report at full load, half rate and idle from the testbench is
handed over beside them and is not written by ``make views``.

Each view is written by OpenROAD in a session of its own, one for the layout
views, one for each mode's constraints and one for each corner's timing model.
A timing model is written with the Liberty of its own corner alone, because
with the other corner loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. On the clock tree database such a fast model
came out 105 to 269 ps slower than the one written alone, close to the SS
values. SS, TT and FF use the platform's standard-cell libraries of that
corner. The SRAMs have a typical Liberty view only, which stands in at every
corner, so timing through the SRAMs rests on it with a 10% derate and is an
estimate.

The timing models are written from the functional constraints without the
input drivers, because the model would otherwise count the driving cell of the
clock port into every arc. On the clock tree database the driver added 38 to
54 ps to each clock-to-output arc of the SS model. The top applies its own
drivers. The models carry the clock insertion delay to the port registers and
the derates of the functional mode.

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
SDC         both clocks, only ports and pins of the netlist, no sourced file
==========  ====================================================================

The target has been run on run 5's final database (commit 202859b) with
extraction, and all 19 checks of the table passed. That database is not
signed off (section 9), so the views describe a block with open items.

9 Status
========

The block is not signed off. The RTL passes its testbench bit-exact against
the reference model and is frozen at commit 629bf08. Run 5 took it through
the clock tree, routing and the finishing stage, and the whole sign-off run
on that database failed on five checks, which ``signoff/pending`` lists with
their figures: hold in shift mode at the scan inputs, which have no port
buffer, 39 signal and 12 clock-pin slew misses, one M4 spacing miss at a
staging SRAM pin, and the RTL comparison, whose register names differ in the
multiplier pipelines. The idle and half-rate power ratios of the project's
own check are also over their limits. ``runs/`` records the figures of each
run.
