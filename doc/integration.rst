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

The views handed to chip integration are listed in the following table.
They are built from the final database, which the flow does not reach yet,
so none of them exists at this stage of the work. Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate and is an estimate.

===============  ============================================================
View             Content
===============  ============================================================
GDS              final layout of the macro
LEF              abstract with pins, obstructions and the M8 and M9 straps
Liberty          timing model at the SS corner (0.63 V, 100 C)
netlist          final Verilog netlist with the scan chains
SPEF             parasitics extracted from the final layout
SDC              one file for each mode, functional and shift
power report     power at full load, half rate and idle from the testbench
===============  ============================================================

9 Status
========

The block is not signed off. The RTL passes its testbench bit-exact against
the reference model, and the flow reaches placement at 1.0 GHz with positive
setup slack at the SS corner. The clock tree, routing, the scan chains and
the hand-off views are still open, and ``runs/`` records the figures of each
run.
