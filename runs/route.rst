=====================================
Run 5: clock tree, routing and layout
=====================================

1 Run
=====

Run 5 takes run 4's placement (16 stitched chains) through the project's
clock script, global and detailed routing on M2 to M7, and the finishing
stage (``make cts route final``). The clock script is described in
*Hakodate-SIC specification*, section 10.3. All figures below come from the
flow's logs of this run at commit 202859b. Timing before the sign-off run
uses the flow's own parasitics (placement estimates after the tree,
global-route estimates after routing) with both corners loaded.

2 Clock tree
============

The tree builder used BUFx12 throughout, with 259 clock gates resized by load
(152 to ICGx2, 67 to ICGx3, 38 to ICGx4) and the 14 SRAM clock pins (six
SRAMs and the read and write clocks of four register files) on leaf buffers
of their own. The following table gives the arrival of ``clk`` at the
registers and the port-register balance, from the script's own report.

==================================  ================  ================
Figure                              After tree        After script
==================================  ================  ================
mean arrival at SS / FF             470.0 / 273.8 ps  468.5 / 273.2 ps
port registers of clk               418               418
worst offset from the mean          +113.9 ps         +33.1 ps
port registers beyond 25 ps         322               192
==================================  ================  ================

Of the offsets left, 191 lie between 25 and 33 ps at SS. One level of the
tree is worth 30 to 40 ps there, so the groups that remain late could only
move by a level and overshoot. The tool's lines::

    [INFO FLW-0953] After the tree: clk mean arrival slow 470.0 ps, fast 273.8 ps; 418 port registers, worst offset +113.9 ps, 322 beyond 25 ps.
    [INFO FLW-0953] After balancing: clk mean arrival slow 468.5 ps, fast 273.2 ps; 418 port registers, worst offset +33.1 ps, 192 beyond 25 ps.
    [INFO RSZ-0046] Found 3795 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10891 hold buffers.

Hold repair after the tree inserted 10,891 buffers (BUFx2) for 3,795
endpoints. Counted by the pin that each buffer chain ends on, 2,157 are scan
inputs, 397 data inputs of flops, about 1,750 inputs of logic gates and the
rest SRAM inputs, which need about 50 ps of hold at every corner. The scan
inputs need them because the chains are stitched by location, so that
neighbours in a chain often sit on different gated branches whose arrivals
differ by up to a few tens of picoseconds. The tree builder balances gated
and free branches through chains of delay buffers (166 in this run), which
also sets the mean arrival of about 470 ps at SS.

The project's clock check (``scripts/check_clock.py``) on the database after
the tree, with placement parasitics, gave the following arrivals of the
flip-flops. Its skew target of 200 ps at SS is missed.

=====  ======  =========  ========  ========  ========
Clock  Corner  Mean (ps)  Min (ps)  Max (ps)  Skew (ps)
=====  ======  =========  ========  ========  ========
clk    SS      485.9      427.5     649.7     222.3
clk    FF      301.3      253.2     422.5     169.3
pclk   SS      167.0      156.9     171.8     15.0
pclk   FF      95.0       87.7      98.3      10.6
=====  ======  =========  ========  ========  ========

The latest 11 flops (``u_input``, for example ``read_pending``) sit on a leaf
that the tree builder's own repair fed through a long-wire repeater, which
costs 161 ps at SS; without them the skew would be about 131 ps. The staging
SRAMs took their leaf buffers from that same branch, so their clock pins
arrive 165 to 177 ps after the flop mean at SS, the pair-engine SRAMs 84 to
93 ps after it and the workspace register files 25 to 28 ps after it. The
script's report (mean 468.5 ps at SS) and the check (485.9 ps) differ by
17 ps on the same database, which is not explained yet.

3 Routing
=========

Global routing finished with no overflow. Its repair inserted 339 more hold
buffers and 10 setup buffers.

====================================  =================  =================
Figure                                After clock tree   After global route
====================================  =================  =================
setup WNS / TNS at SS                 +19.8 ps / 0       +1.0 ps / 0
hold worst, both corners              +7.9 ps            +9.8 ps
standard cells (with taps)            73,850             74,189
utilization, cells and macros         about 61%          61.3%
routing usage M2 / M3 / M4            n/a                36% / 33% / 22%
overflow                              n/a                0
====================================  =================  =================

Detailed routing took 3 h 3 min on 8 threads (10,979 s, 22 GB). The first
pass left 17,508 violations, the next ones 2,083, 1,271, 54, 9 and 4, and
from the eighth pass on one violation stayed until the router stopped at its
64th pass. It is a metal spacing miss on M4 at a read-data pin of the
staging SRAM::

    violation type: Metal Spacing
        srcs: inst:u_input.u_staging_low.u_macro net:u_input.high_read_data\[0\]
        bbox = (32.1330, 78.1440) - (32.1570, 78.1920) on Layer M4

The first pass took an hour and the next two 56 and 38 minutes. Why the
early passes left so many violations was not analysed in this run; the
10,891 hold buffers (15% of the cells) are the first suspect, since they
crowd the M2 and M3 tracks where the demand was highest at global route.

4 Next
======

The next clock run must feed each SRAM leaf buffer from a net whose arrival
matches the flops' (chosen by arrival, as the port-register balance already
does, rather than by distance), and must keep the builder's long-wire
repeaters off the leaf nets. The hold buffers on the scan inputs can be
avoided by ordering each chain by clock leaf after the tree, and the
delay-buffer chains of the builder by a tree of the project's own. None of
these was done in this run.
