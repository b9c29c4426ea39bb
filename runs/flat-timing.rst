Flat timing, clock latency and SLVT share
=========================================

Three project scripts cover what the sign-off command does not judge:

=============================  ===============================================  ===============
Script                         Judges                                           Make target
=============================  ===============================================  ===============
``scripts/flat_timing.tcl``    setup and hold of the top with all four          ``flat_timing``
                               partition instances expanded, in sta, at SS
                               and FF in both modes, one session each
``scripts/clock_report.tcl``   clock arrival at registers, memories, port       ``clock_report``
                               registers and partition clock pins, at SS
                               and FF, one session each
``scripts/vt_share.tcl``       share of SLVT cells at each level and in the     ``vt_share``
                               whole block
=============================  ===============================================  ===============

Each reads the flow's routed outputs under ``$(BUILD)`` by default, and
environment variables name other files (``FLAT_*``, ``CLOCK_*``, ``VT_*``).
Flat timing fails on a missing file, on negative setup or hold slack in any
session, and on more than 10 drivers of a loaded net without full parasitics.
The clock report fails where a port register lies more than 30 ps from its
clock's mean arrival at any corner, where the partition's mean insertion
delay exceeds 250 ps at SS, and where a partition's registers, reached
through the top's tree, lie more than 30 ps from the top's own mean. The
insertion delay is the mean of the registers' arrivals, each taken midway
between early and late. The SLVT share fails above 32%. Taps, fill and
decap have no signal pin and are not counted.

Data
----

The routed and extracted partition (``final.odb``, ``final.spef``) appeared
at the end of these runs, and the clock report and the SLVT count ran on a
copy of it (next section). The top is not routed yet, so the top's figures
come from a stand-in top, and flat timing ran on that top with a stand-in
partition and, in func, with the routed partition. The stand-ins were built
in a scratch folder from the flow's own scripts. The stand-in partition is
the build's ``place.odb`` (RTL of commit 9e4e72a) taken through ``flow/cts.tcl``
and ``flow/cts_repair.tcl``. The top was synthesized from the same tree and
taken through the top's stages and the same two clock stages, on views
written from that partition checkpoint with ideal clocks. For both levels
``estimate_parasitics -placement -spef_file`` wrote the SPEF and
``write_verilog`` the netlist. Neither stand-in was routed or extracted, and the top's
tree does not yet drive the partition clock pins early, so these figures
test the scripts and show the size of the clock offset. They are not
sign-off results. At four threads, flat timing took 12 min 55 s for its
four sessions, the clock report 99 s for the partition and 86 s for the
top, and the SLVT count 10 s.

Routed partition
----------------

On the partition's routed database with its extracted SPEF (the flow's final
summary reads -17.6 ps of setup and -44.1 ps of hold), the tree meets its
insertion budget and misses the port window:

================================  ===============  ===============
Figure                            SS               FF
================================  ===============  ===============
registers                         210.0 to 287.5,  146.5 to 203.2,
                                  mean 223.5 ps    mean 158.0 ps
memories                          mean 261.3 ps    mean 182.2 ps
port registers, worst             +52.2 ps         +34.4 ps
================================  ===============  ===============

Port registers at SS against the mean, by interface (a register on two
interfaces counts in both):

===========  =====  ============  ============
Ports        Count  Earliest ps   Latest ps
===========  =====  ============  ============
``ctrl_``    196    -12.3         +33.0
``in_``      257    -9.4          -0.6
``metric_``  64     -8.3          +33.1
``out_``     274    +4.1          +36.6
``peak_``    54     -9.8          +52.2
``rst_n``    271    -10.5         +52.2
``scan_``    16     -10.2         +24.3
===========  =====  ============  ============

The latest are the five ``peak_phase`` output registers, which also take the
reset, at +52 ps, and then the ``out_data`` registers at +36 ps, all at SS.
The count reads 1,048 port registers of 5,955, and the SLVT share is 0.78%
(415 of 53,485 cells). The report took 99 s for both corners.

Flat timing
-----------

The first flat run left 3,284 drivers partly annotated, one for every
partition pin that a net crosses. The timer joins a partition's port net to
the top's net at the partition pin only when the top's SPEF has been read
first, and reading the top's SPEF again after the constraints (needed for
their output loads) replaced every joined network with the top's half. The
script now reads all five SPEF files again in that order. The crossing
paths then see the partition side of each net, including the partition's
clock input:

================================  ===============  ===============
SS, func                          Top SPEF again   All SPEF again
================================  ===============  ===============
partly annotated drivers          3,284            0
setup WNS                         -12.7 ps         -210.5 ps
hold WNS                          -53.7 ps         -273.4 ps
================================  ===============  ===============

The 239 unannotated drivers left drive no net (227 dummy loads of the clock
trees and 12 unused input ports) and are not counted. Figures of the
stand-ins in every session:

==========  ==========  ============  ==========  ============  =======
Session     Setup WNS   Setup TNS     Hold WNS    Hold TNS      Minutes
==========  ==========  ============  ==========  ============  =======
SS func     -210.5 ps   -5,171.3 ps   -273.4 ps   -96,934.9 ps  3.2
SS shift    +7,166.2    0             -273.4 ps   -84,988.8 ps  3.0
FF func     +162.4      0             -344.9 ps   -223,463 ps   3.7
FF shift    +7,489.8    0             -344.9 ps   -172,702 ps   3.0
==========  ==========  ============  ==========  ============  =======

Every failing path crosses a partition boundary. The worst at SS in func::

   u_subcarrier_3       -210.5  u_subcarrier_3/out_freq[0]$_SDFFE_PN0P_/QN -> u_estimator.u_freq.u_multiplier.partial[6]$_SDFF_PN0_/D
   ctrl pins            -273.4  core_pilot_x[243]$_DFF_P_/QN -> u_subcarrier_3/pilot_x[51]$_DFF_P_/D   (hold)
   in pins               -52.7  eq_data_3[248] -> u_subcarrier_3/u_acquisition.u_quantizer.g_byte[31].sample[0]$_DFF_P_/D   (hold)

The top on the partition's timing models had -0.2 ps of setup slack and
+15.5 ps of hold slack on the same stand-in, so the models hide 210 ps of
setup and 289 ps of hold. The clock report gives the cause.

Flat timing also ran, in func, on the routed partition's netlist and
extracted SPEF under the stand-in top. Every loaded driver was annotated
(the extracted SPEF joins at the partition pins as the estimated one does),
and the filler cells, which have no timing view, became black boxes with no
pins. It took 4.5 min a session:

==========  ==========  ===========  ==========  ============
Session     Setup WNS   Setup TNS    Hold WNS    Hold TNS
==========  ==========  ===========  ==========  ============
SS func     -91.8 ps    -467.2 ps    -82.6 ps    -7,200.8 ps
FF func     +204.0      0            -137.3 ps   -36,932.1 ps
==========  ==========  ===========  ==========  ============

The worst setup path there runs from ``scan_in[0]`` to a scan input of
``u_subcarrier_0``, and the worst hold paths from the top's ``ctrl_``
registers into the partitions, as on the stand-ins.

Clock latency of the stand-ins
------------------------------

================================  ===============  ===============
Figure                            SS               FF
================================  ===============  ===============
partition registers               258.0 to 303.7,  160.9 to 200.9,
                                  mean 275.4 ps    mean 175.0 ps
partition memories                mean 295.9 ps    mean 185.7 ps
partition port registers, worst   +27.7 ps         +23.7 ps
top core_clk registers            mean 361.2 ps    mean 234.9 ps
top axi_clk registers             mean 365.2 ps    mean 266.3 ps
top port registers, worst         +31.7 ps         +45.0 ps
partition clock pins              319.6 to 371.1   226.7 to 313.3
partition registers against the   +233.8 to        +253.4 ps at
top's mean                        +285.3 ps        worst
================================  ===============  ===============

The top's tree balances each partition clock pin with the top's own
registers instead of driving it early by the partition's insertion delay, so
the partitions' registers are clocked about 250 ps after the top's. That
gives the hold misses on ``ctrl_`` and ``eq_`` paths into the partitions and
the setup misses on ``out_`` paths out of them. The partition's own tree is
25 ps over its 250 ps budget at SS, and its ``out_`` registers are the
latest of its port registers (+27.7 ps). The top's worst port register is
``s_axi_rdata[13]`` on axi_clk.

SLVT share of the stand-ins
---------------------------

==================  ============  ======  ============
Level               Cells         SLVT    Share
==================  ============  ======  ============
fsync_subcarrier    54,549        404     0.74%
fsync               23,993        470     1.96%
block               242,189       2,086   0.86%
==================  ============  ======  ============

Most SLVT cells are buffers (393 of 404 in the partition, 404 of 470 at
the top), and the top's others are inverters and its 25 clock gates.

Checks seen to fail
-------------------

=============================  ============================================  =========================================
Script                         Bad input                                     Result
=============================  ============================================  =========================================
``flat_timing.tcl``            partition SPEF cut after 40,000 of 55,486     FAIL 61,941 drivers without full
                               nets                                          parasitics, exit 1
``flat_timing.tcl``            ``FLAT_PARTITION_SPEF`` naming no file        FAIL missing, not run, exit 1
``flat_timing.tcl``            the stand-ins                                 FAIL on setup and hold, exit 1
``clock_report.tcl``           the stand-ins                                 FAIL on insertion, port registers and
                                                                             partition pins, exit 1
``vt_share.tcl``               partition with two cells in five moved to     FAIL 40.00%, exit 1
                               SLVT (``swapMaster``)
``check_floorplan.tcl``        stitched partition with buffers on each       before: FAIL, every chain ends after 1
                               chain and scan output                         to 4 flops; now traced whole
``check_floorplan.tcl``        the same with one scan input disconnected     FAIL, chain 3 ends after 10 flops
=============================  ============================================  =========================================

The floorplan check traced its chains only through direct SI to QN
connections, which the port buffers, repair and hold fixing of later stages
break. It now follows buffers between a scan output and the next scan input.
On copies of the build's ``global_route.odb`` and of its detailed-routed
``route.odb``, whose chains are stitched, the former check found every chain
empty::

   FAIL scan_chains          lengths 0 0 0 0 0 0 0 0 of 5955 stitched flops {chain 0 ends at ''} ...

and the check now traces all 5,955 flops, in 1 min 9 s on the routed
database. On both it fails on two findings of the design: each of the 8
chains holds 744 or 745 flops, above the limit of 700, and the correlator
region's density (53.0%) lies more than 5 points below the whole
partition's (59.2%) once the clock stages have added their cells.

Not run
-------

The top's routed database, its extracted SPEF and netlist, the final
partition views and the top's early drive of the partition clock pins did
not exist during these runs, so flat timing has not run on a routed top,
nor have the top's clock report and the block's SLVT share. OpenROAD's
hierarchical link found one of the four partition instances, so flat timing
runs in sta only.

Routed top
----------

``scripts/flat_timing.tcl`` ran on the routed top of the flow of commit
c1ea87e (``build/fsync/final.*``) with the routed partition's netlist and
parasitics in all four instances, one session a corner and mode. Every net
was annotated. At SS in func mode: setup -1,248.8 ps (TNS -100,372 ps, 460
endpoints), the worst on a path that crosses the hierarchy, and hold
-307.6 ps (52 endpoints); the worst hold across the hierarchy is +1.8 ps. At
SS in shift mode: setup met, hold -302.8 ps (20 endpoints). These match the
top's partial ``signoff`` run (setup -1,212.8 ps, hold -307.6 ps at SS). The
219 drivers without parasitics are the unread AXI address bits and the clock
tree's dummy loads. The FF sessions had not ended when the pass had to land.

Routed top, third pass
----------------------

The same script ran on the routed top of the flow of commit 5e38929
(``make THREADS=4 flat_timing``, 22 min in all, every net annotated in each
session):

==========  ==========  ==========  ==========  ===============  ==============
Session     Setup WNS   Setup TNS   Hold WNS    Across, setup    Across, hold
==========  ==========  ==========  ==========  ===============  ==============
SS func     -87.9 ps    -91.9 ps    +44.9 ps    -87.9 ps         +84.5 ps
SS shift    +6,013 ps   0           +42.2 ps    +6,013 ps        +84.5 ps
FF func     +179.5 ps   0           +3.9 ps     +179.5 ps        +7.4 ps
FF shift    +6,281 ps   0           +7.3 ps     +6,281 ps        +7.4 ps
==========  ==========  ==========  ==========  ===============  ==============

The one setup miss is from ``scan_in[4]`` and ``scan_in[1]``, south-edge
ports, to the first scan flops of two chains in ``u_subcarrier_0`` at the
north end of the die, in functional mode. With ``scan_en`` held at 0 the
flops never capture their scan input, and the partition's views, written
with the same case analysis, have no such arc, so ``signoff`` does not time
it; the script does, and fails. The miss stays listed until the script
leaves scan inputs out of the functional sessions. Against the final
stage's report on the partition's views (setup +138.4 ps, hold -62.2 ps,
both corners in one session), flat timing differs by -226.3 ps in setup and
+107.1 ps in hold.

The top's clock report (``scripts/clock_report.tcl``) gives at SS:
``axi_clk`` registers 183.8 to 249.4 ps (mean 234.8), ``core_clk`` registers
234.6 to 293.7 ps (mean 247.0), the deskew memories at 272.6 to 293.5 ps and
the partition clock pins at 77.5 to 99.5 ps. With the partition's 223.5 ps,
its registers lie up to 76.0 ps after the top's core mean (58.1 ps at FF),
against 30 ps: the previous pass met this only because its detoured clock
nets had raised the top's mean to 294.3 ps. The ``axi_clk`` port registers
lie up to 51.0 ps from their mean. The report fails on both.


Clock pin skew on the release databases
---------------------------------------

From commit 67ada72 on, flat timing also reports, in each session, the
worst slack of the register-to-register paths that one clock launches and
another captures (ports left out), and from those the skew allowed between
the block's clock pins: a clock that reaches its pin later by d gains d of
setup on the paths that it captures and loses d of hold on those that it
launches. The figures are reported, not judged. The script of commit
67ada72 ran over the build of the release run of commit 32d7667 (its own
output folder, 4 threads, 16 minutes), beside a CI run::

   BUILD=<release clone>/build FLAT_OUT=<own folder> THREADS=4 \
     sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

Every other figure of its summary equals the release run's flat timing.
The skew lines (``core_clk`` is the clock of the ``clk`` pin)::

   SS_func   core_clk later than axi_clk by 86.0 at most, earlier by 141.2 at most (setup 565.2, hold 86.0 from axi_clk; setup 285.9, hold 141.2 from core_clk)
   FF_func   core_clk later than axi_clk by 29.8 at most, earlier by 40.0 at most (setup 772.9, hold 29.8 from axi_clk; setup 625.4, hold 40.0 from core_clk)
   TT_func   core_clk later than axi_clk by 57.2 at most, earlier by 78.2 at most (setup 700.7, hold 57.2 from axi_clk; setup 507.4, hold 78.2 from core_clk)

The shift sessions give the same bounds. The binding paths at FF are
hold from ``pilot_x[197]`` to ``core_pilot_x[197]`` (AXI to core) and from
``fused_metric[7]`` to ``s_axi_rdata[23]`` (core to AXI). So ``axi_clk``
may reach its pin at most 40.0 ps after and 29.8 ps before the aligned
``clk`` edge, beyond the constraints' uncertainty (Eleuthera-FSYNC integration notes,
Clocks).

