Power and static IR drop per level and instance, placed databases
===================================================================

Both levels were analysed for power and static IR drop with the activity of
the testbench's runs ``virus`` and ``workload``, on the placed databases
(checkpoint ``place``) that the flow wrote from the RTL of commit 9e4e72a with
the flow changes then in the working tree: the partition's ``place.odb`` of
11:25 and the top's of 11:45 (UTC), copied before use. The activity comes
from the bench of the working tree at 11:00, which has been edited since.
The scripts take the checkpoint as a parameter, and ``make power_ir
POWER_CHECKPOINT=final`` repeats the analysis on the routed databases, where
each level's ``final.spef`` is read in place of the placement estimate.

Method
------

``scripts/power_activity.sh`` builds the bench as ``design.json`` lists it,
with the project's memory and clock-gate models, in Verilator 5.046 (``-j 4``,
one simulation thread). It runs each test once for its verdict and its window
(``FIGURE window_start_ns`` and ``window_end_ns``), and once more, counting
toggles from the window's start to its end, where the run stops. The counts
are written as SAIF by ``scripts/power_saif.tcl``, which checks that ``clk``
toggled twice a cycle.

======== ================= ======= ===============
Run      Window (ns)       Cycles  Bench verdict
======== ================= ======= ===============
virus    5,410 to 6,434    1,024   BENCH PASS
workload 3,876 to 5,924    2,048   BENCH PASS, 32.0 GBd
======== ================= ======= ===============

The counts come from Verilator's toggle coverage, because a trace (SAIF or
VCD) of this bench stops Verilator at compile time with an internal error
(``V3Localize.cpp:210: AstVarRef not under function`` at the bench's
``fork``), and with ``-fno-localize`` or ``-O0`` with an internal fault. Two
properties of those counts shape the method. Verilator keeps one counter a
point of a module, so the four partitions, and every instance of a module
inside them, get the mean of their instances, and the four partition
instances have equal power. The counts of combinational variables include the
values that they take inside a time step (``out_data[255]`` of the partition
rose 3.7 times a cycle), so only registers and ports take their activity from
the file.

``scripts/power_level.tcl`` loads a level at the typical corner (TT, 0.70 V,
which sign-off's ``[power]`` uses by default), with the run-time Liberty
copies of the SRAMs that carry no power. Ports are annotated by ``read_saif
-scope fsync_tb/dut/u_subcarrier_N`` (or ``fsync_tb/dut``), and every register
by the name of its cell, which synthesis gives from its RTL register, with
packed two-dimensional arrays flattened as synthesis does. At the top, the
partitions' output pins take the activity of their RTL ports. The script
stops when fewer than 90% of the registers or 95% of the inputs are found.
OpenSTA then propagates activity through the logic between registers. Its
propagation treats inputs as independent, which the correlator's adder trees
are not: uncapped, and with named combinational nets annotated as well, a
partition came to 441 mW, with 4,838 nets above 20 transitions a cycle. A
net without delays changes at most once a cycle, and sign-off counts no
glitches, so every propagated net is capped at one transition a cycle.
Register power rests on simulation, and the rest of the cell power is an
estimate. So is the SRAM power of the specification (3.0 mW a
``fakeram_256x128``, 1.2 mW a ``fakeregfile_64x64``), which is added to each
macro instance.

IR drop is solved with ``analyze_power_grid`` at 1.25 times each workload's
power, against 3% of 0.70 V (21 mV). Each partition is solved on its own
database, fed over its M6 pins. The top is fed at the bumps of the plan as in
the early run of the top grid, with M8 and M9 at the extraction rules'
resistance. Each partition instance is replaced there by current sinks every
2 um along its M6 pins, and each partition cell's power is drawn at the
nearest sink of each rail. The per-instance figure adds, cell by cell, the
partition's own drop to the top's drop at the sink that feeds that cell.
``scripts/power_report.tcl`` writes both tables to
``build/power/place/power_and_ir.txt`` and fails when an entry is over the
limit, when the virus's cell power of the whole chip does not exceed the
sustained workload's, or when any result is missing.

Power
-----

=================  ============  ============  ==========  ==========  =============
Level              Virus cells   Sustained     Virus       Sustained   Ratio, cells
                   (mW)          cells (mW)    total (mW)  total (mW)  (registers)
=================  ============  ============  ==========  ==========  =============
each partition     42.09         42.47         54.09       54.47       0.991 (1.143)
top's own logic    5.32          7.58          10.12       12.38       0.702 (0.774)
whole chip         173.70        177.46        226.50      230.26      0.979 (1.121)
=================  ============  ============  ==========  ==========  =============

::

   u_subcarrier_0   registers 5521 of 5955, inputs 463 of 463, partition outputs 0, capped 14826 of 45140
   fsync            registers 3883 of 3883, inputs 1137 of 1137, partition outputs 1600, capped 932 of 14994

The registers' own power, which rests on the simulated toggles, is 14% higher
under the virus in the partition and 12% for the whole chip. The capped
estimate of the logic between them puts the sustained workload above the
virus, because random data drive the propagation as hard as complemented
data once both are capped, so the required virus-to-sustained ratio above 1
is not shown by these figures. The top's own logic draws less under the virus
in both parts, as design review item R6 expects.

Static IR drop
--------------

The report gives, in mV at 1.25 times each workload's power and in % of 0.70 V:

================  ====  ========  ======  ======  ======  =====
Instance          Rail  Workload  Top     Own     Sum     Sum %
================  ====  ========  ======  ======  ======  =====
top's own logic   VDD   virus     18.47   0       18.47   2.64
u_subcarrier_0    VDD   virus     24.58   12.87   37.12   5.30
u_subcarrier_1    VDD   virus     18.12   12.87   30.66   4.38
u_subcarrier_2    VDD   virus     14.32   12.87   26.27   3.75
u_subcarrier_3    VDD   virus     18.23   12.87   27.50   3.93
top's own logic   VSS   virus     13.99   0       13.99   2.00
u_subcarrier_0    VSS   virus     17.10   14.26   30.13   4.31
u_subcarrier_1    VSS   virus     16.97   14.26   30.23   4.32
u_subcarrier_2    VSS   virus     20.54   14.26   33.42   4.77
u_subcarrier_3    VSS   virus     20.70   14.26   33.58   4.80
top's own logic   VDD   workload  16.25   0       16.25   2.32
u_subcarrier_0    VDD   workload  20.18   8.08    28.26   4.04
u_subcarrier_1    VDD   workload  14.37   8.08    22.45   3.21
u_subcarrier_2    VDD   workload  12.52   8.08    18.93   2.71
u_subcarrier_3    VDD   workload  16.38   8.08    22.79   3.26
top's own logic   VSS   workload  13.11   0       13.11   1.87
u_subcarrier_0    VSS   workload  13.97   9.13    21.12   3.02
u_subcarrier_1    VSS   workload  13.55   9.13    21.11   3.02
u_subcarrier_2    VSS   workload  16.00   9.13    24.46   3.49
u_subcarrier_3    VSS   workload  16.06   9.13    24.52   3.50
================  ====  ========  ======  ======  ======  =====

Every partition instance is over the limit under the virus, on both rails,
and most are under the sustained workload. The worst cells lie at the east
edge of the partitions (x = 206.5 um), which is 31 um beyond the last bump
column that lies wholly on the die (x = 175 um), the same corner that the early
run of the top grid showed. The partition's own drop is also well above its
share: 12.9 mV is 1.84% at 1.25 times the power, against 0.75% (0.6% at the
virus power). The total power under IR analysis is 283 mW at 1.25 times the
virus power, 26% above the early run's planned 225 mW, and a partition
draws 54 mW where that run assumed 40 mW (2 W/mm² over its outline).

Failing on bad input
--------------------

========================================  =============================================================
Input                                     Outcome
========================================  =============================================================
``scripts/power_activity.sh nosuchrun``   ``FAIL: run nosuchrun did not pass``, exit 1
counts of merged instances                ``power_saif.tcl``: ``instances merged in
                                          fsync_tb.dut.u_subcarrier_*.u_acquisition``, exit 1
register bar raised to 95%                ``registers annotated 5521 of 5955 (92.7%, at least 95%)``,
                                          then ``too few names of fsync_tb/dut/u_subcarrier_0 match the
                                          netlist of fsync_subcarrier``, exit 1
a partition's VSS voltage file removed    top session: ``missing partition result
                                          .../virus/u_subcarrier_3.VSS.voltage.csv``, exit 1
top summary missing                       ``power_report.tcl``: ``missing result
                                          .../virus/fsync.summary``, exit 1
IR limit                                  at 3.0% the report ends ``IR: FAIL`` (above), and with
                                          ``IR_LIMIT_PCT=6`` it ends ``IR: PASS``
========================================  =============================================================

Times
-----

===================================================  ===========================
Step                                                 Time
===================================================  ===========================
bench build with toggle counts                       10.5 min (``-j 4``)
activity of one run (two simulations, conversion)    3.0 min (virus), 3.3 min
one partition session (power and own IR)             3.2 to 3.5 min, 4 threads
one top session (power and IR with the sinks)        3.9 min, 4 threads
eight partition and two top sessions, two at a time  18.5 min
===================================================  ===========================

Not run
-------

* The routed databases (``final.odb`` and ``final.spef``), which did not exist
  yet. Parasitics here are estimated from placement, and the clock tree is not
  built in the placed databases.
* Gate-level activity. Sign-off's own power check simulates the final netlist;
  until an activity of that kind is read, the combinational power, the ratio
  of the two workloads and every drop above are estimates.
* Differences between the four partition instances, which the counts cannot
  separate.
* The shares of 1.8% and 0.6% at the virus power are not judged, only the sum
  of 3% at 1.25 times the power. Current density and the pads' own resistance
  are not checked.
* Sign-off's own ``power`` and ``ir`` checks.
* ``make power_ir`` as a whole. Its commands were checked with ``make -n``,
  and the sessions above ran by the same commands from a script, two at a
  time, because the bench had changed since the activity was taken and a
  rebuild of its model takes 10 minutes.

Routed databases
----------------

The same script ran on both routed databases with extracted parasitics
(``CHECKPOINT=final``): the partition of the flow of commit c1ea87e and the
top of the flow of commit 5e38929, whose M8 and M9 straps are 1.8 um wide
every 3 um. The eight partition sessions ran by ``make`` (one at a time, 4
threads), the two top sessions and ``scripts/power_report.tcl`` by the same
commands from a shell, 2 threads each.

======================  ===========  ==============  ===========
Level                   Virus (mW)   Sustained (mW)  Cell ratio
======================  ===========  ==============  ===========
each partition          58.89        59.86           0.980
top's own logic         13.26        15.54           0.788
whole chip              248.83       254.98          0.970
======================  ===========  ==============  ===========

The virus still draws no more cell power than the sustained workload, since
only registers and ports take the simulated activity (see above), so the
power check of the script fails. At 1.25 times each workload's power the
drop reaches 4.66% on VDD at ``u_subcarrier_0`` for the virus (17.17 mV from
the top's grid and 15.44 mV inside the partition) and 3.41% for the
sustained workload, against 3%, so the IR check of the script fails on
every partition instance for the virus and on ``u_subcarrier_0`` for the
workload. The partition's own drop in this script is 15.44 mV at 73.6 mW,
about 2.7 times what ``signoff`` reports for the partition at its power,
scaled to the same power; the difference is not traced.

``signoff``'s own checks on the same top pass: power 170.3 mW, and static IR
drop 1.60% on VDD and 1.63% on VSS against the top's share of 1.8%, fed at
the plan's 36 bumps with a point every 2 um along each strap under a pad.
