=================================
Run 13: worst paths of each unit
=================================

1 Source
========

The worst setup path at SS and the worst hold path at FF of each unit of
run 13's final database are listed in ``paths/run13.txt``. They were
written by ``make timing TIMING_STAGE=6_final`` on the final database of the
clean checkout of 263ee6e (run 13's layout), with its routed SPEF for both
corners and the flow's constraints, and each is given there in full
(``report_checks -format full_clock_expanded``). Clock arrivals below are
those of the reports, with the derates of their corner. On every path with no
port at either end, sign-off's timing logs of the same database give the same
slack to 0.1 ps.

The flow's constraints keep the reference register that the clock tree stage
chose for the port budgets
(``u_pairs.u_bins.g_multiplier[0].u_multiplier.partial_0[1][12]``). On the
final database it lies 14.4 ps (SS) and 14.7 ps (FF) before the mean clock
arrival, while sign-off's reference registers
(``u_pairs.u_solver.determinant[35]`` at SS, ``u_pairs.u_bins.weights[8]`` at
FF) lie at the mean (``probes/sram_clock_stages.tcl`` and sign-off's timing
logs). Port paths therefore read about 14 ps better in setup and worse in hold
in the flow's report, and their sign-off figures are given beside them.

2 Setup at SS
=============

The following table gives the worst setup path of each unit and what limits
it.

===================  ========  ========================================================
Unit                 WNS (ps)  Limited by
===================  ========  ========================================================
u_pairs              +55.4     logic depth of the solver's operand select
top                  +57.6     clock gate enable, checked at the gate's early clock
u_spectral           +107.5    cross-unit write enable through a weak NAND2
u_output             +117.8    due-time adder behind a 49-load pointer net
u_downlink           +140.6    input budget and four hold buffers (sign-off +125.7)
u_input              +146.9    fanout of the cadence-log read index
u_pairs_gate         +180.4    reset into the unit gate enables, gate clock two stages
                               early
u_spectral_gate      +183.2    the same
u_output_gate        +291.1    the same
u_sequencer          +321.3    block counter
u_sequencer_gate     +357.9    reset into the unit gate enable
u_registers          +391.9    reset synchronizer to a configuration flag
synchronizers        +797.9    one stage
===================  ========  ========================================================

``u_pairs``. The path runs from the solver's cycle counter
(``u_solver.cycle[1]``) to the right operand of multiplier 0
(``g_multiplier[0].u_multiplier.right_operand[22]``) through 16 cells and
885 ps. The counter bit drives two buffers of 15 and 11 loads (133 ps), and
the select that it decodes drives an XNOR2x2 with 12 loads and a BUFx5 with
35 (134 ps) before the operand mux. The capture register hangs on another
trunk than the launch register and its clock arrives 23.5 ps earlier, of
which the common path gives back 11.0 ps. Logic depth and the select's fanout
limit the path. The next step would be to decode the select from the cycle
count one cycle ahead into a register, which takes the counter and the
35-load net off the path.

``top``. The enable of ``_98459_``, a group gate that synthesis inferred
outside the units, is computed from ``u_pairs.u_solver.batch_size[1]``
through 13 cells, and the last, an AND3x1, drives 12.2 fF at 142 ps of slew
(78 ps, and 14 ps of wire). The gate's clock pin is at its tap's output,
106 ps before the launch register's clock, and the gate needs 60.1 ps of
setup. A clock gate check carries that early clock by construction. The
first thing to try is a larger driver for the enable, since the AND3x1 alone
takes 92 ps.

``u_spectral``. The workspace's write enable for bank 0
(``u_workspace.bank_write_enable[0]``) comes from
``u_pairs.u_bins.pair_write_slot[6]`` through 11 cells in 831 ps. A NAND2x1
with seven loads (8.3 fF) takes 124 ps at 151 ps of slew. The capture
register sits alone on a BUFx2 leaf and its clock arrives 27.2 ps before the
launch register's, 22.1 ps of which the common path gives back. A larger
NAND2 would gain tens of picoseconds, which the path does not need.

``u_output``. The due-time adder (``u_output.due_time[13]``) takes
``u_input.burst_read_pointer[0]`` through 17 cells with a carry chain of two
MAJx2. The pointer bit drives 19 loads (150 ps from clock to output) and a
BUFx3 with 49 loads (89 ps at 165 ps of slew). The capture clock, on the
output gate's branch, arrives 49 ps before the launch clock on the input
unit's free branch, and the common path gives back 21.1 ps. A copy of the
pointer bit for the adder is the change to try against the 239 ps that the
pointer bit and its buffer take.

``u_downlink``. The input ``dl_in[55]`` has a budget of 550 ps, and its path
to ``u_downlink.first_stage[55]`` holds four hold buffers (177 ps) and the
input buffer. Sign-off gives +125.7 ps on it. No change is needed.

``u_input``. The cadence-log read index (``u_output.log_read_index[3]``)
drives three buffers in series of 70, 64 and 80 loads (321 ps) before seven
levels of byte select into ``u_input.log_read_byte[7]``. The next step, if
ever needed, would be a copy of the index register for each group of log
bytes.

Gate enables. The unit gate copies sit at the trunk, so their clock arrives
two stages early (129.2 ps at the worst copy of ``u_pairs_gate`` against
274.8 ps at the launch register) and an ICGx1 needs 65.6 ps of setup. The
reset from the core synchronizer is ORed into every unit enable, and reaches
the copies through an INVx4 of 16 loads and three BUFx16f repeaters. The
block counter of ``u_sequencer``, the configuration flags of ``u_registers``
and the synchronizers keep more than 320 ps.

3 Hold at FF
============

The following table gives the worst hold path of each unit and what limits
it.

===================  ==========  ========================================================
Unit                 Hold (ps)   Limited by
===================  ==========  ========================================================
u_downlink           -0.3        flow's reference register (sign-off +13.75), bus input
u_input              +5.3        the same (sign-off +19.41), sample input
u_pairs              +11.0       SRAM hold time against the SRAM clock's lead
u_spectral           +11.4       skew between two taps on a one-inverter path
u_registers          +12.7       scan shift path, no logic
u_sequencer          +13.2       scan shift path
u_output             +13.4       scan shift path
u_status_reset_sync  +14.2       scan shift path
u_core_reset_sync    +15.0       scan shift path
u_apb_reset_sync     +19.2       scan shift path
top                  +30.2       APB read data output (sign-off, sample output: +23.6)
unit gates           +126.9      enables from sequencer and output registers
===================  ==========  ========================================================

``u_pairs``. The worst hold path of the macro runs from
``u_pairs.u_bins.covariance_write_data[40]`` into ``wd_in[40]`` of SRAM
``u_covariance_low`` through one NOR2x1, 49.7 ps from clock to pin, with no
hold buffer. The SRAM's clock arrives at 125.4 ps, 19.2 ps before the launch
register's at 144.6 ps, and the SRAM needs 50 ps of hold besides the 8 ps of
uncertainty. The SRAM's clock leads the mean of its registers by 56 ps at FF,
but this launch register is among the earliest of them (``clock_tree.rst``,
section 12.2). The ECO stage repairs functional hold to 14 ps on its own
extraction of the routed database, and the final extraction leaves 11.0 ps.
A hold margin of its own for the SRAM inputs in the ECO stage, one buffer of
about 10 ps here, or a clock target for each SRAM against its earliest
launch registers would be tried next.

``u_spectral``. ``u_sequencer.stage_count[4][3]`` feeds
``stage_count[5][3]`` through one INVx1, 37 ps from clock to pin, with no hold
buffer. The launch register's clock comes from one tap through an ICGx1 group
gate (139.3 ps), and the capture register's from a neighbouring tap through
an ICGx4 (163.0 ps), 23.7 ps later, of which the common path gives back
12.8 ps. The same SRAM-input margin would not cover it, so a larger
functional margin in the ECO stage is the change to try, at the cost of more
hold buffers.

Scan shift paths. In ``u_registers``, ``u_sequencer``, ``u_output`` and the
three synchronizers the worst hold path is one flop's output wired to the
next flop's scan input, with no logic and no hold buffer. A scan flop's
29 to 32 ps from clock to output meets 8 ps of uncertainty and 6.5 to 6.8 ps
of hold time, and after the common path the capture clock is 0.3 to 4.3 ps
later than the launch clock. The ECO stage repairs scan inputs to 13 ps on
its own extraction, and these paths needed no buffer. Sign-off times them in
both modes with the same figures. Nothing is planned for them.

Port paths. The bus input ``dl_in[141]`` reaches ``u_downlink.first_stage[141]``
through one hold buffer and the input buffer, and ``in_rx_i[9]`` reaches
``u_input.sample_q[57]`` through four hold buffers (46 ps). In sign-off they
have +13.75 and +19.41 ps, and the worst hold paths of both units are scan
shift paths (+12.1 and +12.9 ps). The ECO stage's constraints
(``5_eco_func.sdc``) have a reference register that lies within 2.1 ps of
the mean on the final database, so ``make timing`` with those constraints
would report the port paths within about 2 ps of sign-off. At the top level, sign-off's worst hold is the sample output
``out_q[2]`` at +23.6 ps.

The unit gates keep more than 126 ps of hold, since their enables come from
registers two stages after the gates' clocks.
