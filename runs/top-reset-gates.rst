Reset gates at the top (commit c9d4829)
=======================================

``make signoff`` from a clean checkout of commit eda4e67 failed at the top
on setup at SS, and with it on the record check of the top's setup slack::

   fsync:slack:setup/func/SS: -0.020756 ns (at least 0), u_core_reset.stage_second$_DFF_P_/QN to status_delay[8]$_SDFF_PN0_/D; 4 of 10279 endpoints miss, by 0.0675 ns in all
   fsync:record:setup_slack_ns: -0.020756, recorded as 0.01662 (within 0.02)

The recorded value is that of the record run of commit 20b9981
(runs/make-signoff.rst).

Cause
-----

The top of eda4e67's flow was built again here, from floorplanning on the
partition's views of this session's build (below), with
``make build/fsync/global_route.odb THREADS=8`` in a clone of eda4e67. Its
global route equals that of the rebuild on e810a5c to the figure (25,690
cells, 3,919.8 um², setup +63.0 ps, hold +20.0 ps), and its worst core_clk
endpoint there is ``status_delay[8]``, the endpoint that failed at sign-off.

A probe outside the flow (``report_checks`` from the synchronizer's output
at the slow corner, on placement estimates and the propagated tree of the
global-route database) gives the path to ``status_phase_x[4]`` at +22.1 ps.
The cells' places:

===========================================  ========================  ========
cells                                        place (um)                arrival
===========================================  ========================  ========
``u_core_reset.stage_second``, bypass gates  (112.8, 235.7), strip     411 ps
seven buffers east along the strip and up    (132, 216) to (209, 364)  606 ps
six buffers in the east channel              (188.7 to 206.4, 367)     806 ps
``rebuffer12731``, ``split``                 (194, 472), north edge    904 ps
``_27702_`` (AND2x2 with ``peak_phase_x``)   (186.9, 471.1)            955 ps
five buffers back down to the channel        (185.8 to 210.8, 367)     1,186 ps
``place4430``, then the register             (185.2, 258.9), strip     1,262 ps
===========================================  ========================  ========

Global placement leaves the reset gates of the status registers, each an
AND2 of the reset and one ``peak_`` bit of ``u_subcarrier_0``, over the
northern partition beside its north pins (``_27720_``, the gate of
``status_delay[8]``, at (184.0, 467.3) um; ``_27724_`` at (182.7, 450.6)),
while the registers stand in the strip (y 238 to 255 um). Detailed
placement puts the gates in the north margin. The reset then runs twice
the 215 um between the strip and the die's north edge, over long wires
whose extracted load is well above the global routes' estimate. The top's
setup fell from global route to sign-off by 54 ps in the record run of
20b9981 (+70.6 to +16.6 ps, on this path) and by 58 ps in that of 44381ab
(+70.0 to +12.2 ps); eda4e67's global route, equal to this one, has
+63.0 ps, and its sign-off read -20.8 ps.

The change
----------

``flow/top/reset_gates.tcl``, called by the resize stage on the
global-placement database: for the worst path from each reset synchronizer's
last stage to every endpoint, the last cell that is not a buffer, where it
reaches a standard cell's endpoint pin alone (directly or through buffers of
one load each) from more than 20 um, moves onto the endpoint's cell; the
buffers on those paths are removed, and the stage's ``repair_design`` builds
the reset's tree from the placed loads. A first form, which moved only the
cell that drives the endpoint pin, moved 15 gates: timing-driven global
placement had already put a buffer between most gates and their registers.

Both builds below start from the same partition views, of the partition
built here with ``make build/fsync_subcarrier/final.gds views THREADS=8``
from 18:24 to 20:01 on 2026-12-26 (1 h 37 min; final stage 53,582 cells,
7,244.1 um², setup +10.1 ps, hold +14.6 ps, as in the record run of
44381ab). The top of c9d4829 was built with ``make build/fsync/final.gds
THREADS=8 TOP_ROUTE_THREADS=14``.

==========================================  ============================  ============================
stage                                       eda4e67                       c9d4829
==========================================  ============================  ============================
resize: reset gates moved, buffers removed  none                          59, 131 (1,254 paths)
place: setup WNS, TNS (ideal clocks)        -111.8, -1,299.1 ps           -111.8, -349.3 ps
tree repair: setup WNS                      -88.8 ps                      +1.9 ps
global route: cells, area                   25,690, 3,919.8 um²           25,720, 3,947.5 um²
global route: setup, hold                   +63.0 ps, +20.0 ps            +70.3 ps, +20.0 ps
global route: worst core_clk endpoint       ``status_delay[8]``           ``u_subcarrier_0/rst_n``
global route: overflow                      none                          none
probe: worst reset path to a register       +22.1 ps                      +179.0 ps
probe: worst reset path to a partition      +94.2 ps, ``u_subcarrier_0``  +82.5 ps, ``u_subcarrier_0``
==========================================  ============================  ============================

The place stage's figures are taken with ideal clocks. In both builds its
worst endpoints are the partitions' ``scan_out`` ports (-111.8 ps); in
eda4e67 18 status registers follow (-27.1 to -90.3 ps), and in c9d4829 none
of them is among the 20 worst core_clk endpoints.

The partition
-------------

The partition's ``signoff`` ran on that build, ``signoff run
signoff/fsync_subcarrier.toml -j 5 -D build=build``, from 20:23 to 21:10 on
2026-12-26 beside the top's build: SIGNOFF PASS, 29 checks, record 19 of 19
against runs/signoff.csv. Setup +11.8 ps at SS, hold +15.6 ps at FF,
43.01 mW on the power virus, 0.432% of IR drop against the 0.6% share,
mutants 90% and 70% (control), lines and branches 96.1% and 95.2%, 53,582
placed cells, no router violation and no DRC violation by its count: the
figures of the partition in the record run of 44381ab. The router's own
report of the partition's repair stage (``reports/eco_drc.rpt``) ends with
49 markers: 32 metal spacing, 7 shorts, 5 cut spacing and 5 end-of-line;
34 are between a net and a supply rail, most of them clock nets under the
tree's non-default rule, and 15 have no rail, among them the 7 shorts (six
on M2, one on M5). The markers are not traced.

The routed top
--------------

The top of c9d4829 went on from that global route to GDS: detailed route
from 20:39 to 21:35 at 14 threads (53 min 47 s in the router, 9 h 31 min of
processor time, 18.8 GB at peak; violations by pass 9,034, 1,751, 1,063,
30, 3, 3, 0), then the final stage and the GDS by 21:36. The flow's final
report, on the extracted wires at SS and FF: setup +52.3 ps at
``u_estimator.deskew_pending[25]``, no status register among the 20 worst
core_clk endpoints, axi_clk +77.1 ps at ``s_axi_rdata[8]``, hold +15.7 ps,
25,720 cells, 3,947.5 um².

Record run of commit c9d4829
----------------------------

``make signoff THREADS=8 TOP_ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` ran
on a fresh clone of c9d4829 with an empty HOME, its build folder linked to
the cache that held both levels' stages of that commit (above), from 21:37
to 23:08 on 2026-12-26: 5,475 s. Every stage was taken from the cache, so
the run was the sign-off items alone. Its runs/signoff.csv is committed.

==============================  =======  ===========================================================
Item                            Time     Outcome
==============================  =======  ===========================================================
``check_floorplan_final``       92 s     pass, 56.1% utilization, chains of 748 and 749
``metric_latency``              466 s    pass, 14 cycles
``power_sustained_`` partition  683 s    SIGNOFF PARTIAL (power, IR): 40.39 mW, 0.390%/0.349%
``fourstate``                   614 s    pass
``bench_length``                643 s    pass
``signoff_fsync_subcarrier``    2,309 s  SIGNOFF PASS, 28 checks
``vt_share``                    13 s     pass, SLVT 1.19%, 3.60%, 1.45%
``clock_report``                157 s    FAIL: top AXI port registers -53.3 ps at SS, -34.0 ps at FF
``flat_timing``                 1,408 s  pass, setup +20.8 ps at SS, hold +14.4 ps at FF
``scan_shift``                  598 s    pass, all 40 chains
``signoff_fsync``               2,810 s  SIGNOFF PASS, 29 checks
``power_sustained_fsync``       854 s    SIGNOFF PARTIAL (power, IR): 178.2 mW, 1.598%/1.642%
``ir_table``                    11 s     pass, worst 2.728% (virus), 2.488% (sustained)
``power_ratio``                 0 s      pass, 1.097 (partition cells), 1.076 (whole block)
``handoff``                     124 s    pass, 30 files and the manifest
==============================  =======  ===========================================================

===========================  ===========================  =============================================
figure                       fsync_subcarrier             fsync
===========================  ===========================  =============================================
verdict                      SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
setup at SS                  +11.8 ps                     +52.3 ps (``u_estimator.deskew_pending[25]``)
hold at FF                   +15.6 ps                     +15.7 ps
slew at SS, worst            270.8 ps                     319.3 ps (limit 320)
clock edge at TT, worst      46.5 ps                      59.3 ps (limit 60)
power, power virus           43.01 mW                     187.2 mW
IR drop VDD, VSS (virus)     0.421%, 0.432% (share 0.6%)  1.703%, 1.750% (share 1.8%)
router violations, DRC       0, 0                         0, 0
mutants, control mutants     90%, 70%                     86.7%, 85%
lines, branches              96.1%, 95.2%                 98.1%, 97.8%
cells (synthesized, placed)  50,621, 53,582               17,666, 25,982
===========================  ===========================  =============================================

The project's clock report
--------------------------

The clock report holds each port register within 30 ps of its clock's
mean at the registers; ``signoff``'s own port skew check allows 100 ps and
passes at 53.3 ps. The AXI port registers (``s_axi`` 85, ``lock`` 8,
``axi`` 1) lie from -53.3 to +34.1 ps of the mean of axi_clk at SS. The
same report on the global-route databases, on placement estimates, fails
alike for eda4e67's flow (-56.3 ps at SS, +42.8 ps at FF) and for c9d4829's
(-54.9 ps, +43.6 ps): the reset change does not cause it.

The arrivals by leaf of axi_clk, from the routed top and its extracted
parasitics at SS in ``sta`` (a probe outside the flow): the four leaves of
the tree builder on axi_clk's free root, ``clkbuf_leaf_0`` to
``clkbuf_leaf_3_axi_clk`` (74 sinks, the AXI slave's registers with its
port registers among them), deliver 254.8 to 263.0 ps, while the 686
registers of axi_clk have a mean of 308.8 ps, most of them behind the clock
gates of the pilot and settings registers (``pilot_clk`` and
``settings_clk`` leaves at 298.6 to 322.4 ps). Those clock gates hang on
the same four leaves, so the gated registers get the gate and two more
levels of buffers after the leaf.

Trials outside the flow, each from the tree stage of this build in a build
folder of its own, judged by the clock report on the global-route database
with placement estimates (``CLOCK_DB``, ``CLOCK_PARASITICS=placement``):

1. Delay buffers ahead of each tree-builder leaf that drives a port
   register, where its registers lay more than half a delay step (7.5 ps)
   before the mean: the whole clock moved with the leaves (mean from 347.7
   to 397.5 ps at SS), since the clock gates hang on them.
2. Delay buffers between each such leaf buffer and its registers: the
   buffers after the first were inserted ahead of a name that
   ``insert_buffer`` had changed (it appends a number), so they added no
   delay (-20.7 to -30.4 ps with three buffers as with six).
3. As 2, each further buffer ahead of the one before it, the first of the
   leaf's own cell, at most six: at the tree stage the four leaves went from
   -47.2 to -53.6 ps to -6.8 to +11.1 ps with two or three buffers each.
   Global route: setup +70.6 ps, hold +20.0 ps, 25,737 cells. The clock
   report's early side then holds (``s_axi`` from -9.1 ps), and the late
   side fails: ``u_axi.ready``, ``u_axi.data_taken`` and
   ``u_axi.address_taken`` at +39.0 ps at SS and +43.6 ps at FF, as late as
   on the global route of eda4e67's flow (+42.8 ps at FF). The record run's
   routed top has its late side at +34.1 to +35.1 ps at SS, over the window
   too.

None of the three is in the flow; the third, against
``flow/top/partition_clocks.tcl`` of c9d4829, was::

   diff --git a/flow/top/partition_clocks.tcl b/flow/top/partition_clocks.tcl
   index 180ed38..4c6b858 100644
   --- a/flow/top/partition_clocks.tcl
   +++ b/flow/top/partition_clocks.tcl
   @@ -226,25 +226,49 @@ proc feed_far_sinks_from_nearest_leaf {prefix} {
    }
    
    # Fed from the nearest leaf, a far-sink buffer drives a few registers over
   -# a short wire and runs ahead of its clock's tree: the AXI port registers
   -# came 12 to 30 ps before the mean of axi_clk on the routed top, and a fresh
   -# global route read the same within 8 ps (runs/top-closure.rst). Each
   -# far-sink buffer whose registers arrive more than half a delay step before
   -# their clock's mean on placement estimates gets delay buffers ahead of it,
   -# beside it, one step at a time.
   +# a short wire and runs ahead of its clock's tree. A leaf of the tree
   +# builder can run ahead too: the four leaves on axi_clk's free root carry the
   +# AXI slave's registers, its port registers among them, and the clock gates
   +# of the pilot and settings registers, and the registers behind those gates,
   +# most of the clock's, set its mean about 50 ps after the registers on the
   +# leaves (runs/top-reset-gates.rst). Each far-sink buffer, and each leaf
   +# buffer of the tree builder that drives a port register, whose registers
   +# arrive more than half a delay step before their clock's mean on placement
   +# estimates gets delay buffers beside it, one step at a time: ahead of a
   +# far-sink buffer, and between a leaf buffer and its registers, so that the
   +# clock gates on the leaf keep their arrival.
   +set clock_leaf_delay_stages 6
    proc delay_early_far_sinks {prefix} {
      set means {}
      foreach clock [all_clocks] {
        dict set means [get_name $clock] [top_register_mean_ps [get_name $clock]]
      }
      set block [ord::get_db_block]
   -  set inserted 0
   +  set buffers {}
      foreach inst [$block getInsts] {
   +    if {[string match ${prefix}_clkbuf_* [$inst getName]]} {
   +      lappend buffers $inst
   +    }
   +  }
   +  set port_registers [port_register_clock_pins]
   +  dict for {name net} [clock_leaf_nets] {
   +    set inst [[driver_of $net] getInst]
   +    if {![string match clkbuf_* [$inst getName]]} continue
   +    foreach iterm [$net getITerms] {
   +      if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
   +        lappend buffers $inst
   +        break
   +      }
   +    }
   +  }
   +  set inserted 0
   +  foreach inst $buffers {
        set name [$inst getName]
   -    if {![string match ${prefix}_clkbuf_* $name]} continue
   +    set far_sink [string match ${prefix}_clkbuf_* $name]
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
   -      if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
   +      set master [[[$iterm getInst] getMaster] getName]
   +      if {![$iterm isInputSignal] || [string match BUF* $master] || [string match ICG* $master]} continue
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[get_property $pin arrival_max_rise] eq ""} continue
          lappend pins $pin
   @@ -255,18 +279,57 @@ proc delay_early_far_sinks {prefix} {
        set location [lmap value [center $inst] { ord::dbu_to_microns $value }]
        set lag [far_sink_lag_ps $pins $mean]
        set first $lag
   -    for {set stage 0} {$stage < $::clock_far_sink_delay_stages && $lag < -$::clock_delay_step / 2.0} {incr stage} {
   -      set input [get_pins $name/A]
   -      insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell $::clock_delay_buffer \
   +    set stages [expr {$far_sink ? $::clock_far_sink_delay_stages : $::clock_leaf_delay_stages}]
   +    set head $pins
   +    for {set stage 0} {$stage < $stages && $lag < -$::clock_delay_step / 2.0} {incr stage} {
   +      set cell $::clock_delay_buffer
   +      if {$far_sink} {
   +        # ahead of the far-sink buffer
   +        set loads [get_pins $name/A]
   +      } else {
   +        # between the leaf buffer and its registers, so that the clock
   +        # gates on the leaf keep their arrival; the buffer next to the
   +        # registers takes the leaf's cell, and each further one goes ahead
   +        # of the last
   +        set loads $head
   +        if {$stage == 0} {
   +          set cell [[$inst getMaster] getName]
   +        }
   +      }
   +      insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -buffer_cell $cell \
            -location $location -buffer_name ${name}_delay_$stage -net_name ${name}_delay_net_$stage
   +      if {!$far_sink} {
   +        set added [[driver_of [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]] getInst]
   +        set head [get_pins [$added getName]/A]
   +      }
          estimate_parasitics -placement
          set lag [far_sink_lag_ps $pins $mean]
          incr inserted
        }
   -    puts [format "far-sink buffer %s: %s registers %+.1f ps from the mean, %d delay buffers, now %+.1f ps" \
   +    puts [format "clock buffer %s: %s registers %+.1f ps from the mean, %d delay buffers, now %+.1f ps" \
          $name $clock_name $first $stage $lag]
      }
   -  puts "far-sink buffers: $inserted delay buffers ahead of early ones"
   +  puts "far-sink and port leaf buffers: $inserted delay buffers ahead of early ones"
   +}
   +
   +# the database names of the registers on port paths: the first ones behind
   +# each timed input and the last ones ahead of each timed output
   +proc port_register_clock_pins {} {
   +  set found {}
   +  foreach port [concat [all_inputs] [all_outputs]] {
   +    set port_pin [[sta::top_instance] find_pin [get_name $port]]
   +    if {[sta::is_clock $port_pin] || [sta::pin_sim_logic_value $port_pin] in {0 1}} continue
   +    if {[get_property $port direction] eq "input"} {
   +      set ends [get_fanout -from $port -flat -endpoints_only]
   +    } else {
   +      set ends [get_fanin -to $port -flat -startpoints_only]
   +    }
   +    foreach pin $ends {
   +      if {[get_property $pin is_port]} continue
   +      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
   +    }
   +  }
   +  return $found
    }
    
    proc far_sink_lag_ps {pins mean} {
