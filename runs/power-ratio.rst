Power of the virus against the sustained workload
=================================================

Both workloads are simulated by ``signoff``'s power check on the same
routed netlist, so every pin has its own activity. The virus is the
sign-off run (``[power] workload = "test=virus"``). The sustained workload
is a second run of the power and IR checks with its own folder
(``make power_sustained_fsync_subcarrier``, ``-D workload=test=workload``).
Macro power is left out of the ratio. ``scripts/power_ratio.py`` reads
both runs' ``report.json``.

Partition, full ``make signoff`` from a clean clone of commit 7ecc3a8::

   virus run            build/signoff/fsync_subcarrier (fsync_subcarrier, test=virus): 43.37 mW, macros 12.00 mW
   sustained run        build/signoff/power_sustained_fsync_subcarrier (fsync_subcarrier, test=workload): 40.70 mW, macros 12.14 mW

   figure                    virus mW  sustained mW   ratio  verdict
   fsync_subcarrier cells       31.37         28.56   1.098  pass

==========================  ==============  ==============
Figure                      virus           sustained
==========================  ==============  ==============
total power                 43.37 mW        40.70 mW
cell power                  31.37 mW        28.56 mW
IR drop, worst rail         0.495% (VSS)    0.471%
==========================  ==============  ==============

The top's pair, the whole block's ratio and the per-instance IR table
(``make ir_table``) need the top's runs on the current flow, which stopped
at the top's global route (runs/top-global-route-edge.rst). On the earlier
layout (flow of commit c1ea87e) the top's own cells drew less under the
virus than under the sustained workload (0.918), as design review R6
expects.
