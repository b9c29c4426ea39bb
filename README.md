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
netlist (partition 203.742 × 100.440 um, die 214.110 × 474.930 um).

**The partition `fsync_subcarrier` is signed off; the top `fsync` is not.**
The figures come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record`
from a clean clone of commit e8ea59c on a new machine, 2 h 58 min in one
piece (runs/make-signoff.rst). In it the partition's `signoff` run gave
SIGNOFF PASS on the power virus: setup +11.6 ps at SS, hold +12.6 ps at FF,
43.12 mW with 0.456% of IR drop on VDD and 0.493% on VSS against 0.6%.
The project's checks of the partition pass: clock report, floorplan check,
metric latency (14 cycles), scan shift and SLVT share.

The top's `signoff` run in the same target failed five checks: one M6
short at the east edge of `u_subcarrier_1`, setup -3.1 ps at SS on two
status registers, 5 slew pins at SS (361.9 ps against 320), 45 clock pins
over 60 ps at TT (73.8 ps), and a stale pending row under which nothing
failed (removed since). Its IR drop on the power virus is 1.707% on VDD
and 1.754% on VSS against the top's 1.8% share (187.50 mW), the
per-instance table passes for both workloads (worst 2.810% against 3% at
1.25 times the power), and DRC, LVS, equivalence, gate-level simulation,
mutants and coverage pass. Of the project's checks at the top, flat timing
fails on the same setup miss, the clock report fails on the AXI port
registers (+35.2 ps from the mean against the 30 ps that the script holds;
`signoff` allows 100 ps at 500 MHz and passes), and the power ratio
stopped on its own tolerance, corrected since (runs/make-signoff.rst).
Scan shift, the SLVT share, the IR table and the hand-off pass.

The causes of the top's four classes were traced, and setup and the clock
edge are fixed in the stages that made them (runs/top-closure.rst): cells
kept out of the east margin go into the channels and not into the die's
north and south margins, the global-route stage repairs setup to a 25 ps margin and slew
once more after its last timing repair, and clock leaves that carry a
deskew memory take the root buffer's cell. A build of the changed top by
hand on the same partition views passes `signoff`'s slack and clocks
checks (setup +28.1 ps at SS, hold +5.4 ps at FF, clock edge 49.0 ps at
TT) and still has 5 slew pins (337.6 ps). A second build that aimed 30%
under the slew limit had 9 (354.3 ps) and three small hold misses, so the
margin went back to 15% and the cause of the slew gap between the global
and the detailed routes is still open. The M6 short is not fixed: a wider M6 obstruction past the
partitions' edges gave four shorts and was taken back. The top's detailed
route now takes the threads it is given.

Open:
- A `make signoff` from a clean clone with those fixes, to SIGNOFF PASS at
  the top, and the release run. The top's changed builds are recorded in
  runs/top-closure.rst; neither has had a full `signoff` run.
- The M6 short where the router reaches a partition's east-edge M4 pin on
  M5 and turns onto M6 inside the partition (one in the clean run).
- Top slew at SS: 5 to 9 pins up to 338 to 362 ps after detailed routing on
  long wires from weak drivers to the east channel, none at global route.
- Top AXI port registers at +35.2 ps from the mean (the script's 30 ps):
  they hang on far-sink buffers below a long repeated branch of the
  `axi_clk` tree.
- The partition's timing models read setup up to 120.3 ps higher than flat
  timing at `ctrl_pilot_y[50]` (and hold 52.5 ps lower); the cause is not
  traced (doc/integration.rst).
- The partition's repair stage on the routed wires still stops once on
  DRT-1231 and routes a second time, and its router reroutes some
  untouched nets; the top's repair stage (`make top_eco`) is not in the
  chain.
- The partition holds about 53,000 cells against the planned 24,000, at the
  shortest allowed correlation length (12).
- Mutant survivors: loop corrections when the timing phase wraps just before
  an update, a stuck low bit of the phase adder, one partial-product bit of a
  lag's metric, an inverted deskew RAM write clock (writes half a cycle early,
  read 1 to 63 cycles later), the estimator's wait counter, a prediction off
  by a whole frame, and partition inputs that the top never drives to those
  values. The run `guard` is not listed, for its 24 s.

The IR maps of the power virus at the whole block, from that run
(`scripts/ir_maps.py`, `make ir_maps`; all twelve maps are in doc/images):

![whole block, VDD, power virus](doc/images/ir_block_vdd_virus.png)
![whole block, VSS, power virus](doc/images/ir_block_vss_virus.png)

## Targets and results

Figures come from the clean `make signoff` run of commit e8ea59c
(runs/make-signoff.rst, 8 threads) and its `signoff` runs, the power virus
in `build/signoff/<level>` and the sustained workload in
`build/signoff/power_sustained_<level>`, unless a row names another run.
Bench, mutant and coverage figures are those of that run's `signoff`
checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Aggregate throughput | 32.0 GBd | 32.0 GBd | `signoff` bench, `+test=workload` |
| Metric latency | at most 16 cycles | 14 | `make metric_latency` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff` |
| Partition setup at SS, routed | no negative slack | +11.6 ps | `signoff` slack |
| Partition hold at FF, routed | no negative slack | +12.6 ps (func and shift) | `signoff` slack |
| Partition insertion delay at SS | about 250 ps at most | 221.5 ps mean (204.3 to 268.5) | `scripts/clock_report.tcl` |
| Partition port registers | within 30 ps of the mean (plan), 50 ps (`signoff`) | 15.8 ps at SS, 15.2 ps at FF | `scripts/clock_report.tcl`, `signoff` clocks |
| Partition power | virus above sustained | virus 43.12 mW (cells 31.11), sustained 40.50 mW (cells 28.36), ratio 1.097 | `signoff` power, `scripts/power_ratio.py` |
| Partition static IR drop | 0.6% share | virus 0.456% VDD, 0.493% VSS; sustained 0.368% and 0.406% | `signoff` ir |
| Partition cells | about 24,000 (estimate) | 50,412 synthesized, 53,458 routed | `signoff` size |
| Partition utilization (plan's definition) | 56% | 56.0% | `make check_floorplan_final` |
| Partition outline | fixed at RTL freeze | 203.742 × 100.440 um (20,463.8 um²), frozen | specification, RTL freeze |
| Die | fixed at RTL freeze | 214.110 × 474.930 um (101,687 um²), frozen | specification, RTL freeze |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, failed routing (1 M6 short), slack, clocks (TT edge), electrical (slew) and a stale pending row | `signoff`, runs/top-closure.rst |
| Top setup and hold, routed | no negative slack | setup -3.1 ps at SS (2 endpoints); hold +7.3 ps at FF | `signoff` slack, `make flat_timing` |
| Top slew at SS | 320 ps | 5 pins over, 361.9 ps at worst | `signoff` electrical |
| Top clock edge at TT | 60 ps | 45 pins over, 73.8 ps at worst | `signoff` clocks |
| Top AXI port registers | within 30 ps of the mean (script), 100 ps (`signoff`) | +35.2 ps at SS | `scripts/clock_report.tcl`, `signoff` clocks |
| Top partition registers against the top's mean | within 30 ps | +14.4 ps at SS, +23.9 ps at FF | `scripts/clock_report.tcl` |
| Top static IR drop | 1.8% share | virus 1.707% VDD, 1.754% VSS; sustained 1.603% and 1.647% | `signoff` ir |
| Per-instance IR drop at 1.25 times the power | 3% | virus 2.810%, sustained 2.565% (`u_subcarrier_0`, VSS) | `make ir_table` |
| Block power | virus above sustained | 187.50 mW on the virus, 178.36 mW sustained; cells of the whole block 134.70 against 125.01 mW (1.078), the top's own cells 0.886 (recorded) | `signoff` power, `scripts/power_ratio.py` |
| SLVT share | at most 32% | 1.19% of the partition's cells, 2.67% of the top's, 1.34% of the whole block | `scripts/vt_share.tcl` |
| Scan chains | at most 1,000 flops (from the shift time) | 744 and 745 (8 chains); shift passes through all 40 chains of the top | `make check_floorplan_final`, `scripts/scan_shift.sh` |
| Routing, DRC, LVS | clean | partition clean; top clean but one M6 short | `signoff` routing, drc, lvs |
| Mutants, all | at least 85% of 30 | 86.7% top (26 of 30), 90% partition (27 of 30) | `signoff` mutants |
| Mutants, control | at least 70% of 20 | 85% top (17 of 20), 70% partition (14 of 20) | `signoff` mutants |
| Line and branch coverage | at least 90% | 97.7% and 96.9% (all RTL), 96.0% and 95.2% in the partition | `signoff` coverage |
| Hand-off | every view with a manifest | all views and the manifest written | `make handoff` |
| `make signoff` wall time | about 4 h | 2 h 58 min (top detailed route 58 min at 8 threads) | `make signoff` |
| CI time | aim at 20 minutes | 20 min 7 s at 4 threads beside a top detailed route (commit 4b9a7e2), 22 min 28 s at 4 threads (commit 3c888e5); clean clones with an empty HOME | `.ci/run`, runs/ci-empty-home.rst |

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
