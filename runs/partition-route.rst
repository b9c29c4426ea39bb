Partition from placement to GDS
===============================

The partition ``fsync_subcarrier`` was taken from the scan-stitched placement
through the clock tree, global and detailed routing, fill, extraction and
stream-out (``make final``), on the RTL of commit 9e4e72a and the flow of
commit 91e14a0, at 8 threads. Every figure below is at SS for setup and FF
for hold, with 5% derates and 30/8 ps of uncertainty.

Clock tree
----------

The first tree put the three clock gates on a tree of their own and left the
clock port's driver to drive the run to the roots. Three trials on copies of
the placed database decided the script:

==============================================  =====================  =====================
Trial                                           Register latency (SS)  Outcome
==============================================  =====================  =====================
stock gate ICGx1 (RVT), clusters of 20 / 40 um  239 to 326 ps          the port driver took 75 ps
gate ICGx2 (SLVT), clusters of 20 / 40 um       222 to 300 ps          kept
gate ICGx2 (SLVT), automatic clustering         230 to 320 ps          dropped
buffer at the clock pin before the tree         not finished           273 delay buffers, memory hook failed
==============================================  =====================  =====================

The buffer at the clock pin is therefore added after the tree, where it
shifts every branch alike. The four memories are taken off the clock while
the tree is built and hung on the register leaf nearest their pin. On the
routed partition the register insertion delay is 223.5 ps mean at SS (210 to
288 ps) and 158.0 ps at FF (``scripts/clock_report.tcl``).

Hold repair
-----------

With the kit's plain buffers, hold repair at FF inserted 3,351 buffers,
mostly on the 552 memory inputs that need 50 ps of hold. With the kit's
``HB1xp67`` to ``HB4xp67`` delay cells allowed for hold repair only, it added
about 2,100 cells, and the partition grew from 51,111 to 53,206 cells.

Global route and the macro channel
----------------------------------

The first global route with 6.048 um macro channels did not converge: after
37 of 50 extra iterations it was stopped. A probe of five iterations on the
same database gave::

   Layer   Usage   Max H / Max V / Total overflow
   M3      43.08%  0 / 3 / 28
   M5      13.67%  0 / 2 / 151
   M6      25.53%  3 / 1 / 94
   Total   29.63%  6 / 6 / 304

Nearly all overflowing edges lay at x 120 to 140 um and y 60 to 100 um, the
north end of the first macro channel, where the 532 pin nets of two macros
and their hold cells leave the channel. With 7.992 um channels (about 390
vertical tracks instead of 290) and the delay cells, the route had no
overflow on any layer (28.3% usage). The outline grew to 203.742 by 100.440
um.

The incremental router stopped once on a negative edge usage (GRT-0229)
during repair, so the stage repairs on the global routes' parasitics and
then routes afresh.

Detailed route
--------------

Detailed routing took 61 minutes (peak 17.5 GB) and ended with no violation
by the router's own count after its stubborn-tile iterations.

====================  ==========  ==========  ==========  ==========
Stage                 Cells       Setup WNS   Setup TNS   Hold WNS
====================  ==========  ==========  ==========  ==========
place                 50,709      +8.8 ps     0           +14.3 ps
cts (repaired)        53,206      +1.2 ps     0           -7.1 ps
global route          53,485      -29.2 ps    -204 ps     -9.8 ps
final (flow's STA)    53,485      -17.6 ps    -243 ps     -44.1 ps
final (sign-off)      53,485      -21.4 ps    -98 ps      -10.4 ps
====================  ==========  ==========  ==========  ==========

The flow's final figures come from one extraction shared by two corners,
which reads hold pessimistically on two scan inputs; sign-off's own
extraction is the judge.

A repair stage on the routed wires (``flow/eco.tcl``) fixed 26 slew nets,
met setup and left hold at -8.7 ps on the same port registers in its own
timing, but its detailed route rerouted the whole partition and the process
was killed for memory beside the other runs. It is not in the chain.

Sign-off
--------

The first full ``signoff run`` of the routed partition (``build/signoff``,
37 minutes at ``-j 6``) failed on these items, each listed in
``signoff/pending`` with its figure:

* slack: setup -21.4 ps on 14 ``ctrl_`` port registers, hold -10.4 ps on 20.
  The capture registers sit on a clock leaf that is late at FF, and the
  window between the port's 0 ps minimum and 700 ps maximum input delay is
  narrower than the SS to FF spread of a path with hold cells.
* clocks: five port registers 52 ps from the mean (bar 50 ps), and clock
  slew of 88 ps at TT on 20 register pins (bar 60 ps).
* electrical: 118 pins over the 320 ps slew limit, on 26 nets.
* routing and drc: corner-spacing markers on M2 to M5 and a V1 enclosure
  rule, which stock blocks do not show.
* lvs: 17 M2 pin shapes of ``SDFHx1`` cells that the database holds and the
  cell layout does not.

It passed placement, size, grid, design, equivalence, RTL, gate-level
simulation, crossings, exceptions, constraints, SDC, parasitics, corners,
power (38.9 mW), IR drop and coverage. Its bench and mutant items failed only
on pending rows that the new bench had made stale, and the record check had
no row yet.

A second full run, with ``--record`` and after the stale rows were removed
and the partition's two unread inputs were listed with their reasons, took
50 minutes at ``-j 4`` and wrote ``runs/signoff.csv``. It passed 21 checks and
failed routing, DRC, LVS, slack, clocks and electrical with the figures
above. Its routing check also counts shapes under the minimum area (15,972
on M2, 763 on M3, 303 on M4, 49 on M5) and 10 end-of-line and spacing
markers on M3, none of which the router reported; their cause is not traced
yet.

The cause of the minimum-area and enclosure markers
---------------------------------------------------

The routed database ``route.odb`` was clean: ``drt::check_drc`` on a 10 um
box at 85 to 95, 75 to 85 um found 10 markers there (end-of-line rules that
the checker's tile edges give), while the same box of ``final.odb`` held
11,344, among them 2,086 minimum-area markers on M2. Written as DEF, net
``_00002_`` of ``route.odb`` has the router's minimum-area patch
(``NEW M2 ( 88569 78651 ) RECT ( -23 -9 0 9 )``), and the same net of
``final.def`` has none. The final stage wrote its database and DEF after
``extract_parasitics``, which reorders each net's wire in the session and
drops those patches: ``final.def`` held 869 patches against thousands in the
router's output. The final stage now writes the database, netlist and DEF
before extraction, as the stock flow does (commit c1ea87e). With that alone,
and nothing rerouted, the box of the new ``final.odb`` shows the same 10
markers as ``route.odb``.

A run of ``signoff`` with ``--only routing,drc,lvs`` (``build/signoff/p_phys``,
35 minutes at ``-j 4``) then found nothing under any of the 17 pending rows of
those checks: no routing marker, no DRC marker in any window, and the 17 M2
shapes missing from the GDS were patches too. The rows were removed.

Sign-off after the fix
----------------------

The third full ``signoff run`` of the partition (``make
signoff_fsync_subcarrier SIGNOFF_JOBS=4``, flow of commit c1ea87e, 3,925 s)
ended ``SIGNOFF OPEN``: 25 checks passed, among them routing, DRC (0
violations), LVS, antenna (not applicable on the kit), power (38.85 mW, of
which 12.12 mW are the four memories at 3.0 mW each) and IR drop (0.44%,
3.08 mV, limit 0.6%), and the record check, whose figures lay within 2% of
``runs/signoff.csv``. Open, each on its pending row: slack (setup -21.4 ps at
SS, hold -10.4 ps at FF), clocks (port skew 52.2 ps, clock slew 88 ps at TT)
and electrical (118 slew pins).

Not run: the repair stage to its end. It had extracted in the same session
that then routes, so that its detailed route took every net for changed; it
now extracts in a session of its own (``flow/extract.tcl``). A trial of it in
a scratch folder, from this ``route.odb`` at 4 threads, buffered 26 nets for
slew (25 buffers), resized 5 cells for setup and added 149 hold buffers (hold
at -8.7 ps against its 20 ps margin, by its own report). Its detailed route
still worked over the whole die and left 1,990 violations after its first
round (about 25 minutes, 17 GB); it was stopped then, to free the machine
for the top's checks.
