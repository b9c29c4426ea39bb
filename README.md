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
made exact, on the layouts of release 1.0, which is signed off
(runs/release-1.1.rst).** Release 1.0 is commit 32d7667: `make signoff
THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--release` from a clean clone of
it gave SIGNOFF PASS at `fsync_subcarrier` (28 checks) and at `fsync` (29
checks) and passed every project check of `make signoff`
(runs/release-1.0.rst). In that run the partition has setup +11.6 ps at SS,
hold +12.6 ps at FF and 0.456%/0.493% of IR drop against its 0.6% share; the
top has setup +56.9 ps, hold +11.4 ps, no router violation and
1.707%/1.754% of drop against its 1.8% share, and the per-instance drop at
1.25 times the power is 2.810% at worst against 3%. The outline is fixed
(partition 203.742 × 100.440 um, die 214.110 × 474.930 um).

**Main passes `make signoff` in its record run and is not yet released.** Beyond release 1.1 it holds
the lock-path corrections (review table rows S7 to S9, runs/lock-path.rst)
and the pilot-offset fix (row S10, runs/pilot-offset.rst), which the bench
runs `lock_rules` and `aimed` judge at correlation lengths 12 and 24, and the
flow's changes since release 1.0 (runs/make-signoff.rst,
runs/top-closure.rst, runs/top-reset-gates.rst, runs/axi-clock-leaves.rst).
The top's resize stage moves each register's reset gate onto the register
(specification, Resets), and its tree stage delays the registers on the
leaves of axi_clk that clock the AXI slave to the clock's mean
(specification, Clock tree).

**`make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record` from a
clean clone of commit 24a2c9b** (build folder linked to a cache that held
both levels' stages of that commit, 02:13 to 04:00 on 2026-12-27, 1 h 47
min) gave SIGNOFF PASS at `fsync_subcarrier` (28 checks) and at `fsync` (29
checks), passed every project check, and renewed runs/signoff.csv. The top
has setup +51.4 ps at SS and hold +14.1 ps at FF, and its AXI port
registers lie within +13.9 ps (SS) and +20.2 ps (FF) of the mean of
axi_clk against the clock report's 30 ps; the partition has +11.8 ps and
+15.6 ps (runs/axi-clock-leaves.rst).

Open (none of these stops sign-off in release 1.0 or in the recorded run of
24a2c9b):
- Release 1.2 is not made: `make signoff` with `--release` from a clean
  clone of the release commit and an empty build folder. On this machine
  the partition took 1 h 37 min from synthesis to its views at 8 threads,
  the top about 1 h 10 min from its tree stage to GDS (detailed route 49
  minutes at 14 threads) and the record run from a build folder holding
  both levels 1 h 47 min, so a release run from an empty folder takes about
  4 h 30 min (the partition, then the top beside the partition's items,
  then the top's sign-off and checks).
- On placement estimates at global route the project's clock report still
  fails at the AXI port registers at the die's north edge (+39.0 ps at SS,
  +43.6 ps at FF), which the routed top has at +13.9 ps and +20.2 ps: the
  estimate's clock wire is slower than the routed one on the long nets to
  that edge. The tree stage judges its delay buffers on the same estimate.
- The top's detailed route took 49 minutes at 14 threads on the build of
  24a2c9b, 1 h 44 min on that of 44381ab and 36 minutes in the release 1.0
  run; what sets its time is not known.
- No step of the flow checks that the clock tree keeps each register on
  the clock root (clock port or clock gate) that it had at placement;
  `signoff`'s equivalence checks are what would find a miss.
- With every pilot drifting one symbol a frame, LOCK cannot hold: the lock
  rule judges each frame against the delays of two frames before, so the
  fused peak lies 2 to 3 symbols from the expected position, and the lock
  ends after `MISS_FRAMES` frames and is taken again (bench `lock_rules`,
  drift part). A slower drift, such as the bench's `drift` run, keeps the
  lock.
- The bench's `resets` run fails at correlation length 24 (`PEAK 00ff06ac,
  expected position 1924 metric 255`, after the AXI reset returns
  `METRIC_SHIFT` to 8, where the metric saturates at that length); `make
  bench_length` runs `lock_rules` and `aimed` at 24. The bench's fused
  check judges positions stable from the pilots' places alone, not from
  whether their words were valid.
- The partition's timing models are optimistic against flat timing at the
  partition pins, up to 96.1 ps of setup (`u_subcarrier_1/ctrl_pilot_y[52]`,
  SS) and 48.5 ps of hold (`u_subcarrier_2/peak_valid`, TT; 42.2 ps at SS)
  in the recorded run of 24a2c9b; flat timing meets both everywhere. The models'
  check values are timed with an ideal input edge and without the derates,
  while the top drives some `ctrl_` pins with slow edges into hold buffers,
  and at the outputs the clock-to-output arc holds only the late delay
  (runs/views-against-flat.rst).
- The partition's repair stage on the routed wires stops once on DRT-1231
  and routes a second time, and its router's own report then ends with 49
  markers (32 metal spacing, 7 shorts, 5 cut spacing, 5 end-of-line): 34
  between a net and a supply rail, most of them clock nets under the
  tree's non-default rule (double spacing), and 15 with no rail, among
  them the 7 shorts, each between two nets (six on M2, one on M5).
  `signoff`'s routing, DRC and LVS checks pass on that layout and count no
  router violation (the partition's `signoff` run of 2026-12-26,
  runs/top-reset-gates.rst); the markers are not traced. The top's repair
  stage (`make top_eco`, flow/top/eco.tcl) is not in the chain
  (runs/top-eco.rst).
- The partition holds about 53,600 cells against the planned 24,000, at
  the shortest allowed correlation length (12).
- Mutant survivors: loop corrections when the timing phase wraps just
  before an update, a stuck low bit of the phase adder, an inverted deskew
  RAM write clock (writes half a cycle early, read 1 to 63 cycles later),
  the count of a failed CONFIRM frame (4 in place of 0, which HUNT never
  reads), the estimator's wait counter, a prediction off by a whole frame,
  partition inputs that the top never drives to those values, and the
  cycles at which the partition's `peak_position` register loads, which
  the top reads only at `peak_valid` (runs/pilot-offset.rst). The run
  `guard` is not listed, for its 24 s.

The IR maps of the power virus at the whole block, from the recorded run
of 24a2c9b (`scripts/ir_maps.py`, `make ir_maps`; all twelve maps are in doc/images):

![whole block, VDD, power virus](doc/images/ir_block_vdd_virus.png)
![whole block, VSS, power virus](doc/images/ir_block_vss_virus.png)

## Targets and results

Figures come from the recorded run of commit 24a2c9b, `make signoff` with
`--record` from a clean clone (runs/axi-clock-leaves.rst, 8 threads, the
top's detailed route at 14, from a build folder that held both levels'
stages of that commit), and its `signoff` runs, the power virus in
`build/signoff/<level>` and the sustained workload in
`build/signoff/power_sustained_<level>`, unless a row names another run.
Bench, mutant and coverage figures are those of that run's `signoff`
checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Aggregate throughput | 32.0 GBd | 32.0 GBd | `signoff` bench, `+test=workload` |
| Metric latency | at most 16 cycles | 14 | `make metric_latency` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff` |
| Partition setup at SS, routed | no negative slack | +11.8 ps | `signoff` slack |
| Partition hold at FF, routed | no negative slack | +15.6 ps (func and shift) | `signoff` slack |
| Partition insertion delay at SS | about 250 ps at most | 220.1 ps mean (196.5 to 248.3) | `scripts/clock_report.tcl` |
| Partition port registers | within 30 ps of the mean (plan), 50 ps (`signoff`) | 25.9 ps at SS, 16.8 ps at FF | `scripts/clock_report.tcl`, `signoff` clocks |
| Partition power | virus above sustained | virus 43.01 mW (cells 31.01), sustained 40.39 mW (cells 28.27), ratio 1.097 | `signoff` power, `scripts/power_ratio.py` |
| Partition static IR drop | 0.6% share | virus 0.421% VDD, 0.432% VSS; sustained 0.390% and 0.349% | `signoff` ir |
| Partition cells | about 24,000 (estimate) | 50,621 synthesized, 53,582 routed | `signoff` size |
| Top cells | about 16,000 (estimate) | 17,666 synthesized, 25,999 routed | `signoff` size |
| Partition utilization (plan's definition) | 56% | 56.1% | `make check_floorplan_final` |
| Partition outline | fixed at RTL freeze | 203.742 × 100.440 um (20,463.8 um²), frozen | specification, RTL freeze |
| Die | fixed at RTL freeze | 214.110 × 474.930 um (101,687 um²), frozen | specification, RTL freeze |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (release run not made) | `signoff` |
| Top setup and hold, routed | no negative slack | setup +51.4 ps at SS (`u_estimator.deskew_pending[34]`); hold +14.1 ps at FF (func and shift) | `signoff` slack |
| Flat timing across the hierarchy | no negative slack | setup +20.8 ps at SS, hold +14.0 ps at FF; views against flat at the partition pins up to 96.1 ps (setup, SS) and 48.5 ps (hold, TT) optimistic | `make flat_timing` |
| Skew between `clk` and `axi_clk` at the pins | none given (integration) | `axi_clk` within 49.5 ps after and 33.6 ps before `clk` at FF (140.7 and 69.1 ps at SS); hold of the crossing paths binds | `make flat_timing` |
| Top slew at SS | 320 ps | none over, 304.5 ps at worst | `signoff` electrical |
| Top clock edge at TT | 60 ps | none over, 35.3 ps at worst | `signoff` clocks |
| Top port registers | within 30 ps of the mean (script), 100 ps (`signoff` port skew) | 109 registers, worst +13.9 ps at SS (`u_axi.write_data[18]`) and +20.2 ps at FF (`u_axi.ready`), axi_clk; `signoff` port skew 13.9 ps at SS, 20.2 ps at FF (limit 100) | `scripts/clock_report.tcl`, `signoff` clocks |
| Top partition registers against the top's mean | within 30 ps | -20.4 ps at SS, +9.1 ps at FF | `scripts/clock_report.tcl` |
| Top static IR drop | 1.8% share | virus 1.703% VDD, 1.750% VSS; sustained 1.598% and 1.642% | `signoff` ir |
| Per-instance IR drop at 1.25 times the power | 3% | virus 2.728%, sustained 2.488% (`u_subcarrier_0`, VSS) | `make ir_table` |
| Block power | virus above sustained | 187.2 mW on the virus, 178.2 mW sustained; cells of the whole block 134.37 against 124.93 mW (1.076), the top's own cells 0.874 (recorded) | `signoff` power, `scripts/power_ratio.py` |
| SLVT share | at most 32% | 1.19% of the partition's cells, 3.19% of the top's, 1.40% of the whole block | `scripts/vt_share.tcl` |
| Scan chains | at most 1,000 flops (from the shift time) | 748 and 749 (8 chains); shift passes through all 40 chains of the top | `make check_floorplan_final`, `scripts/scan_shift.sh` |
| Routing, DRC, LVS | clean | both levels clean, no router violation by `signoff`'s count | `signoff` routing, drc, lvs |
| Mutants, all | at least 85% of 30 | 86.7% top (26 of 30), 90% partition (27 of 30) | `signoff` mutants |
| Mutants, control | at least 70% of 20 | 85% top (17 of 20), 70% partition (14 of 20) | `signoff` mutants |
| Line and branch coverage | at least 90% | 98.1% and 97.8% (all RTL), 96.1% and 95.2% in the partition | `signoff` coverage |
| Hand-off | every view with a manifest | all 30 files and the manifest written, commit 24a2c9b with the record's runs/signoff.csv (`-dirty`) | `make handoff` |
| `make signoff` wall time | about 4 h | 1 h 47 min from a build folder holding both levels' stages; 2 h 34 min from an empty build folder in the release 1.0 run | `make signoff` |
| CI time | aim at 20 minutes | 15 min 9 s at the default 8 threads alone (commit c9130ce), 14 min 24 s beside a 4-thread flat timing run (commit 663d80d), 36 min 36 s at the default 8 threads and the lowest priority beside a clean `make signoff` (commit b465c84), 22 min 41 s at 4 threads beside a top sign-off (commit b81e94c), 20 min 7 s beside a top detailed route (commit 4b9a7e2), 33 min 38 s at nice 5 beside a 14-thread top detailed route and a `signoff` run (commit 18b3d0b), 42 min 19 s at nice 5 beside an 8-thread partition build (commit bcc96ab), 26 min 29 s at nice 5 beside an 8-thread partition route (commit 305066b), 55 min 11 s at nice 5 beside a 14-thread top detailed route (commit d9216f5), 21 min 46 s beside an 8-thread top global route (commit 842c0c2), 29 min 10 s at nice 5 beside a record run's top sign-off (commit 24a2c9b); clean clones with an empty HOME | `.ci/run`, runs/ci-empty-home.rst |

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
