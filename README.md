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

The block is in its first full physical pass, and the RTL is frozen at
commit 86883b4 with the outline fixed from its netlist (partition 203.742 ×
100.440 um, die 214.110 × 474.930 um). Both levels are routed with no
violation and have their GDS, and each has had a full `signoff` run. The
partition's run is open on slack, clocks and electrical. The top's run (flow
of commit 5e38929, 53 min at `-j 12`) is SIGNOFF OPEN with 25 checks
passed, open on a reset input's hold in shift mode, clock slew, 23 slew pins
and the partition's own verdict. Nothing is signed off. `make signoff` from
a clean clone of commit 4a7ba99 rebuilt both levels to GDS in 3 h 59 min
and gave every figure of those runs again (runs/make-signoff.rst).

Closed:
- The testbench passes all 10 listed runs on the RTL, and the sustained
  workload delivers 32.0 GBd.
- Mutants: 26 of 30 caught at the top (86.7%, bar 85%) and 17 of 20 in
  control logic (85%, bar 70%); 27 of 30 (90%) and 14 of 20 (70%) at the
  partition.
- Coverage by `signoff`: 97.7% of lines and 96.9% of branches over all RTL,
  96.0% and 95.2% in the partition, with no exclusion. It runs in CI.
- Scan: every flop but the reset synchronizers is a scan flop, the
  partition's 8 chains are stitched by placement, and a shift simulation of
  the routed partition netlist passes on all 8 chains, and one of the
  routed top netlist of the flow of commit 5e38929, with the routed
  partition in all four instances, passes on all 40 chains.
- The routed partition passes 25 checks of its full `signoff` run (commit
  c1ea87e's flow, 65 min at `-j 4`): among them routing, DRC (0 markers),
  LVS, power (38.85 mW with the four memories at 3.0 mW each), IR drop
  (0.44% against 0.6%) and the record.
- The top's setup and hold in functional mode, capacitance, port skew, IR
  drop (1.60% on VDD and 1.63% on VSS against 1.8%), crossings, routing, DRC,
  LVS and the macro views pass in its full `signoff` run
  (runs/top-route.rst). The setup miss of 1.2 ns in the previous pass came
  from nets that the global router had led up to 500 um round the strip's
  congestion at the deskew memories, which now stand in back-to-back pairs
  west of the partitions' north pins (129 detoured nets before, 15 after).
  The top's M8 and M9 straps are 1.8 um wide every 3 um, and each bump pad
  feeds its straps at a point every 2 um.
- Metric latency 14 cycles (bar 16); SLVT share 0.78% of the partition,
  1.94% of the top's own cells and 0.89% of the whole block
  (`scripts/vt_share.tcl` on both routed databases).
- `make ci` passes with an empty HOME.

Open (in `signoff/pending` where `signoff` judges it):
- Partition setup: -21.4 ps on 14 `ctrl_` port registers at SS; hold: -10.4
  ps on 20 at FF. Their clock leaf is late at FF, and the window between the
  ports' 0 and 700 ps input delays is narrower than the SS to FF spread of a
  path that carries hold cells.
- Partition clocks: five `peak_phase` port registers lie 52 ps from the mean
  arrival (bar 50 ps, the plan's own aim 30 ps), and 20 register clock pins
  see 88 ps of slew at TT (bar 60 ps).
- Partition slew: 118 pins over the 320 ps limit on 26 nets. The repair
  stage on the routed wires (`flow/eco.tcl`) is not in the chain: its first
  run rerouted the whole partition, since its extraction had reordered every
  wire; it now extracts in a session of its own, and a trial of it still
  left 1,990 violations after its first routing round when it was stopped
  (runs/partition-route.rst).
  A change to the partition now reruns the top, whose views follow it.
- The partition's chains hold 744 or 745 flops against about 700 (8 chains
  are fixed by the ports), and the correlator region's density after routing
  (53.0%) lies 6.2 points under the whole partition's; the floorplan check
  fails on both.
- Top slew: 23 pins over the 320 ps limit at SS, up to 513 ps. The long
  wires are `scan_in[6]` and `scan_in[7]`, driven by a BUFx2 from the south
  half to `u_subcarrier_0` in the north, and `ctrl_pilot_x[35]`; the
  global-route stage estimated four pins over.
- Top hold in shift mode: -5.5 ps at SS and -10.2 ps at FF from `rst_n` to
  the first stage of the core reset synchronizer. Shift mode times that port
  against `core_clk`, and the flow repairs hold with the functional
  constraints, where a maximum delay bounds it.
- Top clock slew: 238.2 ps at TT on the AXI read data registers, 173 of
  3,883 register clock pins over 60 ps on 12 leaf nets. The tree builder
  placed the eight `axi_clk` leaf buffers in the channel between the
  northern partitions, about 130 um from most of their sinks in the strip;
  four `core_clk` leaves span the strip's height (runs/top-eco.rst).
- Top clock balance (`scripts/clock_report.tcl`): the partitions' registers
  lie up to 76.0 ps after the top's core mean at SS (bar 30 ps), since each
  partition clock pin is reached 78 to 100 ps after the port and the
  partition adds its 223.5 ps; the top's tree is not built to that latency
  yet. Port registers of `axi_clk` lie up to 51.0 ps from their mean.
- Flat timing of the routed top (`make flat_timing`) misses setup by 87.9 ps
  at SS in functional mode, from `scan_in[4]` to the first scan flop of a
  chain in `u_subcarrier_0`. The script times scan inputs into scan-in pins
  with `scan_en` held at 0, which `signoff` and the partition's views leave
  out, and the miss stays listed until the script excludes them. Hold is
  met in every session (+3.9 ps at FF).
- Power ratio and per-instance IR drop: the earlier estimate from bench
  register activity is retired, since its drop inside the partition came
  out about 2.7 times what `signoff` gives at the same power
  (runs/power-and-ir.rst). The targets `make ir_table power_ratio` now
  read the `signoff` runs of the power virus and of the sustained workload
  at both levels. They have not yet been run on such a pair. On the two full
  `signoff` runs in the table below, which ran the sustained workload, the
  per-instance drop at 1.25 times the power is at most 2.55% (VDD at
  `u_subcarrier_0`, 11.21 mV at the top and 3.08 mV in the partition)
  against 3%. The IR maps of both workloads are not drawn yet.
- The partition holds about 53,000 cells against the planned 24,000, at the
  shortest allowed correlation length (12).
- Mutant survivors: loop corrections when the timing phase wraps just before
  an update, a stuck low bit of the phase adder, one partial-product bit of a
  lag's metric, an inverted deskew RAM write clock (writes half a cycle early,
  read 1 to 63 cycles later), the estimator's wait counter, a prediction off
  by a whole frame, and partition inputs that the top never drives to those
  values. The run `guard` is not listed, for its 24 s.
- `make signoff` from a clean clone of commit 4a7ba99 (10 threads, with a
  4-thread run of another build beside it) reached GDS at both levels in
  3 h 59 min and ended after 4 h 38 min (16,693 s). The top's `signoff`
  item in it was killed by the kernel for memory after 338 s, when the
  top's checks all ran at once beside that other run's detailed route; it
  was run again alone in 95 min at `-j 5` with the same verdict and
  figures (runs/make-signoff.rst), which puts a whole run at about 5 h 34
  min. The target now runs the top's own checks one after another beside
  the top's sign-off, and counts a sign-off item as passed only on SIGNOFF
  PASS.
- The repair stage on the routed top (`make top_eco`, `flow/top/eco.tcl`)
  splits the clock leaves whose sinks lie far from their buffer, buffers the
  long scan-input and pilot wires, and repairs the reset input's hold in
  shift mode. Its first run repaired them in its own timing, and was killed
  for memory in the third round of its detailed route after 3 h 50 min at 4
  threads, which worked over the whole top as a full route does; it is not
  in the chain, and its result has had no `signoff` run (runs/top-eco.rst).
- Top tree balance: a delay of 70 ps at the root of the top's `core_clk`
  register tree alone breaks setup by 65.7 ps on the status registers that
  take core data on `axi_clk`, and hold by 48.6 ps on scan inputs (a
  what-if in `sta`, runs/top-eco.rst). Both trees need the delay, with a
  repair after it.

## Targets and results

Partition figures come from the routed partition of the flow of commit
91e14a0, with its final stage of commit c1ea87e, on the frozen RTL of commit
86883b4, and from its full `signoff` run of that flow (runs/partition-route.rst).
Top figures come from the flow of commit 5e38929 and its full `signoff` run
(runs/top-route.rst). Bench,
mutant and coverage figures come from the bench of the commit that carries
this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Aggregate throughput | 32.0 GBd | 32.0 GBd | bench `+test=workload` |
| Metric latency | at most 16 cycles | 14 | `make metric_latency`, runs/coverage.rst |
| Partition setup at SS, placed | WNS no worse than -50 ps | +8.8 ps, TNS 0, scan stitched | `make place`, runs/partition-route.rst |
| Top setup at SS, placed | WNS no worse than -50 ps | -51.7 ps on the routed partition's views, on a scan output path | `make top_place`, runs/top-route.rst |
| Top setup and hold, routed | no negative slack | met in functional mode at SS, TT and FF; hold in shift mode -10.2 ps at FF on one reset input | `signoff` slack, runs/top-route.rst |
| Top static IR drop | 1.8% share | 1.60% VDD, 1.63% VSS (11.4 mV), fed at the 36 bumps | `signoff` ir |
| Top power | | 170.3 mW with the four partitions at 38.85 mW each (TT, sustained workload) | `signoff` power |
| Partition setup at SS, routed | no negative slack | -21.4 ps, 14 endpoints | `signoff`, runs/partition-route.rst |
| Partition hold at FF, routed | no negative slack | -10.4 ps, 20 endpoints | `signoff`, runs/partition-route.rst |
| Partition insertion delay at SS | about 250 ps at most | 223.5 ps mean (210 to 288) | `make clock_report`, runs/flat-timing.rst |
| Partition port registers | within 30 ps of the mean | up to 52 ps | `make clock_report`, `signoff` clocks |
| Partition cells | about 24,000 (estimate) | 50,412 synthesized, 53,485 routed | `signoff` size |
| Partition utilization (plan's definition) | 56% | 56.0%, correlator region 53.0% | `make check_floorplan_final` |
| Partition outline | fixed at RTL freeze | 203.742 × 100.440 um (20,463.8 um²), frozen | specification, RTL freeze |
| Die | fixed at RTL freeze | 214.110 × 474.930 um (101,687 um²), frozen | specification, RTL freeze |
| Partition power | | 38.9 mW (`signoff` power) | `signoff` |
| Partition static IR drop | 0.6% share | 0.44% (3.08 mV) | `signoff` ir |
| SLVT share | at most 32% | 0.78% partition, 1.94% top, 0.89% block | `scripts/vt_share.tcl` on both routed databases |
| Partition routing, DRC, LVS | clean | clean (0 markers) | `signoff` routing, drc, lvs, runs/partition-route.rst |
| Mutants, all | at least 85% of 30 | 86.7% top, 90% partition | `signoff` mutants |
| Mutants, control | at least 70% of 20 | 85% top, 70% partition | `signoff` mutants |
| Line and branch coverage | at least 90% | 97.7% and 96.9% (all RTL) | `signoff` coverage, runs/coverage.rst |
| Scan chains | at most about 700 flops | 744 and 745 (8 chains) | `scripts/scan_shift.sh` |
| Top | routed, signed off | routed with no violation, GDS written; full `signoff` run OPEN, 25 checks passed, setup +5.7 ps at SS, hold +7.3 ps at FF in functional mode | `signoff`, runs/top-route.rst |
| `make signoff` wall time | noted | both levels at GDS after 3 h 59 min, summary after 4 h 38 min (clean clone of commit 4a7ba99, 10 threads); the top's sign-off item, killed for memory there, 95 min again alone: about 5 h 34 min in all | `make signoff`, runs/make-signoff.rst |
| CI time | aim at 20 minutes | 18 min 6 s (commit c028201), 21 min 16 s (commit 340d20a), 22 min 20 s (commit 686551e), 31 min 36 s beside a sign-off run (commit a6971ba), 22 min 59 s beside a sign-off run (commit 0f1abd5), clean clones | `.ci/run`, runs/ci-empty-home.rst |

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
| `make top_eco` | the repair stage on the routed top (not in the chain yet) |
| `make check_floorplan_final` | utilization, density, channels, pins, grid and chains of the routed partition |
| `make flat_timing clock_report vt_share` | flat timing across the hierarchy, clock latency and skew, SLVT share |
| `make scan_shift` | shift simulation through every chain of both routed netlists |
| `make ir_table power_ratio` | per-instance IR drop at 1.25 times the power and the ratio of virus to sustained cell power, from the `signoff` runs named by `PARTITION_VIRUS_RUN`, `PARTITION_SUSTAINED_RUN`, `TOP_VIRUS_RUN` and `TOP_SUSTAINED_RUN` |
| `make ir_maps` | IR maps of the partition, the top and the whole block, per rail and workload, from the same runs into `doc/images/` |
| `make handoff` | GDS, netlist, SPEF per corner and SDC per mode of both levels, the partition's LEF and Liberty, and the IR maps, taken from the routed databases and the `signoff` runs into `build/handoff/` with a manifest (`MANIFEST.tsv`), as the last item of `make signoff` |
| `scripts/route_detours.py build/fsync/final.def` | routed nets much longer than their pins' half perimeter |
| `make metric_latency` | pilot metric latency, from the partition's input port to the fused metric |
| `tests/unit/run_all.sh` | unit benches of the acquisition path, the partition and the top |
| `scripts/fourstate.sh` | four-state run in Icarus: no control output unknown after reset |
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
