==============================================
Hakodate-SIC interface
==============================================

1 Design
========

The macro ``hakodate_sic`` takes sample pairs from the adjacent DFE and
returns cleaned samples on the 1.0 GHz core clock ``clk``. It is configured
and observed through an APB slave on the 100 MHz clock ``pclk``, which is
asynchronous to ``clk``. A 160-bit downlink bus passes through it from west to
east, and scan ports serve the shift mode. Every input other than a clock or a
reset is sampled by a register on its clock, the APB inputs through the
register file's address decode, and every output is driven by a register.
This document describes release 1.5, whose APB slave answers without a wait
state (section 4.1).

The symbols ``N``, ``L`` and ``G_min`` and the processing of blocks are those
of the specification (*Hakodate-SIC self-interference canceller*). This
document gives what is seen at the ports and registers.

2 Ports
=======

The ports are listed in the following table. An input budget is the delay
outside the macro after the clock edge, and an output budget the delay outside
the macro before the next edge. Both count from the mean clock arrival at the
port registers, and the minimum delay is 0 ps for hold. In the reset column,
a dash marks an input and "none" an output that is not reset.

===================  =====  ===  ======  =======  =========  ==========================================
Port                 Width  Dir  Clock   Reset    Budget     Description
===================  =====  ===  ======  =======  =========  ==========================================
``clk``              1      in   --      --       --         core clock, period 1.0 ns
``rst_n``            1      in   async   --       --         core reset, active low
``pclk``             1      in   --      --       --         APB clock, period 10 ns
``presetn``          1      in   async   --       --         APB reset, active low
``in_valid``         1      in   clk     --       400 ps     sample valid
``in_rx_i``          16     in   clk     --       400 ps     received sample Y, I part
``in_rx_q``          16     in   clk     --       400 ps     received sample Y, Q part
``in_ref_i``         16     in   clk     --       400 ps     DPD observation reference X, I part
``in_ref_q``         16     in   clk     --       400 ps     DPD observation reference X, Q part
``out_valid``        1      out  clk     0        450 ps     cleaned sample valid
``out_i``            16     out  clk     none     450 ps     cleaned sample, I part, with ``out_valid``
``out_q``            16     out  clk     none     450 ps     cleaned sample, Q part, with ``out_valid``
``dl_in``            160    in   clk     --       550 ps     downlink bus from the fronthaul block
``dl_out``           160    out  clk     none     500 ps     downlink bus to the DPD
``apb_psel``         1      in   pclk    --       4 ns       APB select
``apb_penable``      1      in   pclk    --       4 ns       APB enable, high in the access phase
``apb_pwrite``       1      in   pclk    --       4 ns       APB write when high, read when low
``apb_paddr``        12     in   pclk    --       4 ns       APB byte address
``apb_pwdata``       32     in   pclk    --       4 ns       APB write data
``apb_prdata``       32     out  pclk    none     4 ns       APB read data, with ``apb_pready``
``apb_pready``       1      out  pclk    0        4 ns       APB transfer complete
``apb_pslverr``      1      out  pclk    none     4 ns       APB error, with ``apb_pready``
``scan_en``          1      in   both    --       4 ns       scan shift enable
``scan_mode``        1      in   static  --       --         test mode, low in functional operation
``scan_in``          16     in   both    --       4 ns       scan chain inputs
``scan_out``         16     out  both    none     4 ns       scan chain outputs
===================  =====  ===  ======  =======  =========  ==========================================

All samples are 16-bit two's complement. The scan ports are timed only in the
shift mode (section 8), and the resets are described in section 9.

3 Sample interface
==================

3.1 Input
---------

A sample pair is presented by driving ``in_valid`` high at one ``clk`` edge
with Y on ``in_rx_i`` and ``in_rx_q`` and X on ``in_ref_i`` and
``in_ref_q``. The data inputs are not used at an edge where ``in_valid`` is
low. Within a burst, consecutive samples must be ``N`` or ``N + 1`` cycles
apart, where ``N`` is 16 at full rate (61.44 MS/s, on average 16.276 cycles)
and 32 at half rate (30.72 MS/s). The rate of a burst is the applied
``rate_half`` in use when its first sample is accepted.

A sample with ``in_valid`` high at edge ``t`` is handled by its gap
``G = t - t_last`` from the last accepted sample, as the following table
gives. ``N`` is that of the current burst, and ``G_min`` is 6,250 cycles.

=======================  ============  ========================================
Case                     Outcome       Status
=======================  ============  ========================================
core not ready           ignored       none
first after ready        new burst     none
``G < N``                discarded     sticky ``gap_short``
``N <= G <= N + 1``      same burst    none
``N + 2 <= G < G_min``   discarded     sticky ``burst_early``
``G >= G_min``           new burst     none
=======================  ============  ========================================

The core is not ready while it is in reset, clearing its RAMs or reloading
the applied settings after a reset (``STATUS.core_ready`` reads 0). A
discarded sample leaves ``t_last`` unchanged, and the burst then ends
``N + 2`` cycles after its last accepted sample. A single early sample can
therefore cost the rest of its burst. At full rate a sample at ``G = 15`` is
discarded with ``gap_short``, the next one arrives about 31 cycles after
``t_last`` and is discarded with ``burst_early``, and so is every sample after
it until ``G_min`` has passed, when a new burst starts.

3.2 Output
----------

For every accepted sample at edge ``t``, ``out_valid`` is high at edge
``t + L`` with the cleaned sample on ``out_i`` and ``out_q``, and it is low at
every other edge. ``L`` is fixed by the rate of the burst::

    L = 383 * (N + 1) + 5,440

which is 11,951 cycles at full rate and 18,079 at half rate. The output
therefore repeats the input cadence exactly. Ignored and discarded samples,
the zero positions of a padded block, and samples whose output falls due
after a core reset has taken effect (section 9) give no output. Outputs of different bursts
never fall on the same edge, because of ``G_min`` (section 10). The values of
``out_i`` and ``out_q`` are not specified while ``out_valid`` is low.

Block formation, padding and table clears change the output values only, as
specification sections 3, 3.6 and 5.3 give. The output is bit-exact against
the reference model.

4 APB slave
===========

4.1 Protocol
------------

The slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr`` and
without PSTRB or PPROT, so every write sets all 32 bits of its register. An
access has a setup phase (``apb_psel`` high, ``apb_penable`` low) and an
access phase (both high), and it completes at the ``pclk`` edge at which
``apb_pready`` is high in the access phase. ``apb_prdata`` and
``apb_pslverr`` are valid only at that edge. A read changes no register, so
two reads of a register return the same value unless a write, a status update
or a reset comes between them.

``apb_paddr[11:0]`` is a byte address of 32-bit registers. The registers are
at the word-aligned offsets of section 5, and every other offset, unaligned
ones included, is unmapped.

The access phase has no wait state in normal operation. An access whose
setup phase is sampled at rising ``pclk`` edge ``S`` completes at edge
``S + 1``, so it takes two ``pclk`` cycles. A write takes effect at edge
``S``, the edge that ends its setup phase, one edge before it completes.
Every access is answered once. An access phase that the master holds past its
completion edge, which APB does not allow, keeps ``apb_pready`` low and takes
no second effect until a new setup phase or an idle cycle.

Around an APB reset the edges are counted from the first rising ``pclk`` edge
that samples the new level of ``presetn``, which is edge 1. Because
``presetn`` is synchronized in three stages (section 9), the reset acts at
every edge from the fourth after the fall to the third after the rise, and
the slave answers again from the fourth edge after the rise. The following
table gives the completion of an access by the edge of its setup phase.

=====================================  =========================================
Setup phase                            Completion
=====================================  =========================================
edge 1 to 3 after the fall             normal, at edge 2 to 4 after the fall,
                                       with the register values from before
                                       the reset
edge 4 after the fall or later, with   exactly at edge 5 after the rise, with
``presetn`` still low                  the data and ``apb_pslverr`` of the
                                       same access after the reset
edge 1 to 4 after the rise             exactly at edge 5 after the rise, as
                                       above
edge 5 after the rise or later         normal
=====================================  =========================================

No access therefore completes after the fourth edge after the fall until the
fifth edge after the rise. A write held by the reset takes effect at the
fourth edge after the rise, one edge before it completes, and is kept. An
access that starts in the first cycle after the rise completes with three
wait states.

4.2 Errors
----------

``apb_pslverr`` is high at the completion of an access in the cases of the
following table and low otherwise.

==================================  ==========================================
Access                              Outcome
==================================  ==========================================
any access to an unmapped offset    error, reads zero, no effect
write of 1 to ``APPLY.apply``       error and no effect while an apply is busy
                                    or the core is not ready (section 6.1)
write to a read-only register       no error, ignored
read of ``APPLY``                   no error, reads zero
write of 0 to ``APPLY.apply``       no error, no effect
==================================  ==========================================

5 Registers
===========

5.1 Register map
----------------

The registers are listed in the following table. Reserved bits read as zero
and writes to them are ignored. The reset values are those after an APB reset,
which leaves ``STATUS.core_ready`` as it is (section 5.7).

======  =============  ======  =====================================  ==========
Offset  Name           Access  Contents                               Reset
======  =============  ======  =====================================  ==========
0x000   ``ID``         RO      identifier                             0x53494301
0x004   ``CONFIG``     RW      rate, forgetting, floor, batch         0x00000540
0x008   ``SCALE``      RW      forward and inverse halving masks      0x000F001F
0x00C   ``LOADING``    RW      diagonal loading                       0x00000010
0x010   ``APPLY``      WO      transfer of the settings to the core   0x00000000
0x014   ``STATUS``     RO/W1C  apply and core state, sticky errors    see 5.7
0x018   ``BLOCKS``     RO      block count                            0x00000000
0x01C   ``BLOCK_MAX``  RO      longest block                          0x00000000
0x020   ``SOLVER``     RO      solver pointer and batch count         0x00000000
======  =============  ======  =====================================  ==========

Writes to ``CONFIG``, ``SCALE`` and ``LOADING`` change only the register file.
The core works with the applied settings, which an accepted apply copies from
the register file (section 6.1).

5.2 ID
------

``ID`` identifies the macro, as the following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
31:0    ``id``             RO      0x53494301  fixed identifier
======  =================  ======  ==========  ================================

5.3 CONFIG
----------

``CONFIG`` holds the rate and the per-bin and solver settings, as the
following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
0       ``rate_half``      RW      0           1 for half rate (``N = 32``),
                                               0 for full rate (``N = 16``)
3:1     --                 --      0           reserved
6:4     ``forget_shift``   RW      4           forgetting shift ``f``, 0 to 7
7       --                 --      0           reserved
10:8    ``floor_shift``    RW      5           determinant floor shift ``g``,
                                               0 is taken as 1
11      --                 --      0           reserved
12      ``batch_half``     RW      0           1 for 64 slots a batch, 0 for 128
31:13   --                 --      0           reserved
======  =================  ======  ==========  ================================

5.4 SCALE
---------

``SCALE`` selects the transform passes whose result is halved, as the
following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
8:0     ``fwd_mask``       RW      0x01F       bit ``p`` halves forward pass ``p``
15:9    --                 --      0           reserved
24:16   ``inv_mask``       RW      0x00F       bit ``p`` halves inverse pass ``p``
31:25   --                 --      0           reserved
======  =================  ======  ==========  ================================

5.5 LOADING
-----------

``LOADING`` holds the diagonal loading of the weight solve, as the following
table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
19:0    ``loading``        RW      16          loading ``delta``, unsigned, scale
                                               ``2**-11`` like the bin powers
31:20   --                 --      0           reserved
======  =================  ======  ==========  ================================

5.6 APPLY
---------

``APPLY`` starts the transfer of the register file to the core, as the
following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
0       ``apply``          WO      0           writing 1 applies the settings,
                                               with the outcome of section 6.1
31:1    --                 --      0           reserved
======  =================  ======  ==========  ================================

5.7 STATUS
----------

``STATUS`` shows the apply and core state and holds the sticky input errors,
as the following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
0       ``apply_busy``     RO      0           1 while an apply, or the reload
                                               after a core reset, is
                                               transferred
1       ``core_ready``     RO      none        1 while the core accepts samples
7:2     --                 --      0           reserved
8       ``gap_short``      W1C     0           a sample came with ``G < N``
9       ``burst_early``    W1C     0           a sample came with
                                               ``N + 2 <= G < G_min``
31:10   --                 --      0           reserved
======  =================  ======  ==========  ================================

Writing 1 to ``gap_short`` or ``burst_early`` clears it, and writing 0 leaves
it. Writes to bits 0 and 1 are ignored. The sticky bits are held on the APB
side, so a core reset leaves them, while an APB reset clears them.
``core_ready`` follows the core through an APB reset (section 6.3), so it
reads 1 at the first access after that reset if the core is ready.

5.8 BLOCKS
----------

``BLOCKS`` counts the blocks triggered since the last core reset, padded
blocks included, as the following table gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
15:0    ``blocks``         RO      0           blocks triggered, modulo 65,536
31:16   --                 --      0           reserved
======  =================  ======  ==========  ================================

5.9 BLOCK_MAX
-------------

``BLOCK_MAX`` holds the longest block since the last core reset, from the
start of its forward transform to the write of its last output word, as the
following table gives. It reads 0 from a core reset until the first block
after that reset has written its last output word. After a full block has
written its last output word, it reads at least 4,970 and at most 5,400. The
lower bound is the total of the block schedule in specification section 4.1
less its two stall lines, and the upper bound is the block budget. The exact
value depends on the stalls met, so the reference model predicts only these
bounds.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
12:0    ``block_max``      RO      0           longest block, in ``clk`` cycles
31:13   --                 --      0           reserved
======  =================  ======  ==========  ================================

5.10 SOLVER
-----------

``SOLVER`` shows the progress of the weight solver, as the following table
gives.

======  =================  ======  ==========  ================================
Bits    Field              Access  Reset       Meaning
======  =================  ======  ==========  ================================
7:0     ``pointer``        RO      0           next slot to be solved, 0 after
                                               a table clear
23:8    ``batches``        RO      0           batches completed since the last
                                               table clear, modulo 65,536
31:24   --                 --      0           reserved
======  =================  ======  ==========  ================================

6 Settings and status
=====================

6.1 Apply
---------

A write of 1 to ``APPLY.apply`` copies the register file into the applied
settings, which are held in the ``pclk`` domain, and sends them to the core by
a four-phase request and acknowledge. ``STATUS.apply_busy`` reads 1 until the
acknowledge has returned, and while the core is ready it reads 0 again within
eight ``pclk`` cycles of edge ``S`` of the write (section 4.1). The outcome is
decided on the APB side at edge ``S``, which ends the setup phase of the
write, one edge before it completes, from ``apply_busy`` and ``core_ready``
as the APB side holds them just before that edge, as the following table
gives.

==============================  ============================================
Condition                       Outcome
==============================  ============================================
core ready, no apply busy       applied, ``apb_pslverr`` low
apply busy                      no effect, ``apb_pslverr`` high
core in reset or not ready      no effect, ``apb_pslverr`` high
==============================  ============================================

The APB side learns of a core reset, and of the end of one, from
``STATUS.core_ready`` (section 6.3). The core leaves the ready state at the
fourth or fifth ``clk`` edge after ``rst_n`` falls, so an apply whose setup
phase comes within five ``clk`` cycles plus three ``pclk`` cycles after the
fall can still be accepted, and a later one is refused. The core then takes
the new settings through its reload when its reset ends, so the result agrees
with ``apb_pslverr`` in both cases. After a core reset, an ``APPLY`` is
accepted once ``STATUS`` reads ``core_ready`` 1 and ``apply_busy`` 0.

An APB reset leaves ``core_ready`` as it is, so an apply at the first access
after that reset is decided from the state of the core like any other. The
table also decides an apply that completes at the second, third or fourth
edge after ``presetn`` falls, before the reset acts (section 4.1), and an
accepted one reaches the core.

The applied settings change only through an accepted apply or an APB reset.
After a core reset the core reloads the applied settings, never the register
file, so settings that were written but not applied never reach the core.

6.2 Boundaries
--------------

The core takes the applied settings at its own boundaries, as the following
table gives.

=====================================  =========================================
Setting                                Taken at
=====================================  =========================================
``rate_half``                          the first accepted sample of a burst
``fwd_mask``, ``inv_mask``             the trigger of a block
``forget_shift``                       the trigger of a block
``loading``                            the trigger of a block, for the batch
                                       that follows its per-bin processing
``floor_shift``, ``batch_half``        the same as ``loading``
=====================================  =========================================

A setting is in use at every boundary that comes 100 or more ``clk`` cycles
after edge ``S`` of the ``APPLY`` write (section 4.1), and never at a
boundary before edge ``S``. At a boundary in between, either the old or the
new settings apply, so a test that checks the output keeps every boundary out
of that window.

6.3 Status
----------

``STATUS.apply_busy`` is a bit of the APB side. ``STATUS.core_ready`` is
taken into the ``pclk`` domain by a two-stage synchronizer of its own, which
no reset clears. An access whose setup phase comes three or more ``pclk``
cycles after the ready state of the core changes reads the new value.

``BLOCKS``, ``BLOCK_MAX``, ``SOLVER`` and the sticky events are copies of core
values that cross to the ``pclk`` domain by a four-phase request and
acknowledge. They follow the core within 100 ``clk`` cycles plus four ``pclk``
cycles. Each copy changes at one ``pclk`` edge, so a read returns the value
before or after an update and never a mix of the two.

7 Downlink bus
==============

``dl_out`` equals ``dl_in`` of two ``clk`` cycles before, at every edge. The
bus passes through two register stages on an ungated clock branch, so it is
active in idle, and neither reset affects it. Its content is not interpreted.
In the shift mode the stages are part of the scan chains and ``dl_out`` is
not defined.

8 Scan ports
============

``scan_mode`` is held low in functional operation and high in the shift mode,
where it opens every clock gate and connects the resets straight from
``rst_n`` and ``presetn``, past their synchronizers. ``scan_en`` high shifts
the chains. There are 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15
on ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``, at 100 MHz on both
clocks. The chains are stitched by the flow, so in the RTL ``scan_en`` and
``scan_in`` are unused and ``scan_out`` is tied low. In functional operation
``scan_out`` is not defined.

The shift mode is entered with both resets low. A reset that stays low
until ``scan_mode`` has fallen keeps its domain in reset, and its release
then acts as section 9 gives. A reset that is released while ``scan_mode``
is high leaves its domain undefined, since every clock gate is then open.
The registers and outputs of that domain are not defined until the reset
has been asserted again, with ``scan_mode`` low, for at least four cycles of
its clock. The core loads its settings from the APB side when its reset
ends, so ``rst_n`` must not rise before the APB side has left such a reset.

9 Resets
========

``rst_n`` and ``presetn`` may be asserted and released at any time and must
stay low for at least four cycles of their own clock, with that clock
running. At power-up, ``presetn`` must have been low for four ``pclk``
cycles before ``rst_n`` first rises. Each reset is synchronized into its own
domain in three stages and then acts synchronously. What each reset edge
does at the ports is given in the following table.

================================  ================================================
Edge                              Effect at the ports
================================  ================================================
``rst_n`` falls                   ``out_valid`` stays low from the fifth ``clk``
                                  edge after the fall. Samples in flight and their
                                  outputs are discarded. The APB registers,
                                  the applied settings, the sticky bits and
                                  ``dl_out`` are unchanged.
``rst_n`` low                     ``in_valid`` is ignored and ``core_ready`` reads
                                  0 (section 6.1).
``rst_n`` rises                   The core clears the staging, covariance and
                                  weight RAMs in 256 cycles and reloads the
                                  applied settings. A sample in the first cycle
                                  after the rise is ignored, and a sample 600 or
                                  more ``clk`` cycles after the later of this rise
                                  and the rise of ``presetn`` is handled by
                                  section 3.1. Between the two, the outcome is
                                  not specified.
``presetn`` falls                 ``apb_pready`` is low from the fifth ``pclk``
                                  edge after the fall. The register file and
                                  the applied settings return to their defaults,
                                  no request is raised, and the core keeps the
                                  settings it holds.
``presetn`` rises                 An access whose setup phase comes before the
                                  fifth ``pclk`` edge after the rise completes
                                  at that edge (section 4.1). Status copies are
                                  valid again after 100 ``clk`` cycles plus four
                                  ``pclk`` cycles.
================================  ================================================

The core reloads its settings from the APB side, so after a core reset it
becomes ready only once the APB side is out of reset.

10 Concurrent requests
======================

The places where two requests can meet on one register, port or memory, and
the outcome in each, are given in the following table. The memories are
internal, and their rules are listed because they fix the block timing that
the output relies on.

.. list-table::
   :header-rows: 1
   :widths: 34 46

   * - Requests
     - Outcome
   * - W1C write and a new sticky event taken at the same ``pclk`` edge,
       the edge that ends the setup phase of the write (section 4.1)
     - The bit stays set (set wins). An event taken one edge earlier is
       cleared by the write.
   * - ``APPLY`` while an apply is busy
     - ``apb_pslverr`` high and no effect. The transfer in flight goes on.
   * - ``APPLY`` during a core reset
     - ``apb_pslverr`` high and no effect, with the window after ``rst_n``
       falls that section 6.1 gives.
   * - APB reset while the core reloads its settings after a core reset
     - The core takes either the applied copy from before the reset or the
       defaults, and becomes ready as section 9 gives.
   * - Writes to ``CONFIG``, ``SCALE`` or ``LOADING`` while an apply is busy
     - Always accepted. The transfer in flight carries the applied copy.
   * - ``APPLY`` near a boundary
     - The 100-cycle rule of section 6.2.
   * - Sticky event while ``presetn`` is low or next to its edges
     - Not specified. Tests keep sticky events away from APB reset edges.
   * - Sample at ``G < N`` or at ``N + 2 <= G < G_min``
     - Discarded with a sticky bit (section 3.1).
   * - Last sample of a burst and the first of the next
     - ``G_min`` keeps them apart. The first full-rate output after a
       half-rate burst comes at least 122 cycles after its last output.
   * - Solver and per-bin engine on the covariance and weight RAMs
     - Never at once. The per-bin phase waits for the solver batch
       (sequencer interlock), and the table clear runs only when both are
       idle.
   * - Staging writer and the first forward pass on a staging bank
     - The write goes first and the read waits one cycle, at most 18 cycles
       a block.
   * - Output drain and output streamer on the output RAM
     - The streamer goes first and the drain yields, at most 7 cycles a
       block.
   * - Forward transform of one block and drain of the block before on the
       workspace
     - The forward transform waits until the block before has written its
       last output word.
   * - Read and write of one row of a workspace bank in one cycle
     - Never happens by construction. The model of the register file
       returns the old word.
