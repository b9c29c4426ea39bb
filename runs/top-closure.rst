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
