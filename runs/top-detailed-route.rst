Top detailed route on the current flow
======================================

The top was taken from placement to GDS with the flow of commit bdc1559
(stages run one by one, 6 threads to global route and 8 for the detailed
route), on the views of the routed partition from the full run of commit
7ecc3a8, in a build folder outside the clone. The global-route stage is in
runs/top-global-route-edge.rst.

Detailed route
--------------

The router took 3 h 6 min at 8 threads, with a peak of 25.5 GB, beside the
partition's repair stage (6 threads). The earlier top of commit 5e38929
took 2 h 3 min at 10 threads and 17 GB. Violations by pass::

   0th optimization iteration   9248
   1st optimization iteration   1655
   2nd optimization iteration   1046
   3rd optimization iteration     39
   10th to 52nd iterations         4
   53rd stubborn tiles iteration   3
   54th guides tiles iteration     0

The four that stayed for 43 passes were M6 shorts between a top net and
VSS, each also against the partition's obstruction, at the partition's
east edge (x 208.6 to 208.9 um, y 100.2 and 203.6 um)::

   violation type: Short
   	srcs: net:net8297 net:VSS
   	bbox = (208.8210, 100.2240) - (208.9260, 100.2560) on Layer M6

The route ended with no violation and no antenna violation, and the GDS
was written with the partition merged.

Timing after extraction
-----------------------

The final stage's own report (both corners, flow extraction) gives +15.8 ps
of setup and -6.0 ps of hold. ``signoff --only slack,electrical,clocks`` on
the result (``build/signoff/fsync_timing``, 6 jobs) gave:

=====================  ==============================  ======================
Class                  Earlier top (commit 5e38929)    This route
=====================  ==============================  ======================
setup at SS, func      +5.7 ps                         +15.8 ps
setup at TT and FF     met                             +200.1 and +307.8 ps
hold at FF, func       +7.3 ps                         -4.3 ps, 2 endpoints
hold in shift mode     -10.2 ps (``rst_n``)            -4.3 ps, the same 2
slew at SS             23 pins, up to 513 ps           2 pins, up to 495 ps
=====================  ==============================  ======================

Both hold misses start at ``s_axi_wvalid`` and end at
``u_axi.write_data[7]`` and ``[8]``::

   fail hold/func/FF: -0.004286 ns (at least 0), s_axi_wvalid to u_axi.write_data[7]$_DFFE_PP_/D; 2 of 9933 endpoints miss, by 0.008287 ns in all

The slew misses are ``_20764_/Y`` (495 ps) and ``wire11961/A`` (341 ps)
against 320 ps. The reset-input hold miss of the earlier top in shift mode
is gone. These four pins are the residuals that a repair stage on the
routed top is for (``flow/top/eco.tcl``), which is not in the chain yet and
was not run.

Not run on this route: the full ``signoff`` (drc, lvs, power, IR and the
rest), the top's power and IR pair, the IR maps and the hand-off.

The picture in ``doc/images/fsync_routed.png`` is drawn from this route's
database by ``scripts/layout_picture.py`` with the partition's abstract and
the M7 straps, so that the cells of the strip, the channels and the margins
show between them.

Flat timing and scan shift
--------------------------

``scripts/flat_timing.tcl`` ran on this route for the first time (the top
and the four instances of the full run's partition, each with its SPEF; a
session a corner and mode, 4 threads, about 28 minutes in all)::

   session    setup ps   setup TNS   hold ps    hold TNS  views su  views ho
   SS_func         5.4         0.0      35.3         0.0      15.8      51.4
   FF_func       307.8         0.0      -4.3        -8.3     307.8      -4.3
   TT_func       200.1         0.0      16.1         0.0     200.1      16.1
   flat timing: 2 failed
   FAIL FF_func hold -4.3 ps
   FAIL FF_shift hold -4.3 ps

At the partition pins, flat slack fell below the views' by up to 169.0 ps
of setup (``u_subcarrier_1/ctrl_pilot_y[50]``, flat 208.4 ps against 377.4)
and 41.4 ps of hold at SS, and 59.6 and 24.8 ps at FF; the cause was not
traced. ``scripts/scan_shift.sh fsync`` shifted through all 40 chains of the
routed top (with the partitions' netlists) and passed.

Power and drop on the power virus
---------------------------------

``signoff --only power,ir`` on this route (``build/signoff/fsync_power``, 6
jobs, 29 minutes), with each partition counted at the 43.37 mW of the full
run's partition on the power virus::

   PASS  power        4 of 4 items passed, 704 s
   FAIL  ir           1 of 2 items passed, 1021 s
           fail drop/VSS: 1.8199 % (at most 1.8), 12.7 mV at u_subcarrier_0 (107.055, 418.356)
   figures: power_mw=188.49

VDD drops 1.791% (12.5 mV at the same spot). The earlier top's 1.60% and
1.63% were on the sustained workload. The worst drop lies inside the
northern partition, the farthest from the strip. The partition itself
dropped 0.495% of its 0.6% share on the virus, so the block's 2.4% holds
with a split of 0.5% and 1.9%; the item is listed as pending until straps
or vias at the northern partition have been tried. The sustained
workload's pair at the top, the IR maps and the per-instance table were not
run.
