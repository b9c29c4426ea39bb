Lock path: deskews at the change to LOCK, delays in LOCK, restart with ENABLE
=============================================================================

Three faults of the top's estimator and lock state machine were reproduced
on the RTL of release 1.0 (frozen at commit 86883b4) at correlation lengths
12 and 24, and mended in commit 3adeb47 (review table, rows S7 to S9).
Commit 8fe401a writes the four deskew subtractors as a generate loop, the
same logic, because Icarus stopped the four-state run on a variable index
into a part-select of the packed array.

Causes and fixes
----------------

The change to LOCK took the fused position P of the frame that completed
CONFIRM, which that frame had measured with the deskews computed two frames
before, together with the deskews computed from the frame before it. Nothing
held the two to the same peaks. With subcarriers 0 to 2 at 546 and 3 at 646
and ``CONFIRM_FRAMES`` 1, frames 0 and 1 were fused with zero deskews, P was
546, and the lock took deskews of 100, 100, 100 and 0, so every marked word
lay 100 symbols before pilot symbol 0. The estimator now computes the four
deskews of a frame in parallel before its decision, keeps the set each frame
was fused with, and a frame in CONFIRM counts only when the deskews that its
own peaks give equal that set and the one already applied to the next
frame. The lock takes that set with its P.

In LOCK each frame was judged against 8·``MARKER_SLOT`` less the least delay
shown at its own peaks, while its deskews came from the delays of two frames
before. The delay that deskew 0 stands for (the latest subcarrier's D at the
lock, min D of the frame whose delays gave the deskews later) now moves with
the deskews through the pending and applied registers, and each frame is
judged against the one that went with its own deskews.

A CONTROL write that set ``ENABLE`` reached the decision with its level one
cycle before its restart, which ``restart_pending`` registered a cycle after
the edge. The decision now takes the restart edge of its own cycle with the
level and clears the pending restart.

The decision moved from step 11 to step 12 of the estimator's schedule, to
see the agreement of the deskews; the delay loads (steps 13 to 16) and the
commit (step 17) keep their cycles. The partition's synthesized netlist is
the same as before, byte for byte.

Bench
-----

The new run ``+test=lock_rules`` takes one case for each fault (a core reset
before each; ``+case=`` runs one alone), written from the corrected rules.
Results, with the bench built by Verilator as the sign-off command builds it:

==============  =================================================  ==========  ==========
Case            On the RTL of release 1.0                          12, fixed   24, fixed
==============  =================================================  ==========  ==========
1A              0 of 4 marked words on pilot symbol 0, 100         pass        pass
                symbols before it, on every subcarrier
1B              subcarrier 0: 0 of 4 on pilot symbol 0, 81         pass        pass
                symbols before it (216 at 24)
2               lock lost while subcarrier 2 slipped twice         pass        pass
2, drift        a third miss in a row counted as a hit, lock kept  pass        pass
3               CONFIRM, HUNT, CONFIRM after the write at the      pass        pass
                decision (offsets -8 to -1 seen, +1 to +8 not)
==============  =================================================  ==========  ==========

On the fixed RTL: 1A goes CONFIRM, HUNT, CONFIRM, LOCK with P = 646 and
delays of 1,894 and 1,794; 1B goes CONFIRM, HUNT, CONFIRM, HUNT, CONFIRM,
LOCK; in 2 the lock holds through both slips (1,798 to 1,800); in the drift
part each lock ends after three misses in a row and the pilots lock again;
in 3 a write up to the decision's own cycle is seen (HUNT, then CONFIRM) and
a later one acts at the next decision (HUNT, HUNT, CONFIRM).

All twelve runs pass at length 12 (26 s together, one after another, on a
loaded machine; 22 s for the eleven runs before). At length 24 ``make
bench_length`` runs lock_rules; of the other runs at 24, ``resets`` fails on
both the old and the fixed RTL (``PEAK 00ff06ac, expected position 1924
metric 255`` after the AXI reset returns ``METRIC_SHIFT`` to 8, where the
metric saturates at that length), and the other ten pass.

Mutants
-------

The mutant draw follows each expression's text, and the changed CONFIRM
condition of the state machine drew a new mutant (number 7): the count of a
CONFIRM frame that fails becomes 4 instead of 0. The count is not read in
HUNT, so no output shows it, and the prover left it undecided. With the four
survivors of release 1.0 that made 25 of 30 (83.3%, below 85%) in a first
run. The lag sweep of the deskew run then visited each lag once per
setting; it now visits each three times in the two settings that bring the
metric's low bits into view, and catches survivor 19 (a stuck product bit of
one square of subcarrier 2's lag 3). A copy of the RTL with that bit forced
low fails the longer sweep (``PEAK_2 00ec035c in frame 70, expected position
860 metric 237``); the mutant had survived the shorter one in the sign-off
command's mutant run.

The longer sweep reached a frame fused with deskews from a frame in which
the metric shift changed, whose peaks were on data (FUSED 385 at 915 where
904 at 898 was expected), on the old RTL as well. The sweep's fused check
now skips deskews from such frames, as its peak check already skipped the
frames themselves.

Function checks
---------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
at both levels, on clean clones of commits 3adeb47 and 8fe401a:

- ``fsync`` (8fe401a): mutants 26 of 30 (86.7%) and 17 of 20 in control
  logic (85%), survivors 7, 12, 14 and 28, and 98, 101 and 103 in control;
  all 12 bench runs and coverage pass.
- ``fsync_subcarrier`` (3adeb47, whose partition RTL 8fe401a keeps): mutants
  90% and 70% in control, as in release 1.0; the 11 bench runs of the
  partition's list and coverage pass. ``lock_rules`` runs the top's lock
  path and is listed at the top only (an earlier text of this record
  counted 12 runs here).

The four-state run of 8fe401a passes (2,629 cycles, 217,806 checks, no
unknown control output), and ``make bench_length`` passed as an item of the
record run of 8fe401a (874 s with the build at length 24).

What was not run
----------------

The whole bench at length 24 is not part of ``make signoff``; only lock_rules
is. Cases 1A and 1B judge the markers and the lock delays, and leave the
order of CONFIRM and HUNT to the bench's general state checks.
