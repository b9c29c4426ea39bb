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

Not done: no change to the stage has been tried beyond allowing the
congestion, and no detailed route has been run on that result. The causes
to work on are the repeaters and top cells that placement puts in the east
margin beside the northern partitions, and the 20 ps hold margin that put
290 buffers on the pilot crossings.
