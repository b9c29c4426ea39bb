Partition clock tree, port window and slew repair
=================================================

The routed partition of the flow of commit c1ea87e missed four classes in its
full ``signoff`` run: setup (-21.4 ps at SS) and hold (-10.4 ps at FF) on
``ctrl_`` port registers, port-register skew (52.2 ps at ``peak_phase``),
clock slew at TT (88 ps, 20 pins) and slew at SS (118 pins up to 456 ps).
This record traces them to two stages, the clock tree and the global route,
and gives the figures of the changed stages on the same placement.

Clock tree
----------

The ``ctrl_pilot_y[58]`` hold path in ``signoff``'s report at FF::

   0.1466   reference register at the FF mean (clkbuf_leaf_181, 23.8 ps)
   0.1980 ^ pilot_y[58]$_DFF_P_/CLK    (clkbuf_leaf_138, 45.8 ps)
  -0.0104   slack (VIOLATED)

The endpoint's leaf buffer drives the same load as the reference leaf but
twice the delay: its wire is long. The tree builder clustered up to 20 sinks
within 40 um, and a probe of the routed tree found leaves of 20 sinks over
a half perimeter of 68 to 94 um, and register sinks hung directly on branch
nets whose buffer stands in another memory channel, 77 um away
(``late_word[84]`` on ``clknet_5_16_0_clk_regs``). Wire delay shrinks less
from SS to FF than cell delay, so such registers are early against the mean
at SS and late at FF. At SS the setup path of the same port carried two
hold cells (232 ps) that the FF lateness had asked for, and missed by 21 ps.
The register with the 88 ps clock edge at TT sits on the same kind of long
wire.

The tree now clusters at most 12 sinks within 20 um, buffers its own long
wires every 40 um and repairs its clock nets (``-repair_clock_nets``), and a
step after it gives every register sink farther than 30 um from its clock
buffer a buffer of its own beside it (``flow/clock_leaves.tcl``). Memories and
partitions keep their place on the tree: a first trial moved the memories'
clock pins onto such buffers, 60 ps late.

Figures on the placement estimate after ``cts_repair``, from
``scripts/clock_report.tcl`` (port registers against the mean) and a probe of
the clock-pin slew at TT:

==========================  ===============  ===============  ================
Tree                        port registers   port registers   clock slew at TT
                            at SS            at FF            (worst, over 60)
==========================  ===============  ===============  ================
20 sinks in 40 um (before)  +44.9 ps         +34.2 ps         70.9 ps, 20
12 sinks in 20 um           +35.1 ps         +32.4 ps         115.9 ps, 14
and repeaters, net repair   +23.1 ps         +22.4 ps         99.5 ps, 14
and far sinks split         +15.3 ps         +14.9 ps         38.9 ps, 0
==========================  ===============  ===============  ================

The last row is the chain's own run (synthesis again, since the level's
settings changed). The routed figures are in the table at the end.

Global route and slew
---------------------

The 118 slew pins after detailed routing were already in the global-route
stage's own report (26 pins, up to 426 ps), which nothing acted on: the
stage repaired on its first global route and then routed the design afresh,
which led other nets on new detours. Most of the pins are on nets from
SDFHx1 flops in the memory channels, whose ``QN`` drives the rotator across
two memories (``early_word[106]``: 13.8 fF, 218 ps at the flop, 361 ps at
the far end), where no buffer can stand.

A second repair pass on the fresh route was tried first: it repaired 11
pins, and the route after it had 60 new ones, up to 484 ps. The stage now
repairs and reroutes incrementally, so that only the nets that repair
changed get new routes: electrical repair, timing repair, and electrical
repair again, each with ``global_route -start_incremental`` and
``-end_incremental`` around it. Repair aims 15% under the slew and
capacitance limits, for the difference between the global routes and the
extracted wires (up to 7%). The scan flops SDFHx2 to SDFHx4 are free to
repair once the flops are swapped, so a channel flop can be sized up.

===================================  ==========  =========  ==============
Global-route stage                   setup WNS   hold WNS   slew pins
===================================  ==========  =========  ==============
flow c1ea87e                         -29.2 ps    -9.8 ps    26, to 426 ps
fresh route after a second repair    -20.5 ps    -13.5 ps   60, to 484 ps
incremental reroute after repair     +0.1 ps     +12.9 ps   0
===================================  ==========  =========  ==============

Routed
------

The full ``make signoff`` from a clean clone of commit 7ecc3a8 (8 threads)
built the partition with both changes and its repair stage on the routed
wires (runs/partition-eco.rst). Its ``signoff`` run (``-j 5``, 53 min)
passed 26 checks and failed two: setup, on one ``ctrl_`` input path, and the
record, whose figures are those of the earlier run.

=============================  ==============================  ==============================
Item                           flow c1ea87e                    flow 7ecc3a8
=============================  ==============================  ==============================
setup at SS, func              -21.4 ps, 14 endpoints          -5.9 ps, 1 endpoint
                                                               (``ctrl_frame_start``)
hold at FF, func and shift     -10.4 ps, 20 endpoints          +17.7 ps
port-register skew at SS       52.2 ps (``peak_phase``)        33.3 ps (``out_data[128]``)
clock slew at TT               88 ps, 20 pins over 60 ps       42.8 ps, none over
slew at SS                     118 pins, up to 456 ps          none over 320 ps
=============================  ==============================  ==============================

The remaining setup miss comes from the register that the flow's repair
sessions take as the origin of the ``ctrl_`` input delays, which is not the
one that sign-off takes (runs/partition-eco.rst). Port-register skew is
within the bar of 50 ps but 3.3 ps over the plan's aim of 30 ps.
