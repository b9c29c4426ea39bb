Top from placement to routing
=============================

The first sections record the first pass, in the flow of commit 91e14a0 and
the stages added after it, which did not get past global routing. The
section "The cause of the overflow" and those after it record the second
pass, in the flow of commit c1ea87e. The section "Third pass" records the
run with the deskew memories moved.

Clock tree
----------

On a first trial the partitions' clock pins stood on the tree as macro sinks.
The tree builder then balanced the registers against them and inserted 4,932
delay buffers for ``core_clk``, and a partition pin was reached 1,064 ps
after the port. The partitions are therefore taken off the tree while it is
built, and each clock pin is then driven from the clock port by a buffer of
its own at the pin (``flow/top/partition_clocks.tcl``). The tree builder then
inserted 15 delay buffers in all.

With views written from the partition's placement, whose arcs hold no clock
tree, hold repair ran out of buffers (RSZ-0060 after 5,864): the views showed
partition registers clocked at the pin, about 250 ps ahead of the top's.
Views written from the partition's routed database hold its tree in their
arcs, and the repair then ended with setup met and one group of misses:

====================  ==========  ==========  ==========
Stage                 Cells       Setup WNS   Hold WNS
====================  ==========  ==========  ==========
place                 20,433      -39.8 ps    -141.0 ps
cts (repaired)        22,651      +5.5 ps     -83.5 ps
====================  ==========  ==========  ==========

The hold misses are the AXI read data registers, on ``axi_clk``: the trees
of the two clocks are built apart, and at the placement's estimate the
``axi_clk`` registers see 329 to 470 ps of latency against 346 to 487 ps on
``core_clk``, with the read data registers at the late end. Hold repair there
would break their setup, and the flow leaves them. The plan asks for the two
trees to be matched at their crossing registers, which the flow does not do
yet.

Global routing
--------------

Global routing of the top did not converge. A probe of three rounds on the
repaired database gave::

   Layer   Usage   Total overflow
   M3      60.61%  195,837
   M5      18.32%  25,101
   Total   30.95%  227,305

The overflowing edges cluster at x 110 to 140 um, y 200 to 300 um, the
centre of the strip, where the four deskew memories, the lag rotators and the
fusion tree meet, and the nets most often named there are the deskew read
and metric data, the pilot registers and their core copies. The full route
was stopped after 38 of 50 rounds. The top's M5 straps stood at 2.16 um,
each with a via stack down to every followpin; at the partition's 4.32 um
the route still needed extra rounds. The top's route is now taken with its
overflow after 20 rounds (``flow/top/global_route_options.tcl``). In that
run the router began its rounds again each time it dropped the clock trees'
non-default rule on a net to relieve congestion (GRT-0273), and after 43
minutes and three such restarts it had not finished its first route, so it
was stopped.

A last probe cleared the non-default rule on all 69 clock nets of the
repaired database and ran ten rounds (7 min) with the partition's M5 pitch::

   Layer   Usage   Max H / Max V / Total overflow
   M3      52.00%  1 / 4 / 124,173
   M5      24.19%  1 / 2 / 23,842
   Total           153,461

The overflow is shallow (at most 4 a gcell edge) but spread, so the rule on
the clock nets is not the cause. The partitions block M2 to M6, and the top's
22,651 cells route on those layers only in the strip, the channels and the
margins, which the floorplan sized for cell area. The strip's height, or the
share of the top's logic that stands in it, is the next thing to change.

The cause of the overflow
-------------------------

Probes on the repaired clock-tree database of the first pass (two rounds
each, about 30 s, 8 threads, clock rules cleared) located the overflow. With
the flow's settings the router reported 257,643 overflow, 205,405 of it on
M3 and 46,187 on M5. Of the overflow that its congestion report lists by
gcell edge, 17,842 of 21,828 lay on vertical edges over the partitions, not
in the strip, and every such edge sampled over ``u_subcarrier_1`` had a
capacity of 0. Its guides ran 802 nets up M3 across ``u_subcarrier_1``,
among them two-pin nets between a buffer in the strip and a buffer in the
channel above that partition, and only 9 on M7, whose usage was 1.66% over
the die.

* Blocking M2 to M6 over the partitions once more, at the top level, and
  zero adjustment on M3 and M5 there, changed nothing (the same 257,643).
* Removing the top's M7 straps raised M7's resources by 11% and changed
  nothing.
* Routing all signals on M6 and M7 alone gave M7 143.8% usage: M7 over the
  partitions had no capacity in the router's model.
* A design of one partition and two buffers, one south and one north of it,
  routed the net round the partition through the west margin on M2 and M3.
  With the partition's M6 obstruction taken out of its abstract, the same
  net went straight over it on M7, and so it did with that obstruction given
  instead as a routing obstruction of the top on M6, which kept M6 blocked.

The global router thus takes the layer above a block's top obstruction as
blocked too, and the partition's abstract, with obstructions on M1 to M6,
left the top's signals no layer over the partitions. The top's flow now reads
a copy of the abstract without the M6 obstruction and places a routing
obstruction on M6 over each instance (``flow/top/routing_abstract.tcl``, which
stops when it finds no M6 obstruction to take out, as it did on a copy
already without one). The power-grid stage checks that no top strap and no
via below M6 lies over a partition, and counts the vias onto the partitions'
M6 pins: 2,592, as before the change.

On the probe's database with the partitions swapped to that abstract, ten
rounds (2 min 55 s) left 3,725 overflow, all of it horizontal, in the strip
at x 110 to 150 um, across the eastern pair of deskew memories, where the
nets named most are the 512 pilot registers, their clock gates and their
core copies. On the memories only M6 runs east to west. The strip was grown
from 40.680 to 45.864 um (``set strip 46.08``), which gives about 240 more
horizontal tracks across it after the router's 25% reserve.

Second pass
-----------

The second pass ran the top from floorplan to global route in the flow of
commit c1ea87e (``make build/fsync/global_route.odb``, 8 threads):

====================  ==========  ==========  ==========  =============
Stage                 Cells       Setup WNS   Hold WNS    Overflow
====================  ==========  ==========  ==========  =============
place                 20,480      -13.0 ps    -141.0 ps
cts (repaired)        22,526      +2.5 ps     -58.9 ps
global route          23,925      see below   see below   0 and 0
====================  ==========  ==========  ==========  =============

Die 214.110 by 474.930 um (101,687 um²), channels 8.424 um, strip 45.864 um,
margins 5.184 um and 5.274 um north. The first global route had no overflow
after 7 min; the repair on its parasitics then met setup (+2.8 ps) and left
hold at -54.9 ps on the AXI read data registers, and the route taken afresh
after the repair had no overflow after 50 rounds (21 min). The stage's
closing timing report is not usable: after the second route the parasitic
estimate found no route to 1,001 pins or more (EST-0026, the warnings stop
at that count), pins of cells that the repair's legalization had moved, and
it reported slews above 2 ns. The partition's global-route stage shows the
same warnings. Both are judged on extracted parasitics after detailed
routing instead.

At the clock tree (placement parasitics, SS, ``scripts/clock_report.tcl`` on
the repaired clock-tree database), ``axi_clk`` reaches its 686 registers at
233.9 to 352.9 ps (mean 291.9), ``core_clk`` its 3,197 registers at 234.7
to 302.7 ps (mean 256.8), the deskew memories at 291.5 ps and the four
partition clock pins at 106.6 to 127.2 ps. The AXI read data registers stand
61 ps after the mean of ``axi_clk``, at the far end of its tree near the
north edge, which is the hold miss. With the partition's insertion delay of
223.5 ps, its registers are reached about 340 ps after the port, some 80 ps
after the top's core registers; the plan asks for one mean arrival, which
the flow does not give yet.

Detailed routing
----------------

The detailed route of the second pass (``make top_final``) ran twice. Its
first run, at 8 threads, was stopped by the kernel for memory after 90
minutes (13.4 GB, at 60% of its first repair round), when a CI check and a
project sign-off run were started beside it. The second run, at 10 threads
and alone but for a CI check in its first 20 minutes and a trial of the
partition's repair stage at 4 threads later, finished with no violation
after 1 h 50 min (16 h of CPU, 14.8 GB at its peak):

=========  ==========  ==========
Round      Violations  Time
=========  ==========  ==========
0          11,275      36.9 min
1          2,037       42.4 min
2          1,583       15.0 min
3          97          9.2 min
4          11          2.3 min
5 to 6     6           8 s
7          0           4.4 min
=========  ==========  ==========

After the first round, the violations lay nearly all on M2 to M4:

=============  ======  ======  ======  ======  ======  ======
Type           M2      M3      M4      M5      M6      M7
=============  ======  ======  ======  ======  ======  ======
eolKeepOut     2,655   487     681     31      21      0
Recheck        1,461   1,032   341     157     98      28
Short          925     291     269     60      90      4
EOL            520     151     149     4       2       0
Metal Spacing  378     668     297     45      23      5
=============  ======  ======  ======  ======  ======  ======

plus 317 cut-spacing markers on V3 to V6. M7 carries 169 of the 425 mm of
wire, the routes over the partitions. The final stage (fill, extraction,
netlist, DEF and database) and the GDS followed: 23,925 cells, 3,393.8 um²
of cells, and a GDS of 171 cells with the routed partition's GDS in all four
instances. The final stage's own report, with both corners in one session,
gives setup +135.3 ps and hold -66.7 ps, the worst at the partitions'
``scan_in[7]`` pins on shift paths; sign-off judges each corner and mode on
its own.

Scan shift
----------

In the first pass, the shift simulation (``scripts/scan_shift.sh fsync``)
ran on the netlist written from the top's repaired clock-tree database with
the routed
partition's netlist in all four instances. All 40 chains passed: the 32
partition chains through the top's ports, six core chains of 532 or 533
flops and two AXI chains of 342, each compared over at least 128 cycles with
no mismatch and no unknown (build 50 s, shift 459 s).

Sign-off and own scripts on the routed top
-------------------------------------------

A ``signoff run`` of the routed top with ``--only size, structure,
placement, grid, macros, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, power, ir, lvs, routing`` (``build/signoff/fsync_layout``,
``-j 8``, flow of commit c1ea87e) was started at the end of the pass. By the
time this record was written it had passed size, grid, parasitics, placement
and corners, and failed:

* structure: two constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``)
  and four unread inputs (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``), which
  the interface leaves unused; they are now listed under ``[[allow]]`` with
  their reasons, after this run.
* slack: setup -1,212.8 ps at SS (-604.0 at TT, -289.3 at FF) from
  ``core_quant_shift[1]`` to ``u_subcarrier_0/ctrl_quant_shift[1]``, 273
  endpoints at SS; hold -307.6 ps at SS (-342.8 at FF, 476 endpoints) from
  ``deskew[35]`` to a deskew read address register, in both modes.
* electrical: 356 pins over the slew limit at SS, up to 2.52 ns, and 36 over
  the capacitance limit, up to 94.2 fF on a hold buffer.
* macros: the layout's abstract of the partition lacks the M6 obstruction
  of the abstract named in the sign-off configuration (the routing abstract
  above).

The setup and slew misses sit on the long nets between the strip and the
partitions' north pins, which cross one or two partitions on M7 and can take
repeaters only in the channels; the global-route stage had reported the same
slews, which this record first put down to its missing pin routes. Their
cause is not traced yet. The run then ended (``SIGNOFF FAIL``, 11 checks
passed): routing (0 markers), LVS, power (170.9 mW), SDC, constraints and
exceptions passed, and it failed

* ir: 4.27% on VDD (29.9 mV) and 2.98% on VSS near 107 418 um in
  ``u_subcarrier_0``, fed at the plan's 36 bumps, against the top's 1.8%;
* clocks: port skew up to 80.6 ps at SS (``core_track_threshold[2]``, bar
  50 ps), and clock slew up to 441.9 ps at TT (``s_axi_rdata[11]``, 213 of
  3,883 register clock pins over 60 ps).

Each miss is in ``signoff/pending``. The top's GDS-based DRC, gate-level
simulation, equivalence, RTL and crossing checks were not started before the
pass had to land. The top's design, bench, mutant and
coverage checks passed in the CI check of commit 686551e.

The scan shift simulation of the routed top netlist (``scripts/scan_shift.sh
fsync``, with the routed partition netlist in all four instances) passed on
all 40 chains with no mismatch and no unknown (build 60 s, shift 437 s).

The clock report of the routed top (``scripts/clock_report.tcl``, one
session a corner, extracted parasitics, after the partition's own report)
gives at SS: ``axi_clk`` registers 180.6 to 299.0 ps (mean 245.7),
``core_clk`` registers 240.9 to 666.6 ps (mean 294.3), the deskew memories
327.1 ps and the partition clock pins 77.5 to 100.3 ps. With the partition's
insertion delay, the partitions' registers lie within 29.5 ps of the top's
core mean at SS and 13.8 ps at FF, which passes its 30 ps bar. It fails on
the port registers, up to 80.6 ps from their clock's mean at SS
(``core_track_threshold[2]``) and 75.8 ps at FF (``s_axi_rdata[11]``), and the
two trees' means differ by 48.6 ps at SS, ``axi_clk`` the earlier.

The SLVT share (``scripts/vt_share.tcl`` on both routed databases) is 2.16%
of the top's 24,187 cells and 0.92% of the block's 238,127 (bar 32%).

Flat timing of the routed top at SS (record of flat timing) gives setup
-1,248.8 ps and hold -307.6 ps in func mode, in line with ``signoff``.

Not run on the routed top: flat timing at FF (not ended at landing), the
power and IR table of the project's script, and the views.

A full ``signoff run`` of the second pass's routed top (flow of commit
c1ea87e, ``-j 6``, 91 min, with the multi-point bump feed of commit 0bb4683
but before the crossing entries) ended ``SIGNOFF FAIL`` with 22 checks
passed, among them DRC (212 of 1,056 windows, no judged marker), LVS,
routing, equivalence, gate-level simulation, RTL, bench, mutants and
coverage. Crossings failed on 948 crossings with no entry, since the
configuration did not yet declare ``axi_clk`` and ``core_clk`` related, and
slack, electrical, clocks, macros and IR stayed open on their rows. IR drop
with each pad fed along its straps fell from 4.27% to 2.22% on VDD and from
2.98% to 2.20% on VSS, still at ``u_subcarrier_0``.

Third pass
----------

The setup miss of the second pass was no long net over the partitions.
``core_quant_shift[1]`` sits at 111.6 256.0 um in the strip and drives an
inverter 44 um east of it and the next flop of its chain, yet its routed net
carries 87.2 fF and 544 um of wire: it climbs on M7 over ``u_subcarrier_1``
to the channel at y 361 um, runs east along it on M2 and comes back down.
Comparing each routed net of the final DEF with its pins' half perimeter
(``scripts/route_detours.py``) found 129 nets longer than twice that plus 20
um, 34,895 um of wire beyond their half perimeters, among them the ``core_clk`` leaf net that clocks the deskew
read address registers (552 um for 42 um), which is the hold miss, and the
deskew capture nets, which are the slew misses. The global router had
removed the strip's overflow in 20 extra rounds by leading nets out of the
strip, and its total wire length went from 402,824 um in the first round to
429,261 um.

A first round alone on the second pass's repaired clock-tree database, with
the congestion report written, placed the overflow at x 110 to 150 um, y 220
to 250 um: the eastern pair of deskew memories, whose facing pin edges and
the 8.64 um channel between them left the channel's nets no exit but north
and south. The memories now stand as two back-to-back pairs west of the north
pins of the partition south of the strip, at three eighths and seven eighths
of the way from the core's west edge to the first of those pins, so that
every pin edge faces open strip (``flow/top/macros.tcl``). A trial with the
pairs at a third and two thirds of the die's width put the eastern pair among
the control registers in front of the north pins, and its first round still
overflowed there.

=========================================  ==========  ==========  =========
First global-route round, overflow          Horizontal  Vertical    Total
=========================================  ==========  ==========  =========
facing pairs at the centre (second pass)    2,376       1,376       3,752
back-to-back pairs at 1/3 and 2/3           2,636       440         3,076
back-to-back pairs west of the north pins   376         520         896
=========================================  ==========  ==========  =========

The remaining overflow lies over ``u_subcarrier_1`` at x 140 to 160 um, on
the M7 columns that carry the nets to the north pins of ``u_subcarrier_1``
and ``u_subcarrier_0``, and in the channel between those two partitions.

The third pass ran from synthesis (``make build/fsync/global_route.odb``, 8
threads, the flow of this commit):

====================  ==========  ==========  ==========  =============
Stage                 Cells       Setup WNS   Hold WNS    Overflow
====================  ==========  ==========  ==========  =============
place                 20,446      -51.7 ps    -141.0 ps
cts (repaired)        22,363      +4.9 ps     -71.4 ps
global route          23,032      -10.9 ps    +16.4 ps    0 and 0
====================  ==========  ==========  ==========  =============

The global-route stage took 5 min in all. Its first route needed 12 extra
rounds and ended at 396,781 um, 3,956 um above its first round; the repair
on its parasitics then met setup (+9.3 ps) and hold (+20.1 ps, 665 hold
buffers), and the route taken afresh after the repair ended at 403,461 um
with no overflow. The worst setup at the stage's end is on the AXI read data
registers (-10.9 ps), and four pins exceed the slew limit by up to 69.8 ps.
The stage's parasitic estimate again found no route to 1,001 pins or more
(EST-0026).

The M8 and M9 straps were then widened for the IR drop (``flow/top/pdn.tcl``,
1.8 um every 3 um in place of 1.6 um every 5 um), and the top was run again
from its grid stage. Placement, the tree and global routing came out the same
to the last figure, since neither layer carries signals. The detailed route
(``make top_final``, 10 threads, alone but for the project's power sessions
at 4 threads) ended with no violation after 2 h 3 min (17.8 h of CPU, 16.7 GB
at its peak):

=========  ==========  ==========
Round      Violations  Time
=========  ==========  ==========
0          9,205       39.6 min
1          1,637       45.3 min
2          1,363       15.3 min
3          44          9.3 min
4 to 6     5, 4, 4     5.1 min
7          0           8.1 min
=========  ==========  ==========

The partition's own abstract then went back into the routed database
(``flow/top/abstract.tcl``): its M6 obstruction, which covers the whole
outline as the top's routing obstructions did, replaces them. The final
stage read that database; its report, with both corners in one session,
gives setup +138.4 ps and hold -62.2 ps, the worst at the scan inputs of the
AXI settings registers. The GDS followed. The routed nets now keep close to
their pins (``scripts/route_detours.py``):

===========================  =============  ===================
Routed top                   Detoured nets  Wire beyond HPWL
===========================  =============  ===================
second pass                  129            34,895 um
third pass                   15             1,154 um
===========================  =============  ===================

The longest detoured net of the third pass is 155.6 um for a half perimeter
of 55.6 um.


Sign-off of the third pass
--------------------------

The full ``signoff run`` of the third pass's routed top (``make
signoff_fsync SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, 53 min, beside the
project's own checks) ended::

   SIGNOFF OPEN fsync (not signed off): 25 passed; open: slack, clocks, electrical, levels

==========================  ====================  ===============================
Check                       Second pass           Third pass
==========================  ====================  ===============================
setup, func, SS             -1,212.8 ps           +5.7 ps (AXI read data)
hold, func, FF              -342.8 ps             +7.3 ps (deskew write data)
hold, shift, FF             -342.8 ps             -10.2 ps (``rst_n``, 1 endpoint)
slew pins over, SS          356, up to 2.52 ns    23, up to 513 ps
capacitance pins over, SS   36, up to 94.2 fF     0
clock slew, TT              441.9 ps, 213 pins    238.2 ps, 173 pins
port skew, SS               80.6 ps               within 50 ps
IR drop VDD / VSS           2.22% / 2.20%         1.60% / 1.63%
macro views                 M6 obstruction        pass
wire length                 424,030 um            358,160 um
cell area                   3,405.3 um²           3,296.4 um²
==========================  ====================  ===============================

The IR figures of the second pass are those with the multi-point bump feed.
DRC ran on 212 of the 1,056 windows and judged no marker, and LVS, routing,
equivalence, gate-level simulation, RTL, crossings, bench, mutants (26 of 30,
17 of 20 in control logic) and coverage passed. The open items, each on its
row in ``signoff/pending``, are the one hold path in shift mode from the
reset port, whose hold the flow repairs with the functional constraints
only, the clock slew on the AXI read data registers near the north edge,
23 pins over the slew limit, the worst on one net and the two buffers it
drives, and the partition's own
OPEN verdict. The scan shift simulation of this routed top passed on all 40
chains (build 56 s, shift 501 s).
