==============================================
Hakodate-SIC design review
==============================================

1 Findings
==========

The plan of Hakodate-SIC was reviewed against its requirements before design
work began. The review worked concrete cases through the plan and its budgets,
and reported only faults that it could show, as DR-1 to DR-10. DR-11 to DR-15 are faults found later in the fixed plan, each
shown by the failing case in its row. Every fix below is in the
specification. The findings are listed in the following table, where a run is
a run of the testbench (``+test=NAME``) and a unit test is one of the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset ends 10,000 samples into a 30,720-sample uplink slot.
       The other 20,720 samples fill 53 blocks and leave 368 in an open
       block, which waits for the next slot, far beyond ``L``. Every later
       slot ends with such a tail, so the latency is never constant again.
     - high
     - Each burst starts a new block with zero history. A partly filled
       block is triggered ``N + 2`` cycles after the last sample, padded
       with zeros, and only its real samples are output.
     - runs ``core_reset``, ``long_burst`` and ``random_bursts``
   * - DR-2
     - With the settings sent by a toggle, one apply leaves the toggle at 1
       and an APB reset returns it to 0, so the core sees a new apply and
       loads the defaults in mid-burst. A core reset alone leaves the core on defaults
       while the registers read back the programmed values, and an apply
       during a core reset is lost.
     - high
     - Four-phase request and acknowledge, acted on at a rising request
       only. An APB reset raises no request. An apply is refused with
       ``apb_pslverr`` once the core reset has passed its synchronizer and
       cleared ``core_ready`` as the APB side holds it, at most five ``clk``
       plus three ``pclk`` cycles after ``rst_n`` falls
       (*Hakodate-SIC interface*, section 6.1; the bound is DR-33's). An apply accepted before
       then is not lost, because the core reloads the applied settings when
       its reset ends.
     - runs ``apb_reset`` and ``core_reset``
   * - DR-3
     - The rate is set to half and applied in idle. With no block boundary
       before the next burst, that burst is handled with ``N = 16``, so
       every 32-cycle gap ends a burst. A programmable ``L`` shorter than
       the block path lets the streamer read output words before they are
       written.
     - high
     - ``L`` is fixed by the rate (11,951 or 18,079 cycles). The rate is
       taken at the first sample of a burst, and a gap shorter than ``N``
       has a defined outcome with a sticky bit.
     - runs ``half_rate``, ``settings``, ``random_bursts`` and
       ``rate_mid_burst``
   * - DR-4
     - At power-up with ``rst_n`` low the unit clock gates are closed, so
       the flops behind them keep random values through the synchronous
       reset. A solver busy flag left at 1 holds the first per-bin phase
       indefinitely.
     - high
     - The synchronized reset is ORed into every clock-gate enable and
       lasts at least three cycles.
     - the four-state reset simulation ``scripts/reset_xcheck.py`` on the
       RTL and the synthesized netlist (passes), and the sign-off check
       ``gatesim`` on the synthesized and final netlists from three random
       starts and from all ones, which passed in the whole sign-off runs of
       run 5 (20 of 20 runs), run 6e and run 7e
   * - DR-5
     - A 128-slot batch at about 30 cycles a slot lasts about 3,840 cycles.
       With solver settings taken at the next block boundary, a boundary 80
       slots into a batch changes the loading for slots 80 to 127 only, at a
       point that depends on the solver's speed, which the model cannot
       follow.
     - medium
     - The solver settings are taken when a block is triggered and hold for
       the whole batch that follows its per-bin phase.
     - run ``settings``
   * - DR-6
     - Loading 0, forgetting shift 4, first block after reset,
       ``X_k = -158 - 3j`` and ``X_m = -113`` give ``Pk = 1``, ``Pm = 0``
       and ``C = 1``, so ``D = -1``. Slot 0 with a silent bin gives
       ``D = 0``, for which the reciprocal seed table has no entry.
     - medium
     - A determinant at or below a floor gives zero weights for the slot,
       identically in the model. DR-15 raised the floor.
     - unit tests ``FloorTest`` in ``test_solver.py``, run ``numeric``
   * - DR-7
     - The 192-cycle drain of block ``n`` holds the single-port output RAM
       while 6 or 7 streamer reads of block ``n - 1`` fall due, one word
       every 32 cycles at full rate, so about 5 samples would leave late.
     - medium
     - The streamer has priority and reads one word ahead. The drain yields
       for up to 7 cycles a block, which the block budget counts.
     - run ``workload``, every sample checked for latency (figure
       ``latency_cycles``)
   * - DR-8
     - The budget charged 8 cycles at each of 18 pass boundaries. With
       butterflies issued in address order a word is read at least 128
       cycles (forward) or 64 cycles (inverse) after its producer was
       issued, against a pipeline of about 10 stages, so no pass boundary
       stalls. Staging stalls reach 18 cycles, not 16.
     - low
     - Budget restated with drains at the three phase changes only, 4,995
       cycles at two multipliers (4,739 at three), which leaves room for a
       third multiply stage.
     - run ``workload`` (figure ``block_cycles``, at most 5,400)
   * - DR-9
     - The ungated bus stages and the gated sample port registers can land
       far from the mean clock arrival, while the port registers must stay
       within 30 ps of it.
     - risk
     - Port registers sit on clock branches balanced to within 30 ps of the
       mean arrival.
     - sign-off check ``clocks`` at every corner, whose own limit is 50 ps.
       Run 8e gives 18.5 ps at SS, run 9e 10.5 ps.
   * - DR-10
     - Every SRAM input needs 50 ps of hold at every corner. About 1,200
       such pins at up to five buffers each add several thousand cells to
       the 37,000-cell estimate.
     - risk
     - Room is left at each macro's pin edge, and the cell count after the
       clock tree is recorded.
     - sign-off check ``size``, and the cell count after the clock tree in
       ``runs/``: 73,850 standard cells with taps and about 61% utilization
       on run 5, and 64,780 cells at 60% on run 8 (4,950 hold buffers
       after the tree); run 9 has 5,275 hold buffers after the tree. Runs 6 and 7 record only their hold buffers after
       the tree (4,520 and 4,950).
   * - DR-11
     - A burst ends one sample after a full block is triggered at ``t``.
       Its padded block starts at about ``t + 4,750``, when the engine is
       free. A new burst starting at ``t + 52`` triggers its first block at
       ``t + 6,180``, which waits for the engine until about ``t + 9,800``.
       Its following samples overwrite that block's oldest ring entries from
       about ``t + 8,250``, and its first output, due at ``t + 12,003``,
       cannot be ready before about ``t + 14,350``.
     - high
     - A new burst needs a gap of at least ``G_min = 6,250`` cycles. A
       sample at ``N + 2 <= G < G_min`` is discarded with the sticky bit
       ``burst_early``.
     - run ``random_bursts``
   * - DR-12
     - A full-rate burst trains the weights, where bin 100 lies at 12.0 MHz
       (120 kHz bins). The next burst is at half rate, where bin 100 lies at
       6.0 MHz (60 kHz bins). The weights learnt at 12.0 MHz are used at
       6.0 MHz, and with forgetting shift 4 the old covariance dominates for
       about 16 blocks.
     - medium
     - The covariance and weight tables are cleared before the first
       per-bin phase of a burst whose rate differs from the burst before.
     - run ``settings``, unit test ``test_rate_change_clears_tables``
   * - DR-13
     - A half-rate burst ends with its last sample at ``t``, output at
       ``t + 18,079``. A full-rate burst starting at ``t + 34`` has its
       first output due at ``t + 11,985``, so the two bursts' outputs
       interleave and can fall on the same edge.
     - high
     - The same ``G_min``, after which the first full-rate output comes at
       least 122 cycles after the last half-rate one.
     - run ``settings``
   * - DR-14
     - Software writes ``CONFIG.rate_half = 1`` to prepare a half-rate slot
       but has not applied it when a core reset occurs. Reloading the
       register file starts the core at half rate while full-rate bursts
       arrive, and every 16-cycle gap is discarded as short.
     - medium
     - An applied copy is kept in the ``pclk`` domain, and the core reloads
       that copy after its reset.
     - run ``core_reset``, unit test
       ``test_core_reset_drops_outputs_and_reloads_applied``
   * - DR-15
     - Loading 0, forgetting shift 4, first block after reset,
       ``X_k = -2899 - 2632j``, ``X_m = -2854 + 2946j`` give ``Pk = 468``,
       ``Pm = 513`` and ``C = 489 - 31j``, so ``D = 2`` passes a one-LSB
       floor. With ``Y`` close to ``0.3 X`` the solve saturates ``W1k`` at
       ``-8 - 8j`` and ``W2k`` at about ``8 + 8j`` instead of giving 0.3 and
       0.
     - medium
     - Floor ``T = (A + B) << floor_shift`` with a default shift of 5, here
       31,392, which zeroes the slot.
     - unit tests ``FloorTest`` in ``test_solver.py``, run ``numeric``

2 Items found sound
===================

The following were worked through and found sound: the workspace bank map
(one to one, butterfly partners and mirror bins always in different banks,
four banks reachable by two inverse butterflies a cycle), the pair-slot map
on the slots of bins 0 and 256, 1, 3, 128 and 255, the widely-linear 2x2
algebra with one determinant per pair, the staging ring order, the output
ring and cadence log capacities, the SRAM read timing (about 400 ps of
1,000), the port budgets against the pin distances, the outline and pin
counts, the power ratios with an always-on share estimated at 5 to 8%, and
the static IR drop.

3 Review of the clock tree
==========================

The clock tree of section 10.3, which replaces the tree builder's for
release 1.2, is architecture, so its first plan was reviewed in the same way
by a reviewer who had no part in it and got only the requirements and the
plan. The reviewer worked the cases by hand from the Liberty tables and the
wire resistance of the platform, and ran no flow. The findings are DR-16 to
DR-26 in the following table. A trial is one of the tree trials of run 10
and a check is ``scripts/check_clock.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Six stages with an unbuffered root net of about 280 um give 371 to
       400 ps of insertion delay at SS for a typical branch, against the
       300 ps limit. The root net alone adds 66 to 83 ps.
     - high
     - Five stages: the group gates are copied for each cluster of flops
       and drive them directly. The root net is an H from two root buffers
       at the pin to four trunk buffers.
     - trials 3 and 6, check on run 10 (274.7 ps at SS)
   * - DR-17
     - Equal stage counts do not give equal delays. A light free branch
       arrives at 286 ps and a full gated part at 429 ps, a skew of 141 ps
       against 100 ps.
     - high
     - Stages are balanced by size from the trunk down, within a 45 ps
       output slew.
     - trial 2, check on run 10 (75.7 ps at SS)
   * - DR-18
     - A unit gate driving ten group gates over 70 um gives 93 ps of slew
       at SS even as ICGx5, and a BUFx4 stand-in 113 ps.
     - high
     - ICGx5 at every gate stage, BUFx8 and BUFx12 stand-ins, at most four
       taps in 40 um on a unit gate and ten loads in 70 um on a tap.
     - check on run 10 (45.6 ps at SS)
   * - DR-19
     - A register file's two 25 fF clock pins on one gate copy give 79 to
       306 ps of slew at SS.
     - high
     - Each SRAM clock pin gets a gate copy of its own.
     - check on run 10
   * - DR-20
     - At FF an SRAM input launched from a light branch keeps only -5 to
       -2 ps of hold with the early SRAM clock, so the clock alone does not
       meet the 50 ps hold.
     - medium
     - The SRAM gates hang on the trunk, two stages early, and the hold
       repair room at the pin edges stays.
     - run 10 (SRAM hold buffers 73, from 1,053 in run 9)
   * - DR-21
     - The bus stages are light free branches that arrive 42 ps before the
       mean at SS, and one delay buffer on each of their 20 leaves would
       take the whole allowance.
     - medium
     - The free port registers get branches of their own up to the trunk,
       delayed as a whole.
     - run 10 (worst port offset -17.9 ps)
   * - DR-22
     - A late port group moved one stage up sees 78 ps of slew, and a
       gated one would lose its load enable.
     - medium
     - Port groups are resized, never moved, and an early group at its
       smallest size gets a delay buffer in front of its driver.
     - run 10, check (port register offset)
   * - DR-23
     - Section 10.3 set 300 ps and 100 ps while the target table and the
       check kept 600 ps and 200 ps.
     - medium
     - One table, in section 14.7, and the check carry the new limits.
     - check
   * - DR-24
     - The gap between a gate and its buffer stand-in falls from 64 ps at
       SS to 25 ps at FF, so a balance made at SS does not hold at FF.
     - low
     - None in the structure. The check reports skew at both corners.
     - check on run 10 (59.5 ps at FF)
   * - DR-25
     - A shift step from an early leaf to a late one has about -85 ps of
       hold at FF.
     - low
     - None needed in the tree, since hold repair covers the shift paths
       after the tree and in the ECO.
     - run 10 (hold +10.0 ps at global route, both modes loaded)
   * - DR-26
     - The root, trunk, about 26 tap nets and about 90 closed unit gate
       copies run in idle, about 0.67 mW at TT against about 0.15 mW with
       uncloned unit gates.
     - low
     - The taps are cut by unit and region below the unit gate copies, so
       a closed unit stops its taps.
     - trial 7; on run 11's final database the free-running tree drew
       0.82 of the 1.23 mW idle power (DR-27)

4 Found in the runs
===================

DR-27 and DR-28 were found after release 1.2 on the databases of runs 11
and 12, each shown by the measurement in its row, and are fixed in release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - On run 11, 163 group gates hang on the free branch, 96 of them the
       bytes of the input unit's cadence log, each with its own enable and
       no unit gate above it. A clock gate's clock pin is 2.27 fF against a
       flop's 0.49 fF, and the free taps that drive them were sized up to
       BUFx24, so the free-running tree drew 0.82 of the 1.23 mW idle
       power, over release 1.2's goal of 1.0 mW.
     - medium
     - A unit gate over the cadence log, opened by the staging write
       (specification, section 10.2).
     - the idle goal of ``scripts/power_ratio.py``; runs 12 and 13
   * - DR-28
     - On run 12, that gate sat on the north part of the net of trunk
       buffer ``hsic_clk_trunk1``, which also fed the clock gates of the
       north SRAMs. Their clocks came about 11.5 ps later, and the hold
       buffers at and in front of those SRAMs grew by about 460, to 4,089
       in all against the goal of 2,822.
     - medium
     - The SRAM clock gates of each quarter get an SRAM trunk buffer of
       their own (specification, section 10.3).
     - run 13: SRAM offsets of the clock stage, hold buffers by class
       from ``scripts/hold_buffers.py``

5 Review of the APB fix
=======================

The fix of release 1.5, in which the register file answers an APB access at
the edge that ends its setup phase, was reviewed before the ECO by a
reviewer who had no part in it and got the requirements, the fixed RTL and
the interface. The review worked back-to-back accesses, a STATUS read
against a status update, an APPLY against a busy settings handshake,
unmapped addresses, accesses around the rise and the fall of ``presetn``,
and 3,000 random back-to-back accesses, edge by edge in a simulation of the
register file, and found the fix itself correct in every case. It reported
the faults DR-29 to DR-34, of the documents and the tests, which the
following table gives. A unit test is a check of ``make unit`` and a mutant
a patch of ``make unit-fault``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - An APPLY completes at the third or fourth ``pclk`` edge after
       ``presetn`` falls, or at the second when the fall came three or
       more ``clk`` cycles before the first. It ends with ``apb_pslverr``
       low, but the core never takes its settings, because the core half
       of the handshake is already held in reset. Release 1.4 loses the
       same completions.
     - medium
     - Release 1.7: the core's flag that a request has been seen low is
       cleared by an APB reset only while the core holds no settings, so
       the settings of such an APPLY reach the core. The APB reset ECO
       lays the fix out on runs 14 and C3.
     - unit test ``sic_registers_tb``, 14 passes around the fall, three
       of them refused; mutant ``control__seen_low_apb_reset``
   * - DR-30
     - The check of a W1C of STATUS meeting a new sticky event forced the
       event one edge after the write's setup-phase edge, where the fixed
       register file has already cleared the bit, so a register file in
       which the clear wins passed it.
     - medium
     - The forced event meets the write at its setup-phase edge, a second
       pass puts it one edge earlier, where the write must clear the bit,
       and the forced snapshot is held at 0 until a real status send.
     - unit test ``sic_registers_tb``; mutant ``control__w1c_clear_wins``
   * - DR-31
     - Two mutant patches of the register file no longer applied to the
       fixed RTL, and ``control__answered_lost``, once rebased, changed no
       access that follows AMBA APB, since the live ``apb_penable`` is low
       in the cycle after every completion.
     - low
     - All three patches rebased with the same mutation. The interface
       states that an access phase held past its completion is not
       answered again, and a step of the access test holds it for four
       edges.
     - unit test ``sic_registers_access_tb``; mutants
       ``control__answered_lost``, ``control__scale_read_load`` and
       ``control__forward_mask_follow``
   * - DR-32
     - The interface said that a write takes effect at its completion edge
       and that an APPLY is decided when the write completes. Both happen
       one edge earlier, at the edge that ends the setup phase, in release
       1.4 too.
     - low
     - Sections 4.1, 6.1 and 10 of the interface and section 7.2 of the
       specification name that edge.
     - unit tests ``sic_registers_tb`` (DR-30) and ``sic_registers_wait_tb``
   * - DR-33
     - The interface gave ``core_ready`` a reset value of 0 and had it cross
       through the status transfer. It has a two-stage synchronizer of its
       own that no reset clears, so the first access after an APB reset
       reads 1 from a ready core and an APPLY there is accepted. The
       signoff configuration called that synchronizer three-stage.
     - low
     - Sections 5.1, 5.7, 6.1, 6.3 and 9 of the interface, section 7.3 of
       the specification and the crossing reason state what the RTL does.
     - unit test ``sic_registers_tb``: ``core_ready`` at the first access
       after an APB reset, and an APPLY refused 35 ns after ``rst_n`` falls
   * - DR-34
     - The README, the integration notes and the specification still said
       that every APB access has one wait state.
     - low
     - Rewritten for release 1.5.
     - the documents of release 1.5


6 Review of the compact derivative
==================================

The plan of the compact derivative (specification, section 16) was
reviewed before any layout run of it by a reviewer who had no part in it
and got the requirements, the plan and the flow scripts. The review worked
the cell area of run 14 against the room of each channel and of the
strip, the pins of each edge against their pitch, the bus segments'
budgets over the new distances, the power grid's straps against the new
core, the hold buffers of run 14 against the keep-outs, and the clock
tree's distances, from queries of run 14's final database and a model of
the derivative's rows. It found the faults DR-35 to DR-39, which the
following table gives, and no fault in the outline, the channel widths,
the pin pitches, the bus budgets, the bus registers' fit in the strip or
the clock tree's scaling. All five were fixed in the plan before the
first layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Global placement counts the soft keep-outs along the SRAM pin
       edges as blocked. With 4 um keep-outs the derivative leaves it
       about 13,380 um2 for the 9,077 um2 of movable cells that run 14 had
       at that step, 67.8% against a target density of 0.68, and the
       plan's channel fills left the keep-outs and halos in the room.
     - high
     - Keep-outs of 2 um (DR-36), a target density of 0.70 against a
       start near 64%, and the channel table given on free rows less
       halos and keep-outs.
     - the derivative's global placement (utilization against target
       density in its log); the floorplan check
   * - DR-36
     - Of run 14's 2,105 hold buffers only 56 stand in the 4 um pin-edge
       keep-outs, and none drives an SRAM pin, while the keep-outs take
       1,554 um2 of the derivative's rows.
     - medium
     - The derivative's keep-outs end 1 um beyond the halo.
     - hold buffers of the derivative's final database by class
       (``scripts/hold_buffers.py``)
   * - DR-37
     - The M8 straps are placed from the core's south edge at a 21.6 um
       pitch, so in the derivative the highest VDD strap ends 13.9 um
       below the north core edge, where every SRAM column starts, against
       3.1 um in run 14. The current density also rises by a factor of
       1.2, so the drop is not near release 1.5's 1.41%.
     - medium
     - Six M8 straps a supply at 19.8 um. The expected drop is restated
       near 1.7%.
     - static IR drop of the derivative at sign-off
   * - DR-38
     - The plan counted 70 APB pins. There are 81, 0.57 um apart.
     - low
     - Text corrected.
     - floorplan check, pin sides
   * - DR-39
     - With the bus pins on 3% to 33% of the west and east edges, 54 of
       160 stand above the derivative's strip, beside the staging column.
     - low
     - The bus pins end at 22% of the edge, level with the strip top.
     - floorplan check; global routing of the derivative
