Pilot offset: peak positions with the offset of their own correlation
======================================================================

A change of ``PILOT_OFFSET`` while traffic runs moved one frame's peak
positions by the change of the offset, although the pilots stayed in
place. It was reproduced on commit abace78 at correlation lengths 12 and 24
and mended in the commit that adds this record (review table, row S10).

Cause and fix
-------------

The partition's peak detector formed its held position from the running
maximum's index and ``pilot_offset`` as it stood at the end of the frame,
and the top's peak search took the offset at ``word_start``, the start of
the fused frame. A metric reaches the peak detector about 8 cycles after its
input slot is sampled, and the fused metric reaches the peak search 14
cycles after it, so a write near the end of the frame or after the start of
the fused frame changed the offset that the position used but not the one
that the winning metric was correlated with.

The offset now travels with the metric. In the partition the correlator
takes it with the pilot bits and carries it beside the correlation through
the tree's two registers, the peak detector carries it two more cycles
beside the metric, and the running maximum keeps it with the index. At the
top the peak search delays ``pilot_offset`` by 17 registers, which matches
the path from a partition's control register through the correlator, the
metric, the deskew bypass, the lag rotator and the fusion to the last level
of the lag maximum for the subcarrier with the least deskew, whose slots the
fused position counts; the running maximum keeps it with the index. The
partition gains 35 bits of register (three stages in the correlator, two in
the detector, the candidate and the maximum, 5 bits each) and the top 84
(17 stages and the maximum, 5 bits each, less the 6-bit register of the
offset sum that the peak search held before).

Bench
-----

The bench has twelve runs, the most that the sign-off command takes, so the
cases are in the ``aimed`` run, whose subject is writes placed at chosen
edges, after its frame length change. A core reset puts the pilots of the
four subcarriers at 290, 298, 307 and 315 in every frame, with ``ENABLE``
0. ``PILOT_OFFSET`` is then written, alternately from 0 to 7 or 19 (7 or 8
at length 24) and back, so that the write takes effect at an AXI edge:

- end of frame: at each AXI edge from 9 cycles before to 9 cycles after the
  edge that samples the frame's last input slot, after every pilot metric
  of the frame;
- start of frame: at each AXI edge from 2 to 38 cycles after the edge that
  samples the frame's first input slot, after the fused frame has started
  and before the pilots' metrics.

For the frame of each write and the next one, ``PEAK_i`` must read each
pilot's position, and ``FUSED`` the position of the subcarrier with the
least deskew and the sum of the four peak metrics. ``+offset_sweep=end`` or
``start`` runs one sweep alone.

Results, with the bench built by Verilator as ``make bench_length`` builds
it (``scripts/bench_length.sh LENGTH aimed``):

============  ===============================================  ==========  ==========
Sweep         On commit abace78, lengths 12 and 24              12, fixed   24, fixed
============  ===============================================  ==========  ==========
end of frame  every ``PEAK_i`` of the write's frame moved by   pass        pass
              the change (0 to 7 gives -7) for writes from 9
              cycles before to 5 cycles after the edge; right
              from 7 cycles after it
start of      ``FUSED`` of the write's frame moved by the      pass        pass
frame         change (0 to 7: 880 at 322 for 315) for writes
              from 18 to 38 cycles; right up to 16; at length
              12 the write 0 to 19 at 38 cycles also moved
              ``PEAK_0`` and ``PEAK_1`` (271 for 290)
============  ===============================================  ==========  ==========

The failures on abace78 come from its binary with this bench, one sweep at
a time (the whole run stops at 40 errors in the first sweep). On the fixed
RTL the ``aimed`` run takes 6.9 s at length 12 and 6.8 s at 24.

At length 24 every other run passes on the fixed RTL except ``resets``,
which fails there on the earlier RTL too (``PEAK 00ff06ac, expected
position 1924 metric 255``, the metric saturated after the AXI reset
returns ``METRIC_SHIFT`` to 8); ``aimed`` takes 14 s there when all runs go
one after another.

The top unit bench of the peak search (``tests/unit/top/peak_tb.sv``) now
gives each frame's offset 12 cycles ahead of the frame's first metrics at
the fusion, as the partitions do, and puts peaks on the last slot before an
offset change and the first slot after it. With the top's delay of 16 or
18 registers in place of 17 it fails (frames 14 and 15), and with 17 it
passes; ``tests/unit/run_all.sh`` passes.

Function checks
---------------

``make function_fsync`` and ``make function_fsync_subcarrier``
(``signoff run ... --only lock,design,bench,mutants,coverage``, 2 jobs) on
the working tree of commit e4e8e73, beside the partition's flow:

- ``fsync``: all 12 bench runs pass (32.2 s of simulation together, under
  the command's 40 s); mutants 26 of 30 (86.7%) and 17 of 20 in control
  logic (85%), survivors 7, 12, 14 and 28, and 98, 101 and 104 in control;
  lines 98.1%, branches 97.8%.
- ``fsync_subcarrier``: the 11 runs of the partition's list pass; mutants
  27 of 30 (90%) and 14 of 20 in control logic (70%), survivors 16, 22 and
  28, and 92, 94, 97, 102, 104 and 109 in control; lines 96.1%, branches
  95.2%. The draw follows the RTL's text, so the drawn mutants differ from
  release 1.0's. Survivors 94 and 97 change when the partition's
  ``peak_position`` register loads (every cycle, or at every cycle but
  ``peak_valid``); its value at ``peak_valid`` is the same, and the top
  reads it only there, so no run at the top's ports can tell them apart.

What was not run
----------------

Writes that take effect while the pilots' own metrics are computed are not
judged: the specification leaves the metrics of about 4 slots after a
change undefined. The top's delay was counted from the pipeline and is
judged by the sweeps only as far as the positions they read; a delay that
is wrong by a cycle or two moves only metrics inside those undefined slots.
