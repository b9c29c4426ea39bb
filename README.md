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

The RTL is frozen at commit 86883b4 and the outline is fixed from its
netlist (partition 203.742 × 100.440 um, die 214.110 × 474.930 um). Nothing
is signed off yet.

The last full run is `make signoff` from a clean clone of commit 54bc23c
(8 threads, runs/make-signoff.rst). It took the partition to GDS and views
in 1 h 15 min, and the partition's `signoff` run passed 27 checks and failed
only on a stale pending row that the run itself made obsolete (removed
since): setup +11.6 ps at SS, hold +12.6 ps at FF, 43.12 mW and 0.493% of
IR drop on the power virus, and the sustained workload 40.50 mW with 0.406%
(virus to sustained cell power 1.097). The partition's clock report (port
registers within 15.8 ps of the mean, insertion 221.5 ps), scan shift,
floorplan check and metric latency pass on it. The target stopped at the
top's global route on a router fault (GRT-0228), which commit 3c888e5
avoids with a fresh route ahead of each timing repair
(runs/top-global-route-edge.rst).

The top was then taken on from its global route in the same clone (commit
3c888e5, runs/top-detailed-route.rst). Its detailed route took 40 min at 14
threads and left one M6 short at the east edge of `u_subcarrier_1`. Partial
`signoff` runs on it give setup -3.1 ps at SS on 2 endpoints, hold +7.3 ps
at FF, 5 slew pins at SS (up to 361.9 ps), 45 clock pins over 60 ps at TT
(up to 73.8 ps), 187.50 mW and 1.754% of IR drop on the power virus (under
the 1.8% share since the M8 and M9 straps went to 2.0 um). The cells that
sat in the east margin beside the partitions are gone, since the margin
check no longer counts supply and clock ports.

Open: the top's short, setup, slew and clock-slew residuals (the repair
stage on the routed top is not in the chain), the top's full `signoff` and
project checks, the sustained workload at the top, the IR maps, the
per-instance table, the hand-off and the release, and one `make signoff`
run in one piece.

The figures below from earlier runs stand as their rows name them.

Closed in that run or on its databases:
- Partition electrical: no slew or capacitance pin over its limit at any
  corner (118 pins before); clock slew at TT 42.8 ps (bar 60 ps); port
  registers within 33.3 ps of the mean (bar 50 ps).
- Partition routing, DRC, LVS, equivalence, gate-level simulation,
  crossings, grid, macros, power and IR drop: all pass. Power virus 43.37
  mW (cells 31.37 mW), IR drop 0.443% on VDD and 0.495% on VSS against
  0.6%. The sustained workload on the same netlist (second run, `--only
  power,ir`) draws 40.70 mW (cells 28.56 mW) with 0.471% of drop: the virus
  draws 1.098 times the sustained workload's cell power
  (`scripts/power_ratio.py`, pass).
- Partition scan shift through all 8 chains (`scripts/scan_shift.sh`),
  floorplan check on the routed database (chains of 744 and 745 flops
  against the 1,000 derived from the shift time, correlator density an
  upper bound) and metric latency (14 cycles, bar 16) pass.
- The testbench passes all its listed runs at both levels, among them
  `load_window`, which shows that the tracking loop must clear at the delay
  load as the RTL does; the sustained workload delivers 32.0 GBd. Mutants:
  26 of 30 caught at the top (86.7%) and 17 of 20 in control logic (85%);
  27 of 30 (90%) and 14 of 20 (70%) at the partition. Coverage 97.7% of
  lines and 96.9% of branches over all RTL, 96.0% and 95.2% in the
  partition.
- `make ci` passes from a clean clone with an empty HOME (commit 6f23e43,
  32 min at 4 threads beside other runs).

Open:
- Partition: the rebuilt partition has not had a full `signoff` run, nor
  the project's own checks; `runs/signoff.csv` is not renewed.
- Partition repair on the routed wires: the router also reroutes untouched
  neighbours while it clears the spacing of the new wires (50 nets in the
  full run, 48 in the rebuilt partition), so `scripts/eco_wires.py` fails
  on it; its detailed route still visits the whole die (41 min at 8
  threads in the full run, about 45 min a pass in the rebuilt one).
- Top: hold at FF (-4.3 ps, 2 endpoints from `s_axi_wvalid`), slew at SS
  (2 pins) and clock slew at TT (48 pins, 78.1 ps) miss in `signoff`; the
  AXI port registers sit 79.3 ps from the mean. The repair stage on the
  routed top (`flow/top/eco.tcl`) is not in the chain and was not run. No
  full `signoff` run, power and IR pair, IR maps or hand-off has been run on
  the current top.
- The partition's timing models differ from flat timing by up to 169.0 ps
  of setup at `ctrl_pilot_y[50]`; the cause is not traced.
- The top's detailed route took 3 h 6 min (2 h 3 min for the earlier top
  at 10 threads), so a `make signoff` from a clean clone does not fit in six
  hours yet.
- Top figures in the table below are from the earlier flow of commit
  5e38929. The power ratio at the top and of the whole block, the
  per-instance IR table, the IR maps, the hand-off views (`make handoff`)
  and the release have not been run on the current flow.
- The partition holds about 53,000 cells against the planned 24,000, at the
  shortest allowed correlation length (12).
- Mutant survivors: loop corrections when the timing phase wraps just before
  an update, a stuck low bit of the phase adder, one partial-product bit of a
  lag's metric, an inverted deskew RAM write clock (writes half a cycle early,
  read 1 to 63 cycles later), the estimator's wait counter, a prediction off
  by a whole frame, and partition inputs that the top never drives to those
  values. The run `guard` is not listed, for its 24 s.
- Run time: the partition's first detailed route took 62 min at 8 threads
  (peak 17.7 GB, 13,221 violations after its first pass at 27% routing
  usage), and its repair stage 41 min more; the cause of the partition's
  slow first pass is not found. The earlier top's detailed route took 2 h
  3 min at 10 threads.

## Targets and results

Partition figures come from the full `make signoff` from a clean clone of
commit 7ecc3a8 (flow unchanged up to commit 6ba8b38) and its partition
`signoff` runs: the power virus in `build/signoff/fsync_subcarrier`, the
sustained workload in `build/signoff/power_sustained_fsync_subcarrier`
(runs/partition-eco.rst, runs/partition-tree-and-slew.rst). Top figures come
from the earlier flow of commit 5e38929 and its full `signoff` run
(runs/top-route.rst), which ran the sustained workload, except where a row
names the routed top of commit bdc1559 (runs/top-detailed-route.rst). Rows
that name the rebuilt partition come from its build with commits afcc2d4 to
5d63531 (runs/partition-eco.rst). Bench, mutant and coverage figures come from the bench
of the commit that carries this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Aggregate throughput | 32.0 GBd | 32.0 GBd | bench `+test=workload` |
| Metric latency | at most 16 cycles | 14 | `make metric_latency`, runs/coverage.rst |
| Partition setup at SS, placed | WNS no worse than -50 ps | +9.0 ps, TNS 0, scan stitched | `make place` (flow's own estimate) |
| Top setup at SS, placed | WNS no worse than -50 ps | -51.7 ps on the routed partition's views, on a scan output path | `make top_place`, runs/top-route.rst |
| Top setup and hold, routed | no negative slack | setup +15.8 ps at SS; hold -4.3 ps at FF on 2 endpoints in both modes (routed top of commit bdc1559); the earlier top missed hold in shift mode by 10.2 ps | `signoff --only slack,electrical,clocks`, runs/top-detailed-route.rst |
| Top static IR drop | 1.8% share | power virus: 1.791% VDD, 1.820% VSS (12.7 mV) on the routed top of commit bdc1559, pending; sustained workload 1.60% and 1.63% on the earlier top | `signoff` ir |
| Top power | | 188.49 mW on the power virus, the partitions at 43.37 mW each (routed top of commit bdc1559); 170.3 mW on the sustained workload on the earlier top | `signoff` power |
| Partition setup at SS, routed | no negative slack | +11.6 ps on the partition rebuilt with commits afcc2d4 to 5d63531; -5.9 ps, 1 endpoint, in the full run | `signoff --only slack,electrical,clocks` and `signoff`, runs/partition-eco.rst |
| Partition hold at FF, routed | no negative slack | +12.6 ps rebuilt; +17.7 ps in the full run (func and shift) | `signoff` slack |
| Partition insertion delay at SS | about 250 ps at most | 221.5 ps mean (204.3 to 268.5) on the rebuilt partition; 224.6 ps (202.8 to 312.3) in the full run | `scripts/clock_report.tcl` |
| Partition port registers | within 30 ps of the mean (plan), 50 ps (`signoff`) | 15.8 ps at SS, 15.2 ps at FF on the rebuilt partition; 33.3 ps at SS in the full run | `scripts/clock_report.tcl`, `signoff` clocks |
| Partition cells | about 24,000 (estimate) | 50,412 synthesized, 53,751 routed | `signoff` size |
| Partition utilization (plan's definition) | 56% | 56.0% | `make check_floorplan_final` |
| Partition outline | fixed at RTL freeze | 203.742 × 100.440 um (20,463.8 um²), frozen | specification, RTL freeze |
| Die | fixed at RTL freeze | 214.110 × 474.930 um (101,687 um²), frozen | specification, RTL freeze |
| Partition power | virus above sustained | virus 43.37 mW (cells 31.37), sustained 40.70 mW (cells 28.56), ratio 1.098 | `signoff` power, runs/power-ratio.rst |
| Partition static IR drop | 0.6% share | virus 0.443% VDD, 0.495% VSS (3.46 mV); sustained 0.471% | `signoff` ir |
| SLVT share | at most 32% | 1.2% of the partition's cells; 2.87% of the top's and 1.36% of the whole block on the routed top of commit bdc1559 | `scripts/vt_share.tcl` |
| Partition routing, DRC, LVS | clean | clean | `signoff` routing, drc, lvs |
| Mutants, all | at least 85% of 30 | 86.7% top, 90% partition | `signoff` mutants |
| Mutants, control | at least 70% of 20 | 85% top, 70% partition | `signoff` mutants |
| Line and branch coverage | at least 90% | 97.7% and 96.9% (all RTL) | `signoff` coverage, runs/coverage.rst |
| Scan chains | at most 1,000 flops (from the shift time) | 744 and 745 (8 chains), shift passes | `make check_floorplan_final`, `scripts/scan_shift.sh` |
| Top | routed, signed off | routed with no violation and GDS written (commit bdc1559, on the full run's partition views), no full `signoff` run; the earlier top's full run was OPEN with 25 checks passed | runs/top-detailed-route.rst, runs/top-route.rst |
| `make signoff` wall time | about 4 h | partition to GDS and views in 2 h 38 min, its `signoff` run 53 min beside the top; the top stopped at global route (clean clone of commit 7ecc3a8, 8 threads) | `make signoff`, runs/partition-eco.rst |
| CI time | aim at 20 minutes | 18 min 6 s (commit c028201), 21 min 16 s (commit 340d20a), 22 min 20 s (commit 686551e), 31 min 36 s beside a sign-off run (commit a6971ba), 22 min 59 s beside a sign-off run (commit 0f1abd5), 36 min at 4 threads beside a full `make signoff` (commit 7ecc3a8), 32 min at 4 threads beside the partition's and top's checks (commit 6f23e43), clean clones | `.ci/run`, runs/ci-empty-home.rst |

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
