Continuous integration from an empty build folder
=================================================

``make ci`` was run on the RTL of commit 86883b4 from an empty build folder,
in an environment that holds nothing but the search path and the kit::

   env -i HOME=/nonexistent PATH=$PATH FLOW_HOME=/opt/orfs/flow make ci BUILD=build/ci_empty2 THREADS=4

The tools need only ``FLOW_HOME``, for the kit, and ``TMPDIR``, for Yosys and
ABC. The Makefile sets ``TMPDIR`` and gives ``FLOW_HOME`` a default, and it
stops at once with a message when the kit is not found there. Nothing is read
from or written to ``HOME``. Each early sign-off run writes to a folder of its
own under the build folder and is told the build folder by
``-D build=$(BUILD)``, so that its configuration names no view of another
build.

The target was run twice this way. The second run, with the files as they
stand, passed (exit code 0) in 9 min 10 s, and the first, before the early
runs were given the build folder and the floorplan check its change for the
scan enable's buffer tree, passed in 10 min 5 s with the same figures:

==========================================  ===========  ===========
Step                                        First run    Second run
==========================================  ===========  ===========
run-time Liberty copies                     3 s          3 s
partition synthesis                         77 s         75 s
partition floorplan                         10 s         12 s
partition power grid                        41 s         38 s
partition global placement                  4 min 51 s   3 min 58 s
top synthesis                               30 s         27 s
floorplan check at global placement         about 20 s   about 15 s
early sign-off, partition                   95 s         88 s
early sign-off, top, on its netlist         55 s         65 s
total                                       10 min 5 s   9 min 10 s
==========================================  ===========  ===========

The flow part, from the empty folder to the floorplan check, took 6 min 50 s
to 7 min 50 s at four threads, with other jobs on the machine. Global
placement is most of it: timing-driven placement runs the resizer on the whole
netlist twice during its iterations.

==================  =========================================================
Item                Result
==================  =========================================================
global placement    49,829 cells, 6,805.0 um², WNS +37.3 ps at SS
core                196.02 by 96.12 um at 56.0% by the plan's definition
floorplan check     0 failed, keep-out and scan chains skipped
early, partition    SIGNOFF PARTIAL, lock, placement, exceptions,
                    constrained and sdc pass
early, top          SIGNOFF PARTIAL, lock, exceptions, constrained and sdc
                    pass, placement not applicable
==================  =========================================================

The early run of the top notes that the partition has no Liberty in an empty
build, so the paths into and out of it are not judged there. The first run,
whose configuration still named the views of the main build, judged them with
those views (14,326 timed endpoints) and passed too.

Checks that must stop the flow were shown to stop it on scratch copies:

===============================  ===============================================  ==============================
Fault                            Tool's line                                      Where
===============================  ===============================================  ==============================
a constraint that matches        ``port 'ctrl_no_such_port' not found``,          loading any stage's checkpoint
nothing                          exit code 1
an unconnected supply pin        ``FAIL supply_pins 1 supply pins off VDD and     floorplan check
                                 VSS _46945_/VDD``, exit code 1
an untimed endpoint              ``leaves 34 items untimed``, exit code 1         top floorplan, described in
                                                                                  the top placement record
a turned macro                   ``FAIL macro_orientation``                       floorplan check, earlier record
===============================  ===============================================  ==============================

Not in the target: the testbench, mutants and coverage, the partition's
detailed placement and views, and every stage of the top after synthesis.

With coverage and the full bench
--------------------------------

After the bench passed all ten runs and coverage joined the ``signoff``
runs of both levels, ``.ci/run`` was run on a fresh clone of commit c028201,
with nothing in the environment but the search path and an empty HOME::

   env -i PATH=$PATH HOME=/tmp/empty .ci/run

It passed in 18 min 6 s (132 min of CPU), beside a partition sign-off run
and the top's global route on the same machine. The design, bench, mutant
and coverage checks passed at both levels. The flow reached global placement, the floorplan check
passed every item it judges there (utilization 56.0%, correlator region
51.2% against 55.7%), and both early runs passed. Mutants are the longest
part, 18 minutes at the top with five jobs (1,083 s). The lock check had nothing to
compare in the clone, which has no shared lock beside it.

The same command on a fresh clone of commit 340d20a, with the partition's
pending rows in place, passed again in 21 min 16 s (162 min of CPU), while
the top's scan shift simulation ran beside it.

A fresh clone of commit 686551e, which holds the final stage's fix, the top's
routing abstract and the top's bump feed points, passed in 22 min 20 s
(1,340 s), beside the top's detailed route at 10 threads. Its top-level run of
design, bench, mutants and coverage gave 86.7% of mutants (85.0% in control
logic), 97.7% of lines and 96.9% of branches, and 32.0 GBd. Before that, a
first attempt of this check beside the top's detailed route at 8 threads and
a project sign-off run ran the machine out of memory: the kernel stopped the
detailed route (13.4 GB) after 90 minutes, and the route was started again
alone.

A fresh clone of commit a6971ba, which holds the top's new memory placement,
grid, abstract stage and sign-off entries, passed in 31 min 36 s (1,896 s)
at ``nice 10``, with an empty HOME, while the top's full sign-off run at
``-j 12`` took the machine for its first 15 minutes.

A fresh clone of commit 0f1abd5, whose Makefile writes each stage signature
through a file of the shell's own and holds the parallel ``signoff`` target
and the top's repair stage, passed in 22 min 59 s (1,379 s) with an empty
HOME, beside a run of the top's ``signoff`` at ``-j 5``.

A fresh clone of commit b465c84 (the flow of the recorded run of commit
99db9c7 with the four-state run added to ``make signoff``) passed in 36 min
36 s (2,196 s) with an empty HOME, run by ``nice -n 19 .ci/run`` at the
Makefile's default threads, beside the clean ``make signoff`` of commit
99db9c7 in its top's detailed route and sign-off.

A fresh clone of commit 663d80d (release 1.0 and its records) passed in
14 min 24 s (864 s), run as ``env -i PATH=... HOME=<empty> .ci/run`` at the
Makefile's default threads, beside a 4-thread flat timing run over the
release build.

A fresh clone of commit c9130ce (the flat-timing skew section and the
integration notes) passed in 15 min 9 s (909 s) the same way, alone on the
machine.

A fresh clone of commit 18b3d0b (the record of the lock-path corrections)
passed in 33 min 38 s (2,018 s), run as ``env -i PATH=... HOME=<empty>
nice -n 5 .ci/run`` at the Makefile's default threads, from 02:20 on
2026-12-25 beside the end of a ``signoff --release`` run (7 jobs) and a
14-thread detailed route of the top.

A fresh clone of commit bcc96ab (the pilot-offset fix, the frozen outline
and one memory clock pin a leaf) passed in 42 min 19 s (2,539 s), run as
``env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow
PYTHON_EXE=/opt/eda/bin/python3 nice -n 5 .ci/run`` at the Makefile's
default threads, from 08:48 on 2026-12-25 beside an 8-thread build of the
partition. Its floorplan check read 56.1% utilization on the frozen
outline, and the top's and the partition's bench, mutant and coverage
checks passed.

A fresh clone of commit 305066b (the partition's clock tree without the
tree builder's obstruction handling and with its clock buffers on the
straps) passed in 26 min 29 s (1,589 s), run as above from 15:41 on
2026-12-25 beside an 8-thread detailed route of the partition.

A fresh clone of commit d9216f5 (the top's far-sink and fanout rules of
e810a5c) passed in 55 min 11 s (3,311 s), run as above from 00:47 on
2026-12-26 beside a 14-thread detailed route of the top; a first start at
23:43 beside a record run was stopped when Verilator ran out of memory.

A fresh clone of commit 842c0c2 (the record of c9d4829, whose reset-gate
step the CI does not reach) passed in 21 min 46 s (1,306 s), run as
``env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow
PYTHON_EXE=/opt/eda/bin/python3 .ci/run`` at the Makefile's default threads
from 23:10 on 2026-12-26, beside an 8-thread global route of the top.

A fresh clone of commit 24a2c9b (the top's delay buffers on the AXI leaves
of axi_clk, a tree stage that the CI does not reach) passed in 29 min 10 s
(1,750 s), run as above at nice 5 from 03:15 on 2026-12-27, beside the top's
``signoff`` and flat timing of the record run of the same commit. The
commit after it changes only documents and runs/.
