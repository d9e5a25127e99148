==============================================
Hakodate-SIC self-interference canceller
==============================================

.. This file is the specification. Every number that the reference model,
   the RTL and the testbench share is given here once.

Release 1.6.1: this specification describes release 1.5, the design of
record, and the compact derivative of section 16, which has the same RTL in
a smaller outline. Release 1.5's layout is run 14: release 1.4's final
database (run 13) changed by a functional ECO of the APB slave. The
Hakodate-SIC integration notes, section 9, give each release's commit and
sign-off runs. The register file now answers an APB
access at the ``pclk`` edge that ends its setup phase, so every access
completes without a wait state, as the Hakodate-SIC interface, section 4.1,
gives. Release 1.4 (commit 8c68fa9, run 13) answered one edge later, with
one wait state on every access, and otherwise has the same design. Release
1.4 added verification to release 1.3: a twelfth run of the top-level
testbench and unit testbench checks of clock gates, SRAM enables and
register loads. Release 1.3 adds to release 1.2 a unit gate over the input
unit's cadence log (section 10.2) and a trunk buffer for the SRAM clock
gates of each quarter (section 10.3). Release 1.3 was commit 263ee6e (run
13), release 1.2 commit f0a6aaa (run 11), release 1.1 commit 9e342e5 (run
9e), release 1.0 commit 3901650 (run 8e).

1 Design
========

Hakodate-SIC is a frequency-domain, widely-linear self-interference canceller
for one antenna path of a subband-full-duplex radio unit. It takes the received
uplink sub-band (Y) and the DPD observation reference (X) as 16-bit I/Q samples
at 61.44 MS/s, cancels the leakage of X into Y with per-bin weights on
mirror-bin pairs, and returns cleaned samples at a fixed latency. The front-end
ASIC holds four instances, one per antenna path of its 4T4R 100 MHz carrier.

The block is one flat ASAP7 hard macro named ``hakodate_sic`` with a 1.0 GHz
core clock ``clk`` and a 100 MHz APB clock ``pclk``, asynchronous to each
other. A 160-bit downlink sample bus crosses the macro from west to east
through two register stages and takes no part in the cancellation.

Processing is overlap-save on 512-point blocks with 384 new samples each, after
the overlap-save structure of *FPGA-based Acceleration of FT Convolution for
Pulsar Search Using OpenCL*, section "OLS-FD", and its practice, in the
subsection "TOLS-FD", of weighting spectra in the FFT's bit-reversed output
order. Unlike that
reference, the arithmetic here is fixed point. Spectra stay in the forward
transform's bit-reversed output order up to the inverse transform, and the
covariance and weight tables are kept in the same order, so no reorder buffer
exists.

2 Number formats
================

2.1 Conventions
---------------

All values are two's-complement integers unless marked unsigned. Complex
values hold an I (real) and a Q (imaginary) part of the same width.

The rounding function ``rnd(v, s)`` divides an integer ``v`` by ``2**s`` and
rounds half to even:

* for ``s = 0`` it returns ``v``;
* otherwise ``q = floor(v / 2**s)``, ``r = v - q * 2**s``, ``h = 2**(s-1)``;
  the result is ``q + 1`` when ``r > h`` or when ``r = h`` and ``q`` is odd,
  and ``q`` otherwise.

For a complex value, ``rnd`` acts on each part. ``sat(v, w)`` clamps ``v`` to
the signed range of ``w`` bits, ``[-2**(w-1), 2**(w-1) - 1]``, and
``usat(v, w)`` clamps to ``[0, 2**w - 1]``. ``conj`` negates the Q part.
``bitrev9(a)`` reverses the nine bits of ``a``.

2.2 Formats in use
------------------

The following table lists every stored format.

=====================  ======  ===========  ===================================
Quantity               Width   Scale        Notes
=====================  ======  ===========  ===================================
input and output       16      integer      I and Q each
spectrum value         16      integer      I and Q each, saturated
twiddle factor         16      2**-15       I and Q each, in [-32767, 32767]
bin power P            22      2**-11       unsigned, of the raw product
cross term, spectra    21      2**-11       I and Q each, of the raw product
weight W               16      2**-12       I and Q each, range [-8, 8)
loading                20      2**-11       unsigned, same scale as P
=====================  ======  ===========  ===================================

3 Block processing
==================

3.1 Block contents
------------------

Each block holds 512 time positions ``n = 0 .. 511``. Positions 128 to 511
carry the block's 384 new sample pairs in arrival order, and positions 0 to 127
carry the last 128 new samples of the previous block of the same burst
(the overlap history). In the first block of a burst the history positions are
zero. In a padded block (section 5.3) that holds ``m < 384`` real samples, the
positions ``128 + m`` to 511 are zero.

Let ``y[n]`` and ``x[n]`` be the received and reference samples at position
``n``. The block produces cleaned samples ``e[n]`` for ``n = 128 .. 511``,
which are output in order, the first ``m`` only for a padded block.

3.2 Forward transform
---------------------

Both ``y`` and ``x`` pass through the same radix-2 decimation-in-frequency
transform of nine passes ``p = 0 .. 8``. In pass ``p`` the half-span is
``h = 256 >> p``. Each pass has 256 butterflies, indexed ``q = 0 .. 255`` in
issue order. Butterfly ``q`` works on positions ``i0`` and ``i1 = i0 + h``,
where ``i0`` is ``q`` with a zero bit inserted at bit position ``8 - p``, and
uses twiddle index ``t = (q mod h) << p``::

    s      = a + b                      (17 bits)
    d      = a - b                      (17 bits)
    a'     = sat(rnd(s, f_p), 16)
    b'     = sat(rnd(d * W(t), 15 + f_p), 16)

Here ``a`` and ``b`` are the values at ``i0`` and ``i1``, ``a'`` and ``b'``
replace them, ``d * W(t)`` is the exact complex product, and ``f_p`` is bit
``p`` of the forward scale mask (1 halves the pass). After pass 8, position
``a`` holds bin ``bitrev9(a)``.

The twiddle factor ``W(t)``, ``t = 0 .. 255``, has the parts::

    W_I(t) = clamp(rnd_real(32768 * cos(2 * pi * t / 512)), -32767, 32767)
    W_Q(t) = clamp(rnd_real(-32768 * sin(2 * pi * t / 512)), -32767, 32767)

where ``rnd_real`` rounds a real number half to even. The table is generated
once and stored as a constant ROM.

3.3 Per-bin processing
----------------------

The 512 bins form 256 pair slots. Slot ``s = 1 .. 255`` holds the bin at
address ``a = 2s`` (bin ``k = bitrev9(2s)``, ``k < 256``) and its mirror
``512 - k``, which lies at address ``a XOR (2**h - 1)``, where ``h`` is the
position of the highest set bit of ``a``. Slot 0 holds bins 0 and 256, at
addresses 0 and 1, which are their own mirrors. In what follows, index ``k``
means the even-address member of a slot and ``m`` its mirror. ``Y`` and ``X``
are the forward transforms of ``y`` and ``x``.

Slots are processed in the order ``s = 0 .. 255``. For each slot the seven
instantaneous products are, as exact integers::

    pk = |X_k|**2          pm = |X_m|**2          c  = X_k * X_m
    s1 = conj(X_k) * Y_k   s2 = X_m * Y_k
    s3 = conj(X_m) * Y_m   s4 = X_k * Y_m

In slot 0, ``c``, ``s2`` and ``s4`` are held at zero, so that bins 0 and 256
are solved strictly linearly.

Each covariance entry ``v`` (``Pk``, ``Pm``, ``C``, ``S1`` to ``S4``) is
updated with forgetting shift ``f`` (0 to 7) from its product ``u``::

    i     = rnd(u, 11)
    v'    = clamp(v + rnd(i - v, f))

with ``clamp`` equal to ``usat(., 22)`` for the powers and ``sat(., 21)`` on
each part of the others. The instantaneous value ``i`` itself is clamped the
same way before the update.

The cleaned spectrum uses the weights ``W1k, W2k, W1m, W2m`` held for the slot
at the start of the block (section 3.5)::

    E_k = sat(Y_k - rnd(W1k * X_k + W2k * conj(X_m), 12), 16)
    E_m = sat(Y_m - rnd(W1m * X_m + W2m * conj(X_k), 12), 16)

where the two products are added exactly before rounding. ``E`` replaces ``Y``
at the same address.

3.4 Inverse transform
---------------------

The cleaned spectrum, in bit-reversed order, passes through a radix-2
decimation-in-time transform of nine passes ``p = 0 .. 8`` with half-span
``h = 1 << p``. Butterfly ``q`` works on ``i0`` (``q`` with a zero inserted at
bit position ``p``) and ``i1 = i0 + h`` with twiddle index
``t = (q mod h) << (8 - p)``::

    m_t    = b * conj(W(t))             (exact)
    a'     = sat(rnd(a * 2**15 + m_t, 15 + g_p), 16)
    b'     = sat(rnd(a * 2**15 - m_t, 15 + g_p), 16)

where ``g_p`` is bit ``p`` of the inverse scale mask. After pass 8, position
``n`` holds ``e[n]`` in natural order. The order in which butterflies of one
pass are issued does not change the result.

3.5 Weight solve
----------------

After the per-bin processing of every block, the solver runs one batch of
``B`` consecutive slots, starting at its slot pointer and wrapping at 256.
``B`` is 128, or 64 when the batch setting is set. The pointer then advances
by ``B``. A batch reads the covariance as updated by that block, and the
weights it writes are used from the next block on. With ``B = 128`` every
slot is solved once every two blocks.

For each slot, with loading ``delta`` and floor shift ``g`` (section 7)::

    A  = Pk + delta                     B  = Pm + delta
    D  = A * B - (C_I**2 + C_Q**2)
    T  = (A + B) << g

When ``D <= T`` the four weights of the slot are zero. This floor covers the
rank-one covariance after the first block, a coherent reference such as a
real-valued one, and slot 0 with a silent bin, where rounding of the stored
entries leaves ``D`` a small multiple of ``A + B`` instead of zero.

Otherwise the numerators are, exactly::

    N1 = B * S1 - conj(C) * S2          N2 = A * S2 - C * S1
    N3 = A * S3 - conj(C) * S4          N4 = B * S4 - C * S3

The reciprocal of ``D`` comes from a seed table and one Newton step::

    e  = position of the highest set bit of D
    mq = floor(D * 2**(15 - e))         (16 bits, 2**15 <= mq < 2**16)
    r0 = R[(mq >> 8) - 128]             (seed table, 128 entries)
    u  = 2**32 - mq * r0
    r1 = rnd(r0 * u, 31)                (17 bits unsigned)

with ``R[j] = rnd_real(2**31 / (2**15 + 256 * j + 128))``. The weights are::

    W1k = sat(rnd(N1 * r1, e + 4), 16)  W2k = sat(rnd(N2 * r1, e + 4), 16)
    W1m = sat(rnd(N3 * r1, e + 4), 16)  W2m = sat(rnd(N4 * r1, e + 4), 16)

on each part. The solver's settings are those of the block whose per-bin
processing precedes the batch, so a batch never mixes two settings.

3.6 Table clear
---------------

The covariance and weight tables are all zero, and the solver pointer is 0,
after a core reset. They are cleared the same way, with the solver pointer
and the batch count returned to 0, before the per-bin processing of the
first block of a burst whose rate differs from the rate of the previous
burst, and after the solver batch that follows the previous block. Weights
learnt at one bin spacing would otherwise add leakage at the other. The
first burst after a core reset has no previous burst.

4 Timing of a block
===================

4.1 Block schedule
------------------

A block is triggered when its 384th new sample is accepted, or for a padded
block ``N + 2`` cycles after the last sample of the burst (section 5.3). The
forward transform starts when the block is triggered and the previous block
has written its last output word, since both use the workspace. The phases follow in order: forward transform,
table clear when due, wait for the previous solver batch, per-bin processing,
inverse transform, and output drain, while the solver batch of the block runs
beside the inverse transform, the drain and the next block's forward
transform.

=====================  ==============================================  =======
Phase                  Work                                            Cycles
=====================  ==============================================  =======
forward                9 passes, one lane a stream, 256 a pass         2,304
staging stalls         input writes take the staging port first        18
per-bin                256 slots, one every 5 cycles (M = 2)           1,292
inverse                9 passes, two lanes, 128 a pass                 1,152
output drain           384 samples, two a cycle                        192
drain stalls           the output streamer reads first                 7
phase drains           pipeline fill at three phase changes            30
total                                                                  4,995
budget                 forward start to last output word written       5,400
=====================  ==============================================  =======

4.2 Latency
-----------

Every cleaned sample leaves exactly ``L`` cycles after its input sample was
accepted: ``out_valid`` is high at clock edge ``t + L`` when ``in_valid`` was
accepted at edge ``t``. ``L`` is fixed by the rate of the burst::

    L = 383 * (N + 1) + 5,440

which gives 11,951 cycles at full rate (``N = 16``) and 18,079 at half rate
(``N = 32``). The first term covers a block whose 383 gaps are all long, the
second the block budget and 40 cycles of input and output registers.

5 Bursts
========

5.1 Sample cadence
------------------

Input arrives in bursts (uplink slots). ``N`` is 16 at full rate
(61.44 MS/s) and 32 at half rate (30.72 MS/s). Within a burst consecutive
accepted samples are ``N`` or ``N + 1`` cycles apart. The rate is taken from
the settings in use when the first sample of a burst is accepted and holds
for the whole burst.

5.2 Acceptance rules
--------------------

A sample with ``in_valid`` high at edge ``t`` is handled by its gap
``G = t - t_last`` from the last accepted sample, as the following table
gives. ``G_min`` is 6,250 cycles, one block period at full rate.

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

Here ``N`` is that of the burst of the last accepted sample. A discarded
sample leaves ``t_last`` unchanged, so a burst whose cadence is broken ends
``N + 2`` cycles after its last accepted sample.

``G_min`` keeps the engine, the staging ring and the output port free of
overlap. A padded block may wait for the engine behind a full block, and
still finishes within ``G_min`` plus its own budget. After a half-rate burst,
a full-rate one whose first sample comes ``G_min`` after the last half-rate
sample has its first output due 122 cycles after the last half-rate output.

5.3 Padded block
----------------

When a burst ends with ``m`` new samples (``1 <= m <= 383``) in an open block,
that block is triggered ``N + 2`` cycles after the last accepted sample, with
positions ``128 + m`` to 511 zero, and only its ``m`` real samples are output.
A whole uplink slot of 30,720 samples is 80 blocks, so padding normally
happens only after a reset in mid-slot or at the end of a slot of another
length.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and must stay low for at least four
``clk`` cycles. It is synchronized into the core domain in three stages.

A core reset alone clears every core register, discards the samples in flight
and their outputs (``out_valid`` stays low), and leaves the APB registers and
the applied settings (section 7.2) unchanged. Because ``rst_n`` is
synchronized, an output due at one of the first four ``clk`` edges after
``rst_n`` falls may still leave, and a sample in the first 8 may still set a
sticky bit. When the reset ends, the core clears the staging, covariance and
weight RAMs in 256 cycles and requests the applied settings from the APB
side. It accepts samples once both are done, with the applied settings in
use. A sample in the first cycle after ``rst_n`` rises is always ignored. A
sample 600 or more ``clk`` cycles after the later of the rises of ``rst_n``
and ``presetn`` is always handled as section 5.2 gives. Between the two,
whether a sample is ignored is not specified. No phase of a block, the
output drain included, starts after a core reset before a block is
triggered.

6.2 APB reset
-------------

``presetn`` is asserted asynchronously and must stay low for at least four
``pclk`` cycles. An APB reset alone returns the register file and the applied
settings to their defaults, holds ``apb_pready`` low, and raises no request
to the core, which keeps processing with the settings it holds. An access
that starts in the first cycle after ``presetn`` rises is held with
``apb_pready`` low for up to three ``pclk`` cycles and then completes
normally.

7 Registers
===========

7.1 Register map
----------------

The registers, their fields, reset values and access rules are given in
*Hakodate-SIC interface*, section 5. The defaults are full rate, forgetting
shift 4, floor shift 5, a batch of 128, forward passes 0 to 4 and inverse
passes 0 to 3 halved, and loading 16. The nine halvings restore unit gain
from input to output. With every forward pass halved, a reference at an rms
level of 2**12 gives bin powers of a few LSB, which the determinant floor
rejects, so the defaults split the halving between the two transforms. A
floor shift of 0 is taken as 1.

7.2 Applying settings
---------------------

Writes to CONFIG, SCALE and LOADING change only the register file. A write of
1 to APPLY bit 0 copies the register file into the applied settings, which
live in the ``pclk`` domain, and transfers them to the core by a four-phase
request and acknowledge, during which STATUS.apply_busy reads 1. Like
every write, an APPLY write acts at the ``pclk`` edge that ends its setup
phase, one edge before it completes, and its outcome is decided there:

==============================  ============================================
Condition                       Outcome
==============================  ============================================
core ready, no apply busy       applied, ``apb_pslverr`` low
apply busy                      no effect, ``apb_pslverr`` high
core in reset or not ready      no effect, ``apb_pslverr`` high
==============================  ============================================

The applied settings change only through an accepted apply or an APB reset.
After a core reset the core reloads them, never the register file, so a
set of settings that software has written but not applied never reaches the
core. The reload uses the same handshake, so STATUS.apply_busy also reads 1
while it is transferred, and an APPLY after a core reset is accepted once
STATUS reads ``core_ready`` 1 and ``apply_busy`` 0.

The core takes the settings at its own boundaries: the rate at the first
sample of a burst, the scale masks and the forgetting shift when a block is
triggered, and the solver settings (loading, floor shift, batch size) when a
block is triggered, for the batch that follows that block's per-bin
processing. A setting is in use at every boundary that comes 100 or more
``clk`` cycles after the ``pclk`` edge that ends the setup phase of the
APPLY write (edge ``S`` of *Hakodate-SIC interface*, section 4.1), and never
at a boundary before that edge. For a boundary between the two, either the
old or the new settings apply.

7.3 Status
----------

The status registers other than ``core_ready`` are copies of core values
that cross to the ``pclk`` domain by a four-phase request and acknowledge.
They follow the core within 100 ``clk`` cycles plus four ``pclk`` cycles.
``core_ready`` crosses through a two-stage synchronizer of its own, which no
reset clears, so it follows the core within three ``pclk`` cycles and holds
its value through an APB reset. A sticky bit (``gap_short``,
``burst_early``) is set by the core and cleared by writing 1 to it. When a
clear and a new event meet at the edge that ends the clearing write's setup
phase, the bit stays set.
The sticky bits are held on the APB side, so a core reset alone leaves them
as they are and an APB reset clears them. After an APB reset the other
copies follow the core again within the same bound.
``core_ready`` is 1 once the core accepts samples after its reset.

BLOCK_MAX holds the longest time seen since core reset from the forward start
of a block to the write of its last output word. SOLVER holds the solver's
next slot and the number of batches completed since the last table clear,
modulo 65,536.

8 Ports
=======

The ports, their clocks, budgets and reset values are given in
*Hakodate-SIC interface*, section 2. Every input and output except the clocks
and resets is sampled or driven by a register on its own clock. The APB
inputs reach the registers of the register file through its address decode
and write enables, so that an access is answered at the edge that ends its
setup phase. The APB budget leaves 6 ns of the ``pclk`` period for that
logic, and its worst path keeps 5.17 ns of setup slack at SS in run 14. The
other inputs are sampled by port registers.

9 Memories
==========

All ten SRAMs are ASAP7 platform macros behind wrappers.

============  ======================  =====  ====================================
Memory        Macro                   Count  Contents
============  ======================  =====  ====================================
staging       ``fakeram_256x64``      2      ring of 512 sample pairs
workspace     ``fakeregfile_128x64``  4      512 bins of both spectra
covariance    ``fakeram_256x128``     2      one pair slot a word across both
weights       ``fakeram_256x128``     1      four weights of a slot a word
output        ``fakeram_256x64``      1      ring of 512 cleaned samples
============  ======================  =====  ====================================

Each SRAM is enabled only in the cycles in which it is read or written.

9.1 Staging
-----------

The staging ring holds 512 sample pairs at ring address ``r``; bank
``r[8]``, row ``r[7:0]``. A word is ``{rx_i, rx_q, ref_i, ref_q}`` from bit
63 down. New samples are written in ring order. A write takes the bank's port
ahead of a read of the forward transform's first pass, which then waits a
cycle.

9.2 Workspace
-------------

Address ``a`` (9 bits, in bit-reversed bin order in the spectral phases and in
time order after the inverse transform) lives in bank
``{a[1]^a[2]^...^a[7], a[0]^a[8]}`` at row ``a[8:2]``. A word holds
``{Y_I, Y_Q, X_I, X_Q}`` from bit 63 down. Butterfly partners differ in one
address bit and a bin and its mirror differ in the low ``h`` bits, so each
pair always lies in two different banks. A bank is never read and written at
the same row in one cycle; the model of the register file returns the old
word if it were.

9.3 Covariance and weights
--------------------------

The covariance word of slot ``s`` is 256 bits across the two covariance
macros at row ``s``. From bit 255 down it holds ``Pk`` (22), ``Pm`` (22),
``C`` (21 + 21), ``S1``, ``S2``, ``S3``, ``S4`` (21 + 21 each), and two zero
bits. The weight word of slot ``s`` holds ``W1k, W2k, W1m, W2m`` (16 + 16
each) from bit 127 down. The per-bin engine and the solver never run at the
same time, so the single port of each macro is never contended.

9.4 Output
----------

The output ring holds 512 cleaned samples, two a word (``{e_I, e_Q}`` of the
even sample in bits 63 to 32). The output streamer reads a word one sample
period ahead of its due time and takes the port before the drain.

10 Clocks and clock gating
==========================

10.1 Clock domains
------------------

``clk`` drives the datapath, the sample ports and the downlink bus. ``pclk``
drives only the APB slave, the register file, the applied settings and the
status copies. Settings and status cross between the two as multi-bit values
held stable under a four-phase request and acknowledge, whose request and
acknowledge each pass a two-stage synchronizer. Each reset is synchronized in
its own domain (section 6). Every crossing and every asynchronous input is
constrained by a maximum delay of 1 ns without clock latency, and has a listed
crossing scheme.

10.2 Clock gating
-----------------

Clock gating is in two levels. A unit gate near the root stops each engine
(transform lanes, per-bin engine, solver, output drain) between its phases,
with its enable from the sequencer. One more unit gate stops the input
unit's cadence log (section 5.1), whose 96 bytes and write pointer load
only on a staging write, at most once a sample; its enable is that write.
Below it, every register group that is not
loaded in every cycle has a load enable, which synthesis maps to a gate of its
own, so the fine-grained gates follow their valid or enable. At least 90% of
the flops sit behind a gate. In idle, with no sample arriving and no output
pending, every unit gate is closed and the input unit's time base for burst
start times holds. Every gate uses the kit's integrated clock gate
with ``scan_mode`` on its test enable.

The synchronized reset is ORed into every gate enable and lasts at least three
cycles, so that flops behind a closed gate are reset too. The downlink bus
stages and all synchronizers sit on ungated branches, the bus because it is
active in idle and the synchronizers because they must sample in every cycle.

Every multiplier takes its operands from registers that load only when the
product is used, or through an AND with its valid, so that no multiplier
toggles while its result is unused.

10.3 Clock tree
---------------

Both clocks enter at the middle of the north edge. Each clock gets a tree of
its own, built by the project's clock script in place of the flow's tree
builder. Every flop sees the same five stages from the clock port, given in
the following table. Where a flop has no gate at the unit or the group
stage, a buffer stands in for the gate, so the free branch (ungated flops,
synchronizers, bus stages) has the same depth as the gated ones and no chain
of delay buffers balances the two.

=====  ==========================  ======================================  ==========  =====
Stage  Cell                        Drives                                  Loads       Span
=====  ==========================  ======================================  ==========  =====
root   BUFx24, one for each half   the trunk buffers of its half           2 or 3      --
trunk  BUFx24, one for each        the unit stage of its quarter           --          --
       quarter
SRAM   BUFx24, one for each        the SRAM clock gates of its quarter     --          --
trunk  quarter with SRAMs
unit   unit gate or BUFx12         taps of one unit in one region          at most 4   40 um
tap    BUFx16f                     the group stage of one unit and region  at most 10  70 um
group  group gate or BUFx8         flop clock pins                         at most 16  28 um
=====  ==========================  ======================================  ==========  =====

The span is the half-perimeter of the box around a driver's loads. The
script cuts the loads of each driver across the longer side of their box,
into parts of equal count, until every part keeps to the limits of its
stage, and places the driver at the centre of its part. A unit gate
(sequencer, spectral, pairs, output, cadence log) or a group gate that synthesis inferred
gets one copy for each part, with the same enable and test enable. The
group gate therefore drives its flops directly, and a leaf net never has a
repeater. A stand-in of the unit stage or a tap that would drive a single
cell of the stage below, which would make it a delay buffer, instead has
that cell split in two: half of the cell's loads, those to one side, move
to a copy of it placed among them.

The trunk is an H. The two root buffers sit side by side just below the
clock pin and drive one arm each, down the middle of the die and out to the
centres of the two quarters of their half, where the trunk buffers sit. The
macro columns divide the die into regions: a channel between the middles of
two neighbouring columns (one at each side of the field), and the stretch
of the south strip under each channel. The taps are cut by unit and region,
and the unit gate copies sit at the taps that they drive, so that a closed
unit also stops its tap nets. Only the root, the trunk and SRAM trunk
buffers, the stand-ins of the free branch and the clock pins of the gates
run in idle.

Each SRAM clock pin gets a copy of its unit gate beside it (a buffer for
the staging SRAMs, which are on the free branch), fed from the SRAM trunk
buffer of its quarter, which sits among the feeds and drives nothing else,
so that no load of the unit stage on a trunk net delays the SRAM clocks.
The balance step sizes it with the trunk stage. Its clock therefore
arrives two stages (unit and tap) before the flops that drive and capture
it, 56 to 105 ps at SS after the tree, so that the 50 ps hold time of the
SRAM inputs is met by the clock rather than by hold buffers, and the read
data arrive earlier too. On one placement a unit gate on the north part of
a trunk net that also fed SRAMs made three SRAM clocks about 11.5 ps later
and cost about 460 hold buffers.

After the tree is built, the stages are balanced by size. From the trunk
down, a driver whose output arrives more than 4 ps before the upper quartile
of its stage at SS takes the next smaller size, and one more than 4 ps after
it the next larger, as long as its output slew stays within 45 ps at SS.

The port registers of ``clk`` (samples, outputs and both downlink bus
stages) must lie within 30 ps of the mean arrival of the ``clk`` flops at
every corner, because the port budgets count from that mean. The bus stages
are free flops on light branches, so they get branches of their own up to
the trunk. A bus branch whose registers lie more than 15 ps before the mean
gets a delay buffer at its top. Any other group of port registers on one
driver that lies more than 15 ps from the mean has its driver resized, or
gets a delay buffer in front of the driver when it is early and the driver
is already at its smallest size. At most 20 delay buffers are allowed on
``clk``.

Clock nets are routed on M4 to M7, and estimated on M5 until routing. The
same tree serves the shift mode, where ``scan_mode`` opens every gate. Once
the tree is built the scan chains are reordered by clock leaf (section 11.2),
and hold is then repaired with both corners loaded and a margin of 10 ps.

The limits of the tree are given in section 14.7.

11 Modes and scan
=================

11.1 Modes
----------

The macro is timed in two modes, given in the following table, each with its
own constraint file under ``constraints/``.

======  ========  ========  =============  ===========  =======================
Mode    ``clk``   ``pclk``  ``scan_mode``  ``scan_en``  Use
======  ========  ========  =============  ===========  =======================
func    1.0 GHz   100 MHz   0              0            functional operation
shift   100 MHz   100 MHz   1              1            scan shift
======  ========  ========  =============  ===========  =======================

Setup is timed at the SS corner (0.63 V, 100 C) with OCV, and hold at the SS
and FF corners. Both modes use a clock uncertainty of 30 ps for setup and
8 ps for hold, and derates of 5% early and late on cells and nets. The SRAMs
have a typical Liberty view only, so they carry a derate of 10% on their
delays and on their setup and hold checks, and every timing figure through
them is an estimate. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. The port budgets are
given in *Hakodate-SIC interface*, section 2.

11.2 Scan
---------

The RTL has the scan ports, with ``scan_out`` tied low, and no scan logic.
After the floorplan the flow replaces every flop by the scan flop of the same
drive and threshold (``SDFH``), with its scan enable on ``scan_en``, and joins
the test enable of every clock gate, those of the RTL and those inferred by
synthesis, to ``scan_mode``. After placement the scan flops are stitched by
location into 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops, so no chain crosses a clock domain. The ``clk`` flops are
cut into 15 strips of equal count from west to east, each fed from the scan
input above it on the north edge. The stages of each synchronizer follow
each other in the chain in their functional order, so that only a last stage
drives the scan input of another flop. The SRAMs are outside the chains.

Once the clock tree is built, each chain is reordered by clock leaf: its
flops are taken leaf by leaf, each leaf's flops in nearest-neighbour order,
and the next leaf is the nearest one, with a penalty of 1 um for each
picosecond of later clock arrival. The chain keeps its flops, its length,
its first and last flop and the order of the synchronizer stages. Consecutive flops on one leaf see no
clock skew between them, so the shift paths need few hold buffers. The
chain listing is written again after the reorder.

In the shift mode ``scan_mode`` opens every clock gate and takes the resets
straight from ``rst_n`` and ``presetn``, past their synchronizers, and both
clocks run at 100 MHz. A simulation of the netlist shifts a pattern through
every chain.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle with a 2:1 aspect ratio and its long axis from west
to east. It is sized for 54% starting utilization, standard cells and macros
over the core area, from the first synthesis of the full design::

    core area   = (cell area + macro area) / 0.54
    core width  = sqrt(2 * core area)
    core height = core width / 2

The ten macros of section 9 cover 7,444 um2, with ``fakeram_256x64`` at
16.72 x 42.0 um, ``fakeram_256x128`` at 16.72 x 84.0 um and
``fakeregfile_128x64`` at 8.36 x 33.6 um. The estimate of 37,000 cells at
about 4,800 um2 gives a core area of about 22,670 um2, a core of
about 213 x 107 um and a die close to 215 x 108 um. The measured cell area and
the outline set from it are recorded in ``runs/``.

The macro columns stand on the north core edge, and the tallest is 84 um. The
bus strip below them must be at least 20 um high, so the core must be at
least 104 um high. Below about 4,240 um2 of cells the strip, and not the
utilization, sets the outline.

12.2 Regions and macros
-----------------------

The regions follow the data flow from west to east, as the following table
gives. A macro in orientation R0 has its pins on its west edge, and in MY on
its east edge, so each column faces the channel that uses it.

==========  ========================================  =======================
Region      Content                                   Macros, orientation
==========  ========================================  =======================
input       sample input registers, cadence log       none
staging     staging writer                            2 x 256x64 stacked, MY
transform   lanes, twiddle ROM, address generator     none
workspace   crossbar channel between two columns      2 x 128x64 stacked, MY;
                                                      2 x 128x64 stacked, R0
per-bin     per-bin engine and solver in a channel    256x128, MY; 256x128, R0
            between the covariance columns
weights     reached over the east covariance column   256x128, R0
output      output drain and streamer, output ring    256x64, R0
==========  ========================================  =======================

All columns stand flush with the north core edge, which leaves a macro-free
strip along the south edge. Every macro has a halo, and a soft keep-out along
its pin edge keeps the global placer clear of the room that hold repair needs
there.

12.3 Pins
---------

The sample inputs sit on the northern part of the west edge and ``dl_in`` on
its southern part, level with the bus strip. The east edge is the mirror of
that, with ``out_*`` and ``dl_out``. On the north edge the clocks, resets and
scan controls sit at the middle, the APB ports east of them, and the scan
chains at both ends, 0 to 7 in the west and 8 to 15 in the east. The south
edge has no pin. West and east pins are on M4, north pins on M5. The edges
carry 225 pins in the west, 193 in the east and 119 in the north.

12.4 Downlink bus
-----------------

The bus runs in the south strip. Its first stage is placed about a third of
the way east and its second about two thirds, so each of the three segments
is about 70 um long. The first segment has 450 ps after the 550 ps input
budget, the middle one a full cycle and the last one 500 ps before the output
budget, each less the clock uncertainty.

12.5 Routing and ECO repairs
----------------------------

Signals route on M2 to M7 and the clock on M4 and above. Once the design is
routed, an ECO stage repairs it on its extracted parasitics and changes
nothing but buffers, cell sizes and the wiring of the nets it touches:

* Each scan port gets a ``BUFx2_ASAP7_75t_R`` inside the core beside it,
  because global placement buffers the ports before the scan stitch joins
  the scan ports.
* A clock leaf whose sinks see an edge slower than 55 ps at SS gets the
  next larger size of its driver, so that no repeater goes on a leaf net.
* Slew and capacitance are repaired with a margin of 10%.
* Hold is repaired in the functional mode with a margin of 14 ps, so that
  sign-off keeps at least 10 ps at FF in both modes for a top's flat
  timing. The scan inputs are held false in this repair, since the shift
  repair below covers them. The port budgets of ``clk`` are read here
  against a reference register chosen off the port paths (the one nearest
  the mean at every corner among the others), so that the repair takes no
  credit for a clock branch that a port register shares with it; sign-off
  picks its own reference, which may lie on another branch. The shift
  constraints are then read on top, with ``scan_mode`` released so that the
  clock gates pass the clock. First only the paths from the scan inputs are
  repaired, with a margin of 25 ps; the flow's own constraints take the scan
  inputs out of hold checks, so no earlier stage repairs them. Then the
  shift paths from one flop to the next, which end on scan inputs, are
  repaired with a margin of 13 ps, with every other path end of the mode
  held false, so that the repair puts delay only in front of scan inputs,
  which no functional path reaches. The clock tree stage saw these paths on
  estimated wires only.

* Buffers left driving no load once the clock script has moved their sinks
  are removed.

The edited database is then routed again as a whole, inside the routing
stage's guides, which global routing keeps for the unchanged nets and makes
for the changed ones, so that every rule applies between old and new
wiring. Nets left in a violation are cleared and routed again, up to two
more passes.

13 Power
========

13.1 Grid
---------

Signals use M1 to M7, and the supply uses M8 and M9 with straps on the layers
below. Rails on M1 and M2 run along the rows and join straps on M5, M6 and
M7, which feed a mesh on M8 and M9. The M8 and M9 straps are the macro's
supply pins. The SRAM supply pins are M4 bars across each macro, and a macro
grid of M5 straps over each macro joins them to the M6 straps of the core
grid.

The static drop is at most 3% per rail, measured from the supply pins at the
testbench workload, which is 21 mV at the typical 0.7 V. The top's drop to the
pins adds to it, so the limit is the macro's share of the chip's budget. The
grid is sized for about 40 mW of standard cells and 15 mW of SRAMs, taken as
1.5 mW for each active SRAM. Both figures are estimates.

13.2 Power report
-----------------

The power of the block is measured on the final netlist from the activity of
three testbench runs, with the TT Liberty and the extracted parasitics. Full
load is the workload run and half rate the run at 30.72 MS/s, each over one
block period of 384 samples in steady processing. Idle is a window of the
same length well after the last output of a run that has no uplink slot. The
bus stages of section 14.9 toggle with the bus in every run, so they are
left out of the three figures and given on a line of their own. The SRAM
Liberty has placeholder power data, so the SRAMs are counted as the estimate
of 1.5 mW for each macro in every run.

The limits are idle at most 15% and half rate at most 60% of full load, for
the standard cells without the bus stages, with at least 90% of the flops
behind clock gates. The following table gives the figures of release 1.3
(run 13), which ``make views`` writes into the hand-off
power report ``hakodate_sic_power.rpt`` together with the SHA-256 of the
database. Release 1.2 set goals of at most 15.9 mW at full load and at most
1.0 mW in idle; ``scripts/power_ratio.py`` checks the idle goal.

==========  ===============  =======  ==========  ===============
Run         Standard cells   Ratio    Bus stages  SRAMs, estimate
==========  ===============  =======  ==========  ===============
full load   14.57 mW         100%     2.09 mW     15 mW
half rate   7.94 mW          54.5%    2.09 mW     15 mW
idle        0.87 mW          6.0%     2.09 mW     15 mW
==========  ===============  =======  ==========  ===============

96.05% of the flops are behind clock gates. In idle on run 13 the
free-running clock tree drew 0.51 mW of the 0.87 mW. Release 1.2 (run 11)
drew 14.82 mW at full load and 1.23 mW in idle, release 1.1 (run 9e)
16.76 mW and 1.43 mW.

14 Main sizes and margins
=========================

14.1 Block budget
-----------------

The lines of the table in section 4.1 come from the following counts, at
full rate with two per-bin multipliers (``M = 2``), the count that brings the
cell count nearest the planned 50,000 (section 14.8):

* forward: 9 passes of 256 butterflies, one lane a stream, 2,304 cycles;
* staging stalls: pass 0 lasts 256 cycles plus stalls, in which at most
  ``ceil(274 / 16) = 18`` sample writes fall;
* per-bin: each slot needs 10 complex products (4 for the cancellation, 4
  cross-spectra, the pair cross term and the two bin powers on one
  multiplier), so a slot takes ``ceil(10 / M)`` cycles, 256 x 5 plus 12 of
  fill gives 1,292;
* inverse: 9 passes with both lanes at 128 cycles a pass, 1,152 cycles;
* output drain: 384 samples at one word of two samples a cycle, 192 cycles;
* drain stalls: the streamer reads a word every 32 cycles, so at most
  ``ceil(199 / 32) = 7`` reads fall in the drain;
* phase drains: about 10 pipeline cycles at each of 3 phase changes.

Butterflies are issued in address order, so a word is read at least 128
cycles (forward) or 64 cycles (inverse) after the butterfly that writes it
was issued. No pass boundary stalls, and a pipeline stage added to the lanes
costs about 3 cycles a block.

The total of 4,995 cycles leaves 405 of the 5,400-cycle budget. With
``M = 3`` it is 4,739 and with ``M = 4`` 4,483. Two cases add to it, and never
together, since a burst at a new rate starts at least ``G_min`` after the last
solver batch. The table clear before the first block of a burst at a new rate
adds 257 cycles (5,252). A padded block that closely follows a full block may
wait up to about 315 cycles for the solver (section 14.4) and takes about
5,310 cycles. Both stay within the budget. The budget is also below the shortest block
period, 384 x 16 = 6,144 cycles, so a full block never waits for the block
before it.

14.2 Latency
------------

The first sample of a block waits longest. Its block is triggered at most
``383 * (N + 1)`` cycles after it, writes its last output word within 5,400
cycles of the trigger, and the input and output registers take 40 cycles,
which gives ``L`` of section 4.2, 11,951 cycles at full rate. This is 49
cycles below the 12,000-cycle limit, so neither the block budget nor the port
pipeline can grow by more than 49 cycles. Design margin is taken inside the
block budget instead.

A padded block of 383 samples is triggered ``N + 2`` cycles after its last
sample, one cycle later than a full block at the latest. Its first sample is
still on time, because the drain writes the word of sample 0 first, at least
191 cycles before the last output word.

14.3 Minimum gap between bursts
-------------------------------

``G_min`` is one block period at full rate, 384 x 1,000 / 61.44 = 6,250
cycles. It serves three purposes:

* engine: a padded block that follows a full block finishes within about
  9,800 cycles of the full block's trigger (10,800 at the full budget), and
  the next burst cannot trigger a full block before 6,250 + 383 x 16 =
  12,378 cycles after the last sample;
* staging ring: a padded block that waits for the engine has read the ring by
  about 5,700 cycles after the last sample, before the next burst writes to
  it;
* output port: after a half-rate burst, the first full-rate output comes at
  least 6,250 + 11,951 - 18,079 = 122 cycles after the last half-rate output.
  At equal rates, and from full to half rate, the outputs keep the order of
  the inputs.

14.4 Solver
-----------

A batch runs after the per-bin phase of its block and must end before the
per-bin phase of the next block. Full blocks are at least 6,144 cycles apart
(6,250 on average), so the gap between per-bin phases is at least
6,144 - 1,292 = 4,852 cycles, about 4,960 on average. The solver takes
24 cycles a slot, pipelined across slots, so that a 128-slot batch takes
about 3,100 cycles, against a planned ceiling of 4,000. When a padded block closely follows a full block
the gap falls to about 3,700 cycles, and its per-bin phase waits up to about
315 cycles for the batch (section 14.1). With 128 slots a batch every bin is
re-solved every 2 blocks, and with 64 every 4 blocks, which is the limit for
the interval between two solves of one bin.

14.5 Rings and logs
-------------------

The buffers between input and output are sized as follows:

* staging ring: 512 sample pairs hold the 128 history and 384 new positions
  of a block. The samples of the next block overwrite the oldest history
  positions, which pass 0 reads first at one pair a cycle, against one write
  in 16 cycles or more. Pass 0 must therefore read position 0 within 15
  cycles of the trigger, which holds because a full block never waits;
* output ring: 512 samples in 256 words. The ring is fullest when a drain
  ends, at least 4,728 cycles after the trigger, while the streamer is at
  samples accepted ``L`` earlier. At most
  ``(11,951 - 4,728) / 16 + 1 = 452`` samples are then held at full rate, and
  418 at half rate;
* cadence log: one bit a sample from acceptance to output, at most
  ``floor(L / N) + 1`` bits, 747 at full rate and 565 at half rate, of 768;
* burst FIFO: bursts are at least ``G_min`` apart, so at most
  ``floor(18,079 / 6,250) + 1 = 3`` bursts have outputs pending, of 4
  entries.

14.6 SRAM read timing
---------------------

An SRAM read gives data 218 ps after the clock edge, 240 ps with the 10%
derate. The data is registered next to the macro's pin edge, so the path adds
only a short wire, the setup time and the 30 ps uncertainty, about 400 ps of
the 1,000 ps cycle. The pairing crossbar, which brings bins ``k`` and
``512 - k`` to both lanes and the per-bin engine, works from these registers
in the next cycle. Every SRAM input needs 50 ps of hold at every corner,
which the hold buffers at the pin edges provide.

14.7 Implementation targets
---------------------------

The sign-off command does not measure the targets in the following table, so
a short script of the project checks each one. Power is that of the standard
cells from testbench activity, with the downlink bus stages excluded
(section 14.9).

==========================  ==================  =================================
Target                      Limit               Basis
==========================  ==================  =================================
utilization at floorplan    54%                 section 12.1
SLVT cells                  at most 35%         LVT and RVT first, SLVT only where
                                                timing repair needs it
flops behind clock gates    at least 90%        section 10.2
operand isolation           every multiplier    section 10.2
idle power                  at most 15% of      always-on share about 5 to 8%
                            full load           (estimate)
half-rate power             at most 60% of      about 52 to 54% (estimate)
                            full load
scan chains                 16                  section 11.2
clk insertion delay at SS   at most 300 ps      the 5% OCV derate on the tree
                                                costs about 30 ps of setup at
                                                that depth
clk skew at SS              at most 100 ps      hold repair
clk delay buffers           at most 20          section 10.3
repeaters on leaf nets      none                section 10.3
clk port register offset    at most 30 ps       the port budgets count from the
                                                mean arrival
clock pin slew at SS        at most 60 ps       the sign-off limit, which
                                                applies at TT
==========================  ==================  =================================

The always-on share ``a`` (clock root, synchronizers, APB side, counters)
stays when the engines stop. Idle power is about ``a``, and half-rate power
about ``a + (1 - a) / 2`` because the engines run one block in 12,500 cycles
instead of 6,250, which gives 52.5 to 54% for ``a`` of 5 to 8%.

Insertion delay is the mean clock arrival at the flip-flop clock pins, and
skew is the latest of these arrivals less the earliest. Both are taken midway
between the early and the late latency, so without the OCV derate, and the
clock gates and SRAM clock pins do not count.

14.8 Size
---------

The per-bin multiplier count ``M`` sets the size. The first synthesis of the
full design with ``M = 3`` gave about 62,700 cells, against the planned
50,000, and the pair engine alone takes about 34,600 cells at ``M = 3`` and
29,600 at ``M = 2``. ``M = 2`` therefore comes nearest the plan, and its
per-bin phase of 1,292 cycles keeps the block within its budget
(section 14.1). The counts of each synthesis are recorded in ``runs/``.

The multipliers register their carry-save rows between compression levels.
A row bit that no operand can set is always zero and has no flop: each
registered row keeps only the span of bits that its tree can set, and an
assertion holds the cleared bits at zero in simulation.
``scripts/carry_save_spans.py`` follows each tree with a mask of the bits
that can be set and, with ``--check``, fails when a span in the RTL drops
one.

14.9 Bus stages in the power figures
------------------------------------

The downlink bus is active in every mode, idle included, so its stages are
left out of the full-load, half-rate and idle figures of section 14.7. The
bus stages are exactly the cells in the following table and no others.

============  ================================================================
Part          Cells
============  ================================================================
registers     the two register stages of the bus, which are the ``dl_in``
              capture and the ``dl_out`` launch registers (160 each)
bus buffers   every buffer and inverter on a path from a ``dl_in`` port
              through both registers to a ``dl_out`` port, whether placed
              by the bus script or by later repair
clock branch  every clock buffer, inverter or clock gate whose fan-out
              through the tree is only those registers
============  ================================================================

The set is found on the placed or routed database by connectivity, not by
name. A buffer or inverter belongs to it when it can be reached both forward
from a ``dl_in`` port and backward from a ``dl_out`` port, passing only
through buffers, inverters and the data pins of the two registers. The clock
branch is traced up from the register clock pins and stops below the first
cell that also feeds any other sink. A buffer that leads only to the scan
input of a bus register, or a clock buffer shared with other registers,
therefore stays in the figures. The check fails when it does not find 160
registers in each stage.


15 RTL freeze
=============

The RTL is frozen at commit 629bf08 (two per-bin multipliers, the final pair
engine and solver). The clock tree, routing and the first whole sign-off run
were made on that RTL and called for no change to it. From the freeze on, an
RTL change needs a reason from a report, a review finding or a failing test,
and the reason is written in its commit. Changes to the testbench, the
constraints and the flow are not RTL changes.

The RTL has changed once since the freeze. The floorplan check failed on the
starting utilization, 55.1% against 54% +-1, once synthesis kept every RTL
register under its name: that kept, among others, the row bits of the
multipliers' carry-save registers that no operand can set, which synthesis
had removed as constant before. The three multipliers (``sic_complex_multiplier``,
``sic_solver_multiplier`` and the ``sic_product_sum`` rows registered in
``sic_butterfly``) now keep only the bits that can be set (section 14.8).
The change alters no value that any output can show; the unit benches of the
three, the pair engine bench and the block bench were run on it, and the
figures of the new synthesis are in ``runs/``.


16 Compact derivative
=====================

16.1 Outline
------------

The compact derivative ``hakodate_sic_compact`` is the same design in a
smaller outline. It has release 1.5's RTL, clocks, modes, ports, pin sides,
macros and every target of this specification except the starting
utilization, which is 65% in place of 54%. The outline follows the rule of
section 12.1 at 0.65, from the first synthesis of release 1.5's RTL
(15,382.9 um2 of standard cells and macros), with the core rounded to whole
rows and sites and the die kept at 2:1.

==============================  =====================  =====================
Figure                          Release 1.5            Compact derivative
==============================  =====================  =====================
die                             242.46 x 121.23 um     220.86 x 110.43 um
die area                        29,393 um2             24,390 um2
core                            240.30 x 119.07 um     218.70 x 108.27 um
rows x sites                    441 x 4,450            401 x 4,050
starting utilization            54.0%                  65.0%
free width between columns      139.98 um              118.38 um
south strip height              35.0 um                24.2 um
==============================  =====================  =====================

The core stays above the 104 um that the 84 um macro columns and a 20 um
bus strip need.

16.2 Floorplan
--------------

The derivative uses the scripts of the design of record with the settings
of its own configuration file, which names its outline, its placement
density, the width of the pin-edge keep-outs, the top of the bus pins and
the pitch of the M8 straps. Every script finds its objects by query and
derives positions from the core, so the macro columns, the pin groups, the
bus stages and the clock quarters scale with the outline.

The free width is shared out between the channels by the same weights,
so that each channel keeps 84.6% of its width. The following table gives
the standard-cell area that each channel held in run 14 north of the
strip, outside the keep-outs, and the share of the derivative's free rows
there, less halos and 4 um keep-outs, that the same area fills.

==============  ======  ===========  ============  ============
Channel         Weight  Width (um)   Run 14 cells  Compact fill
==============  ======  ===========  ============  ============
workspace       24      24.28        987 um2       61%
bank crossbar   14      14.17        421 um2       66%
per-bin         42      42.50        1,978 um2     68%
weights         9       9.11         188 um2       55%
output          10      10.12        338 um2       56%
==============  ======  ===========  ============  ============

The strip held 4,482 um2 of cells in run 14, 53% of its area, and the
derivative's strip has 5,188 um2 of free rows, so about 1,300 um2 of those
cells must move north into the channels.

Run 14 put only 56 of its 2,105 hold buffers in the 4 um keep-outs along
the SRAM pin edges, and none of them drives an SRAM pin. The derivative
therefore keeps 1 um beyond the 1 um halo (2 um keep-outs), which gives
about 1,000 um2 of rows back to placement. Global placement then sees about
14,180 um2 of free rows less keep-outs, taps and the fixed bus registers,
for the 9,077 um2 of movable cells that run 14 had at that step (64%), and
its target density is 0.70.

16.3 Pins and bus
-----------------

The pin groups keep their shares of each edge, except the bus pins, which
end at 22% of the west and east edges, level with the top of the strip at
25.2 um. The 160 ``dl_in`` pins then stand 0.131 um apart (2.7 M4 tracks)
and the 65 sample inputs 0.75 um apart, and the east edge is the mirror
with 33 outputs 1.47 um apart. The 81 APB pins stand 0.57 um apart on the
north edge.

The bus stages stand at a third and two thirds of the core width, at 74.0
and 146.9 um, so each segment is about 73 um long, against 80 um in
release 1.5, with the same budgets as section 12.4. Each stage is three
columns of 54 registers, 14.6 um high in the 24.2 um strip.

16.4 Power and clock
--------------------

The grid keeps its layers and widths. With the M8 pitch of 21.6 um the
highest strap would end 13.9 um below the core's north edge, where every
SRAM column starts, so the derivative has six M8 straps a supply at a
19.8 um pitch. The same current flows through a core that is 17% smaller,
so the current density rises by a factor of 1.2, and the static drop is
expected near 1.7%, against release 1.5's 1.41% and the 3% limit, with
1.5 mW for each SRAM. The clock tree is built by the same script, whose
quarters and channels follow the core, and the distances from the root
shrink by about 9%, so insertion at SS is expected at or below release
1.5's 253 ps.

The port registers of the derivative are balanced as in section 10.3,
with three differences, each a setting of the same script: a branch is
delayed while its registers lie more than 2 ps before the mean, a second
delay on the same pin takes a slower delay cell (BUFx2, then the LVT hold
buffers HB1xp67 to HB4xp67) in place of a chain of buffers, and a tap
that clocks port registers only takes one delay for all of its groups.
After the ECO stage, a second hold round repairs the path ends that the
ECO stage's reroute left under 13 ps of hold, in both modes, and routes
only the nets that it touched.

16.5 Goals
----------

The derivative is signed off against the limits of the design of record,
a die of at most 24,390 um2 at 2:1, and the goals that release 1.2 set:
hold at least +10 ps at FF in both modes, at most 2,822 hold buffers, at
most 20 delay buffers on ``clk``, clock insertion at most 300 ps and skew
at most 100 ps at SS, full load at most 15.9 mW and idle at most 1.0 mW.
The floorplan check holds it to 65% starting utilization within one point,
and the scan, gating, SLVT, isolation, port-register skew, shift and reset
checks apply unchanged.
