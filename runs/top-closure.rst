Top residuals after the clean run of commit e8ea59c
===================================================

The top of the clean ``make signoff`` run of commit e8ea59c
(runs/make-signoff.rst) failed four classes in ``signoff``: one M6 short,
setup at SS on two endpoints, slew at SS on five pins and the clock edge at
TT on 45 register pins. Each was traced on that run's databases, in the
clone's build folder, and fixed in the stage that made it. The changed top
was then built again by hand from its floorplan on the same partition
views.

M6 short at the partition's east edge
-------------------------------------

::

   fail rules/Short/M6: 1 in build/signoff/fsync/routing/violations.txt: inst:u_subcarrier_1 and net2541 at 208.873 352.016 um

``net2541`` leaves ``u_subcarrier_1/out_freq[1]``, an M4 pin that ends at
the partition's east edge (x 208.926 um), for two buffers in the channel
above the partition. The router took the pin from M5 and stepped onto M6
0.105 um inside the edge, into the top's obstruction over the partition,
and kept that short through 60 passes. The earlier routes had the same
short at other pins of the same edge.

A first fix let the top's M6 obstruction reach 0.2 um past the east and
west edges, to keep M6 out of the router's reach beside the pins. It made
things worse: after 7 passes the route held 15 violations at three such
pins (``net5173`` and ``net8249`` at ``u_subcarrier_1``, ``net8269`` at
``u_subcarrier_2``), each an M6 short against the obstruction and the
partition's VDD strap, with M4 and M5 spacing and end-of-line marks
against the partition at x 208.926 um::

   violation type: Short
   	srcs: obstruction: net:net5173
   	bbox = (208.8210, 350.4000) - (208.9790, 350.4320) on Layer M6
   violation type: Metal Spacing
   	srcs: net:net5173 inst:u_subcarrier_1
   	bbox = (208.9260, 350.3410) - (208.9440, 350.4430) on Layer M5

The routed DEF of that build shows the path at ``u_subcarrier_1/out_freq[0]``
(M4 pin at x 208.758 to 208.926, y 352.464 to 352.488)::

   NEW M5 ( 208908 352476 ) ( * 352528 )
   NEW M6 ( 208848 352528 ) ( 208908 * )
   NEW M7 ( 208848 352528 ) ( * 360912 )

The router leaves the pin upward and climbs to M7 on a track 0.078 um
inside the partition's edge, which the top leaves free over the
partitions, and runs north on it to the channel. The step from M5 to M7
needs M6 inside the edge. It did not take M4 eastward into the margin and
M5 north there. A wider obstruction only moved more pins onto the same
path, so the change was taken back. The short stays open. Fixes still to
try are an M7 blockage over the partitions' outermost tracks or a routing
blockage that leaves M4 and M5 free in the margin beside the pins.

Setup at the status registers
-----------------------------

::

   fail setup/func/SS: -0.003063 ns (at least 0), u_core_reset.stage_second$_DFF_P_/QN to status_phase_x[2]$_SDFF_PN0_/D; 2 of 9937 endpoints miss

The path starts at the core reset synchronizer in the strip
(115.9, 230.6 um) and ends at the status registers at the strip's east end,
but its AND gate (``_26110_``, with ``u_subcarrier_0/peak_phase_x[2]``) and
its repeaters stood in the north margin at x 184 to 206 um, y 471 um: a
detour of about 2 x 210 um, with four long-wire repeaters. Those cells had
been moved there by the step that keeps logic out of the east margin
beside the partitions (``flow/fsync.tcl``). It moves each such cell to the
nearer side of its partition, and beside the northern partition the nearer
side is often the die's north margin, which is no channel. The step now
moves cells beside the northern partition south and beside the southern
one north, into the channels. With that, the status registers left the 20
worst core endpoints at global route (+19.9 ps before), and the worst core
endpoint is ``ctrl_delay[16]`` at +25.8 ps.

The global-route stage also repairs setup to a margin of 25 ps at the top
(``global_route_setup_margin``), since this path lost 23 ps from the global
routes to the extracted wires.

Slew at SS
----------

::

   fail slew/func/SS: 5 pins over; worst wire11969/A 0.3619 ns (at most 0.32), place5717/A 0.343 ns (at most 0.32)

The top's global-route stage routes afresh ahead of its second timing
repair (runs/top-global-route-edge.rst), and no electrical repair followed
that route: the stage's own report already showed ``_20764_/Y`` at 325.6 ps.
A repair of slew and capacitance now follows the last timing repair. A
first trial used the level's full repair options there, whose long-wire
repeaters come back on every pass (235 to 363 wires over 120 um, since
legalization moves their repeaters off the partitions again): it inserted
239 buffers and left -70.4 ps of setup. The last pass therefore repairs
slew and capacitance only (5 buffers on 3 nets), and the stage ended with
no pin over the limit.

Routed, five pins were over again (below): long wires of 110 to 150 um from
weak drivers (BUFx2, BUFx3, an AND2x2, one partition output) to repeaters
in the east channel, which read 321 to 338 ps once extracted against the
272 ps that repair aims at on the global routes::

   fail slew/func/SS: 5 pins over; worst wire11830/A 0.3376 ns (at most 0.32), wire11927/A 0.3354 ns (at most 0.32)

A second build aimed 30% under the slew limit in every stage of the top.
It made things worse (table below): 9 pins over, up to 354.3 ps, against
224 ps aimed at on the global routes, and three hold misses at FF. So the
difference lies in those nets' routes, not in the margin, and the margin
went back to 15%. The cause is not traced; the next step is to compare
those nets' global routes with their detailed routes (``scripts/route_detours.py``).

Clock edge at TT
----------------

::

   fail slew/func/TT: 73.834 ps (at most 60), u_peak_search.pair_slot[3]$_SDFF_PP0_/CLK; 45 of 3883 pins over

All 45 pins lie on four leaf nets, ``clknet_leaf_14``, ``_22``, ``_75`` and
``_140_clk_regs``, one beside each deskew memory. The flow hangs each
memory's two clock pins on the register leaf nearest them, and a BUFx8 then
drives 9 to 13 registers and the memory's pins over the strip's height
(63.8 to 73.8 ps on the extracted wires). On placement estimates the same
leaves gave 62.7 to 66.0 ps with BUFx8 and 39.9 to 45.6 ps with the root
buffer's BUFx16f. The tree step now gives every leaf that carries a memory
the root buffer's cell, ahead of the far-sink split and the balance of the
top's trees (``flow/top/partition_clocks.tcl``).

Figures
-------

Global route of the changed top, on the partition views of the clean run,
against that run's global route:

===============================  =====================  =====================
Global-route stage               commit e8ea59c         changed top
===============================  =====================  =====================
setup at SS                      +12.2 ps               +25.8 ps
hold at FF                       +20.0 ps               +19.8 ps
slew pins over 320 ps            1 (325.6 ps)           0
cells                            24,236                 24,342
===============================  =====================  =====================

Routed
------

The top with the first four changes (and the wider M6 obstruction that was
taken back) was routed by hand in a build folder outside the clone, on the
clean run's partition views: detailed route 1 h 6 min at 7 threads beside
other runs, ending with 4 violations, the M6 shorts of the section above.
``signoff --only slack,electrical,clocks`` on it
(``build/signoff/dev_timing``, 4 jobs):

===============================  =========================  =========================
Class                            clean run of e8ea59c       changed top
===============================  =========================  =========================
setup at SS                      -3.1 ps, 2 endpoints       +28.1 ps
hold at FF, func and shift       +7.3 ps                    +5.4 ps
slew at SS                       5 pins, 361.9 ps           5 pins, 337.6 ps
clock edge at TT                 45 pins, 73.8 ps           none over, 49.0 ps
port registers (``signoff``)     35.2 ps                    30.4 ps
router violations                1 (M6 short)               4 (M6 shorts)
===============================  =========================  =========================

Slack and clocks pass on it. A second build from the floorplan (commit
727ddc7: the obstruction at the outline again, repair 30% under the slew
limit) routed in 46 min at 14 threads alone, ending with one M6 short
(``net8262`` at the east edge of ``u_subcarrier_2``).
``signoff --only slack,electrical,clocks`` on it (8 jobs)::

   fail slew/func/SS: 9 pins over; worst place5891/A 0.3543 ns (at most 0.32), wire12170/A 0.3348 ns (at most 0.32)
   fail hold/func/FF: -0.002957 ns (at least 0), pilot_y[57]$_SDFF_PN0_/QN to u_axi.write_data[31]$_DFFE_PP_/SI; 3 of 9933 endpoints miss

The flow's own final report gave +22.2 ps of setup. The 30% margin was
taken back, so the flow as committed is that of the first build with the
obstruction at the outline. The full ``signoff`` run and the project's
checks were not run on either build.

Second round (commit 16e2979)
=============================

The three classes left open above were traced again on the databases of the
two builds, and each was fixed in the stage that made it. The changed top was
built by hand from its floorplan on the partition views of the clean run of
commit e8ea59c, in build folders outside the clone (``fsync-dev1`` to
``fsync-dev3``).

M6 short: an M7 band at the partitions' edges
---------------------------------------------

In each of the last three routes the short stood at a partition pin on the
east edge, at another pin each time. The routed DEF of the second build
(``net8262``, pin ``u_subcarrier_2/out_freq[0]`` at x 208.908 um, edge at
208.926 um) shows the router leave the pin east on M4, turn down on M5 in
the margin, come back west on M6 into the partition and climb to M7 on a
track at x 208.656 um, 0.27 um inside the edge::

   NEW M4 ( 208908 206172 0 ) ( 209676 * )
   NEW M6 ( 208656 205520 ) ( 209676 * )
   NEW M7 ( 208656 205520 ) ( * 214864 )

The detailed router's cells are 0.57 um (``GCELLGRID X 0 DO 375 STEP
570``), so the cell at the east edge spans x 208.62 to 209.19 um, 0.31 um of
it over the partition. The global router sees M7 free over the partition
and M6 free in the cell's outer part, gives the net M7 in that cell, and the
detailed router takes a track of the cell inside the edge, where the step
down to M6 lands on the obstruction. In the first run the track was at
0.078 um inside, in this one at 0.27 um.

``flow/top/floorplan.tcl`` now blocks M7 over a band at each partition's
east and west edge, from 0.6 um inside (more than the edge cell's inner
part) to 0.1 um outside (the first outer track, whose via would touch the
edge). M7 stays free over the rest of the partitions for straight runs
between the channels. The top's M7 straps stand clear of the bands.

Slew at SS: coupled wires
-------------------------

The nets over the limit after routing were long wires (100 to 110 um of
M3 or M7 each) whose extracted capacitance exceeded the kit's per-layer
figure by 18 to 61%. ``scripts/wire_coupling.py`` compares each routed
signal net's extracted capacitance (``final.spef``) with the kit's
per-layer values times the net's routed length on each layer
(``final.def``). On the first build, over the 2,579 nets of 40 um or more,
the ratio is 1.000 at the median and 0.799 to 1.357 from the 10th to the
90th percentile, and it follows the wire's neighbours: for the long vertical
runs of nets with 70% or more of their length on that layer, counted by the
long runs beside them (within 0.08 um on M3 and M5, 0.13 um on M7) over
more than half their length:

==================================  ===========  ==========  ============
Median extracted/estimate (runs)    M3           M5          M7
==================================  ===========  ==========  ============
no neighbour                        0.630 (28)   0.629 (14)  0.817 (484)
one neighbour                       0.875 (29)   1.015 (23)  1.249 (465)
two or more                         1.303 (168)  1.404 (40)  1.367 (347)
==================================  ===========  ==========  ============

The kit's values are an average over neighbours; in the margins and over
the partitions the router packs long wires side by side, and the extraction
at the slow corner counts their coupling to ground. Nets over the limit:

=========  ================================================  ==============  ==================
build      net                                               routed length   extracted/estimate
=========  ================================================  ==============  ==================
first      ``net5715`` (``place5716``, BUFx2)                161 um          1.19
first      ``net4377``                                       157 um          1.33
first      ``net5397``                                       153 um          1.18
first      ``_05632_``                                       122 um          1.31
second     ``_04345_``                                       148 um          1.61
=========  ================================================  ==============  ==================

``flow/global_route.tcl`` now lets a level give a capacitance factor for its
last electrical repair (``electrical_repair_capacitance_scale``, 1.4 at the
top, none at the partition): that repair sees every wire as if both
neighbours were there, while timing repair keeps the kit's average. The
first trial of it showed a second cause: rerouting the repaired nets gave a
net of 27 loads across the northern partition's height (``net11871``) a new
route, and it came out at 380 ps with setup at -1.1 ps and hold at -3.7 ps
at the status registers. The repair now runs again while rerouted nets miss
the limits (at most three rounds; the second round mended 27 pins with six
buffers), and hold is repaired once more after it, since the first round
took hold from +20 to +7 ps at the status registers' scan inputs.

Port registers of axi_clk: far-sink buffers
-------------------------------------------

The register that missed the project's 30 ps window in all three routes,
``u_axi.write_address[11]``, stands at the die's north edge at (71.7,
471.1) um. Its clock came from a far-sink buffer (``cts_clkbuf_69486``, made
by the step that gives far sinks a buffer of their own), which hung on the
leaf ``clknet_3_1__leaf_axi_clk_regs`` at (182.1, 361.8) um, 221 um away,
through a repeater; the 183 um wire took 81 ps at SS on the routed top.
On placement estimates the same registers seemed 8 ps early, on the global
routes 30 ps late. Each far-sink buffer now takes its input from the
nearest leaf of the tree builder whose buffer's output arrives within 10 ps
of its own leaf's (``flow/top/partition_clocks.tcl``). In the tree stage
13 of the 15 buffers moved, ``cts_clkbuf_69486`` from 220.9 to 134.7 um of
wire, and five repeaters lost their loads and were removed.

That step first ran ahead of the trees' balance and spoilt it: after an
``unset_propagated_clock``, a second ``set_propagated_clock`` in the same
session gave the partitions' clock pins a mean arrival of 41.9 ps instead
of 117.0 ps, and the balance then put one delay buffer on core_clk and
none on axi_clk instead of three each. It now runs after the balance and
leaves the clocks propagated.

Routed build of the second round
--------------------------------

The top of the flow of commit 16e2979 without its last step (the hold
repair after the electrical rounds, added after this build was started) was
routed by hand on the clean run's partition views: global route setup
+26.4 ps and hold +7.3 ps with no slew or capacitance miss, detailed route
66 min at 7 threads beside other runs, ending with no violation (the first
route in four without an M6 short). ``signoff --only
routing,slack,electrical,clocks`` on it (6 jobs, ``fsync-dev3``)::

   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        36 of 36 items passed, 81 s
   PASS  routing      6 of 6 items passed, 281 s
   PASS  clocks       16 of 16 items passed, 298 s

===============================  =========================  =========================
Class                            first build (f40e062)      second round (16e2979)
===============================  =========================  =========================
router violations                4 (M6 shorts)              0
setup at SS                      +28.1 ps                   +21.1 ps
hold at FF, func and shift       +5.4 ps                    +8.8 ps
slew at SS                       5 pins, 337.6 ps           none over, 316.0 ps
clock edge at TT                 none over, 49.0 ps         none over, 47.8 ps
port registers (``signoff``)     30.4 ps                    30.4 ps (early)
===============================  =========================  =========================

The project's clock report on it fails its own 30 ps window by 0.4 ps the
other way: ``u_axi.write_data[30]`` now comes 30.4 ps before the mean of
axi_clk at SS. Its far-sink buffer (``cts_clkbuf_119491``) moved from
113.8 um of wire to 26.5 um, and so did nine others under 170 um; on the
global routes their registers came 13 to 31 ps before the mean. A variant
that moves only the buffers more than 170 um from their leaf put the far
groups at -28.8 to +21.4 ps on the global routes; with the repair order of
commit 16e2979 its global route ended at -98.1 ps of setup at the status
registers, and with timing repaired after the electrical rounds at
+25.4 ps. A third gave the far-sink buffers BUFx4 instead of BUFx8: the
far groups came at most 6 ps later on the global routes, and
``u_axi.write_data[30]`` stayed at -31.7 ps. None of the three was routed,
and none is in the flow.

Two weaknesses seen on the way stay open: a net of 27 loads
(``_26087_`` to ``_26121_``, the status registers' logic at the die's
north edge and in the channel below the northern partition) reads 400 to
412 ps on a fresh global route of the same database, and the electrical
rounds count those 27 pins after each incremental reroute while the stage's
closing report lists none; and the tree stage's balance goes wrong after an
``unset_propagated_clock`` followed by another ``set_propagated_clock`` in
one session.

Third round (commits ef7252a and 99db9c7)
=========================================

The clean run of commit 16e2979 left one class open: the project's clock
report held ``u_axi.write_data[30]`` 30.2 ps before the mean of axi_clk at
SS, 0.2 ps outside its window. Both changes below were built by hand from
the tree stage on the partition views of that run, in build folders
outside the clone (``fsync-dev4``, ``fsync-dev50``, ``fsync-dev70``).

Port registers of axi_clk: delay ahead of early far-sink buffers
----------------------------------------------------------------

On the routed top of 16e2979 all thirteen AXI far-sink groups came early,
12.5 to 30.2 ps before the mean of axi_clk, and a fresh global route of its
tree stage read the same within 8 ps: fed from the nearest leaf, a
far-sink buffer (BUFx8) drives one to fourteen registers over a short
wire, while the tree builder's leaves drive twenty or more over longer
ones. The tree stage now measures each far-sink buffer's registers against
their clock's mean on placement estimates and, where they are more than
half a delay step (7.5 ps) early, puts a BUFx4 beside the far-sink buffer
ahead of its input, one step at a time, at most three
(``delay_early_far_sinks`` in ``flow/top/partition_clocks.tcl``). It put
twelve buffers ahead of eleven far-sink buffers (two ahead of
``cts_clkbuf_119491``). Offsets of each far-sink group from the mean of
axi_clk at SS, in ps:

=====================  ============================  ==============  ====================================  ====================  ==============
far-sink buffer        first register                routed 16e2979  placement estimate, before and after  global route ef7252a  routed ef7252a
=====================  ============================  ==============  ====================================  ====================  ==============
``cts_clkbuf_19481``   ``u_axi.write_address[9]``    -12.9           -12.2, +9.4                           +5.8                  +4.7
``cts_clkbuf_29482``   ``lock_state[1]``             -14.6           -14.1, +7.3                           +4.0                  +1.6
``cts_clkbuf_39483``   ``u_axi_reset.stage_second``  -14.5           -19.9, +1.5                           +3.8                  +1.6
``cts_clkbuf_49484``   ``u_registers.events[2]``     -25.6           -27.2, -6.2                           -8.3                  -6.0
``cts_clkbuf_59485``   ``s_axi_rresp[1]``            -24.9           -22.5, -1.1                           -6.0                  -5.8
``cts_clkbuf_69486``   ``u_axi.write_address[8]``    +3.8            +4.7 (none)                           -4.1                  +0.4
``cts_clkbuf_79487``   ``u_axi.write_address[7]``    -25.1           -9.6, +11.7                           -0.5                  -7.3
``cts_clkbuf_89488``   ``u_axi.ready``               -12.5           -1.7 (none)                           -15.6                 -19.6
``cts_clkbuf_99489``   ``u_registers.events[1]``     -24.4           -26.8, -5.7                           -7.7                  -4.7
``cts_clkbuf_109490``  ``u_axi.write_data[23]``      -25.3           -26.7, -5.5                           -7.7                  -5.6
``cts_clkbuf_119491``  ``u_axi.write_data[30]``      -30.2           -31.9, +9.9                           +8.5                  +11.5
``cts_clkbuf_129492``  ``u_axi.write_data[19]``      -20.6           -19.4, +2.1                           -2.2                  -2.5
``cts_clkbuf_139493``  ``u_axi.write_data[8]``       -12.5           -2.1 (none)                           -15.6                 -19.3
``cts_clkbuf_149494``  ``u_axi.write_strobe[3]``     -24.7           -26.8, -5.6                           -7.7                  -4.3
=====================  ============================  ==============  ====================================  ====================  ==============

The routed top of ef7252a (detailed route 86 min at 5 threads beside other
runs, no violation) passed the project's clock report at both corners:
109 port registers, worst +20.6 ps at SS (``u_estimator.fresh[0]``, a
core_clk register) and +18.9 ps at FF.

Setup at the status registers
-----------------------------

With the delay buffers in place and the repair order of 16e2979 the global
route ended at -26.9 ps of setup at ``status_metric[3]``: the coupled
electrical repair after the last timing repair had left an AND2x2 of
105 ps on a 24.5 fF wire on the path from the core reset synchronizer. The
global-route stage now repairs setup and hold once more after the
electrical rounds (``flow/global_route.tcl``): +31.6 ps setup and +20.0 ps
hold at the global route, no slew or capacitance miss.

That build's routed top then read -36.4 ps of setup at six status
registers in the flow's final report (``status_metric[2]``, TNS
-112.6 ps). The path is the same at both stages and the same cells:

================================================  ==================  ==============
term at ``status_metric[2]``, SS (ps)             fresh global route  routed
================================================  ==================  ==============
launch clock (``u_core_reset.stage_second``)      354.1               319.8
clock to D                                        899.6               951.9
``_26100_`` (AND2x2)                              115.6               115.0
``wire12187`` (BUFx6f, after a 20 to 26 fF wire)  80.1                112.5
``place4203`` (BUFx3) load, slew at D             16.8 fF, 67.3       31.0 fF, 154.6
library setup                                     34.5                48.3
capture clock                                     327.9               295.2
slack                                             +30.1               -36.4
================================================  ==================  ==============

The synchronizer stands at (116, 231) um, the status registers' reset
gates at the die's north edge (``_26100_`` at (183, 471) um) and
``status_metric[2]`` at (176, 256) um, so the path climbs to the north edge
and comes back 215 um through weak drivers on long wires, whose extracted
load grew most. The global-route stage's setup margin was 25 ps, from the
23 ps that this path had lost in the first routes. Trials from the same
tree stage with margins of 50 and 70 ps:

================  ===========  ===========  ============  ==========  ===========
setup margin      setup WNS    hold WNS     cell area     SLVT share  slew, cap
================  ===========  ===========  ============  ==========  ===========
25 ps             +31.6 ps     +20.0 ps     3,650.9 um2   3.0%        no miss
50 ps             +50.3 ps     +20.1 ps     3,648.6 um2   5.0%        no miss
70 ps             +75.9 ps     +20.0 ps     3,652.7 um2   4.2%        no miss
================  ===========  ===========  ============  ==========  ===========

At 70 ps the status registers leave the 20 worst core_clk endpoints of the
global route (all over +77 ps). The top now repairs setup at global route
to 70 ps (``flow/fsync.tcl``, commit 99db9c7), which covers the fall seen
with the weak drivers; the clean run of that commit is in
runs/make-signoff.rst.
