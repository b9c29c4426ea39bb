Eleuthera-FSYNC integration notes
=================================

Eleuthera-FSYNC (``fsync``) is the frame synchronizer of one 200G carrier of
four 8 GBd subcarriers. It is a hard block in ASAP7 of 214.110 by 474.930 um,
built from its own top logic and four instances of the hardened partition
``fsync_subcarrier``, and the chip carries two of them, one per carrier. The
ports and registers are given in the interface manual (Eleuthera-FSYNC
interface), and the design, floorplan, budgets and power grid in the
specification (Eleuthera-FSYNC specification).

Clocks
------

=============  =========  ===============================================  =====
Port           Frequency  Source                                           Edge
=============  =========  ===============================================  =====
``clk``        1.0 GHz    core clock                                       west
``axi_clk``    500 MHz    ``clk`` divided by two in the chip's clock       north
                          controller
=============  =========  ===============================================  =====

The block times ``clk`` and ``axi_clk`` as synchronous clocks and has no
synchronizer between them. The chip must therefore deliver ``axi_clk`` with
its rising edges aligned to alternate rising edges of ``clk`` at the block's
pins. The ``s_axi_`` and ``lock_`` ports are timed against ``axi_clk`` as it
arrives at its pin, and the chip's AXI4-Lite master must be timed against the
same clock.

The skew allowed between ``clk`` and ``axi_clk`` at the block's pins
comes from the register-to-register paths between the two clocks, timed
flat (``make flat_timing``, its section on clock pin skew). A clock that
reaches its pin later gains setup and loses hold on the paths that it
captures, and loses setup and gains hold on those that it launches. On the
databases of the recorded run of commit 24a2c9b (runs/axi-clock-leaves.rst)
the paths bound it to:

=====  ====================================  ====================================
       ``axi_clk`` after ``clk``, at most    ``axi_clk`` before ``clk``, at most
=====  ====================================  ====================================
SS     140.7 ps (hold, core to AXI)          69.1 ps (hold, AXI to core)
TT     83.6 ps (hold, core to AXI)           47.1 ps (hold, AXI to core)
FF     49.5 ps (hold, core to AXI)           33.6 ps (hold, AXI to core)
=====  ====================================  ====================================

That is, the chip must hold ``axi_clk`` within 49.5 ps after and 33.6 ps
before the aligned ``clk`` edge at the block's pins, at the fast corner,
beyond the 8 ps hold and 30 ps setup uncertainty that the block's
constraints already take. The setup slack of the same paths is 204.0 ps or
more, so hold binds on both sides: the AXI register file's pilot settings
into the core domain's copies (``pilot_x`` to ``core_pilot_x``) and the
status and metric registers into the AXI read data (``s_axi_rdata``).

The block's own trees start at its clock pins. Inside it, the top drives
each partition's clock pin early by the partition's insertion delay, so the
block presents one mean arrival at its registers. The hand-off has no
Liberty model of the whole block, so the insertion delay from each clock
pin, the mean arrival at the block's registers (``signoff`` clocks,
recorded run of commit 24a2c9b), is given here for the chip's tree to
balance against:

=====  ===========  ===========
       ``clk``      ``axi_clk``
=====  ===========  ===========
SS     317.4 ps     310.6 ps
TT     247.2 ps     248.0 ps
FF     210.2 ps     214.7 ps
=====  ===========  ===========

These are means over the registers of each clock; the skew bounds above
count from the pins.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and may be asserted and released at any time, because each passes
through two flip-flops of its own clock inside the block. The chip must hold
each low for at least 4 cycles of its own clock, with that clock running. A
reset pulsed while its clock is stopped is not seen.

Either reset can be applied alone, and the interface manual (Resets) states
what each does at the ports. After ``axi_rst_n`` every setting is back at its
default and ``CONTROL.ENABLE`` is 0, so software must program the block again
and set ``ENABLE`` before it can lock.

In functional use ``test_mode`` and ``scan_en`` are held at 0.

Ports and timing
----------------

The ``eq_`` inputs lie on the west edge and the ``cr_`` outputs on the east
edge, each subcarrier's group opposite its partition, which suits an equalizer
to the west of the block and carrier recovery to the east. AXI4-Lite, the lock
outputs, ``axi_clk`` and ``axi_rst_n`` are on the north edge, and the test
ports on the south edge. The ``eq_`` inputs reach the partitions and the
``cr_`` outputs leave them through buffers only.

The chip's side of every port budget is in the specification (Timing
budgets). The chip times the block's ports flat, on the top's netlist and
parasitics with the partitions' netlists, or on the partitions' timing
models with the margins that these notes give.

Power and bumps
---------------

The block has one supply, VDD and VSS, and takes it only through bumps of a
50 um array over its whole area, at the positions and rails given in the
specification (Power grid and IR drop). The bump pads lie above M9 and are
not part of the block's layout, so the chip draws them. The block must be
placed so that the chip's bump array puts a bump of the right rail on each of
the block's bump positions. The IR limit of the block (3% per rail at 1.25
times the power-virus power) counts from the bumps, and the drop in the
bumps and the package is the chip's.

The macro power used for the analysis is an estimate of 12 mW a partition
and 4.8 mW at the top, 52.8 mW in all. The figures below come from the
recorded run, ``make signoff`` with ``--record`` from a clean clone of
commit 24a2c9b (runs/axi-clock-leaves.rst), each
level's ``signoff`` power and IR checks on the routed netlist, the power
virus in the sign-off run and the sustained workload in a second run of
its own.

=========================  ============  ============  ============  ============
Figure                     virus         sustained     limit         run
=========================  ============  ============  ============  ============
partition power            43.01 mW      40.39 mW                    ``signoff``
partition drop VDD / VSS   0.421/0.432%  0.390/0.349%  0.6%          ``signoff``
block power (top run)      187.2 mW      178.2 mW                    ``signoff``
top drop VDD / VSS         1.703/1.750%  1.598/1.642%  1.8%          ``signoff``
worst instance at 1.25x    2.728%        2.488%        3%            ``make ir_table``
=========================  ============  ============  ============  ============

The top's run counts each partition at the partition's own run of the same
workload. The per-instance figure adds the top's worst drop at a
partition's supply pins to the partition's own worst drop and scales the
sum to 1.25 times the power. Cell power (total less macros) is 1.097 times
higher on the virus in the partition and 1.076 times in the whole block,
while the top's own cells draw 0.871 times the sustained workload's,
since the virus's complementing words leave the metrics nearly still. The
IR maps of both workloads are in the hand-off (``ir_maps/``).

Modes and test
--------------

=====  =============  ===========  ======================================
Mode   ``test_mode``  ``scan_en``  Clocks
=====  =============  ===========  ======================================
func   0              0            ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
shift  1              1            both at 100 MHz from the tester
=====  =============  ===========  ======================================

The block has 40 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 31
belong to the partitions (chain 8i + c is chain c of ``u_subcarrier_i``),
chains 32 to 37 to the top's core domain, and chains 38 and 39 to its AXI
domain. Each chain stays in one clock domain. In test mode the reset
synchronizers are bypassed, so the reset pins reach the logic directly.
Capture cycles (``test_mode`` at 1 and ``scan_en`` at 0) are not a constrained
mode of the block. ``scan_out`` is low until the chains are stitched.

Hand-off views
--------------

``make handoff`` collects the views of the signed-off databases into
``build/handoff``, with a folder for each level and one for the IR maps. It
is the last item of ``make signoff``, so one clean rebuild gives the design
and its views together. Nothing is rebuilt for it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - Cells
     - Content
   * - GDS
     - ``fsync``, ``fsync_subcarrier``
     - layout of the routed design, with the partition merged into the
       top. Bump pads are not drawn.
   * - LEF
     - ``fsync_subcarrier``
     - abstract with pins by edge, obstructions and supply pins on M6, as
       the top places it
   * - Liberty
     - ``fsync_subcarrier``
     - timing models at SS, TT and FF, each written in a session of its own
       corner from the routed parasitics
   * - netlist
     - ``fsync``, ``fsync_subcarrier``
     - Verilog of the routed design, scan stitched
   * - SPEF
     - ``fsync``, ``fsync_subcarrier``
     - the parasitics that ``signoff`` extracted at SS, TT and FF in its
       run on the routed database; the top's hold its own nets, with the
       partitions as macros
   * - SDC
     - ``fsync``, ``fsync_subcarrier``
     - the constraints of each mode (``func``, ``shift``) as written by the
       timer on the routed level, so that each port delay names the
       register it counts from (chosen at SS)
   * - IR maps
     - ``fsync``, ``fsync_subcarrier``, whole block
     - static drop per rail for the power virus and the sustained workload

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. The top has no LEF abstract or Liberty model of
its own in the hand-off, and the bump pattern is the one given in the
specification (Power grid and IR drop).

``MANIFEST.tsv`` has a row for every file, with its path in the folder, its
size in bytes, its SHA-256, the make target that wrote it, its source and
the commit of the checkout. The commit ends in ``-dirty`` when a tracked
file differed from it. The manifest is written only when every expected
file is present and not empty.

What is built
-------------

The flow takes the partition from synthesis to GDS (``make final``): scan
chains stitched by placement, clock tree, routing, a repair of the last
residuals on the routed wires, fill, extraction, the routed netlist, SPEF
and the layout, and from the routed database its LEF and timing models at
SS, TT and FF, each written in a session of its own corner from
constraints without input drivers. Those models hold the partition's
propagated clock tree in their arcs, 220.1 ps of mean insertion at SS and
150.0 ps at FF in the recorded run of commit 24a2c9b. The top's stages run
on those views, and the top delays its own trees so that its registers meet
the partitions' mean arrival. In that run both levels are signed off by
``signoff`` (SIGNOFF PASS), and every project check passes.

The timing models were judged against flat timing on that run
(``scripts/flat_timing.tcl``: the top and all four partition netlists with
their extracted parasitics, one session a corner and mode). At the
partition pins compared, flat timing read slack lower than the views by at
most the figures below, so the models are optimistic there by as much.

=====  ==============================================  ===============================================
       setup                                           hold
=====  ==============================================  ===============================================
SS     96.1 ps, ``u_subcarrier_1/ctrl_pilot_y[52]``    42.2 ps, ``u_subcarrier_0/peak_phase_x[0]``
TT     68.1 ps, ``u_subcarrier_1/ctrl_pilot_y[52]``    48.5 ps, ``u_subcarrier_2/peak_valid``
FF     51.7 ps, ``u_subcarrier_1/ctrl_pilot_y[52]``    32.9 ps, ``u_subcarrier_2/peak_valid``
=====  ==============================================  ===============================================

The cause was traced on the databases of the clean run of commit 16e2979
(runs/views-against-flat.rst). Each setup and hold value of a model is
one number, timed with an ideal input edge and without the 5% derates. At
the ``ctrl_`` pins the top drives edges of up to 248 ps at SS into hold
buffers whose delay follows the edge (75 ps with an ideal edge, 160 ps at
248 ps), which flat timing sees and the model does not; the derates cost
17 to 24 ps of setup and 15 to 20 ps of hold at every ``in_`` pin at SS.
At the outputs the model's clock-to-output arc holds only the late delay,
and up to 20.8 ps of the table's output hold figures come from comparing
pin slack properties, which can read above the worst path through an
output pin. An integrator who times the top on the models should keep
these margins at the partition pins, or time flat. A trial writer that
times setup from a budgeted edge, with the derates, put every input pin's
setup gap on the pessimistic side (``in_`` pins by 4 to 6 ps) and the
``in_`` pins' hold within 1.2 ps; it changes the top's inputs and is not
in the flow. In the recorded run of commit 24a2c9b flat timing met setup
(+20.8 ps at SS, inside a partition) and hold (+14.0 ps at FF) everywhere.

What rests on estimates
-----------------------

- SRAM power. The analysis gives each ``fakeram_256x128`` 3.0 mW and each
  ``fakeregfile_64x64`` 1.2 mW (specification, Power grid and IR drop),
  52.8 mW of the block's 187.2 mW on the power virus; the kit's views carry
  only placeholder energies, which the flow's run-time copies leave out.
  The power figures, the IR drop, the maps and the per-instance table rest
  on these powers.
- Macro timing. The kit gives both memories one Liberty view, used at every
  corner. The constraints derate its cell delays by 10% early and late,
  twice the standard cells' 5%, in place of slow and fast views.
- Size. The plan estimated about 24,000 cells a partition and 16,000 at the
  top. The RTL synthesizes to 50,412 cells a partition (53,458
  placed with scan, the tree and the repairs) and 17,534 at the top (25,942
  placed), 239,774 placed cells in the whole block, at the shortest allowed
  correlation length (12). The outline was computed from that netlist at
  the RTL freeze, so the die (214.110 by 474.930 um) is the measured size,
  not the plan's estimate.
- Partition timing models. They are optimistic against flat timing at the
  partition pins by the margins given above; flat timing is the reference.

The outline, die size and bump count are fixed at the RTL freeze of commit
86883b4 (die 214.110 by 474.930 um).
