==============================
Run 3: trial of the clock tree
==============================

1 Run
=====

Run 3 built the clock tree on run 2's placement with the flow's stage as it
stands (``make cts``): the tree builder's own structure, the constraints
read again after the tree, and timing repair with both corners loaded and a
10 ps hold margin. The project's own clock script (trunk, SRAM clock pins on
the register tree, port registers balanced to the mean arrival) and the scan
chains do not exist yet, so the run shows what they must fix.

2 Result
========

The figures after the tree and its repair are given in the following table,
from a timing report on the database with placement parasitics.

==============================  ==================  ==================
Figure                          Run 2 (placed)      Run 3 (clock tree)
==============================  ==================  ==================
setup WNS / TNS at SS           +115.1 / 0 ps       +10.4 / 0 ps
hold worst, both corners       -15.7 ps            -16.4 ps
hold endpoints failing          760                 317
hold buffers inserted           --                  3,865
utilization                     56.9%               62%
clk skew, as reported           --                  498 ps
clock-pin slew limit misses     --                  2 leaf buffers
==============================  ==================  ==================

The tool's own lines::

    [INFO RSZ-0046] Found 2920 endpoints with hold violations.
            0 |  0 |    0 | +0.0% | -170.620 | -89804.461 | u_input.zero_low/SI
        final |  4 | 3865 | +3.4% |   -6.679 |   -589.504 | u_downlink.first_stage[60]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    clk period_min = 987.34 fmax = 1012.82
    clkbuf_leaf_19_clk_regs/A   320.00  510.89 -190.89 (VIOLATED)

3 Diagnosis
===========

Almost all hold misses are on the scan inputs. Before stitching, every scan
flop takes SI from its own D net, and the flow's constraints leave
``scan_en`` free so that shift paths get repaired, so the repair buffered
the SI pins of 2,920 flops. Those buffers are wasted once the chains are
stitched, because the real SI paths are flop to flop. The clock skew is set
by the reset synchronizers and unit clock gates, which the tree builder
balances coarsely against the free branches, and two leaf buffers of the
tree exceed the slew limit. ``scan_en`` itself is unbuffered and misses the
slew limit on five SE pins.

4 Next
======

The next run stitches the chains before the tree (so hold repair sees the
real shift paths), buffers ``scan_en`` as a tree, and replaces the stock tree
with the project's clock script: SRAM clock pins moved to the register tree,
port registers balanced to the mean arrival, and a tighter leaf fanout so
that every leaf meets the 60 ps clock-pin slew of sign-off. This run was not
routed, and its database is not kept as a result.
