======================================
Runs 1 and 2: per-bin multiplier count
======================================

1 Cause
=======

The first synthesis of the full design with three per-bin complex
multipliers (``M = 3``) counted 62,726 standard cells against the planned
50,000. The pair engine alone took about 34,600 cells, because every complex
multiplier is a three-stage Booth array with a carry-save tree. Placed at
1.0 GHz, run 1 missed setup by 21.5 ps on the solver's operand select::

    tns max -296.13
    wns max -21.53
    u_pairs    81   -296.1   -21.5  u_pairs.u_solver.cycle[0]/QN
                                   -> u_pairs.u_solver.g_multiplier[1].u_multiplier.right_operand[9]/SI

2 Fix
=====

The per-bin engine was set to two complex multipliers, a pair slot every five
cycles. That takes about 5,000 cells out of the pair engine and brings the
design nearest the planned size, while the block still ends within its budget
(4,998 cycles in the workload run, against 5,400). The outline was sized again
for 54% starting utilization from the new synthesis.

3 Result
========

The following table gives the figures before and after.

==========================  ==================  ==================
Figure                      Run 1 (M = 3)       Run 2 (M = 2)
==========================  ==================  ==================
cells at synthesis          62,726              56,551
cell area at synthesis      about 8,630 um2     7,877 um2
die                         247.3 x 123.7 um    242.5 x 121.2 um
utilization at synthesis    54%                 54.1%
utilization placed          not recorded        56.9%
setup WNS / TNS (placed)    -21.5 / -296 ps     +115.1 / 0 ps
block cycles (workload)     4,743               4,998
flops behind clock gates    not recorded        96.0% of 9,550
SLVT share (placed)         not recorded        7.0%
==========================  ==================  ==================

Run 2's worst setup paths by unit, after placement with ideal clocks::

    u_input      245.9  u_input.burst_read_pointer[0] -> u_input.burst_count[1]
    u_spectral   115.1  u_spectral.u_sequencer.inverse -> u_spectral.u_lane0.partial[0][113]
    u_pairs      129.4  u_pairs.u_solver.cycle[1] -> ...g_multiplier[0].u_multiplier.right_operand[16]
    u_output     208.9  u_input.burst_read_pointer[0] -> u_output.sample_address[8]
    u_downlink   260.2  dl_in[108] -> u_downlink.first_stage[108]

Hold at the fast corner before the clock tree is -15.7 ps on 760 endpoints,
mostly SRAM inputs, which need 50 ps at every corner. Slew, capacitance and
fanout show no violation. ``signoff run --early`` on the placed database
passed all five of its checks (lock, sdc, constrained, exceptions, taps).

The placed layout of run 2 is ``placed.png`` (cell and macro outlines, made by
``scripts/layout_picture.py``): the ten macro columns stand on the north edge
in data-flow order, and the south strip holds the logic and the downlink bus
stages.

4 Not checked
=============

Neither run reached the clock tree or routing, so there is no overflow, DRC or
extracted timing. The scan flops are swapped in but not stitched into chains.
