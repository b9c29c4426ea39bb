# Eleuthera-FSYNC

Eleuthera-FSYNC is the subcarrier frame synchronizer of one 200G carrier in a
point-to-multipoint coherent optical DSP, in ASAP7 at 1.0 GHz. Each of the
four 8 GBd subcarriers has a hardened partition (`fsync_subcarrier`, placed
four times) that correlates the 32-symbol QPSK pilot, tracks timing and
frequency, and realigns its symbols through a buffer of four
`fakeram_256x128`. The top (`fsync`) deskews and fuses the four metric streams
in four `fakeregfile_64x64`, runs the HUNT, CONFIRM and LOCK state machine,
and holds the AXI4-Lite register file.

![routed partition](doc/images/fsync_subcarrier_routed_small.png)
![routed top: four partitions, the strip with the deskew memories](doc/images/fsync_routed_small.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`.

## Status

**The latest release is 1.1, commit b3219cb: the documents of release 1.0
made exact (runs/release-1.1.rst), on the layouts of release 1.0, which is
signed off.** Release 1.0 is commit 32d7667: `make signoff THREADS=8
TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--release` from a clean clone of it gave
SIGNOFF PASS at `fsync_subcarrier` (28 checks) and at `fsync` (29 checks)
and every project check of `make signoff` (runs/release-1.0.rst). In that
run the partition has setup +11.6 ps at SS, hold +12.6 ps at FF and
0.456%/0.493% of IR drop against its 0.6% share; the top has setup +56.9 ps,
hold +11.4 ps, no router violation and 1.707%/1.754% of drop against its
1.8% share, and the per-instance drop at 1.25 times the power is 2.810% at
worst against 3%. The outline is fixed (partition 203.742 × 100.440 um, die
214.110 × 474.930 um).

**On main and not released: the lock-path corrections and the pilot-offset
fix, to be laid out and released together.** Commit 8fe401a mends three faults of the top's
estimator and lock state machine that release 1.0 carries
(runs/lock-path.rst, review table rows S7 to S9): the change to LOCK could
take deskews that did not put pilot symbol 0 in lane 0, LOCK judged a frame
against newer delays than those of its deskews, and a CONTROL write that
set `ENABLE` reached the decision a cycle before its restart. Commit
e4e8e73 makes every peak position take the `PILOT_OFFSET` of its own
correlation, in the partition and at the top (runs/pilot-offset.rst, row
S10); a change of the offset had moved one frame's `PEAK_i` or `FUSED`
by the change. The bench's run `lock_rules` and the `PILOT_OFFSET` sweeps
of its run `aimed` fail on the RTL before each fix and pass after it, at
correlation lengths 12 and 24. Three record runs, `make signoff
THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record` from clean clones,
stopped at the partition, and each left a fix in the flow
(runs/make-signoff.rst). At commit ddd5830 the floorplan had widened the
outline to 20,480 um² for the 35 added register bits, and two memory clock
pins shared a leaf (a 64 ps clock edge at TT). The flow now keeps the
outline frozen at RTL freeze and hangs one memory clock pin on a leaf at
most. At commit fceac03 the tree builder's obstruction handling had put
the branch buffers of the partition's north-east quarter 100 to 125 um
from their leaves, and the flow's final report read hold -14.3 ps at FF
on the `ctrl_` input registers behind them. The partition's tree is now
built without it. At commit cc31220 the partition's `signoff` passed 27
checks (setup +9.3 ps, hold +3.1 ps) and failed static IR drop, 0.901% against its 0.6% share, at two
branch buffers that the legalizer had left at the far end of rails beside a
memory. The partition's clock buffers are now moved onto their M5 strap
where the legalizer leaves them at the far end of a rail. On a first form
of that rule (commit c84d4e7, half a strap pitch) the partition routed
without violation and its `signoff` power and IR checks passed on the power
virus before the repair stage, at 0.567% of drop against 0.6%, the worst at
two buffers 1.9 um from the strap of a rail fed from one end. Commit
1eb8081 moves those too (a quarter pitch on such rails). The record run of
commit 44381ab, which carries that rule, signed off the partition (SIGNOFF
PASS, 28 checks: setup +11.8 ps, hold +15.6 ps, 0.421%/0.432% of drop) and
failed at the top on three causes in the top's flow, which commit e810a5c
mends: the tree stage had fed a far-sink clock buffer of the free
`core_clk` tree from a leaf behind a clock gate, so that
`core_track_threshold[3]` took its setting only while that gate was open
(`signoff` equiv and rtl); a far-sink buffer 8.8 um from its new leaf
clocked a scan chain's last register 36.4 ps after the mean (the project's
clock report, 30 ps); and one buffer of the scan enable's tree drove 89
loads at 335 to 344 ps, over the 320 ps slew limit (`signoff` electrical).
The top's rebuild on e810a5c reached global route at setup +63.0 ps and hold
+20.0 ps with no overflow. A record run of commit d9216f5 (the same flow)
was stopped during the top's detailed route (runs/make-signoff.rst). No
`make signoff` of main has passed, and the release run has not been made.
The interface manual's note on `FREQ_i` now says when each subcarrier
takes `cr_freq_i` and `FREQ_SCALE` (commit 78c5537, documents only).

The top's classes were fixed in the stages that made them
(runs/top-closure.rst): an M7 band at the partitions' east and west edges
ends the M6 short at the partitions' edge pins; the global-route stage's
last electrical repair sees every wire as coupled to both neighbours (1.4
times the kit's capacitance, from the extracted wires:
`scripts/wire_coupling.py`), repeats while rerouted nets miss the limits,
and is followed by a setup and hold repair; far-sink clock buffers take
their input from the nearest leaf of the same depth and the same root (the
clock port or a clock gate), and go where that leaf stands beside their
registers, with delay buffers
ahead of those whose registers come early (the AXI port registers, from
-30.2 ps to within -19.6 to +11.5 ps of the axi_clk mean); and setup is
repaired at global route to a 70 ps margin, which covers the 66 ps that the
status registers' reset path lost from the global routes to the extracted
wires in one route.

Open (none of these but the first stops sign-off in release 1.0 or in the
recorded run of 20b9981; the first eight are new with the corrections after
release 1.0 or their runs):
- Main is not signed off. No `make signoff` of the pilot-offset fix has
  passed. Its record runs stopped at the partition three times, on the
  outline and a clock edge, on hold at the `ctrl_` inputs behind a
  displaced branch of the clock tree, and on static IR drop at clock
  buffers beside a memory; the fourth, of commit 44381ab, signed off the
  partition and failed at the top on equivalence, slew and the clock
  report (runs/make-signoff.rst). Each cause is mended in the flow, but the
  top on the last fixes (commit e810a5c) has no `signoff` run yet, and the
  record and release runs are still to be made (about 5 hours each here
  from an empty build folder). The recorded run of 20b9981 signs off the
  lock-path corrections alone, and `signoff --release` on its databases
  gives SIGNOFF PASS at the top (30 checks, record 20 of 20).
- On this machine (15 cores) `make signoff` from an empty build folder, as
  the release run needs it, takes about 6 hours from the stage times of the
  runs of 44381ab and d9216f5: the partition to its views about 2 h 20 min
  at 8 threads, the top to GDS about 2 h 20 min (its detailed route 1 h
  46 min at 14 threads), with the partition's items (about 55 minutes)
  beside it, then the top's sign-off and checks, about 80 minutes. From a
  build folder that holds both levels' routes it takes about 2 h 15 min,
  since the top's sign-off waits for the partition's items.
- The top's rebuild on e810a5c reached global route 7 ps under the 70 ps
  setup margin that its global route aims at (+63.0 ps on `status_delay[8]`,
  behind the status registers' reset path, below), which lost 58 ps from
  the global route to the extracted wires in the run of 44381ab.
- No step of the flow checks that the tree keeps each register on the
  clock root (clock port or clock gate) that it had at placement; the
  equivalence checks of `signoff` found the one miss, and a probe outside
  the flow (runs/make-signoff.rst) showed the rebuild on e810a5c free of it.
- The top's detailed route took 1 h 44 min at 14 threads (18 h 33 min of
  processor time, a peak of 37.1 GB), against 36 minutes in the release
  1.0 run. The RTL of release 1.0, built on the same flow here, gave the
  same global route as in that release and a router pass as slow as the
  new RTL's, so the time does not come from the lock-path corrections
  (runs/make-signoff.rst); what made the release 1.0 route faster is not
  known.
- With every pilot drifting one symbol a frame, LOCK cannot hold: the
  corrected rule judges each frame against the delays of two frames before,
  so the fused peak lies 2 to 3 symbols from the expected position, and the
  lock ends after `MISS_FRAMES` frames and is taken again (bench
  `lock_rules`, drift part). A slower drift, such as the bench's `drift`
  run, keeps the lock.
- The bench's `resets` run fails at correlation length 24 on the RTL of
  release 1.0, on 8fe401a and on e4e8e73 alike (`PEAK 00ff06ac, expected
  position 1924 metric 255`, after the AXI reset returns `METRIC_SHIFT` to
  8, where the metric saturates at that length); `make bench_length` runs
  `lock_rules` and `aimed` at 24, and on e4e8e73 the other nine runs pass
  there too. The bench's fused check judges positions stable from the
  pilots' places alone, not from whether their words were valid.
- The partition's timing models are optimistic against flat timing at the
  partition pins, up to 108.4 ps of setup (`u_subcarrier_3/ctrl_pilot_y[26]`)
  and 60.1 ps of hold (`u_subcarrier_2/peak_valid`) at SS in the recorded
  run of 20b9981 (102.9 and 45.2 ps in the release 1.0 run); flat timing
  meets both everywhere. Cause traced
  (runs/views-against-flat.rst): the models' check values are timed with
  an ideal input edge and without the derates, while the top drives some
  `ctrl_` pins with 150 to 248 ps edges into hold buffers; at the outputs
  the clock-to-output arc holds only the late delay, and part of the table
  is the comparison of pin slack properties. A model writer that times
  setup from a budgeted edge with the derates was tried outside the flow
  and is not taken, since it changes the top's inputs.
- The status registers' reset path runs from the core reset synchronizer
  to their reset gates at the die's north edge and back 215 um; it lost
  23 to 66 ps from the global routes to the extracted wires in earlier
  routes, 54 ps in the recorded run of 20b9981 (+70.6 ps at global
  route, +16.6 ps routed, the top's worst setup path) and 58 ps in the run
  of 44381ab (+70.0 to +12.2 ps), which the 70 ps setup margin at global
  route covers, but the placement that makes it stays
  (runs/top-closure.rst, runs/make-signoff.rst).
- A status-logic net of 27 loads across the northern partition reads 400
  to 412 ps on a fresh global route, and the electrical rounds count its
  pins after each incremental reroute while the stage's report lists none
  (runs/top-closure.rst).
- The partition's repair stage on the routed wires still stops once on
  DRT-1231 and routes a second time. The top's repair stage (`make top_eco`,
  flow/top/eco.tcl) is not in the chain; it was last run on the build of
  commit 5e38929 (runs/top-eco.rst).
- The partition holds about 53,000 cells against the planned 24,000, at the
  shortest allowed correlation length (12).
- Mutant survivors: loop corrections when the timing phase wraps just before
  an update, a stuck low bit of the phase adder, an inverted deskew RAM write
  clock (writes half a cycle early, read 1 to 63 cycles later), the count of
  a failed CONFIRM frame (4 in place of 0, which HUNT never reads), the
  estimator's wait counter, a prediction off by a whole frame, partition
  inputs that the top never drives to those values, and the cycles at which
  the partition's `peak_position` register loads, which the top reads only
  at `peak_valid` (runs/pilot-offset.rst). The run `guard` is not
  listed, for its 24 s.

The IR maps of the power virus at the whole block, from the recorded run
of 20b9981 (`scripts/ir_maps.py`, `make ir_maps`; all twelve maps are in doc/images):

![whole block, VDD, power virus](doc/images/ir_block_vdd_virus.png)
![whole block, VSS, power virus](doc/images/ir_block_vss_virus.png)

## Targets and results

Figures come from the recorded run of the lock-path corrections, before
the pilot-offset fix, `make signoff` with `--record` from a clean clone of
commit 20b9981
(runs/make-signoff.rst, 8 threads, the top's detailed route at 14), and
its `signoff` runs, the power virus in `build/signoff/<level>` and the
sustained workload in `build/signoff/power_sustained_<level>`, unless a
row names another run. Bench, mutant and coverage figures are those of
that run's `signoff` checks. The partition's figures equal those of the
release 1.0 run (runs/release-1.0.rst), whose top figures are those of the
RTL of release 1.0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Aggregate throughput | 32.0 GBd | 32.0 GBd | `signoff` bench, `+test=workload` |
| Metric latency | at most 16 cycles | 14 | `make metric_latency` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (with `--release` and record 19 of 19 in the release 1.0 run) | `signoff` |
| Partition setup at SS, routed | no negative slack | +11.6 ps | `signoff` slack |
| Partition hold at FF, routed | no negative slack | +12.6 ps (func and shift) | `signoff` slack |
| Partition insertion delay at SS | about 250 ps at most | 221.5 ps mean (204.3 to 268.5) | `scripts/clock_report.tcl` |
| Partition port registers | within 30 ps of the mean (plan), 50 ps (`signoff`) | 15.8 ps at SS, 15.2 ps at FF | `scripts/clock_report.tcl`, `signoff` clocks |
| Partition power | virus above sustained | virus 43.12 mW (cells 31.11), sustained 40.5 mW (cells 28.36), ratio 1.097 | `signoff` power, `scripts/power_ratio.py` |
| Partition static IR drop | 0.6% share | virus 0.456% VDD, 0.493% VSS; sustained 0.368% and 0.406% | `signoff` ir |
| Partition cells | about 24,000 (estimate) | 50,412 synthesized, 53,458 routed | `signoff` size |
| Top cells | about 16,000 (estimate) | 17,534 synthesized, 25,942 routed | `signoff` size |
| Partition utilization (plan's definition) | 56% | 56.0% | `make check_floorplan_final` |
| Partition outline | fixed at RTL freeze | 203.742 × 100.440 um (20,463.8 um²), frozen | specification, RTL freeze |
| Die | fixed at RTL freeze | 214.110 × 474.930 um (101,687 um²), frozen | specification, RTL freeze |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (release run not made) | `signoff` |
| Top setup and hold, routed | no negative slack | setup +16.6 ps at SS (`status_phase_y[2]`, reset path); hold +8.9 ps at FF (func and shift) | `signoff` slack |
| Flat timing across the hierarchy | no negative slack | setup +11.6 ps at SS, hold +8.9 ps at FF; views against flat at the partition pins up to 108.4 ps (setup, SS) and 60.1 ps (hold, SS) optimistic | `make flat_timing` |
| Skew between `clk` and `axi_clk` at the pins | none given (integration) | `axi_clk` within 47.7 ps after and 31.4 ps before `clk` at FF (143.2 and 59.7 ps at SS); hold of the crossing paths binds | `make flat_timing` |
| Top slew at SS | 320 ps | none over, 297.9 ps at worst | `signoff` electrical |
| Top clock edge at TT | 60 ps | none over, 55.0 ps at worst | `signoff` clocks |
| Top port registers | within 30 ps of the mean (script), 100 ps (`signoff` port skew) | 109 registers, worst -24.8 ps at SS (`u_axi.address_taken`, axi_clk) and +19.6 ps at FF (`u_estimator.u_freq.product[27]`, core_clk); `signoff` port skew 24.8 ps (func), 38.9 ps (shift, limit 500) | `scripts/clock_report.tcl`, `signoff` clocks |
| Top partition registers against the top's mean | within 30 ps | +11.5 ps at SS, +23.2 ps at FF | `scripts/clock_report.tcl` |
| Top static IR drop | 1.8% share | virus 1.707% VDD, 1.754% VSS; sustained 1.602% and 1.646% | `signoff` ir |
| Per-instance IR drop at 1.25 times the power | 3% | virus 2.810%, sustained 2.565% (`u_subcarrier_0`, VSS) | `make ir_table` |
| Block power | virus above sustained | 187.5 mW on the virus, 178.6 mW sustained; cells of the whole block 134.71 against 125.22 mW (1.076), the top's own cells 0.871 (recorded) | `signoff` power, `scripts/power_ratio.py` |
| SLVT share | at most 32% | 1.19% of the partition's cells, 3.74% of the top's, 1.47% of the whole block | `scripts/vt_share.tcl` |
| Scan chains | at most 1,000 flops (from the shift time) | 744 and 745 (8 chains); shift passes through all 40 chains of the top | `make check_floorplan_final`, `scripts/scan_shift.sh` |
| Routing, DRC, LVS | clean | both levels clean, no router violation | `signoff` routing, drc, lvs |
| Mutants, all | at least 85% of 30 | 86.7% top (26 of 30), 90% partition (27 of 30) | `signoff` mutants |
| Mutants, control | at least 70% of 20 | 85% top (17 of 20), 70% partition (14 of 20) | `signoff` mutants |
| Line and branch coverage | at least 90% | 98.0% and 97.8% (all RTL), 96.0% and 95.2% in the partition | `signoff` coverage |
| Hand-off | every view with a manifest | all 30 files and the manifest written, commit 20b9981 with the record's runs/signoff.csv (`-dirty`) | `make handoff` |
| `make signoff` wall time | about 4 h | 2 h 57 min from the top's detailed route on (1 h 44 min at 14 threads), earlier stages from the cache; 2 h 34 min from an empty build folder in the release 1.0 run | `make signoff` |
| CI time | aim at 20 minutes | 15 min 9 s at the default 8 threads alone (commit c9130ce), 14 min 24 s beside a 4-thread flat timing run (commit 663d80d), 36 min 36 s at the default 8 threads and the lowest priority beside a clean `make signoff` (commit b465c84), 22 min 41 s at 4 threads beside a top sign-off (commit b81e94c), 20 min 7 s beside a top detailed route (commit 4b9a7e2), 33 min 38 s at nice 5 beside a 14-thread top detailed route and a `signoff` run (commit 18b3d0b), 42 min 19 s at nice 5 beside an 8-thread partition build (commit bcc96ab), 26 min 29 s at nice 5 beside an 8-thread partition route (commit 305066b), 55 min 11 s at nice 5 beside a 14-thread top detailed route (commit d9216f5); clean clones with an empty HOME | `.ci/run`, runs/ci-empty-home.rst |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
Nothing of the kit is copied into the repository; run-time copies go under
`build/`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs missing Debian tools and runs `make ci` |
| `make ci` | design, bench, mutants and coverage by `signoff` at both levels, the partition through global placement, the floorplan check, `signoff --early` at both levels |
| `make final` | the partition from synthesis to its routed database and GDS |
| `make views` | the partition's abstract and its timing models at SS, TT and FF |
| `make top_final` | the top from synthesis to its routed database and GDS, on the partition's views |
| `make signoff` | both levels to GDS, `signoff` in full at each level beside the project's own checks, with a summary of each item's outcome, time and verdict, and the wall time |
| `make top_eco` | the repair stage on the routed top (not in the chain) |
| `make check_floorplan_final` | utilization, density, channels, pins, grid and chains of the routed partition |
| `make flat_timing clock_report vt_share` | flat timing across the hierarchy, clock latency and skew, SLVT share |
| `make scan_shift` | shift simulation through every chain of both routed netlists |
| `make ir_table power_ratio` | per-instance IR drop at 1.25 times the power and the ratio of virus to sustained cell power, from the `signoff` runs named by `PARTITION_VIRUS_RUN`, `PARTITION_SUSTAINED_RUN`, `TOP_VIRUS_RUN` and `TOP_SUSTAINED_RUN` |
| `make ir_maps` | IR maps of the partition, the top and the whole block, per rail and workload, from the same runs into `doc/images/` |
| `make handoff` | GDS, netlist, SPEF per corner and SDC per mode of both levels, the partition's LEF and Liberty, and the IR maps, taken from the routed databases and the `signoff` runs into `build/handoff/` with a manifest (`MANIFEST.tsv`), as the last item of `make signoff` |
| `scripts/route_detours.py build/fsync/final.def` | routed nets much longer than their pins' half perimeter |
| `scripts/wire_coupling.py build/fsync/final.def build/fsync/final.spef` | extracted against estimated wire capacitance of the routed nets, by the long wires beside them |
| `make metric_latency` | pilot metric latency, from the partition's input port to the fused metric |
| `tests/unit/run_all.sh` | unit benches of the acquisition path, the partition and the top |
| `make bench_length` | the bench's `lock_rules` and `aimed` runs at correlation length 24 (`BENCH_LENGTH`, `BENCH_LENGTH_TESTS`), on a copy of the RTL in which only the package constant differs; an item of `make signoff` |
| `make fourstate` | four-state run in Icarus (`scripts/fourstate.sh`): no control output unknown after reset; an item of `make signoff` |
| `python3 tests/model/run_all.py` | self-tests of the reference model in `model/` |

`THREADS` (default 8) pins the thread count of every tool. `build/` may be a
link to a cache folder; every stage is redone when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, package `fsync_pkg` first |
| `sim/` | simulation models of the two macros |
| `tb/` | the top-level testbench |
| `model/` | bit-accurate reference model |
| `tests/` | unit benches, the four-state bench, model self-tests and the cases the model writes |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the picture script |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
