Release 1.1
===========

Release 1.1 is commit b3219cb, a change of documents alone on top of release
1.0. It states in the interface manual, the specification and the
integration notes what the RTL of release 1.0 already does:

- the edges at which each reset holds its ports, as sampled edges, and
  ``cr_freq_i`` among what the core reset clears;
- the register field notes: no event from a core reset, strobes before
  clamps, ``FREQ_i`` as a shift rounded down and taken once a frame,
  ``DELAY_i`` as ``peak_delay`` sampled at the frame's ``peak_valid``;
- when a load or a slip shows at the partition's delay register and at
  ``peak_delay`` (9 and 7 cycles before the marked word at ``out_``);
- the symbol buffer's lost words, the frame from which the estimator follows
  the loops, and the lag rotator's first word after a change of the cycle
  part;
- how the chip times the block's ports, and the effect of a late clock on
  setup and hold at the pins.

No RTL, bench, constraint, flow or script changed, so no layout or
``signoff`` run was made for this release. Its layouts and every figure are
those of release 1.0 (runs/release-1.0.rst). The commits between the two
releases change records, documents, the layout-picture script and a section
of the flat-timing report; that section's run over the release 1.0 build is
in runs/flat-timing.rst. The release 1.2 run from a clean checkout
(runs/release-1.2.rst) holds these documents too.
