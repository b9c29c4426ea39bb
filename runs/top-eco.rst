Repair of the routed top
========================

The top's full ``signoff`` run of the flow of commit 5e38929
(runs/top-route.rst) left three groups of misses at the top's own level:
hold in shift mode from ``rst_n`` to ``u_core_reset.stage_first`` (-10.2 ps
at FF), 23 pins over the 320 ps slew limit, and 173 register clock pins over
the kit's 60 ps clock edge at TT. ``flow/top/eco.tcl`` repairs them on the
routed database, as a stage of its own between ``abstract`` and ``final``
(``make top_eco``). This record gives the causes found on the routed top and
the stage's first run. The stage is not in the chain yet: that run did not
finish its detailed route.

Causes
------

Read on ``build/fsync/final.odb`` with its extracted parasitics at TT and
SS, in sessions of one corner:

- Clock edge. The 173 pins lie on 12 leaf nets. Eight are the ``axi_clk``
  register tree's leaves: the tree builder placed all eight leaf buffers in
  the channel between the two northern partitions (y about 362 um), while
  most of their sinks, the AXI read data and write data registers, stand in
  the strip (y 227 to 258 um). The leaf ``clkbuf_3_7_0_axi_clk_regs`` at
  (44.6, 362.1) drives 17 registers at x 121 to 129, y 227 to 242 over 39.7 fF
  of wire, and they see 223 to 238 ps. The other four are ``core_clk``
  leaves of 22 sinks across the strip's height, at 74 to 93 ps. Upsizing
  their BUFx8 to BUFx16f left 51 to 74 ps, since the wire takes most of the
  edge, so those leaves are split instead.
- Slew. ``scan_in[6]`` and ``scan_in[7]`` reach ``u_subcarrier_0`` in the
  north from the south edge: a BUFx2 at x 3.8 um, y 168 um (``place6601``,
  ``place6602``) drives 37 to 41 fF to the partition pin, which sees 472 to
  597 ps at TT. ``_21094_``, an INVx2 in the strip, drives 62 fF to
  ``u_subcarrier_0/ctrl_pilot_x[35]``.
- Shift hold. The functional constraints bound ``rst_n`` by a maximum delay
  with no hold check, and the flow repairs hold with them, so the path to the
  synchronizer's first stage, which shift mode times from a zero input delay
  on ``core_clk``, was never repaired.

The stage
---------

``flow/top/eco.tcl`` loads the routed database with the slow, fast and
typical corners and reads the functional constraints with one change, written
to ``build/fsync/eco.sdc``: the two reset inputs' hold exceptions are left out
and each reset gets a minimum input delay of zero on its clock, as in shift
mode. It reads the routed wires' parasitics from a session of their own
(``flow/extract.tcl``), then:

1. gives each group of clock sinks more than 50 um from its leaf buffer, in
   clusters of at most 40 um across, a BUFx12f at the cluster's centre;
2. splits each remaining leaf whose sinks see more than 50 ps at the typical
   corner, handing its farther half to a second buffer;
3. runs ``repair_design``, setup repair with no margin and hold repair with a
   10 ps margin, and legalizes;
4. removes the wire of every net whose pins changed or moved and routes again
   from incremental global routing.

First run
---------

Run on the cached build of the flow of commit 5e38929 at 4 threads, beside
the clean-clone ``make signoff`` run at 10 threads (runs/make-signoff.rst):

==========================================  ==================================
Step                                        Result
==========================================  ==================================
clock leaves with far sinks                 12 nets, 16 buffers
slow leaves split in two                    4 nets
``repair_design``                           23 slew violations; 8 buffers, 7 resized
setup repair (slow corner)                  -66.7 ps on 12 endpoints to +1.0 ps (17 resized)
hold repair (fast corner, 10 ps margin)     60 endpoints from -50.1 ps, 59 hold buffers, +10.5 ps
legalization                                23,381 cells, largest move 51.7 um
nets rerouted                               633 touched, 546 wires removed
detailed route, round 0                     3,844 violations, 1 h 51 min
detailed route, round 1                     354 violations, 1 h 42 min
detailed route, round 2                     331 violations at 40%, then stopped
==========================================  ==================================

The setup and hold figures are the repair's own, on the extracted wires of
the routed database and with no parasitics on the nets that the stage
created. Before the stage, the same timer saw setup met (+5.7 ps at SS in
``sta``); the setup miss (-66.7 ps at ``s_axi_rdata[15]``) and the hold
misses (-50.1 ps at ``kp_shift[0]/SI``) came after the clock changes of steps
1 and 2, and their cause was not traced.

The run was stopped by the kernel's out-of-memory killer at 3 h 50 min, in
its third routing round (17.1 GB resident), when the clean-clone run's top
sign-off started beside it; that sign-off run was killed too. The detailed
router worked over the whole top in each round, as in a full route (6 h 57 min
of processor time in round 0, against 6 h 1 min for the full route's), so the
stage costs about as much as the top's detailed route. Not run yet: the stage
to its end, the final stage and GDS from it, and ``signoff`` on its result.

After the stage's extraction step was shared with the partition's repair stage
(``flow/routed_parasitics.tcl``), the stage was run once more on the same
database with its routing commands replaced by no-ops, and gave the same
counts up to the wire removal (23,119 cells, setup +1.0 ps, hold +10.5 ps in
its own timing).

Top tree balance
----------------

The project's clock report puts the partitions' registers up to 76.0 ps after
the top's ``core_clk`` mean at SS. A what-if in ``sta`` on the routed top and
the partition's views added 70 ps to the arc of ``clkbuf_regs_0_core_clk``,
the root of the top's ``core_clk`` register tree
(``set_assigned_delay``): setup at SS fell from +5.7 to -65.7 ps on the status
registers that take core data on ``axi_clk``, and hold at FF from +7.3 to
-48.6 ps on scan inputs. The delay must therefore reach both trees, and
their crossing registers need a repair after it; this belongs to the top's
clock tree stage and is not done.
