==============================================
Hakodate-SIC self-interference canceller
==============================================

.. This file is the specification. Every number that the reference model,
   the RTL and the testbench share is given here once.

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
the overlap-save method and the bit-reversed-order weighting described in
*FPGA-based Fourier transform convolution for pulsar search*, sections on the
overlap-save method and on the frequency-domain weighting. Unlike that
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
after a core reset. They are cleared the same way before the per-bin
processing of the first block of a burst whose rate differs from the rate of
the previous burst, and after the solver batch that follows the previous
block. Weights learnt at one bin spacing would otherwise add leakage at the
other. The first burst after a core reset has no previous burst.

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
per-bin                256 slots, one every 4 cycles (M = 3)           1,050
inverse                9 passes, two lanes, 128 a pass                 1,152
output drain           384 samples, two a cycle                        192
drain stalls           the output streamer reads first                 7
phase drains           pipeline fill at three phase changes            30
total                                                                  4,753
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
the applied settings (section 7.2) unchanged. When it ends, the core clears
the staging, covariance and weight RAMs in 256 cycles and requests the applied
settings from the APB side. It accepts samples once both are done, with the
applied settings in use. A sample in the first cycle after ``rst_n`` rises is
always ignored. A sample 600 or more cycles after ``rst_n`` rises is always
handled as section 5.2 gives, provided the APB side is not in reset. Between
the two, whether a sample is ignored is not specified.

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

The APB slave decodes ``apb_paddr[11:0]`` as byte addresses of 32-bit
registers. The map is given in the following table. Reserved bits read as
zero, and writes to them are ignored.

======  ==========  ======  ========================================  ===========
Offset  Name        Access  Fields                                    Default
======  ==========  ======  ========================================  ===========
0x000   ID          RO      [31:0] identifier                         0x53494301
0x004   CONFIG      RW      [0] rate_half, [6:4] forget_shift,        0x00000540
                            [10:8] floor_shift, [12] batch_half
0x008   SCALE       RW      [8:0] fwd_mask, [24:16] inv_mask          0x000001FF
0x00C   LOADING     RW      [19:0] loading                            0x00000010
0x010   APPLY       WO      [0] apply                                 0
0x014   STATUS      RO,W1C  [0] apply_busy, [1] core_ready,           0
                            [8] gap_short, [9] burst_early
0x018   BLOCKS      RO      [15:0] blocks triggered since core reset  0
0x01C   BLOCK_MAX   RO      [12:0] longest block, in cycles           0
0x020   SOLVER      RO      [7:0] slot pointer, [23:8] batches done   0
======  ==========  ======  ========================================  ===========

The defaults are: full rate, forgetting shift 4, floor shift 5, batch of 128,
every forward pass halved, no inverse pass halved, loading 16. A floor shift
of 0 is taken as 1.

An access to an offset that the table does not list, which includes every
offset that is not a multiple of four, completes with ``apb_pslverr`` high,
reads zero and has no effect. A write to a read-only register is ignored
without an error. APPLY reads as zero without an error.

7.2 Applying settings
---------------------

Writes to CONFIG, SCALE and LOADING change only the register file. A write of
1 to APPLY bit 0 copies the register file into the applied settings, which
live in the ``pclk`` domain, and transfers them to the core by a four-phase
request and acknowledge, during which STATUS.apply_busy reads 1. The
outcome of an APPLY write is:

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
core.

The core takes the settings at its own boundaries: the rate at the first
sample of a burst, the scale masks and the forgetting shift when a block is
triggered, and the solver settings (loading, floor shift, batch size) when a
block is triggered, for the batch that follows that block's per-bin
processing. A setting is in use at every boundary that comes 100 or more
cycles after the ``clk`` edge at which the APPLY access started, and never
at a boundary before that edge. For a boundary between the two, either the
old or the new settings apply.

7.3 Status
----------

The status registers are copies of core values that cross to the ``pclk``
domain by a four-phase request and acknowledge. They follow the core within
100 ``clk`` cycles plus four ``pclk`` cycles. A sticky bit (``gap_short``,
``burst_early``) is set by the core and cleared by writing 1 to it. When a
clear and a new event fall in the same ``pclk`` cycle, the bit stays set.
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

The ports are listed in the following table. Every input and output except
the clocks and resets is sampled or driven by a register on the clock of its
row.

===============  =====  ===  =====  ==============================================
Port             Width  Dir  Clock  Use
===============  =====  ===  =====  ==============================================
clk              1      in   --     core clock, 1.0 GHz
rst_n            1      in   --     core reset, active low
pclk             1      in   --     APB clock, 100 MHz
presetn          1      in   --     APB reset, active low
in_valid         1      in   clk    sample valid
in_rx_i, in_rx_q 16     in   clk    received uplink sample (Y)
in_ref_i,        16     in   clk    DPD observation reference (X)
in_ref_q
out_valid        1      out  clk    cleaned sample valid
out_i, out_q     16     out  clk    cleaned sample
dl_in            160    in   clk    downlink bus from the fronthaul block
dl_out           160    out  clk    downlink bus to the DPD, two cycles later
apb_*            --     --   pclk   APB slave (AMBA APB, no PSTRB or PPROT)
scan_en          1      in   --     scan shift enable
scan_mode        1      in   --     test mode: gates open, resets bypassed
scan_in          16     in   --     scan chain inputs
scan_out         16     out  --     scan chain outputs, tied low in the RTL
===============  =====  ===  =====  ==============================================

``dl_out`` equals ``dl_in`` of two ``clk`` cycles before, in every cycle, in
idle too, and is not affected by either reset.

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
