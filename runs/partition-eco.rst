Partition repair on the routed wires
====================================

The repair stage on the routed partition (``flow/eco.tcl``) is back in the
chain, and the final stage starts from it. It extracts the routed wires in
a session of its own, repairs slew, setup and hold on those parasitics,
legalizes the new cells, and removes the wires of every net whose pins or
cells changed before the router runs again. This record covers its first
run in a full ``make signoff`` (clean clone of commit 7ecc3a8, 8 threads,
``build/`` under ``/var/cache/fsync-run1``) and a trial of a setup margin on
the same routed database.

What it changed
---------------

From its log::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0046] Found 173 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   eco: 405 nets touched, 331 wires removed for the router

The hold endpoints were under the 20 ps margin, not under zero: the worst
was +5.0 ps before the repair and +11.0 ps after it.

Wires kept
----------

``scripts/eco_wires.py`` compares the nets of two DEFs of one level and
fails when a net whose pins and cells are unchanged was routed again. On
the routed database before the stage (written from ``route.odb``) against
the final DEF::

   54660 nets, 405 with new or changed pins or cells, 54205 with the same routing, 50 routed again without a change
     rerouted: _01511_
     ...
     rerouted: clk
     rerouted: clk_regs
   FAIL: nets routed again that the ECO did not touch

The router kept the routing of 54,205 nets and took the 405 touched nets
afresh. It also ripped up and rerouted 50 untouched neighbours, among them
segments of the clock trunk, while it cleared the spacing violations that
the new wires made (1,320 after its first pass, then 89, 71, 1 and 0). The
script fails on that, and the item stays open: the detailed router has no
mode that leaves every other wire in place. The script was seen to pass on
a DEF against itself and to fail on a copy with one net's first via moved
by 36 nm.

The detailed router's passes still visit the whole die, so the stage took
40 min 44 s of routing at 8 threads (peak 20.2 GB), about two thirds of the
partition's first detailed route (62 min), although it kept 99% of the
wires.

Final report
------------

The final stage extracted the routed wires in its own session, which
annotates only one of its two corners. Its report gave +60.0 ps of setup
and -11.2 ps of hold at FF on ``u_symbol_buffer.hold_word[*]/SI``. A session
of the fast corner alone, with the same SPEF, gave +31.9 ps on the worst of
those endpoints, and sign-off passed hold at every corner and mode. The
final stage now reads the written SPEF into each corner; on the same
database its report gives +3.8 ps of setup and +11.5 ps of hold, in line
with the repair stage's own +4.1 and +11.0.

Setup at the ``ctrl_`` inputs
-----------------------------

Sign-off's one miss on the partition was at SS in functional mode::

   fail setup/func/SS: -0.005937 ns (at least 0), ctrl_frame_start to u_acquisition.u_quantizer.word_valid$_SDFF_PN0_/D; 1 of 12465 endpoints miss

The input delay counts from the register nearest the mean arrival. In
sign-off's SS session that register is clocked at 241.5 ps. The flow's
repair sessions load the slow and the fast corner together, so the same
rule picks the register nearest the mean at both corners, clocked at 225.6
ps at SS. Every ``ctrl_`` input then arrives about 16 to 25 ps earlier in the
flow than in sign-off. The same path read -14.6 ps in a session of the SS
corner alone and +9.9 ps with both corners loaded (flow extraction, final
database).

Two changes to the repair stage were tried on the same routed database,
each followed by the final stage and ``signoff --only slack,electrical`` on
its result (build folders under ``/tmp``):

==========================================  ===========  =============  ==================
Repair stage                                own setup    final report   ``signoff`` setup
                                            after repair setup          at SS, func
==========================================  ===========  =============  ==================
as in the full run (margin 0)               +4.1 ps      +3.8 ps        -5.9 ps
setup margin 25 ps                          +25.6 ps     +8.9 ps        -7.1 ps
margin 25 ps, parasitics read before the    +25.8 ps     +9.5 ps        -6.5 ps
constraints
==========================================  ===========  =============  ==================

Every row misses on the same endpoint, and electrical passes in every row.
The margin repaired 38 and then 25 other endpoints (31 and 21 cells resized,
most of them to a faster threshold voltage). With the routed parasitics
read before the constraints, a two-corner session picks the same origin
register as sign-off (``minus[44]``, 241.5 ps at SS) and reads -6.4 ps on
the endpoint, as sign-off does. The repair stage keeps both changes.

Cause
-----

The repair stage's log holds the answer::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

It read the extracted parasitics but had no estimate of its own, so every
net that its repair changed was timed as bare pins until it was routed
again. On the routed database before the repair, in a session that reads
the extraction before the constraints (so that it picks sign-off's
register), the path stood at +31.4 ps. After the repair and its reroute,
sign-off read -5.9 ps on the falling edge:

============================================  =============  ==========
``ctrl_frame_start`` to ``word_valid``        routed         sign-off,
                                              database       after repair
============================================  =============  ==========
load on ``place3424`` (BUFx3)                 12.5 fF        17.1 fF
``place3424`` to ``_91090_/Y``                52.6 ps        92.9 ps
data arrival at SS                            1109.2 ps      1156.8 ps
slack                                         +31.4 ps       -5.9 ps
============================================  =============  ==========

The repair added a load to the net of ``place3424`` and the router took
that net afresh; the stage itself saw no wire on it.

The repair stage now estimates every net from the placement before it
reads the extraction, which then replaces the estimate on every net it
covers, and the nets that the repair changes are estimated afresh. An
estimate from the global routes under the extraction gave the same +31.4
ps and the same worst slack (+4.05 ps) as the extraction alone, but repair
then stopped on a net whose guides no longer reach every pin after
detailed routing (``RSZ-0074 Failed to build tree from global routes``). The setup margin falls to 10 ps, for the estimates of the changed
nets. The stages before routing estimate their wires before they read the
constraints too (``flow/load.tcl``), so that their port delays count from
a register picked on wire delays.

Rebuilt partition
-----------------

The partition was rebuilt from its floorplan on the synthesis of the full
run, with the flow of commit afcc2d4 up to the detailed route and of
commit 5d63531 for the repair stage and after (8 threads, then 6 beside the
top's detailed route; build folder outside the clone). The repair stage's
first run on commit 6ceebeb stopped on ``RSZ-0074`` and its second, on
commit f352ee5, on ``DRT-1231`` after 40 minutes of routing::

   [ERROR DRT-1231] Pin u_symbol_buffer.hold_word\[184\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_symbol_buffer.hold_word\[244\]$_DFF_P_/SI does not have access point

On commit 5d63531 the stage removed those two nets' wires and routed
again, which cost a second full detailed route (about 45 minutes).

=========================================  ===============  ===============
                                           full run         rebuilt
                                           (7ecc3a8)        (5d63531)
=========================================  ===============  ===============
global route, setup / hold (estimates)     +0.1 / +12.9 ps  -1.3 / +14.8 ps
repair: nets touched                       405              480
repair: hold buffers                       67               55
repair, own setup / hold                   +4.1 / +11.0 ps  +12.0 / +12.1 ps
final report, setup / hold                 +3.8 / +11.5 ps  +3.5 / +4.2 ps
``signoff`` setup at SS, func              -5.9 ps          +11.6 ps
``signoff`` hold at FF                     +17.7 ps         +12.6 ps
``signoff`` electrical                     pass             pass
``scripts/eco_wires.py``                   FAIL, 50 nets    FAIL, 48 nets
=========================================  ===============  ===============

The rebuilt partition's ``signoff`` figures come from ``signoff --only
slack,electrical,clocks`` (``build/signoff/fsync_subcarrier_timing``, 8
jobs), which is no sign-off: it judged every corner and mode of slack and
passed all but the pending row of the old miss, under which nothing fails
now. Of the 48 untouched nets that the router took again, two are the
nets that the stage released for ``DRT-1231``. The full ``signoff`` run and
the project's other checks were not run on the rebuilt partition, and the
top was built on the views of the full run's partition, not this one.

The clocks check of that run passed, and ``scripts/clock_report.tcl`` on
the rebuilt partition puts its 1,048 port registers within 15.8 ps of the
mean arrival at SS and 15.2 ps at FF (33.3 and 30.4 ps in the full run),
with a mean insertion delay of 221.5 ps (204.3 to 268.5 ps). The clock
tree stage's own script did not change, and why the spread narrowed was
not checked.
