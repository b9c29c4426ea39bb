AXI clock leaves at the top (commit 24a2c9b)
============================================

The record run of commit c9d4829 signed off both levels and failed one
project check, the clock report, at the top's AXI port registers::

   FAIL SS  port_registers               109 port registers, worst -53.3 ps from the mean of axi_clk at u_axi.write_data[10]$_DFFE_PP_/CLK (within 30 ps)
   FAIL FF  port_registers               109 port registers, worst -34.0 ps from the mean of axi_clk at u_axi.write_data[10]$_DFFE_PP_/CLK (within 30 ps)

Cause
-----

A probe outside the flow listed every axi_clk register of the routed top of
c9d4829 with its arrival at SS on the extracted wires and the chain of
buffers and clock gates above it (``sta``, one corner a session). The
early side and the late side have different causes.

=========================================  =====  ==============  =========================================
registers                                  count  arrival (SS)    clocked from
=========================================  =====  ==============  =========================================
pilot and settings registers               593    298.3 to        clock gates on ``clkbuf_leaf_0`` to
                                                  322.9 ps        ``clkbuf_leaf_3_axi_clk``, then the
                                                                  gated trees' own buffers
AXI slave's registers, port registers      54     255.5 to        the same four leaves, directly
among them                                        265.5 ps
``lock_state``, ``s_axi_bresp[1]``, the    5      342.9 to        far-sink buffers ``cts_clkbuf_110469``
AXI reset synchronizer                            343.9 ps        and ``cts_clkbuf_210470``, 32 and 67 um
                                                                  from ``clkbuf_leaf_0``, each behind a
                                                                  delay buffer and a further buffer
AXI port registers at the north edge       10     306.5 to        far-sink buffers on
                                                  322.1 ps        ``clknet_3_7_0_axi_clk_regs``
=========================================  =====  ==============  =========================================

The registers behind the clock gates are most of axi_clk's 686 and set its
mean (308.8 ps), a gate and two or more buffer levels after the leaves
that clock the AXI slave directly. The tree stage delayed only far-sink
buffers, so the registers on the leaves stayed about 50 ps early.

On the late side, the far-sink buffers of ``lock_state`` and the AXI reset
synchronizer were fed from ``clkbuf_leaf_0_axi_clk`` and got one delay
buffer each on placement estimates (from -9.1 and -7.8 ps to +12.5 and
+13.6 ps). The tree stage's last far-sink split then found those delay
buffers more than 30 um from the leaf buffer, on a net that also clocks
registers, and put a buffer beside each, a stage that the delay step had
not counted: they came 34.1 to 35.1 ps after the mean on the routed top.

The change
----------

``delay_early_far_sinks`` in ``flow/top/partition_clocks.tcl`` now also
takes each leaf buffer of the tree builder that clocks a port register.
Where that leaf's own registers (clock gates and buffers left out) arrive
more than half a delay step (7.5 ps) before their clock's mean on placement
estimates, delay buffers go between the leaf buffer and its registers, one
at a time and at most six, each ahead of the one before; the first takes
the leaf buffer's cell. The clock gates stay on the leaf and keep their
arrival. ``insert_buffer`` appends a number to the net and instance names
it is given, so the chain follows the instance just inserted. Once the
registers are off ``clkbuf_leaf_0_axi_clk``, its net counts no register,
and the last far-sink split adds no stage there.

The tree stage's log::

   clock buffer clkbuf_leaf_3_axi_clk: axi_clk registers -52.3 ps from the mean, 2 delay buffers, now -6.8 ps
   clock buffer clkbuf_leaf_2_axi_clk: axi_clk registers -53.6 ps from the mean, 3 delay buffers, now +11.1 ps
   clock buffer clkbuf_leaf_0_axi_clk: axi_clk registers -47.2 ps from the mean, 2 delay buffers, now +0.4 ps
   clock buffer clkbuf_leaf_1_axi_clk: axi_clk registers -48.7 ps from the mean, 2 delay buffers, now -5.2 ps
   far-sink and port leaf buffers: 15 delay buffers ahead of early ones
   clock leaves: 0 nets with far sinks, 0 buffers beside them

Judged at global route (``scripts/clock_report.tcl`` with ``CLOCK_DB`` set
to this build's global-route database and ``CLOCK_PARASITICS=placement``),
the clock report still fails the late side (+39.0 ps at SS, +43.6 ps at FF,
at ``u_axi.ready``; the early side passes),
because the estimate's clock wire on M5 makes the long nets from
``clkbuf_3_7_0_axi_clk_regs`` to the north edge slow: the tree stage's
estimate put those far-sink buffers' registers at +40.2 to +56.8 ps, in
c9d4829's build and in this one alike, and the routed top of c9d4829 at
-2.3 to +13.3 ps. The change was therefore
judged on the routed top.

The routed top
--------------

Built with ``make build/fsync/final.gds THREADS=8 TOP_ROUTE_THREADS=14`` on
the partition views of c9d4829's build, from the tree stage on (00:48 to
01:58 on 2026-12-27): global route 25,737 cells, 3,947.7 um², setup
+70.6 ps, hold +20.0 ps, no overflow; detailed route 48 min 57 s at 14
threads (violations by pass 8,773, 1,652, 1,101, 53, 6, 5, 5, 0, 18.7 GB at
peak); the flow's final report on the extracted wires, setup +51.4 ps, hold
+14.1 ps.

The clock report on that database (``scripts/clock_report.tcl``, its own
output folder):

==========================================  =================  =================
figure                                      c9d4829 (record)   24a2c9b
==========================================  =================  =================
axi_clk registers at SS, min to max         255.5 to 343.9 ps  301.3 to 324.5 ps
axi_clk mean at SS, FF                      308.8, 212.2 ps    310.6, 214.7 ps
axi_clk skew at the registers, SS and FF    88.4, 60.3 ps      23.2, 26.7 ps
``s_axi`` port registers at SS              -53.3 to +34.1 ps  -8.6 to +13.9 ps
``lock`` port registers at SS               -43.3 to +34.7 ps  -7.4 to +3.1 ps
``axi`` port register at SS                 +35.1 ps           +3.1 ps
worst port register at FF                   -34.0 ps           +20.2 ps
core_clk partitions, worst                  -20.0 ps           -20.4 ps
verdict                                     FAIL               PASS
==========================================  =================  =================

Record run of commit 24a2c9b
----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran
on a fresh clone of 24a2c9b with an empty HOME, its build folder linked to
the cache that held the partition's stages of c9d4829 (its inputs are
unchanged) and the top's stages above, from 02:13 to 04:00 on 2026-12-27:
6,432 s. Every stage was taken from the cache, so the run was the sign-off
items alone. Its runs/signoff.csv is committed. Every item passed.

==============================  =======  ===========================================================
Item                            Time     Outcome
==============================  =======  ===========================================================
``metric_latency``              0 s      pass, 14 cycles (simulation model taken from the build folder)
``check_floorplan_final``       85 s     pass, 56.1% utilization, chains of 748 and 749
``bench_length``                12 s     pass, ``lock_rules`` and ``aimed`` at length 24
``fourstate``                   349 s    pass
``power_sustained_`` partition  740 s    SIGNOFF PARTIAL (power, IR): 40.39 mW, 0.390%/0.349%
``signoff_fsync_subcarrier``    2,539 s  SIGNOFF PASS, 28 checks
``vt_share``                    14 s     pass, SLVT 1.19%, 3.19%, 1.40%
``clock_report``                201 s    pass, top port registers +13.9 ps at SS, +20.2 ps at FF
``flat_timing``                 1,766 s  pass, setup +20.8 ps at SS, hold +14.0 ps at FF
``scan_shift``                  820 s    pass, all 40 chains
``signoff_fsync``               3,529 s  SIGNOFF PASS, 29 checks
``power_sustained_fsync``       948 s    SIGNOFF PARTIAL (power, IR): 178.2 mW, 1.598%/1.642%
``ir_table``                    8 s      pass, worst 2.728% (virus), 2.488% (sustained)
``power_ratio``                 0 s      pass, 1.097 (partition cells), 1.076 (whole block)
``handoff``                     134 s    pass, 30 files and the manifest
==============================  =======  ===========================================================

The two ``power_sustained_`` items are second ``signoff`` runs on the
sustained workload, limited to power and IR drop, so their verdict is
PARTIAL by design; the item passes on its power and drop checks.

===========================  ===========================  =============================================
figure                       fsync_subcarrier             fsync
===========================  ===========================  =============================================
verdict                      SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
setup at SS                  +11.8 ps                     +51.4 ps (``u_estimator.deskew_pending[34]``)
hold at FF                   +15.6 ps                     +14.1 ps (a deskew memory's read address)
slew at SS, worst            270.8 ps                     304.5 ps (limit 320)
clock edge at TT, worst      46.5 ps                      35.3 ps (limit 60)
``signoff`` port skew, SS    25.9 ps (limit 50)           axi_clk 13.9 ps (limit 100), core_clk 11.5 ps
power, power virus           43.01 mW                     187.2 mW
IR drop VDD, VSS (virus)     0.421%, 0.432% (share 0.6%)  1.703%, 1.750% (share 1.8%)
router violations, DRC       0, 0                         0, 0
mutants, control mutants     90%, 70%                     86.7%, 85%
lines, branches              96.1%, 95.2%                 98.1%, 97.8%
cells (synthesized, placed)  50,621, 53,582               17,666, 25,999
===========================  ===========================  =============================================

The partition's figures are those of the record run of c9d4829, since its
stages did not change. At the top, against that run: setup from +52.3 to
+51.4 ps, hold from +15.7 to +14.1 ps, the worst slew at SS from 319.3 to
304.5 ps, and the worst clock edge at TT from 59.3 to 35.3 ps.

Flat timing (``scripts/flat_timing.tcl``) bounds the skew between ``clk``
and ``axi_clk`` at the block's pins by the hold of the crossing paths:
``axi_clk`` at most 140.7 ps after and 69.1 ps before ``clk`` at SS, 83.6
and 47.1 ps at TT, 49.5 and 33.6 ps at FF (104.5/55.3, 59.4/39.6 and
35.1/28.5 ps in the record run of c9d4829). The setup slack of those paths
is 204.0 ps or more. Which register moves widened each bound was not
traced.

What was not run
----------------

The release run (``--release`` from a clean clone of the release commit,
with an empty build folder) was not made. The global route's clock report
on placement estimates still fails the late side (above); the flow does not
run it, and the routed figures are the ones judged. The top layout picture
in the README is that of c9d4829's top, which differs from this one by the
15 delay buffers.
