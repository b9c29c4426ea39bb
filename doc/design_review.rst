Eleuthera-FSYNC design review
=============================

Each row is a fault of the plan, shown by a failing case, with the fix that
the specification now carries and the test or run that covers it. Rows R1 to
R15 come from the review of the plan against the requirements, rows S1 to
S6 from a second review of the corrected plan, rows S7 to S9 from
faults of the lock path that were reproduced on the RTL of release 1.0, and
row S10 from a fault of the peak positions reproduced on commit abace78. The
last column names the runs of the top-level testbench (``+test=`` names), the unit benches and the flow
runs that cover each row, and states which of them are not run yet. Every
top-level testbench run named here passed in the bench check of both
levels' ``signoff`` runs in the release run, ``make signoff`` with
``--release`` from a clean clone of commit 32d7667 (runs/release-1.0.rst),
and before it in the recorded run of commit 99db9c7 (runs/make-signoff.rst).
The run ``lock_rules`` of rows S7 to S9 is newer and is listed at the top
only, since it runs the top's lock path: it passed in the bench check of
the top's ``signoff`` function run on commit 8fe401a, and at correlation
length 24 in ``make bench_length`` (runs/lock-path.rst). In the recorded
run of commit 20b9981 (runs/make-signoff.rst) the top's bench check passed
all twelve runs and the partition's its eleven. The sweeps of row S10 are
part of the run ``aimed``, which passed in both levels' ``signoff``
function runs on commit e4e8e73 and at correlation length 24
(runs/pilot-offset.rst), and in the partition's bench check of the stopped
run of commit ddd5830; no ``make signoff`` of that commit has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The peaks of the four subcarriers fall 0, 3, 5 and 6 symbols apart. A
       deskew in whole cycles brings them into one cycle but at lags 0, 3, 5
       and 6, and the fusion adds lag by lag. The fused peak is one
       subcarrier's peak plus three off-peak values, under a third of the
       true sum, its position follows the strongest subcarrier, and CONFIRM
       never completes. Seven of every eight skew remainders fail this way.
     - serious
     - An 8:1 lag rotator after each deskew RAM, driven by the symbol part
       of the deskew. The metric latency rises from 13 to 14 of 16 cycles.
     - ``+test=workload``, with skews of 0, 3, 69 and 206 symbols, which
       locks with the fused position asserted exact.
   * - R2
     - Locked, with a 1 MHz carrier offset and no timing drift. An NCO
       seeded with the carrier offset wraps every 1,000 cycles and slips the
       read delay a symbol each time, so the marker leaves the pilot. The
       errors are measured ahead of the buffer, so nothing pulls the delay
       back, and after about 4 ms the read pointer passes the write pointer.
       The joint estimator also rewrites the delay every frame, which gives
       the delay two owners.
     - serious
     - The frequency estimate has its own integrator and only leaves with
       the marker. A timing NCO, cleared at lock and driven by the timing
       error, slips the delay at a frame boundary, at most once a frame. The
       top loads the delays only at the change to LOCK.
     - ``+test=workload`` (a carrier offset of a quarter turn a frame with no
       timing drift, no slip and the marker on the pilot throughout) and
       ``+test=drift`` (a common timing drift, whose slips follow it).
   * - R3
     - The deskew RAM is written at edge t and read at t + 1 for zero
       deskew. A deskew of 63 then reads at t + 64, the edge at which the
       64-entry RAM rewrites the same entry. The macro defines no result
       there, and the kit's model has the pins of a single-port RAM.
     - serious
     - A deskew of c cycles (1 to 63) reads each entry into an output
       register c cycles after its write, and a deskew of 0 takes a register
       bypass with the same latency. The project writes the two-port model.
     - ``+test=deskew`` at deskews of 0, 8, 256 and 504 symbols (0, 1 and 63
       cycles among them), and the deskew unit bench at 0, 1, 2, 62 and 63
       cycles on the project's model of ``fakeregfile_64x64``.
   * - R4
     - ``eq_valid_i`` is low for one word in mid-frame. Written as data, the
       word leaves on ``cr_`` marked valid and enters the correlator.
       Skipped, the next pair completes on a read cycle of the single-port
       macros, and every later pilot shifts by 8 symbols against the frame
       count.
     - serious
     - Every cycle is a slot. An invalid word keeps its slot, enters the
       correlator as zeros and is stored as the reserved code -128, and
       every output word built from it leaves with ``cr_valid_i`` low.
     - ``+test=invalid``, with invalid words in mid-frame and inside pilots.
   * - R5
     - ``rst_n`` is held low for 20 cycles while locked. The estimator's
       clock gates open only on a new estimate, which never comes during
       reset, so the integrators and the previous peak keep their old
       values. In a four-state simulation they stay unknown and corrupt the
       read address.
     - serious
     - The enable of every functional clock gate includes its domain's
       reset.
     - The four-state simulation (Icarus), in which no control output is
       unknown after reset, and ``+test=resets`` (a relock after a core reset
       while locked).
   * - R6
     - Under the power virus each word outside the pilot is the complement
       of the one before. Every buffer write is then the same 512-bit pair,
       and each correlation is nearly the negative of the one before, so the
       metrics, deskew data, fusion and CORDIC inputs hardly change. Near the
       buffer and in the top strip the virus draws less than the sustained
       workload, and an IR check on the virus alone is not conservative
       there.
     - serious
     - A project script holds the sustained workload's drop, at 1.25 times
       its own power, to the same limits at every level and instance. The
       ratio of the two powers is recorded per level.
     - ``make ir_table power_ratio``, on the ``signoff`` runs of the power
       virus and of the sustained workload at both levels, in the release
       run of commit 32d7667 (runs/release-1.0.rst), the same as in the
       recorded run of commit 99db9c7 (runs/make-signoff.rst). The
       virus draws 31.11 mW of cell power in the partition against 28.36
       mW (1.097) and 134.67 mW in the whole block against 124.99 mW
       (1.077). At 1.25 times each workload's own power the worst instance
       drops 2.810% on the virus and 2.565% on the sustained workload,
       against 3%. The ratio script stopped on its own tolerance in that
       run and passes with it corrected on the same reports.
   * - R7
     - The kit's Liberty views carry placeholder internal and leakage power,
       about 2.8 mW for ``fakeram_256x128`` and 5.5 mW for
       ``fakeregfile_64x64`` at 1 GHz. Sign-off adds the specified macro
       power to these, so the analysis would see 5.8 and 6.7 mW instead of
       3.0 and 1.2 mW.
     - serious
     - The flow makes run-time copies of both views without power groups,
       named for the macros, so the specified figures are the macros' whole
       power.
     - The flow makes the run-time copies without power groups and runs on
       them, and the sign-off limits add 3.0 and 1.2 mW to each instance
       (``macro_mw``). The partition's full ``signoff`` run passes power
       and IR with them (runs/signoff.csv). No report lists the power of
       each macro instance on its own.
   * - R8
     - At about 2 W/mm² on ASAP7 the drop from 50 um bumps to a block is
       about 1.5% and the drop inside a block about 0.2%. An equal split of
       the 2.4% leaves the top short and gives the partition several times
       what it needs.
     - serious
     - 1.8% at the top and 0.6% in the partition at the power-virus power
       (2.4% in sum, which is 3% at 1.25 times that power). Each bump is a
       20 um pad that feeds the M9 straps of its rail inside its square.
     - The early IR run of the top grid gives 1.79% on VDD and 1.57% on VSS
       at an assumed 2 W/mm² times 1.25, with the pads modelled as 20 um
       squares (Early IR drop of the top grid). In the release run of
       commit 32d7667 (runs/release-1.0.rst), fed at the
       36 bumps along the straps under each pad, with M8 and M9 straps of
       2.0 um every 3 um, the top drops 1.707% on VDD and 1.754% on VSS on
       the power virus (187.5 mW) and the partition 0.456% and 0.493%.
   * - R9
     - A 125 by 96 um partition core with two 10 um macro channels, counted
       as free area although they hold only about 23% cells, leaves the
       correlator region at 68% before the clock tree and repair add 8 to
       24%.
     - serious
     - Channels are sized to what they hold (6 um), and utilization is the
       cell area over the core less macros and channels. The floorplan
       script reports it and the correlator region's density.
     - The floorplan check in CI, which reports a utilization of 56.0% by
       the definition of the specification and the correlator region's
       density.
   * - R10
     - CONFIRM compares peak positions without wrapping, so a pilot at the
       last symbol of the frame, seen at 2,047 and then at 0, never
       confirms.
     - minor
     - Positions are compared modulo the frame length.
     - ``+test=frame_edge``, with pilots in the last symbols of the frame,
       moving from N-1 to 0 during CONFIRM.
   * - R11
     - Delays reapplied by the top every frame in LOCK drop or repeat a
       symbol whenever the peak jitters by one symbol.
     - minor
     - Fixed with R2. In LOCK the partitions' loops own the delays.
     - ``+test=drift``, with one symbol of jitter while locked.
   * - R12
     - An asynchronous reset assertion needs flops with an asynchronous
       clear, and no ASAP7 scan flop has one.
     - minor
     - The reset synchronizers are the only flops outside the chains, and
       test mode bypasses them.
     - The four-state simulation covers the reset part, and the scan shift
       simulation (``scripts/scan_shift.sh``) shifts every chain of the
       routed partition netlist and, around four of them, all 40 chains of
       the block on the top's clock-tree netlist (the records of the
       partition's and the top's route).
   * - R13
     - A top strip of 35 um would hold the top's cells at 61 to 66%.
     - minor
     - The strip is 40 um high (52 to 56%) within the same die height.
     - The top placement, with the strip 40.68 um high and the top's own
       logic at about 35% of it outside the memories (Top placement on the
       partition's abstract). That strip overflowed in global routing around
       the eastern deskew memories, and the frozen strip is 45.864 um high.
       The top's global route then had no overflow only by leading 129 nets
       round through the partition channels; with the deskew memories in
       back-to-back pairs west of the north pins, 15 nets keep a detour and
       setup is met in the top's full ``signoff`` run (record of the top's
       route).
   * - R14
     - The 50 ps that the top keeps of the partition's input budget are met
       only by an LVT or SLVT port buffer.
     - minor
     - Stated in the timing budgets. The port buffers are under 2% of the
       cells.
     - The partition's ``in_`` registers use at most 96 ps of their 500 ps
       budget in its early timing models (Early views of the placed
       partition). Flat timing (``make flat_timing``) ran on the routed
       partition with a stand-in top (record of flat timing); on the routed
       top it is listed in that record.
   * - R15
     - The kit's ``fakeram_256x128`` model ORs every write into the old
       data, so a simulation on it corrupts every reused buffer row.
     - minor
     - The project writes its own models of both macros, which overwrite on
       write and state their read-during-write result.
     - Every testbench run through the buffer on the project's model of
       ``fakeram_256x128``, first ``+test=workload``.
   * - S1
     - Locked with a constant frequency offset. The frequency error is the
       wrapped phase change of the pilot alone, so the integrator adds the
       same error every frame and the estimate ramps until it saturates.
     - serious
     - The error is the wrapped phase change less the current estimate.
     - ``+test=workload``, in which the frequency estimate must settle
       exactly.
   * - S2
     - In LOCK one frame has no usable pilot. The peak detector still
       reports the frame's largest metric, a noise peak at a random
       position, and the loop takes it as a timing error of up to half a
       frame, so it slips the delay and the marker leaves the pilot.
     - serious
     - A frame drives the loop only when its peak metric reaches
       ``TRACK_THRESHOLD`` and its peak lies within 4 symbols of the
       prediction, compared modulo the frame length. Any other frame leaves
       the loop as it is.
     - ``+test=invalid`` (one subcarrier's whole pilot invalid for a frame
       while locked, with no slip) and ``+test=axi`` (pilot removed, loss of
       lock and relock).
   * - S3
     - The pilot steps one symbol later. The timing error ignores the NCO
       fraction, so after the NCO asks for a slip the error still reads a
       whole symbol until the slip takes effect. The integrator keeps
       charging, and a second slip and a slip back follow.
     - serious
     - The prediction includes the NCO fraction and the pending slip. The
       gains keep the overshoot under half a symbol.
     - ``+test=drift``, in which a one-symbol step gives exactly one slip.
   * - S4
     - Locked, the skew of one subcarrier drifts by two symbols, and its
       loop follows by moving its delay. The deskew frozen at lock now adds
       its metric two lags away from the others, the fused peak falls, and
       lock is lost after ``MISS_FRAMES`` frames.
     - serious
     - In LOCK every deskew follows the partitions' delays as D_i - min D,
       and the expected fused position follows with them.
     - ``+test=drift``, with skews drifting by 0, +1, -1 and +2 symbols
       while locked, which keep the lock.
   * - S5
     - The resets are asserted asynchronously into logic with synchronous
       resets and into clock-gate enables. An assertion near a clock edge
       reaches some flops a cycle before others and reaches the gate
       enables at a time that no timing check covers.
     - serious
     - Each reset passes through two flops of its own clock as data, with no
       asynchronous clear, and must be held low for at least 4 cycles of its
       clock (the partition's reset for 2).
     - ``+test=resets`` (``rst_n`` alone and ``axi_rst_n`` alone in
       mid-traffic, with an access in the first cycle after each, and no
       unknown output after reset) and the four-state simulation.
   * - S6
     - Locked under a steady timing drift, such as a symbol-clock offset.
       The loop slips the delay in the same direction frame after frame
       until the delay leaves the buffer and the read pointer meets the
       write pointer, and nothing returns the top to HUNT.
     - serious
     - At lock the delays start near the middle of the buffer. The guard
       flag ``peak_limit`` rises when a delay leaves 256 to 3,840 symbols and
       returns the top to HUNT, and the next lock centres the delays again.
     - The tracking loop unit bench (case ``loop_limit``). Not run yet at
       the top, because the limit needs a drift of more than 1,500 symbols,
       too long for a testbench run.
   * - S7
     - The change to LOCK takes the fused position of the frame that
       completed CONFIRM, measured with the deskews of two frames before,
       with the deskews from the frame before it. Three subcarriers at 546
       and one at 646, locked after one CONFIRM frame fused with zero
       deskews, put every marked word 100 symbols before pilot symbol 0. A
       pilot lost in a confirming frame lets a data peak set that
       subcarrier's deskew in the same way.
     - serious
     - A frame counts towards CONFIRM only when the deskews that its own
       peaks give equal those it was fused with and those of the next
       frame, and the lock takes those deskews with its P.
     - ``+test=lock_rules`` (both cases, every marked word on pilot symbol
       0).
   * - S8
     - In LOCK a frame is judged against the least delay that the
       partitions show at its own peaks, while its deskews came from the
       delays of two frames before. A pilot that moves 2 symbols and makes
       its loop slip twice turns a frame on its expected position into a
       miss, and a steady drift of one symbol a frame turns frames 2
       symbols off into hits.
     - serious
     - The delay that deskew 0 stands for travels with the deskews to the
       frame boundary at which they take effect, and each frame is judged
       against the one that went with its own deskews.
     - ``+test=lock_rules`` (the slip case keeps the lock, the drift case
       counts the misses).
   * - S9
     - A CONTROL write that sets ``ENABLE`` reaches the frame's decision
       with its level a cycle before its restart, so the machine enters
       CONFIRM and is sent back to HUNT by the same write one frame later.
     - minor
     - The decision takes the restart edge of its own cycle together with
       the level, and clears the pending restart.
     - ``+test=lock_rules`` (the write placed at the decision and swept
       around it).
   * - S10
     - A change of ``PILOT_OFFSET`` while traffic runs moves one frame's
       peak positions by the change, although the pilots stay in place.
       The partition's peak detector formed its position with the offset
       standing at the end of the frame, and the top's peak search with
       the offset standing at the start of the fused frame, while the
       winning metric was correlated with the offset of its own slot.
     - minor
     - The offset travels with each metric: in the partition beside the
       correlation from the correlator's pilot register to the running
       maximum, and at the top through a delay that matches the metric
       path of the subcarrier with the least deskew. Each position takes
       the offset of its own peak.
     - ``+test=aimed`` (its two ``PILOT_OFFSET`` sweeps: the write
       around the frame's last input slot, and from the start of the
       frame to before its pilots).
