Release 1.0
===========

Release 1.0 is commit 32d7667. ``make signoff THREADS=8 TOP_ROUTE_THREADS=14
SIGNOFF_ARGS=--release`` ran on a fresh clone of that commit with an empty
HOME and its build folder inside the clone::

   git clone /work/main fsync-rel10 && cd fsync-rel10      # HEAD 32d7667, no local change
   env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=/tmp/empty_home_rel10 \
     FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 \
     make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--release

It ran from 12:36:01 to 15:10:03 on 2026-12-23, 9,242 s (2 h 34 min) in one
piece, with nothing else running beside it but a 13 s layout picture. The
summary that ``make signoff`` printed (build/signoff/summary.txt)::

   pass check_floorplan_final (48 s)
   pass metric_latency (280 s)
   pass fourstate (268 s)
   pass power_sustained_fsync_subcarrier (427 s), SIGNOFF PARTIAL
   pass signoff_fsync_subcarrier (1431 s), SIGNOFF PASS
   pass vt_share (10 s)
   pass clock_report (132 s)
   pass flat_timing (905 s)
   pass scan_shift (386 s)
   pass power_sustained_fsync (569 s), SIGNOFF PARTIAL
   pass signoff_fsync (2063 s), SIGNOFF PASS
   pass ir_table (6 s)
   pass power_ratio (0 s)
   pass handoff (79 s)
   wall time 9242 s

The two SIGNOFF PARTIAL verdicts are the sustained-workload power runs,
which run only the power and IR checks (``--only power,ir``) with the
bench's sustained workload; their figures feed the power ratio, the IR table and the maps.

==========================================  ==========  ========
Step (from the files' times)                Time        Ended
==========================================  ==========  ========
Liberty copies, partition synthesis         1 min       12:37
partition floorplan to global route         8 min       12:45
partition detailed route                    22 min      13:07
partition repair on the routed wires        26 min      13:33
partition final stage, GDS, views           2 min       13:35
top synthesis to the tree's repair          12 min      13:47
top global route                            10 min      13:57
top detailed route (14 threads)             36 min      14:33
top final stage and GDS                     1 min       14:34
top sign-off, checks and hand-off           36 min      15:10
==========================================  ==========  ========

Verdicts
--------

``signoff`` with ``--release`` at each level (build/signoff/NAME/report.json)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fsync_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fsync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compares every main figure with the committed record
(runs/signoff.csv, written by the run of commit 99db9c7). Both levels'
routed layouts are the same as in that run (``final.def`` of each level
compares equal, byte for byte), and every figure in both report.json files
equals that run's except the RTL simulation time.

==============================  ==============================  ==============================
figure                          ``fsync_subcarrier``            ``fsync``
==============================  ==============================  ==============================
verdict                         SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks
setup at SS                     +11.6 ps                        +56.9 ps
hold at FF (func and shift)     +12.6 ps                        +11.4 ps
slew at SS, worst               289.6 ps (limit 320)            306.2 ps (limit 320)
clock edge at TT, worst         45.0 ps (limit 60)              48.9 ps (limit 60)
port skew                       15.8 ps                         27.7 ps
power, power virus              43.12 mW                        187.5 mW
IR drop VDD, VSS (virus)        0.456%, 0.493% (share 0.6%)     1.707%, 1.754% (share 1.8%)
power, sustained workload       40.5 mW                         178.3 mW
IR drop VDD, VSS (sustained)    0.368%, 0.406%                  1.603%, 1.647%
router violations, DRC          0, 0                            0, 0
mutants, control mutants        90%, 70%                        86.7%, 85%
lines, branches                 96.0%, 95.2%                    97.7%, 96.9%
cells (placed)                  53,458                          24,671
throughput (bench)              32.0 GBd                        32.0 GBd
==============================  ==============================  ==============================

Project checks of the run, each the same as in the run of commit 99db9c7
(the logs differ only in run times):

- clock report: 109 port registers at the top, worst +23.4 ps from the
  mean of core_clk at SS and +21.5 ps at FF (``u_estimator.fresh[0]``);
  partition registers +8.8 ps (SS) and +18.1 ps (FF) from the top's mean.
- flat timing: setup +11.6 ps at SS (inside a partition), hold +11.4 ps at
  FF; the models against flat timing at the partition pins are as in
  doc/integration.rst (setup 102.9 ps and hold 45.2 ps optimistic at SS at
  worst).
- scan shift through all 40 chains, no mismatch and no unknown.
- four-state run: 2,629 cycles, 217,806 checks, no control output unknown.
- SLVT share 1.19% of the partition's cells, 4.14% of the top's, 1.50% of
  the whole block (limit 32%).
- metric latency 14 cycles (limit 16); floorplan check of the routed
  partition passes (chains of 744 and 745 flops).
- per-instance IR drop at 1.25 times the power: 2.810% on the virus,
  2.565% on the sustained workload (limit 3%).
- power ratio of standard cells, virus over sustained: 1.097 at the
  partition, 1.077 for the whole block; the top's own cells 0.885
  (recorded, not judged).
- hand-off: 30 files with ``MANIFEST.tsv`` in build/handoff, every view of
  the table in doc/integration.rst, the manifest naming commit
  ``32d76671dae1b35a1ea5e56c1fecfb03cab3dcb2`` (no local change).

The twelve IR maps of the hand-off equal the committed ones in doc/images
byte for byte, and the layout pictures drawn from this run's final
databases by ``scripts/layout_picture.py`` equal the committed ones.

What was not run
----------------

- ``signoff``'s lock check reads N/A in the clone, which has no lock beside
  it. ``signoff lock`` in the project's own checkout (commit 37d38c9, whose
  limits files are those of 32d7667) printed ``LOCK PASS`` (0 of 2 locked
  files missing or changed).
- frozen, rebuilt and faults read N/A: the configuration freezes nothing,
  lists no rebuilt view and no fault. antenna reads N/A: the kit has no
  antenna rules. levels reads N/A at the partition, which holds no
  hardened block.
- The top's repair stage on the routed wires (``make top_eco``) is not in
  the chain and did not run; the top met timing without it.
- No LVS by the flow's own ``make lvs`` (it fails as installed); LVS is
  ``signoff``'s lvs check, which passed at both levels.
- The macros' powers and their timing views are the kit's estimates and
  typical-only views; nothing here measures them.
