Floorplan check: chain bar and correlator density
=================================================

On the routed partition (``build/fsync_subcarrier/final.odb``, flow of
commit 91e14a0 with its final stage of commit c1ea87e) the floorplan check
failed on two items::

   FAIL correlator_density   correlator region 53.0%, whole partition 59.2% as placed (within 5 points)
   FAIL scan_chains          lengths 745 745 745 744 744 744 744 744 of 5955 stitched flops {chain 0 holds 745 flops} ...
   floorplan check: 2 failed

The density item held the correlator region to within 5 points of the whole
partition on both sides. The plan bounds it from above only, because only a
denser correlator loads the grid beyond its straps. The check now fails when
the correlator region lies more than 5 points above the whole partition.

The chain item used the flow's bar of 700 flip-flops, which was set when the
partition was estimated at 24,000 cells. The specification (Clocks, resets
and modes, Modes and scan) now derives the bar from the tester's shift time.
A pattern may take 10 µs to load at 100 MHz, so a chain may hold 1,000
flip-flops, and the check holds every partition chain to that bar itself.

==================  ====================================  ======================================
Item                Before                                After
==================  ====================================  ======================================
correlator_density  FAIL, 53.0% against 59.2%,            PASS, 53.0% against 59.2%,
                    within 5 points                       at most 5 points above
scan_chains         FAIL, 744 and 745 against 700         PASS, 744 and 745 against 1,000
whole check         2 failed, exit 1                      0 failed, exit 0 (1 min 36 s)
==================  ====================================  ======================================

Both rules were seen to fail on a scratch copy of the script run on the same
database, each with one number doctored:

===========================================  ============================================================
Copy                                         Result
===========================================  ============================================================
chain bar set to 740                         FAIL scan_chains, "at most 740 a chain {chain 0 holds 745
                                             flops}", 1 failed, exit 1
correlator density forced to 65.0%           FAIL correlator_density, "correlator region 65.0%, whole
                                             partition 59.2%", 1 failed, exit 1
===========================================  ============================================================

Not changed here: the flow's own ``scan_chain_limit`` of 700 in
``flow/fsync_subcarrier.tcl``, which the stitch uses for its deviation note,
and the sentence on the correlator's density in the specification's Sizes
section. Continuous integration runs the check after global placement,
where no chain is stitched yet, so the chain bar is checked there only on
the routed database.
