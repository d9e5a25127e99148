=============================
Run 5: the whole sign-off run
=============================

1 Run
=====

The sign-off command ran whole on run 5's final database, in both modes
(``signoff run signoff/hakodate_sic.toml -j 11 --record``, 35 minutes), and
the project's own checks ran on the same database. The verdict is
SIGNOFF FAIL: 23 checks passed, five failed (``rtl``, ``routing``,
``slack``, ``clocks`` and ``electrical``), and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
Each failed item stands in ``signoff/pending`` with its figure, and
``runs/signoff.csv`` holds the run's main figures.

2 Results
=========

The main figures of the run are given in the following table.

===============================  ==========================  ===================
Figure                           Result                      Limit
===============================  ==========================  ===================
setup WNS, func, SS / TT / FF    +13.3 / +224.1 / +282.1 ps  0
hold, func, SS / TT / FF         +7.8 / +6.1 / +4.5 ps       0
hold, shift, SS / TT / FF        -110.1 / -82.7 / -67.4 ps   0
clk mean arrival, SS             435.7 ps                    --
clk port registers, worst        32.2 ps from the mean       50 ps
clock-pin slew at TT             78.8 ps, 12 pins over       60 ps
signal slew at SS                39 pins over, worst 347.6   320 ps
router violations                1 (M4 spacing)              0
DRC markers judged               0 on 65 of 325 windows      0
IR drop, VDD / VSS               1.26% / 1.15%               3%
power, workload at TT            62.4 mW (44.7 of SRAMs,     --
                                 estimate)
utilization                      61.3%                       --
coverage, lines / branches       99.9% / 99.5%               90%
mutants, all / control           93.3% / 90.0%               85% / 70%
gatesim                          20 of 20 runs               all
===============================  ==========================  ===================

The failing items, as the command printed them::

    fail hold/shift/SS -0.11006 ns (at least 0), scan_in[7] to u_input.log_bytes[65][5]$_DFFE_PP_/SI; 14 of 20064 endpoints miss, by 1.021 ns in all
    fail slew/func/TT 78.778 ps (at most 60), u_output.drain_read$_SDFF_PP0_/CLK; 12 of 9550 pins over
    fail slew/func/SS 39 pins over; worst _65929_/A1 0.3476 ns (at most 0.32), _64524_/A1 0.3474 ns (at most 0.32)
    fail port_buffers 32 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 27 more
    fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: inst:u_input.u_staging_low.u_macro and u_input.high_read_data[0] at 32.145 78.168 um
    fail registers: 1071 of 9870 registers' next states differ from the RTL: u_pairs.u_bins.g_multiplier[0].u_multiplier.partial[0][100], ...

3 Causes
========

The shift-mode hold misses and the port-buffer item have one cause. The
scan stitch connects each ``scan_in`` port straight to the first flop of its
chain, so no buffer stands at the port and hold repair, which ran with the
scan controls free in the functional clocks, saw no path from the port. The
clock-pin slew and the signal slew misses lie behind the long-wire repeater
that the tree builder's repair put on a clock net (``runs/route.rst``). The 39 signal slew misses were
not analysed; the flow's own report after routing shows them too, and no
repair ran after detailed routing.

The ``rtl`` miss is a naming one. Synthesis names the top bit of some
two-dimensional registers differently from the RTL (``high_sum[0][37]`` in
the netlist against ``high_sum[1][18]``), so 13 RTL registers have no
partner, and the registers that read them cannot be matched. The
equivalence of the final netlist with the synthesized one passes, and the
bench passes on both netlists from three random starts and from all ones.

4 Own checks
============

The project's own checks ran on the same database, with the extracted
parasitics of the final stage. Their results are given in the following
table.

=========================  ==============================  =========  =======
Check                      Result                          Limit      Verdict
=========================  ==============================  =========  =======
clock gating               95.99% of 9,550 flops           90%        pass
SLVT share                 6.01% of 68,959 cells           35%        pass
clock insertion, SS        435.7 ps                        600 ps     pass
clock skew, SS             171.1 ps                        200 ps     pass
scan shift                 16 chains, every flop in place  all        pass
power, idle                17.2% of 18.76 mW               15%        fail
power, half rate           60.3% of 18.76 mW               60%        fail
=========================  ==============================  =========  =======

The power ratios count the 1,160 repeaters between the bus ports and the
stages, which take 0.96 mW in every run; without them idle would be 12.7%
and half rate 58.2%. The clock network takes 1.54 mW of the 3.23 mW in idle.
SRAM power is an estimate (the SRAMs' Liberty has placeholder power, and
sign-off takes 1.5 mW for each instance). The operand-isolation check and
the four-state reset simulation read the RTL and the synthesized netlist,
which are unchanged since their last pass in CI, and were not run again on
this database.

5 Next
======

An ECO on the routed database: buffers at the scan ports with hold repair in
shift mode, repair_design for the slew misses, and a reroute of the one M4
net. The clock script's next run (``runs/route.rst``, section 4) should take
the delay-buffer chains and most hold buffers out, which is where the idle
power goes. The next synthesis keeps register names for the ``rtl`` check.
