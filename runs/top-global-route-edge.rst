Top global route: congestion at a partition's east edge
=======================================================

The full ``make signoff`` from a clean clone of commit 7ecc3a8 took the
top from synthesis through the clock tree on the routed partition's views
and stopped in its global-route stage::

   [INFO RSZ-0032] Inserted 290 hold buffers.
   ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage routes once and then repairs three times, each repair followed
by an incremental reroute of the nets that it changed (electrical repair,
timing repair, electrical repair). The first route ended with no overflow
after six extra iterations, at 16.6% usage. The timing repair found no
setup miss and put 290 hold buffers on the crossings from the AXI pilot
registers to the core-domain pilot registers (``core_pilot_y``), whose
hold stood at +3.8 ps against the 20 ps margin. The third reroute, after an
electrical repair that changed nothing, stopped on the congestion.

A copy of the stage on the same ``cts_repair.odb``, with congestion allowed
in every call of the router, finished with::

   [WARNING GRT-0115] Global routing finished with congestion.
   stage global_route, cells 24041, ... setup_wns_ps 2.1, setup_tns_ps 0.0, hold_wns_ps 6.1

Its congestion report lists 134 cells of the routing grid, all horizontal,
each at capacity 0 with one or two routes, at x 203.5 to 208.6 um and y 280
to 350 um. That is the east end of the partition north of the strip, whose
own layers block every horizontal layer that the top may use (M7, the
top's one layer over the partitions, is vertical). The routes there belong
to repeaters that the electrical repair (``-max_wire_length 120``) and the
placement repair left in the 5.2 um east margin, for example::

   net9716: place5281/A (BUFx2, 183.5, 257.0)  wire9720/Y (BUFx12f, 210.1, 322.7)
   _05633_: place4206/A (BUFx6f, 211.0, 302.4)  _26094_/Y (AND2x2, 211.2, 418.0)

Such a net runs up the margin and must turn into the strip. Where the
margin's vertical tracks are full, the router takes M7 over the partition's
edge instead and then needs a horizontal step back to the pin, which only
the partition's area offers.

Fix
---

Every legalization at the top now moves cells other than port buffers out
of the east margin beside the partitions, into the nearer channel, and
legalizes again (``flow/fsync.tcl``, around the legalizer). A placement
blockage over the margin was tried first and failed in the legalizer's own
check (``DPL-0004 Placed in rows check failed (4264)``), because the
endcaps and port buffers that stand in the margin then lie in a blockage.
Repeaters that repair puts over the middle of a partition lie up to 50 um
from the nearest row, and with the default reach of 100 rows three of them
could not be placed (``DPL-0036``), so the top's legalizations may move a
cell 120 um upright.

A first version moved the cells to the margin's end only: 31 cells went
back into the margin at every round, and the stage still stopped, on one
cell of the routing grid::

   violation type: Horizontal congestion
   	srcs: net:net9356
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (208.0500, 303.2400) - (208.6200, 303.8100) on Layer -

Moved 5 um into the channel and a further 15 um west each round, every
cell stayed out after one round (100 at placement, 6 after the tree, 64
after its repair, 90 and 84 in the global-route stage).

Result
------

The stages from placement to global route on the same partition views
(the run of 7ecc3a8), flow of commit bdc1559, 6 threads:

=============================  ===============  =====================
Global-route stage             before           after
=============================  ===============  =====================
cells of the grid overflowed   134 (GRT-0232)   0
usage after the first route    16.56%           16.54%
wirelength after first route   435,371 um       434,984 um
setup at SS (own estimate)     +2.1 ps          +25.1 ps
hold at FF (own estimate)      +6.1 ps          +16.8 ps
cells                          24,041           24,172
slew or capacitance misses     not reported     0
=============================  ===============  =====================

The figures before are those of the copy with congestion allowed in every
call of the router.

The stage took 24 min, most of it in the incremental reroute after hold
repair (294 hold buffers, 301 endpoints under the 20 ps margin). Not
checked yet: whether the detailed router finds the margins' vertical
tracks enough, and the timing after extraction.

Supply and clock nets
---------------------

The margin check treated a cell as a port buffer when any of its nets had
a port. Every cell has the VDD and VSS ports, and every register the clock
port before the tree is built, so the check caught only the repair buffers
that had not yet been joined to the supply. After placement 188 cells
still stood in the east margin, 76 of them ``BUFx16f`` repeaters, and three
AXI write-data registers among them (``u_axi.write_data[4]``, ``[7]`` and
``[8]``). The tree clocked those three through two extra buffers at the
partition's north-east corner, and ``write_data[8]`` was moved 48 um south
into the channel only after the tree was built, so its leaf ran 105 um
back to it. These are the registers that missed hold by 4.3 ps on the
routed top (runs/top-detailed-route.rst).

Supply nets, clock nets and the clock ports are now left out of the test.
The stages from placement to global route on views of the partition's
global route (``VIEW_STAGE=global_route``, the partition of the full run
of commit b7cc1ba), 6 threads, clock figures from ``scripts/clock_report.tcl``
with placement estimates at SS:

=========================================  ===========  ==========
Global-route stage                         before       after
=========================================  ===========  ==========
non-port cells in the east margin (1)      191          0
overflow                                   0            0
wirelength                                 not kept     431,763 um
setup at SS (own estimate)                 +9.1 ps      +6.3 ps
hold at FF (own estimate)                  +18.2 ps     +14.4 ps
``axi_clk`` register skew                  78.4 ps      63.4 ps
worst AXI port register from the mean      +66.5 ps     +31.8 ps
=========================================  ===========  ==========

(1) before: after the tree's repair, the last stage measured.

The worst port register is still 1.8 ps outside the plan's 30 ps on these
estimates. The detailed route and extraction of this placement had not
been run when this was written.

Router stop after the partition's final views
---------------------------------------------

``make signoff`` from a clean clone of commit 54bc23c took the partition to
its views and the top to its global-route stage, which stopped in its first
timing repair::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (5, 644) usage=65535 limit=3300
   Error: global_route.tcl, 37 GRT-0228

A usage of 65535 is an edge's count gone below zero in the incremental
router, at the north-west corner of the northern partition. On the final
views the top came to the stage at -87.5 ps, where the earlier trial on the
views of the partition's global route had met setup and made no timing
move, so the fault had not shown. Each variant ran on copies of the clean
run's databases, 4 threads:

=================================================  =========================================
Sequence in the global-route stage                 Outcome
=================================================  =========================================
design repair, timing repair, design repair        stops, (5, 644), as in the clean run
the same, no cells moved out of the east margin    stops, (5, 644)
all three repairs in one incremental session       stops, (8, 644)
timing repair first                                stops, (8, 644)
first route after the constraints (clocks known)   stops, (5, 644)
fresh route after the first design repair          ends, setup -42.5 ps, hold +19.7 ps
fresh route ahead of each timing repair, and a     ends, setup +12.2 ps, hold +20.0 ps
second timing repair after the last design repair
=================================================  =========================================

So the incremental router fails on the first timing move whenever its
state comes from the first route or from a design repair's session, and a
fresh route clears it. The top now routes afresh ahead of each timing
repair (commit 3c888e5, set in the top's router options). The partition's
sequence is unchanged.
