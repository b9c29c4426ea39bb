Reset gates at the top (commit c9d4829)
=======================================

``make signoff`` from a clean checkout of commit eda4e67 failed at the top
on setup at SS, and with it on the record check of the top's setup slack::

   fsync:slack:setup/func/SS: -0.020756 ns (at least 0), u_core_reset.stage_second$_DFF_P_/QN to status_delay[8]$_SDFF_PN0_/D; 4 of 10279 endpoints miss, by 0.0675 ns in all
   fsync:record:setup_slack_ns: -0.020756, recorded as 0.01662 (within 0.02)

The recorded value is that of the record run of commit 20b9981
(runs/make-signoff.rst).

Cause
-----

The top of eda4e67's flow was built again here, from floorplanning on the
partition's views of this session's build (below), with
``make build/fsync/global_route.odb THREADS=8`` in a clone of eda4e67. Its
global route equals that of the rebuild on e810a5c to the figure (25,690
cells, 3,919.8 um², setup +63.0 ps, hold +20.0 ps), and its worst core_clk
endpoint there is ``status_delay[8]``, the endpoint that failed at sign-off.

A probe outside the flow (``report_checks`` from the synchronizer's output
at the slow corner, on placement estimates and the propagated tree of the
global-route database) gives the path to ``status_phase_x[4]`` at +22.1 ps.
The cells' places:

===========================================  ========================  ========
cells                                        place (um)                arrival
===========================================  ========================  ========
``u_core_reset.stage_second``, bypass gates  (112.8, 235.7), strip     411 ps
seven buffers east along the strip and up    (132, 216) to (209, 364)  606 ps
six buffers in the east channel              (188.7 to 206.4, 367)     806 ps
``rebuffer12731``, ``split``                 (194, 472), north edge    904 ps
``_27702_`` (AND2x2 with ``peak_phase_x``)   (186.9, 471.1)            955 ps
five buffers back down to the channel        (185.8 to 210.8, 367)     1,186 ps
``place4430``, then the register             (185.2, 258.9), strip     1,262 ps
===========================================  ========================  ========

Global placement leaves the reset gates of the status registers, each an
AND2 of the reset and one ``peak_`` bit of ``u_subcarrier_0``, over the
northern partition beside its north pins (``_27720_``, the gate of
``status_delay[8]``, at (184.0, 467.3) um; ``_27724_`` at (182.7, 450.6)),
while the registers stand in the strip (y 238 to 255 um). Detailed
placement puts the gates in the north margin. The reset then runs twice
the 215 um between the strip and the die's north edge, over long wires
whose extracted load is well above the global routes' estimate. The top's
setup fell from global route to sign-off by 54 ps in the record run of
20b9981 (+70.6 to +16.6 ps, on this path) and by 58 ps in that of 44381ab
(+70.0 to +12.2 ps); eda4e67's global route, equal to this one, has
+63.0 ps, and its sign-off read -20.8 ps.

The change
----------

``flow/top/reset_gates.tcl``, called by the resize stage on the
global-placement database: for the worst path from each reset synchronizer's
last stage to every endpoint, the last cell that is not a buffer, where it
reaches a standard cell's endpoint pin alone (directly or through buffers of
one load each) from more than 20 um, moves onto the endpoint's cell; the
buffers on those paths are removed, and the stage's ``repair_design`` builds
the reset's tree from the placed loads. A first form, which moved only the
cell that drives the endpoint pin, moved 15 gates: timing-driven global
placement had already put a buffer between most gates and their registers.

Both builds below start from the same partition views, of the partition
built here with ``make build/fsync_subcarrier/final.gds views THREADS=8``
from 18:24 to 20:01 on 2026-12-26 (1 h 37 min; final stage 53,582 cells,
7,244.1 um², setup +10.1 ps, hold +14.6 ps, as in the record run of
44381ab). The top of c9d4829 was built with ``make build/fsync/final.gds
THREADS=8 TOP_ROUTE_THREADS=14``.

==========================================  ============================  ============================
stage                                       eda4e67                       c9d4829
==========================================  ============================  ============================
resize: reset gates moved, buffers removed  none                          59, 131 (1,254 paths)
place: setup WNS, TNS (ideal clocks)        -111.8, -1,299.1 ps           -111.8, -349.3 ps
tree repair: setup WNS                      -88.8 ps                      +1.9 ps
global route: cells, area                   25,690, 3,919.8 um²           25,720, 3,947.5 um²
global route: setup, hold                   +63.0 ps, +20.0 ps            +70.3 ps, +20.0 ps
global route: worst core_clk endpoint       ``status_delay[8]``           ``u_subcarrier_0/rst_n``
global route: overflow                      none                          none
probe: worst reset path to a register       +22.1 ps                      +179.0 ps
probe: worst reset path to a partition      +94.2 ps, ``u_subcarrier_0``  +82.5 ps, ``u_subcarrier_0``
==========================================  ============================  ============================

The place stage's figures are taken with ideal clocks. In both builds its
worst endpoints are the partitions' ``scan_out`` ports (-111.8 ps); in
eda4e67 18 status registers follow (-27.1 to -90.3 ps), and in c9d4829 none
of them is among the 20 worst core_clk endpoints.

The partition
-------------

The partition's ``signoff`` ran on that build, ``signoff run
signoff/fsync_subcarrier.toml -j 5 -D build=build``, from 20:23 to 21:10 on
2026-12-26 beside the top's build: SIGNOFF PASS, 29 checks, record 19 of 19
against runs/signoff.csv. Setup +11.8 ps at SS, hold +15.6 ps at FF,
43.01 mW on the power virus, 0.432% of IR drop against the 0.6% share,
mutants 90% and 70% (control), lines and branches 96.1% and 95.2%, 53,582
placed cells, no router violation and no DRC violation by its count: the
figures of the partition in the record run of 44381ab. The router's own
report of the partition's repair stage (``reports/eco_drc.rpt``) ends with
49 markers: 32 metal spacing, 7 shorts, 5 cut spacing and 5 end-of-line;
34 are between a net and a supply rail, most of them clock nets under the
tree's non-default rule, and 15 have no rail, among them the 7 shorts (six
on M2, one on M5). The markers are not traced.

The routed top
--------------

The top of c9d4829 went on from that global route to GDS: detailed route
from 20:39 to 21:35 at 14 threads (53 min 47 s in the router, 9 h 31 min of
processor time, 18.8 GB at peak; violations by pass 9,034, 1,751, 1,063,
30, 3, 3, 0), then the final stage and the GDS by 21:36. The flow's final
report, on the extracted wires at SS and FF: setup +52.3 ps at
``u_estimator.deskew_pending[25]``, no status register among the 20 worst
core_clk endpoints, axi_clk +77.1 ps at ``s_axi_rdata[8]``, hold +15.7 ps,
25,720 cells, 3,947.5 um².

Record run of commit c9d4829
----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran
on a fresh clone of c9d4829 with an empty HOME, its build folder linked to
the cache that held both levels' stages of that commit (above), from 21:37
to 23:08 on 2026-12-26: 5,475 s. Every stage was taken from the cache, so
the run was the sign-off items alone. Its runs/signoff.csv is committed.

==============================  =======  ===========================================================
Item                            Time     Outcome
==============================  =======  ===========================================================
``check_floorplan_final``       92 s     pass, 56.1% utilization, chains of 748 and 749
``metric_latency``              466 s    pass, 14 cycles
``power_sustained_`` partition  683 s    SIGNOFF PARTIAL (power, IR): 40.39 mW, 0.390%/0.349%
``fourstate``                   614 s    pass
``bench_length``                643 s    pass
``signoff_fsync_subcarrier``    2,309 s  SIGNOFF PASS, 28 checks
``vt_share``                    13 s     pass, SLVT 1.19%, 3.60%, 1.45%
``clock_report``                157 s    FAIL: top AXI port registers -53.3 ps at SS, -34.0 ps at FF
``flat_timing``                 1,408 s  pass, setup +20.8 ps at SS, hold +14.4 ps at FF
``scan_shift``                  598 s    pass, all 40 chains
``signoff_fsync``               2,810 s  SIGNOFF PASS, 29 checks
``power_sustained_fsync``       854 s    SIGNOFF PARTIAL (power, IR): 178.2 mW, 1.598%/1.642%
``ir_table``                    11 s     pass, worst 2.728% (virus), 2.488% (sustained)
``power_ratio``                 0 s      pass, 1.097 (partition cells), 1.076 (whole block)
``handoff``                     124 s    pass, 30 files and the manifest
==============================  =======  ===========================================================

===========================  ===========================  =============================================
figure                       fsync_subcarrier             fsync
===========================  ===========================  =============================================
verdict                      SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
setup at SS                  +11.8 ps                     +52.3 ps (``u_estimator.deskew_pending[25]``)
hold at FF                   +15.6 ps                     +15.7 ps
slew at SS, worst            270.8 ps                     319.3 ps (limit 320)
clock edge at TT, worst      46.5 ps                      59.3 ps (limit 60)
power, power virus           43.01 mW                     187.2 mW
IR drop VDD, VSS (virus)     0.421%, 0.432% (share 0.6%)  1.703%, 1.750% (share 1.8%)
router violations, DRC       0, 0                         0, 0
mutants, control mutants     90%, 70%                     86.7%, 85%
lines, branches              96.1%, 95.2%                 98.1%, 97.8%
cells (synthesized, placed)  50,621, 53,582               17,666, 25,982
===========================  ===========================  =============================================

The project's clock report
--------------------------

The clock report holds each port register within 30 ps of its clock's
mean at the registers; ``signoff``'s own port skew check allows 100 ps and
passes at 53.3 ps. The AXI port registers (``s_axi`` 85, ``lock`` 8,
``axi`` 1) lie from -53.3 to +34.1 ps of the mean of axi_clk at SS. The
same report on the global-route databases, on placement estimates, fails
alike for eda4e67's flow (-56.3 ps at SS, +42.8 ps at FF) and for c9d4829's
(-54.9 ps, +43.6 ps): the reset change does not cause it.

The arrivals by leaf of axi_clk, from the routed top and its extracted
parasitics at SS in ``sta`` (a probe outside the flow): the four leaves of
the tree builder on axi_clk's free root, ``clkbuf_leaf_0`` to
``clkbuf_leaf_3_axi_clk`` (74 sinks, the AXI slave's registers with its
port registers among them), deliver 254.8 to 263.0 ps, while the 686
registers of axi_clk have a mean of 308.8 ps, most of them behind the clock
gates of the pilot and settings registers (``pilot_clk`` and
``settings_clk`` leaves at 298.6 to 322.4 ps). Those clock gates hang on
the same four leaves, so the gated registers get the gate and two more
levels of buffers after the leaf.

A trial outside the flow, on the stages of this build from the tree stage,
gave each tree-builder leaf that drives a port register, where its
registers lay more than half a delay step before the mean, delay buffers
ahead of it: the whole clock moved with it (mean from 347.7 to 397.5 ps on
placement estimates), since the clock gates sit on those leaves. A second
form put the buffers between each such leaf buffer and its registers, the
first of the leaf's own cell: at the tree stage it moved the four leaves
from -47.2 to -53.6 ps to -20.7 to -30.4 ps with three buffers, and to the
same figures with six, so the buffers after the first added no delay in
its figures; the cause was not traced. Neither form is in the flow.
