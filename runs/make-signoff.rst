``make signoff`` from a clean clone
===================================

The release run, ``make signoff`` with ``--release`` from a clean clone of
commit 32d7667, is recorded in runs/release-1.0.rst; it rebuilt the run of
commit 99db9c7 below layout for layout and figure for figure.

Stopped run of commit cc31220
-----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` started
at 12:18:45 on 2026-12-25 on a fresh clone of commit cc31220 (the partition's
tree without the tree builder's obstruction handling, below) with an empty
HOME, its build folder a link to the cache. The partition was built from
synthesis to its views by 14:37 (detailed route 12:53 to 13:51, no
violation), and the top from floorplanning beside the partition's items::

   stage global_route, cells 53531, cell_area_um2 7239.8, setup_wns_ps 0.5, hold_wns_ps 11.4
   stage eco, cells 53604, cell_area_um2 7247.9, setup_wns_ps 10.1, hold_wns_ps 2.5
   stage final, cells 53604, cell_area_um2 7247.9, setup_wns_ps 6.5, hold_wns_ps 0.3

   pass metric_latency (0 s)
   pass check_floorplan_final (91 s)
   pass bench_length (19 s)
   pass fourstate (532 s)
   FAIL power_sustained_fsync_subcarrier (914 s), SIGNOFF FAIL
   FAIL signoff_fsync_subcarrier (2962 s), SIGNOFF FAIL

The partition's ``signoff`` passed 27 checks and failed static IR drop, on
both workloads::

   FAIL  ir           0 of 2 items passed, 2658 s
           fail drop/VDD: 0.90143 % (at most 0.6), 6.31 mV at clkbuf_5_16_0_clk_regs (190.296, 75.87)
           fail drop/VSS: 0.85957 % (at most 0.6), 6.02 mV at clkbuf_5_16_0_clk_regs (190.296, 76.14)

and 0.808% and 0.772% on the sustained workload at the same buffer. Its
other figures: setup +9.3 ps at SS, hold +3.1 ps at FF (func and shift),
clock edge 46.9 ps at TT, port skew 27.3 ps, 43.15 mW on the virus and
40.51 mW sustained, no router or DRC violation, mutants 90% and 70%, lines
and branches 96.1% and 95.2%, 50,621 synthesized and 53,604 placed cells.
The top's stages had reached the global route (tree's repair: setup
-9.0 ps, hold +17.0 ps) when the top's build was stopped at 15:03, since
the partition had to change.

The lowest supply voltages of the sustained run lie at the west ends of
the rows in the strip east of ``u_ram_3`` and beside the east edge of
``u_ram_2``, each at a branch buffer of the clock tree::

   clkbuf_5_16_0_clk_regs   190.296, 75.87   0.694347 V (5.65 mV)
   clkbuf_5_17_0_clk_regs   191.268, 75.87   0.695033 V
   clkbuf_3_4_0_clk_regs    165.618, 61.83   0.696138 V
   clkbuf_5_19_0_clk_regs   165.618, 80.19   0.696845 V

The core grid's M5 straps are cut by the memories and their halo, so a
rail beside a memory is fed from one side only, and the first strap east of
``u_ram_3`` lies 3.7 um from the rows' ends (3.2 um from the buffer). The
legalizer had put the branch buffers that the tree builder placed on the
memories at those ends, two of them side by side. The M1 and M2 followpins,
0.018 um wide, carry their current to the strap.

Commit c84d4e7 moves every clock buffer that lies farther than half a
strap pitch (2.16 um) from an M5 VDD strap onto the nearest strap that
spans its row, and legalizes again, in the tree stage of every level with
an M5 strap grid (the partition). In the rebuild from the tree stage
(build from 15:09, 8 threads) 17 buffers moved; the tree's repair gave
setup +1.6 ps and hold +18.8 ps, the global route +0.1 ps and +15.9 ps
with no overflow, and the project's clock report on the tree's repair
database put the port registers within 27.9 ps of the mean at SS and
20.4 ps at FF. A drop analysis of the tree stage's database by the flow's
own tool, with its default activity and placement estimates, read 6.45 mV
at ``clkbuf_5_16_0`` before the move and 2.46 mV after it; its worst drop
lies in the correlator and did not change. That analysis is an estimate
for the flow and stands in for no sign-off figure.

Stopped run of commit fceac03
-----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` started
at 11:09:44 on 2026-12-25 on a fresh clone of commit fceac03 with an empty
HOME, its build folder a link to the cache, which held the partition's
stages up to the detailed route from the rebuild of commit bcc96ab (same
inputs, below). It began with the partition's repair stage on the routed
wires, which ended at 11:57, and the final stage's report at 12:00 showed
hold misses at FF on the ``ctrl_`` inputs::

   stage eco, cells 53881, cell_area_um2 7275.9, setup_wns_ps 10.5, hold_wns_ps -6.4
   stage final, cells 53881, cell_area_um2 7275.9, setup_wns_ps 1.5, hold_wns_ps -14.3

   pilot_y[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)          202.98  188.69  -14.29 (VIOLATED)
   track_threshold[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   202.01  187.74  -14.27 (VIOLATED)

The run was stopped at 12:03, while the views were written.

The capture clock of ``pilot_y[36]`` passes ``clkbuf_5_19_0_clk_regs`` at
(130.5, 28.2) um, whose leaf buffers lie 95 to 105 um away in the strip
north of the memories. The leaf buffer's input edge was 127.5 ps at FF
after 41.9 ps of wire, and the register was clocked at 188.9 ps against
134.0 ps at the register that the port delays count from. The tree builder
had put all four branch buffers of the north-east quarter
(``clkbuf_5_16_0`` to ``clkbuf_5_19_0``) at x = 130.5 um, in the channel
between ``u_ram_0`` and ``u_ram_1``, 100 to 125 um from their leaves: its
obstruction handling moves a branch buffer that falls on a memory back
along its branch. The repairs could not make up the late capture clock on
these paths. At the global route the hold repair stopped at -6.0 ps on
``pilot_y[36]`` (RSZ-0064), where an ``HB4xp67`` of 105 ps at SS already
stood and setup had 109.9 ps left. The project's clock report on the tree's
repair database (placement estimates) put the 1,048 port registers up to
+49.6 ps from the mean at SS and +33.1 ps at FF, against its 30 ps.

Commit cc31220 builds the partition's tree with ``-no_obstruction_aware``.
A branch buffer that falls on a memory is then moved by the legalizer to
the channel beside it. The tree stages and the global route were run again
from the same placement in a build folder outside the cache (4 threads)::

   stage cts_repair, cells 53418, cell_area_um2 7224.6, setup_wns_ps 1.6, hold_wns_ps 19.0
   stage global_route, cells 53531, cell_area_um2 7239.8, setup_wns_ps 0.5, hold_wns_ps 11.4

==========================================  ======================  ======================
Figure (placement estimates but the route)  tree of commit fceac03  tree of commit cc31220
==========================================  ======================  ======================
branch buffer to its leaves, worst          125.1 um                65.2 um
legalizer's largest move after the tree     2.9 um                  15.6 um
register arrivals at SS                     207.1 to 277.7 ps       209.8 to 262.4 ps
port registers from the mean, SS / FF       +49.6 / +33.1 ps        +27.9 / +20.5 ps
tree's repair, setup / hold                 +1.8 / -0.9 ps          +1.6 / +19.0 ps
global route, setup / hold                  +0.5 / -6.3 ps          +0.5 / +11.4 ps
global route overflow                       0                       0
==========================================  ======================  ======================

Stopped run of commit ddd5830
-----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` started
at 07:36:14 on 2026-12-25 on a fresh clone of commit ddd5830 (the lock-path
corrections and the pilot-offset fix, runs/pilot-offset.rst) with an empty
HOME, its build folder a link to the cache, where the partition had just been
built from synthesis to its views from the same inputs (05:14 to 07:36, at 8
threads; its detailed route once stopped by the kernel's out-of-memory killer
while four Verilator builds ran beside it, and resumed from global route).
The top was built from synthesis beside the partition's items::

   pass check_floorplan_final (83 s)
   pass metric_latency (548 s)
   pass fourstate (639 s)
   pass power_sustained_fsync_subcarrier (978 s), SIGNOFF PARTIAL
   pass bench_length (1043 s)
   FAIL signoff_fsync_subcarrier (3690 s), SIGNOFF FAIL

The partition's ``signoff`` failed two checks and passed the other 26::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 64.052 ps (at most 60), lane_select[1]$_DFF_P_/CLK; 12 of 5990 pins over
           fail slew/shift/TT: 64.052 ps (at most 60), lane_select[1]$_DFF_P_/CLK; 12 of 5990 pins over
   FAIL  goals        1 of 2 items passed
           fail die_area_um2/max: 20480 (at most 20465)

Its other figures: setup +8.5 ps at SS, hold +3.7 ps at FF, 43.14 mW and
0.520% of drop (VSS) on the virus, 40.57 mW and 0.371% sustained, no
router violation, mutants 90% and 70%, 50,621 synthesized and 53,744 placed
cells (5,990 registers). ``bench_length`` ran ``lock_rules`` and ``aimed``
at correlation length 24 and passed.

Causes:

- The floorplan sized the partition's core from the synthesized cell area
  at 56%, so the 35 register bits of the pilot-offset fix widened it from
  199.422 to 199.584 um, and the outline from 20,463.8 to 20,480 um²
  (the top's die followed, to 214.272 um wide). The outline is fixed at
  RTL freeze (specification, RTL freeze and the fixed outline); the flow
  had only ever sized it for the frozen netlist, and the lock-path
  corrections left the partition's netlist unchanged.
- The clock tree hangs each memory's clock pin on the leaf net whose
  driver lies nearest it. The new placement put one leaf's driver nearest to
  the clock pins of ``u_ram_2`` and ``u_ram_3``, so one
  ``BUFx8`` drove 12 registers and two memory clock pins of 25 fF each,
  57 fF in all, with a 64 ps edge at TT.

Fixes, in the commit after this record: the partition's floorplan takes the
frozen core width (``frozen_core_width`` in ``flow/fsync_subcarrier.tcl``),
which puts the new netlist at 56.06% by the plan's definition, and the
clock tree stage hangs one memory clock pin on a leaf at most. The top's
global route (08:05 to 08:26, on the widened partition) had given setup
+70.1 ps and hold +20.0 ps, 25,057 cells and 3,737.4 um² of cell area, with
no overflow. The run was stopped at 08:47 in the top's detailed route,
which could no longer lead to a record, and the partition was rebuilt from
synthesis with both fixes.

The rebuild (``make views build/fsync_subcarrier/final.gds THREADS=8``
from 08:48, with the fixes of commit bcc96ab, beside a CI run to 09:31)
sized the core at 199.422 × 96.120 um, 56.1% by the plan's definition;
the four memory clock pins went to four leaves, at about 33 ps of edge at
TT on the placement estimate; the global route had no overflow, setup
+0.5 ps and hold -6.3 ps; and the detailed route ended at 10:20 with no
violation and no antenna violation (12,933, 1,855, 1,207, 44, 3, 1, 1 and
0 violations by pass). The repair stage on the routed wires, the views and
the top were not run to the end.

Run of commit 20b9981
---------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran
from 22:00:40 on 2026-12-24 to 00:57:53 on 2026-12-25, 10,633 s (2 h 57 min)
in one piece, on a fresh clone of commit 20b9981 with an empty HOME::

   git clone /work/main rec13 && cd rec13                 # HEAD 20b9981, no local change
   ln -s /var/cache/fsync/build build
   env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=/tmp/empty_home_rec13 \
     FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 \
     make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record

Commit 20b9981 has the RTL, flow and bench of commit 8fe401a (the lock-path
corrections, runs/lock-path.rst); the commits between them change only the
README and runs/. The build folder was a link to the cache of the stopped
run of 8fe401a below, which held every stage of the partition and the top's
stages up to global route, all with the same inputs, so the run began with
the top's detailed route; the items whose inputs were unchanged
(metric latency, floorplan check, ``bench_length``) took their results from
the same cache. Nothing else ran beside it. Every item passed::

   pass metric_latency (1 s)
   pass check_floorplan_final (100 s)
   pass bench_length (7 s)
   pass fourstate (857 s)
   pass power_sustained_fsync_subcarrier (1348 s), SIGNOFF PARTIAL
   pass signoff_fsync_subcarrier (4096 s), SIGNOFF PASS
   pass vt_share (18 s)
   pass clock_report (202 s)
   pass flat_timing (1701 s)
   pass scan_shift (537 s)
   pass power_sustained_fsync (984 s), SIGNOFF PARTIAL
   pass signoff_fsync (3762 s), SIGNOFF PASS
   pass ir_table (11 s)
   pass power_ratio (0 s)
   pass handoff (177 s)
   wall time 10633 s

==========================================  ==========  ========
Step (from the files' times)                Time        Ended
==========================================  ==========  ========
top detailed route (14 threads)             1 h 48 min  23:50
top final stage and GDS                     2 min       23:52
top sign-off, checks and hand-off           66 min      00:58
==========================================  ==========  ========

The top's global route (from the stopped run, same inputs) reported::

   stage global_route, cells 25680, cell_area_um2 3926.2, lvt_pct 25.0, slvt_pct 3.8,
   setup_wns_ps 70.6, setup_tns_ps 0.0, hold_wns_ps 20.0

Its detailed route ended with no violation and no antenna violation, after
1 h 44 min in the router at 14 threads, 18 h 33 min of processor time and
a peak of 37.1 GB (in the stubborn-tiles pass); the partition's items ran
beside its first two passes, to 23:09. Violations by pass::

   0th optimization iteration   9378   (36.7 min)
   1st optimization iteration   1944   (41.4 min)
   2nd optimization iteration   1156   (9.8 min)
   3rd optimization iteration     65   (6.7 min)
   4th to 6th guides tiles      4, 3, 3 (M3 and M7 spacing)
   7th stubborn tiles iteration    0   (6.1 min)

The route of commit 99db9c7 took 41 minutes, and that of the release 1.0
run 36. The lock-path corrections add 784 synthesized cells to the top
(16,750 to 17,534) and 274 um² of cell area at global route (3,652.7 to
3,926.2 um²); the global route had no overflow, and its most used layer was
M3 at 23.3%.

The same router time comes with the RTL of release 1.0. A clone of commit
20b9981 with ``rtl/`` checked out from commit 32d7667 (release 1.0) built
the top from synthesis on copies of the same partition stages and views
(``make build/fsync/route.odb THREADS=8 TOP_ROUTE_THREADS=14``, build folder
outside the cache, from 01:04 on 2026-12-25, beside the release bars'
``signoff`` run below). Its global route gave 24,409 cells, 3,652.7 um², setup
+75.9 ps and hold +20.0 ps, the area and slacks of the release 1.0 run,
and its router's first pass took 40.9 minutes and 6 h 19 min of
processor time for 9,180 violations, against 36.7 minutes, 6 h 26 min and
9,378 for commit 20b9981. The router's work therefore does not come from
the lock-path corrections; the 36 minutes of the release 1.0 run (on
2026-12-23) are not reached by either netlist on this machine today
(15 cores of an Intel Xeon at 2.00 GHz). That build was stopped during the
router's second pass; its layout is not used.

Release bars on the recorded databases
--------------------------------------

``signoff run signoff/fsync.toml -j 7 -D build=/var/cache/fsync/build
--release --out /var/cache/fsync/relbars/fsync`` ran in the clone of the
run above, on its databases and with its record, from 00:58 to 02:43 on
2026-12-25::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So the top meets the release bars on the recorded layout, with every main
figure within 2% of the record. The partition's ``--release`` run was not
made on these databases; its layout and record rows are those of release
1.0, whose release run passed them (runs/release-1.0.rst). The release run
from a clean checkout is still to be made.

``signoff`` (build/signoff/NAME/report.json):

==============================  ==============================  ==============================
figure                          ``fsync_subcarrier``            ``fsync``
==============================  ==============================  ==============================
verdict                         SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks
setup at SS                     +11.6 ps                        +16.6 ps
hold at FF (func and shift)     +12.6 ps                        +8.9 ps
slew at SS, worst               289.6 ps (limit 320)            297.9 ps (limit 320)
clock edge at TT, worst         45.0 ps (limit 60)              55.0 ps (limit 60)
port skew, func at SS           15.8 ps                         24.8 ps (limit 100 for axi_clk)
power, power virus              43.12 mW                        187.5 mW
IR drop VDD, VSS (virus)        0.456%, 0.493% (share 0.6%)     1.707%, 1.754% (share 1.8%)
power, sustained workload       40.5 mW                         178.6 mW
IR drop VDD, VSS (sustained)    0.368%, 0.406%                  1.602%, 1.646%
router violations, DRC          0, 0                            0, 0
mutants, control mutants        90%, 70%                        86.7%, 85%
lines, branches                 96.0%, 95.2%                    98.0%, 97.8%
cells (synthesized, placed)     50,412, 53,458                  17,534, 25,942
==============================  ==============================  ==============================

The partition's figures are those of release 1.0 (same netlist and layout);
its rows of runs/signoff.csv were written again unchanged. The lock check
passed (the clone lay beside the lock), and the record check reads N/A in a
run that writes the record.

The top's worst setup path runs from the core reset synchronizer
(``u_core_reset.stage_second``) to ``status_phase_y[2]``, the status
registers' reset path at the die's north edge: +70.6 ps at global route,
+16.6 ps on the extracted wires. It lost 54 ps there, against 23 to 66 ps in
earlier routes (runs/top-closure.rst). The next paths are AXI read paths
(``s_axi_araddr[10]`` to ``s_axi_rdata[24]``, +82.3 ps) and the estimator's
``deskew_pending`` (+79.9 ps). Worst hold is ``core_pilot_x[72]`` to
``ctrl_delay[22]`` (scan input) at FF, +8.9 ps.

Project checks of the run:

- clock report: 109 port registers at the top, worst -24.8 ps from the mean
  of axi_clk at SS (``u_axi.address_taken``) and +19.6 ps from core_clk at
  FF (``u_estimator.u_freq.product[27]``); partition registers +11.5 ps
  (SS) and +23.2 ps (FF) from the top's mean; the partition's own report as
  in release 1.0.
- flat timing: setup +11.6 ps at SS (inside a partition), hold +8.9 ps at
  FF. The models against flat timing at the partition pins, flat less
  models at worst: setup -108.4 ps at SS (``u_subcarrier_3/ctrl_pilot_y[26]``)
  and -53.4 ps at FF (``u_subcarrier_3/ctrl_delay[3]``), hold -60.1 ps at
  SS (``u_subcarrier_2/peak_valid``) and -18.7 ps at FF
  (``u_subcarrier_0/peak_delay[1]``).
- scan shift through all 40 chains, no mismatch and no unknown.
- SLVT share 1.19% of the partition's cells, 3.74% of the top's, 1.47% of
  the whole block (limit 32%).
- metric latency 14 cycles (limit 16); floorplan check of the routed
  partition passes; four-state run passes.
- per-instance IR drop at 1.25 times the power: 2.810% on the virus,
  2.565% on the sustained workload (limit 3%).
- power ratio of standard cells, virus over sustained: 1.097 at the
  partition, 1.076 for the whole block (134.71 against 125.22 mW); the
  top's own cells 0.871 (recorded, not judged).
- hand-off: 30 files with the manifest, which names the commit as
  ``20b9981...-dirty``, since the record rewrote runs/signoff.csv before
  the hand-off.

runs/signoff.csv is this run's record: the top's cell area, hold and setup
slack, power, synthesized cells, timed endpoints and wire length changed.
The eight IR maps of the top and the whole block in doc/images are this
run's (``build/handoff/ir_maps``); the partition's four came out equal,
byte for byte, to the committed ones. The top's layout picture drawn from
this run's final database by ``scripts/layout_picture.py`` (with the
partition's LEF abstract and ``--straps M7``) came out equal, byte for
byte, to the committed one.

Stopped run of commit 8fe401a
-----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` started
at 18:43 on 2026-12-24 on a fresh clone of commit 8fe401a with an empty
HOME, its build folder a link to a cache that held the partition's stages
of the same netlist, built from the same flow at 8 threads earlier that
day. The partition's synthesis ran again and wrote the same netlist, so no
partition stage ran again. The top was built from synthesis, with the
partition's items beside it::

   pass check_floorplan_final (103 s)
   pass metric_latency (701 s)
   pass fourstate (788 s)
   pass power_sustained_fsync_subcarrier (957 s), SIGNOFF PARTIAL
   pass bench_length (874 s)
   pass signoff_fsync_subcarrier (3503 s), SIGNOFF PASS

The partition's ``signoff`` (28 checks) gave setup +11.6 ps, hold +12.6 ps
and 43.12 mW, every main figure equal to release 1.0's; its sustained
workload drew 40.50 mW. ``bench_length`` ran ``lock_rules`` at correlation
length 24 and passed. The top's global route ended at 19:45 with the
figures given above. The top's detailed route had ended its first two
passes (9,378 and 1,944 violations, 36 and 50 minutes, the second beside a
CI run from 20:46) when the run was stopped at 21:16 to leave the machine to that CI
run. An earlier account of this run placed the stop in the first pass at
80%; the router's log shows the second pass ended at 21:14.

Run of commit 99db9c7
---------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran on
a fresh clone of commit 99db9c7 with an empty HOME::

   env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=/tmp/empty_home_rel11 \
     FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 \
     make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record

It ran from 05:42:50 to 08:34:08, 10,278 s (2 h 51 min) in one piece. For
its first 76 minutes a hand build of the top's detailed route (6 threads)
ran beside it, then the clock report and ``signoff --only
slack,electrical,clocks`` on that build (2 and 3 threads, to 07:21), and from
07:25 a CI run at the lowest priority. Every item
passed::

   pass check_floorplan_final (55 s)
   pass metric_latency (360 s)
   pass power_sustained_fsync_subcarrier (534 s), SIGNOFF PARTIAL
   pass signoff_fsync_subcarrier (1854 s), SIGNOFF PASS
   pass vt_share (11 s)
   pass clock_report (153 s)
   pass flat_timing (917 s)
   pass scan_shift (355 s)
   pass power_sustained_fsync (515 s), SIGNOFF PARTIAL
   pass signoff_fsync (2016 s), SIGNOFF PASS
   pass ir_table (6 s)
   pass power_ratio (0 s)
   pass handoff (84 s)
   wall time 10278 s

==========================================  ==========  ========
Step                                        Time        Ended
==========================================  ==========  ========
Liberty copies, partition synthesis         1 min       05:43
partition floorplan to global route         9 min       05:52
partition detailed route                    26 min      06:19
partition repair on the routed wires        33 min      06:52
partition final stage, GDS, views           3 min       06:54
top synthesis to the tree's repair          10 min      07:04
top global route                            12 min      07:16
top detailed route (14 threads)             41 min      07:58
top final stage and GDS                     1 min       07:59
top sign-off, checks and hand-off           35 min      08:34
==========================================  ==========  ========

The partition's layout is the same as in the runs of commits e8ea59c and
16e2979, and so are its figures. The top is the flow of commit 99db9c7
(runs/top-closure.rst, third round): delay buffers ahead of early far-sink
clock buffers, setup and hold repaired again after the coupled electrical
repair, and a 70 ps setup margin at global route (+75.9 ps there). Its
detailed route ended with no violation; the flow's own final report read
setup +56.9 ps and hold +11.4 ps, the same as the hand build of the same
flow.

``signoff`` (build/signoff/NAME/report.json):

==============================  ==============================  ==============================
figure                          ``fsync_subcarrier``            ``fsync``
==============================  ==============================  ==============================
verdict                         SIGNOFF PASS, 27 checks         SIGNOFF PASS, 28 checks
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
==============================  ==============================  ==============================

The lock check reads N/A in a clone that has no ``../shared/lock`` beside
it, and the record check N/A in a run that writes the record.

Project checks of the run:

- clock report: 109 port registers at the top, worst +23.4 ps from the
  mean of core_clk at SS (``u_estimator.fresh[0]``) and +21.5 ps at FF;
  the AXI port registers, -30.2 ps in the run of 16e2979, are within the
  window; partition registers +8.8 ps (SS) and +18.1 ps (FF) from the
  top's mean.
- flat timing: setup +11.6 ps at SS (inside a partition), hold +11.4 ps at
  FF. The models against flat timing at the partition pins, flat less
  models at worst: setup -102.9 ps at SS (``u_subcarrier_1/ctrl_pilot_y[50]``)
  and -49.6 ps at FF (``u_subcarrier_1/ctrl_pilot_y[36]``), hold -45.2 ps
  at SS and -26.4 ps at FF (``u_subcarrier_2/peak_valid``); the cause is in
  runs/views-against-flat.rst.
- scan shift through all 40 chains, no mismatch and no unknown.
- SLVT share 1.19% of the partition's cells, 4.14% of the top's, 1.50% of
  the whole block (limit 32%).
- metric latency 14 cycles (limit 16); floorplan check of the routed
  partition passes (chains of 744 and 745 flops).
- per-instance IR drop at 1.25 times the power: 2.810% on the virus,
  2.565% on the sustained workload (limit 3%).
- power ratio of standard cells, virus over sustained: 1.097 at the
  partition, 1.077 for the whole block; the top's own cells 0.885
  (recorded, not judged).
- hand-off: 30 files with the manifest, which names the commit as
  ``99db9c7...-dirty``, since the record rewrote runs/signoff.csv before
  the hand-off.

runs/signoff.csv is this run's record. The twelve IR maps in doc/images
are this run's (``build/handoff/ir_maps``). The layout pictures drawn from
its final databases by ``scripts/layout_picture.py`` (the top with the
partition's LEF abstract and its M7 straps, the partition with its M6
straps) came out equal, byte for byte, to the committed ones.

The four-state run was not an item of this run's ``make signoff`` (it is
from commit b465c84 on); ``scripts/fourstate.sh`` passed on a clean clone of
commit ef7252a, whose RTL is the frozen RTL of this run: 2,629 cycles,
217,806 checks, no control output unknown, in 329 s.

Release bars on the recorded databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` refuses ``--record`` and ``--release`` in one run, so the
release run (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout,
which compares every main figure with this record) follows this run and
is not made yet. As a first reading of the release bars, ``signoff run
--release`` was run in this run's clone, checked out at commit fad7120
(which holds the record) over the same build folder, each level with an
``--out`` of its own::

   signoff run signoff/fsync_subcarrier.toml -j 5 -D build=build --release --out build/signoff/release_fsync_subcarrier
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fsync_subcarrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run, started beside it with ``-j 8``, was stopped by the kernel
for memory two minutes in (its main process at 5.8 GB, while the
partition's checks ran) and printed no verdict. Started again alone at
09:59, it passed in about 40 minutes::

   signoff run signoff/fsync.toml -j 8 -D build=build --release --out build/signoff/release_fsync
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fsync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels thus meet the release bars on the recorded databases. This is
not the release run: that one rebuilds both levels from a clean checkout.

A first clean run of commit ef7252a (03:44) asked ``signoff`` for
``--record`` and ``--release`` together; the command refused
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), and that run was stopped in the top's detailed
route once the hand build of the same flow had shown setup at -36.4 ps.

Run of commit 16e2979
---------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran on
a fresh clone of commit 16e2979 with an empty HOME (``env -i``), its build
folder inside the clone, from 23:14:49 to 02:02:45: 10,076 s (2 h 48 min) in
one piece. For its first 70 minutes a hand build of the top (7 threads) and
global-route trials (4 to 5 threads) ran beside it.

==========================================  ==========  ========
Step                                        Time        Ended
==========================================  ==========  ========
Liberty copies, partition synthesis         1 min       23:16
partition floorplan to global route         10 min      23:26
partition detailed route                    29 min      23:55
partition repair on the routed wires        33 min      00:28
partition final stage, GDS, views           3 min       00:31
top synthesis to the tree's repair          9 min       00:40
top global route                            10 min      00:50
top detailed route (14 threads)             34 min      01:24
top final stage and GDS                     1 min       01:25
top sign-off, checks and hand-off           38 min      02:03
==========================================  ==========  ========

The partition's layout is the same as in the run of commit e8ea59c (its
``final.def`` compares equal), and so are its figures. The top's detailed
route ended with no violation.

================================  =======  ====================================================
Item                              Time     Outcome
================================  =======  ====================================================
``check_floorplan_final``         62 s     pass
``metric_latency``                357 s    pass, 14 cycles
``power_sustained_`` partition    501 s    SIGNOFF PARTIAL (power, IR): 40.5 mW, 0.406%
``signoff_fsync_subcarrier``      1,625 s  SIGNOFF PASS, 27 checks
``vt_share``                      13 s     pass: 1.19% partition, 3.10% top, 1.39% block
``clock_report``                  118 s    FAIL: AXI port register -30.2 ps from the mean at SS
``flat_timing``                   950 s    pass: setup +11.6 ps at SS, hold +11.5 ps at FF
``scan_shift``                    460 s    pass, all 40 chains
``power_sustained_fsync``         564 s    SIGNOFF PARTIAL (power, IR): 178.3 mW, 1.647%
``signoff_fsync``                 2,174 s  SIGNOFF PASS, 28 checks
``ir_table``                      6 s      pass, worst 2.810% (virus), 2.565% (sustained)
``power_ratio``                   0 s      pass: partition 1.097, block 1.077
``handoff``                       82 s     pass, every view and the manifest (31 rows)
================================  =======  ====================================================

Both levels are signed off by ``signoff`` on the power virus. The top:
setup +20.4 ps at SS, hold +11.5 ps at FF (func and shift), slew at SS
309 ps at worst against 320, clock edge at TT 47.7 ps against 60, port
registers 30.2 ps (axi_clk, limit 100) and 22.7 ps (core_clk, limit 50),
187.4 mW with 1.707% of drop on VDD and 1.754% on VSS against 1.8%, no
router violation, DRC and LVS clean, mutants 86.7% (26 of 30) and 85% of
the control mutants, coverage 97.7% of lines and 96.9% of branches.

The one miss is the project's own clock report, which holds every port
register within 30 ps of its clock's mean: ``u_axi.write_data[30]`` is
clocked 30.2 ps before the mean of axi_clk at SS (273.6 ps against
303.8 ps). Its far-sink buffer now hangs on a leaf 26.5 um away instead of
113.8 um (runs/top-closure.rst, second round). The three attempts at the
AXI port registers and their best figures are in that record; the miss
stays open.

Flat timing (both netlists, extracted parasitics, one session a corner and
mode) met setup and hold in every session. At the partition pins it read
slack lower than the partition's views by at most 98.9 ps for setup at SS
(``u_subcarrier_3/ctrl_pilot_x[62]``) and 57.6 ps at FF, and 44.9 ps and
24.8 ps for hold.

runs/signoff.csv is this run's record (``--record``). The hand-off manifest
names the commit as ``16e2979...-dirty``, since the record rewrote
runs/signoff.csv before the hand-off. The eight IR maps of the top and the
whole block in doc/images were this run's (the partition's four are
unchanged, as its layout is); the layout pictures then committed were
those of the run of commit e8ea59c.

The four-state run is not an item of ``make signoff``; ``scripts/fourstate.sh``
was run on the frozen RTL after the run (commit b81e94c): 2,629 cycles,
217,806 checks, 0 unknown, PASS.

CI (``.ci/run``) passed on a fresh clone of commit b81e94c with an empty
HOME at 4 threads and 3 function jobs in 1,361 s, beside this run's top
sign-off.

Run of commit e8ea59c
---------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran on
a fresh clone of commit e8ea59c, with its build folder inside the clone, from
15:52:24 to 18:50:44: 10,700 s (2 h 58 min) in one piece. The machine was
new, so nothing came from an earlier build.

==========================================  ==========  ========
Step                                        Time        Ended
==========================================  ==========  ========
Liberty copies, partition synthesis         1 min       15:53
partition floorplan to global route         8 min       16:01
partition detailed route                    24 min      16:25
partition repair on the routed wires        30 min      16:55
partition final stage, GDS, views           2 min       16:58
top synthesis to the tree's repair          7 min       17:06
top global route                            8 min       17:14
top detailed route (8 threads)              58 min      18:12
top final stage and GDS                     1 min       18:14
top sign-off, checks and hand-off           37 min      18:51
==========================================  ==========  ========

The top's detailed route ran at 8 threads, not 14: a THREADS on make's
command line wins over a target's own value, so TOP_ROUTE_THREADS did
nothing (fixed since with ``override`` in flow/top.mk). The partition's
repair stage again stopped once on DRT-1231 at the scan inputs of
``u_symbol_buffer.hold_word[184]`` and ``[244]`` and routed a second time.
Its router ended with 81 spacing violations, each between a clock net under
the tree's non-default rule (double spacing) and a supply rail on M1 or M2;
the sign-off's routing and DRC checks, which hold the technology's rules,
pass on that layout.

================================  =======  ====================================================
Item                              Time     Outcome
================================  =======  ====================================================
``check_floorplan_final``         55 s     pass
``metric_latency``                312 s    pass, 14 cycles
``power_sustained_`` partition    475 s    SIGNOFF PARTIAL (power, IR): 40.50 mW, 0.406%
``signoff_fsync_subcarrier``      1,644 s  SIGNOFF PASS
``vt_share``                      11 s     pass
``clock_report``                  128 s    FAIL: top AXI port registers +35.2 ps at SS, +31.1 at FF
``flat_timing``                   916 s    FAIL: setup -3.1 ps at SS, ``status_phase_x[2]``
``scan_shift``                    393 s    pass, all chains of both levels
``power_sustained_fsync``         557 s    SIGNOFF PARTIAL (power, IR): 178.36 mW, 1.647%
``signoff_fsync``                 2,123 s  SIGNOFF FAIL: 23 passed, 5 failed
``ir_table``                      6 s      pass, worst 2.810% (virus), 2.565% (sustained)
``power_ratio``                   0 s      FAIL: the script's own tolerance, see below
``handoff``                       93 s     pass, every view and the manifest
================================  =======  ====================================================

The partition is signed off: its ``signoff`` run passed every check with
setup +11.6 ps at SS, hold +12.6 ps at FF, 43.12 mW on the power virus with
0.456% of drop on VDD and 0.493% on VSS against 0.6%. Its figures in
runs/signoff.csv are unchanged from the run of commit 54bc23c, which built
the same layout.

The top's ``signoff`` failed five checks::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 5 pins over; worst wire11969/A 0.3619 ns (at most 0.32), place5717/A 0.343 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.003063 ns (at least 0), u_core_reset.stage_second$_DFF_P_/QN to status_phase_x[2]$_SDFF_PN0_/D; 2 of 9937 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 73.834 ps (at most 60), u_peak_search.pair_slot[3]$_SDFF_PP0_/CLK; 45 of 3883 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Short/M6: 1 in build/signoff/fsync/routing/violations.txt: inst:u_subcarrier_1 and net2541 at 208.873 352.016 um
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VSS: nothing fails under the pending row fsync:ir:drop/VSS: remove the row

Its IR drop on the power virus is 1.707% on VDD and 1.754% on VSS against
the top's 1.8% (187.50 mW), so the pending row goes; it had stayed in the
repository by mistake. DRC, LVS, equivalence, gate-level simulation,
mutants, coverage and the rest passed; hold is +7.3 ps at FF. The causes of
the other four classes and their fixes are in runs/top-closure.rst.

``power_ratio`` stopped before its verdict, since the top's sustained run
counted each partition at 40.505 mW as the script derives it and the
partition's own run gave 40.4975 mW, 7.5 uW apart against the 6 uW that the
script allowed. The top's virus run gives each partition to 10 uW, and the
sustained figure is derived through it, so the script now allows 12 uW. Run
again on this run's reports it passes: virus to sustained cell power 1.097
for the partition and 1.078 for the whole block, with the top's own cells
at 0.886 recorded and not held (specification, Workloads).

The hand-off manifest names the commit as ``e8ea59c...-dirty``, since the
run's own ``--record`` rewrote runs/signoff.csv before the hand-off. The
twelve IR maps in doc/images are this run's (``scripts/ir_maps.py``).
The layout pictures ``doc/images/fsync_subcarrier_routed*.png`` and
``fsync_routed*.png`` are drawn from this run's final databases by
``scripts/layout_picture.py``, with the M6 straps over the partition and
with the partition's abstract and the M7 straps over the top
(``--straps M6`` and ``--straps M7``), so that the cells, memories,
channels and strip show.

Run of commit 54bc23c
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started at 05:07:30 on
a fresh clone of commit b7cc1ba, with its build folder inside the clone. The
clone was brought forward to commit 54bc23c (the top's east-margin check
and M8 and M9 straps, top files only) while the partition was still in its
detailed route, so every stage that ran is that commit's. The target ended
after 1 h 44 min, when the top's global-route stage stopped on GRT-0228
(runs/top-global-route-edge.rst).

==========================================  ==========  ========
Step                                        Time        Ended
==========================================  ==========  ========
Liberty copies, partition synthesis         1 min       05:08
partition floorplan to global route         9 min       05:17
partition detailed route                    28 min      05:45
partition repair on the routed wires        34 min      06:19
partition final stage, GDS, views           3 min       06:22
top synthesis to the tree's repair          9 min       06:31
top global route, stopped                   22 min      06:53
==========================================  ==========  ========

The partition's detailed route took 28 min at 8 threads against 52.6 min in
the run of commit 4a7ba99, which shared the machine with a repair run of
the top. Its repair stage touched 480 nets, routed again after DRT-1231 on
the scan inputs of ``u_symbol_buffer.hold_word[184]`` and ``[244]`` (two
more wires removed), which cost a second pass of the router, and ended at
+12.0 ps of setup and +12.1 ps of hold on its own extraction.

====================================  =======  ===============================================
Item                                  Time     Outcome
====================================  =======  ===============================================
``check_floorplan_final``             66 s     pass
``metric_latency``                    351 s    pass, 14 cycles
``power_sustained_fsync_subcarrier``  550 s    SIGNOFF PARTIAL (power, IR): 40.50 mW, 0.406%
``signoff_fsync_subcarrier``          1,774 s  SIGNOFF FAIL: 27 passed, failed only ``record``
====================================  =======  ===============================================

The partition's ``signoff`` run passed every check but ``record``, which
failed on the stale pending row that the run itself made obsolete::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fsync_subcarrier:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared

The row was removed and the run's figures are in runs/signoff.csv (commit
6b18938). The figures: setup +11.6 ps at SS and hold +12.6 ps at FF
(functional and shift), 43.12 mW on the power virus (31.11 mW of cells, the
buffer memories 12.00 mW) with 0.493% of drop against 0.6%, 53,458 cells,
321,674 um of wire, and DRC, LVS, equivalence, gate-level simulation,
crossings, grid, clocks and electrical passing. The sustained workload on
the same netlist drew 40.50 mW (28.36 mW of cells) with 0.406% of drop, so
the virus draws 1.097 times the sustained workload's cell power.

Not run in this target: the partition's ``signoff`` again without the
stale row (it would give SIGNOFF PASS if nothing else changed, which was
not shown), and everything of the top after its global route. The top was
then taken on from its global route by hand in the same clone
(runs/top-detailed-route.rst), since the clone's partition stages would
have been rebuilt for the changed global-route script although their
commands are the same.

Run of commit 4a7ba99
---------------------

``make signoff`` was run on a fresh clone of commit 4a7ba99 (the flow of
commits 5e38929 and c1ea87e with the parallel ``signoff`` target) into an
empty build folder inside the clone, with an empty HOME::

   env -i PATH=$PATH HOME=/tmp/empty_home_rel FLOW_HOME=/opt/orfs/flow PYTHON_EXE=$PYTHON_EXE \
     make signoff THREADS=10 PARTITION_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=8

It started at 03:39:46 and its summary gave a wall time of 16,693 s (4 h
38 min). A repair run of the top at 4 threads (runs/top-eco.rst) shared the
machine with it throughout.

Stages
------

Times from the end of each stage's log:

==========================================  ==========  ===================
Step                                        Time        Ended
==========================================  ==========  ===================
Liberty copies, partition synthesis         2.5 min     03:42
partition floorplan to global route         19.5 min    04:02
partition detailed route                    52.6 min    04:54
partition final stage, GDS                  1.9 min     04:56
partition abstract and three timing views   2.0 min     04:58
top synthesis to global route               19.8 min    05:18
top detailed route                          2 h 19 min  07:37
top abstract, final stage, GDS              1.2 min     07:39
==========================================  ==========  ===================

Both levels were at GDS 3 h 59 min after the start. The top's detailed route
took 2 h 19 min at 10 threads, against 2 h 3 min when the machine was its
own (runs/top-route.rst).

Every figure of both levels came out as in the runs that the README names:
the partition's final stage at -17.6 ps setup and -44.1 ps hold in the
flow's own report with 53,485 cells, the top's at +138.4 and -62.2 ps with
23,032 cells, the same scan chains, floorplan findings and clock figures.

Items
-----

The partition's items ran beside the top's build, and the top's beside each
other. The summary of commit 4a7ba99 counted a ``signoff`` item as passed
when the command ended without error, which it does on an OPEN verdict whose
misses are all pending; since commit 01b605d only SIGNOFF PASS passes, and
the verdict stands in the summary.

==============================  =========  ========================================
Item                            Time       Outcome
==============================  =========  ========================================
``check_floorplan_final``       115 s      FAIL: correlator density, chain lengths
``metric_latency``              483 s      pass, 14 cycles
``signoff_fsync_subcarrier``    4,927 s    SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical (counted as pass)
``vt_share``                    18 s       pass, SLVT 0.89% of the block
``clock_report``                106 s      FAIL at the partition, top not run
``signoff_fsync``               338 s      killed, see below
``scan_shift``                  581 s      pass, 8 and 40 chains
``flat_timing``                 1,176 s    FAIL: SS func setup -87.9 ps
``power_ir``                    2,356 s    FAIL: virus below workload, drop over 3%
==============================  =========  ========================================

The top's ``signoff`` run was killed by the kernel's out-of-memory killer
338 s in, together with the repair run beside it (17 GB): the top's sign-off
at ``-j 8``, the flat timing, the power sessions and that repair run
together needed more than the machine's 48 GB. Its first checks had given
the same verdicts as before (slack, electrical open; lock, size, structure,
design, equivalence, parasitics, placement, crossings, corners, grid and
macros passed).

It was run again alone in the same clone with ``make item_signoff_fsync
SIGNOFF_JOBS=5`` and took 5,714 s (95 min), DRC most of it (212 of 1,056
windows): SIGNOFF OPEN, 26 checks passed, open on slack, clocks, electrical
and levels, with the same figures as the full run of the flow of commit
5e38929 (setup +5.7 ps at SS and hold +43.8 ps at SS in functional mode,
hold -10.2 ps at FF in shift mode, 170.3 mW, IR 1.60% and 1.63%, 173 clock
pins and 23 slew pins over). Its record check compared the 20 recorded
figures with runs/signoff.csv and passed. The two parts put a whole run of
the target at about 5 h 34 min at these settings: both levels at GDS after
3 h 59 min, then the top's sign-off for 95 min, beside which the top's own
checks took 71 min of items in that run (4,237 s in all).

Not run here: ``make signoff`` in one piece with the top's sign-off in place,
and with the target's later form (commit 0f1abd5), which runs the top's own
checks one after another beside the top's sign-off.
