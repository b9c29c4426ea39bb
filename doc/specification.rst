Eleuthera-FSYNC specification
=============================

Eleuthera-FSYNC is the frame synchronizer of one 200G carrier in a
point-to-multipoint coherent optical DSP. The carrier holds four digital
subcarriers of 8 GBd each. For every subcarrier the block finds the 32-symbol
QPSK pilot at the start of each frame, and the top fuses the four correlation
metrics into one frame timing. Each subcarrier's timing and frequency are
tracked, and its symbols leave realigned, with a frame marker, toward carrier
recovery. The process is ASAP7 and the core clock runs at 1.0 GHz. Ports and
registers are given in the interface manual (Eleuthera-FSYNC interface), and
this manual uses its names and its slot numbering.

Levels
------

==========  ====================  ===============================  ===========================
Level       Module                Instances                        Macros
==========  ====================  ===============================  ===========================
Partition   ``fsync_subcarrier``  ``u_subcarrier_0`` to ``_3``     four ``fakeram_256x128``
Top         ``fsync``             one                              four ``fakeregfile_64x64``
==========  ====================  ===============================  ===========================

The partition is hardened once and placed four times in orientation R0. The
correlation length ``CORR_LENGTH`` (L) is a parameter of the package
``fsync_pkg``, and both levels take it from there. Trial synthesis set it to
12, the value within 12 to 24 that comes nearest the planned 24,000 cells a
partition (the record of that run gives the counts: 67,130 cells at 12 and
73,683 at 16). The partition still holds about 2.8 times the planned count,
mainly in the 32 correlator trees and the 32 squarers of the metric, so the
outline is derived from the synthesized netlist and not from the plan's
estimate. With L = 12 the default ``METRIC_SHIFT`` is 8, so that a clean
pilot quantized to ±6 gives a metric of 162 a subcarrier and a fused peak of
648, well above the default ``FUSED_THRESHOLD`` of 400 (at 9 they would be 81
and 324, below it).

Partition data path
-------------------

Frame slot 0 is the input word that arrives with ``ctrl_frame_start``, and
frames follow every F slots without a new pulse. A pulse in mid-frame starts
a new frame at its word, and the partial frame before it gives no peak. No
peak is sent before the first ``ctrl_frame_start`` after a reset, and a reset
drops the frame in progress.

Quantizer
~~~~~~~~~

Each of the 32 bytes of a valid input word is quantized for the correlator
as q = sat7((x + r) >>> QUANT_SHIFT), with r = 2^(QUANT_SHIFT-1) for a shift
above 0 and r = 0 for a shift of 0, and sat7 limiting to -7 to +7. An invalid
word enters the correlator as zeros. The symbol buffer stores the full 8-bit
symbols.

Pilot correlator
~~~~~~~~~~~~~~~~

The pilot of a polarization is 32 QPSK symbols c_m = a_m + j b_m, with a_m and
b_m of +1 or -1 from the pilot register. Let r_n = I_n + j Q_n be the quantized
symbol of stream index n. For the input word of slot s and each lag j from 0
to 7, the correlation of a polarization is

   C_j(s) = sum over m = 0 .. L-1 of r[8s + j - L + 1 + m] · conj(c[PILOT_OFFSET + m])

so the real part is the sum of a_m I + b_m Q and the imaginary part the sum of
a_m Q - b_m I. For a_m = b_m the two terms are a_m (I+Q) and -a_m (I-Q), and for
a_m = -b_m they are a_m (I-Q) and a_m (I+Q), so each term is a signed choice of
(I+Q) or (I-Q), formed once per received symbol. There are 32 sums (8 lags,
2 polarizations, real and imaginary) of L terms each.

Lag j of slot s lines up pilot symbol ``PILOT_OFFSET`` with stream index
8s + j - L + 1, so the pilot symbol 0 that it tests lies at stream index
8s + j - L + 1 - ``PILOT_OFFSET``. Its symbol position (that index mod N) is
the position that the metric of this lag stands for.

After a change of the pilot or of ``PILOT_OFFSET`` the metrics of about 4
slots are undefined.

Metric
~~~~~~

The metric of a lag is
min(255, (C_XI² + C_XQ² + C_YI² + C_YQ²) >> METRIC_SHIFT). The eight metrics of
a slot leave on ``metric_data`` (lag j in bits 8j+7:8j), 8 cycles after the
input word is sampled at the partition's port.

Peak detector and pilot phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector keeps, over the metrics of input slots 0 to F-1 of each frame,
the largest metric, its position, and the four correlation values there.
The position is formed with the ``PILOT_OFFSET`` that the peak's own
correlation used, which travels with each metric. On
equal metrics the earlier slot and then the lower lag wins. After the frame a
CORDIC turns (C_XI, C_XQ) and (C_YI, C_YQ) into the phases of the two
polarizations, in 1,024 steps a turn (0 is the positive real axis, and the
phase grows counter-clockwise). All ``peak_`` fields change together in the
cycle of ``peak_valid``, within 32 cycles after the frame's last input slot.
A zero correlation gives phase 0.

The CORDIC runs iteratively, one step a cycle, once a frame. It works in
vectoring mode on x = 16·C_I and y = 16·C_Q, with the angle z in 2^14 steps a
turn:

1. If x < 0, then x := -x, y := -y and z := 8192, else z := 0.
2. For i = 0 to 11: if y ≥ 0, then x := x + (y >>> i), y := y - (x >>> i) and
   z := z + A_i, else x := x - (y >>> i), y := y + (x >>> i) and z := z - A_i.
   Both right-hand sides use the x and y from before the step.
3. The phase is ((z + 8) >> 4) mod 1024.

A_i = round(2^14 · atan(2^-i) / 2π) = 2048, 1209, 639, 324, 163, 81, 41, 20, 10,
5, 3, 1. The x and y registers are 16 bits wide, which holds the largest
value reached (12,521 for a correlation of 336 on both axes). When C_I and C_Q
are both 0 the phase is 0, without the steps above. The phase is within one
step of the true angle for magnitudes of 76 and more.

Symbol buffer
~~~~~~~~~~~~~

Four ``fakeram_256x128`` form one 512-bit row of 16 symbols. The words of
slots 2m and 2m+1 are gathered and written as one row on an even cycle, and
one row is read on an odd cycle, so each macro has at most one access per
cycle. The buffer is a circular delay line of 4,096 symbols (256 rows).

The total delay D counts from the ``in_`` port to the ``out_`` port in
symbols: lane k of output slot s is the symbol of stream index 8s + k - D. The
cycle part of the delay selects the row and the half, and its symbol part
(0 to 7) drives the 8:1 symbol rotator, which holds one spare symbol so that a
slip of one in either direction needs no extra read. D lies between 64 and
4,000. The reset value is 2,048, and a load outside the range is clamped to
it.

The buffer reads exactly as many rows as it writes, one each per two cycles,
and each read brings one word of each half (even and odd words), so a change
of D that needs an extra row or two words of one half in one read pair has
no spare read to serve it. This can happen whenever the cycle part of D
changes and either the new symbol part is not 0 or the cycle part moves by an
odd number of cycles other than +1. A slip that shortens the delay across a
multiple of 8 symbols (once in 8 such slips) is such a change, and so is a
load such as 2,048 to 1,800. Whether an odd move loses a word depends on
whether the marked slot is the first or the second slot of its read pair,
which follows from where the frame falls against the buffer's write cycle.
One or both of the two output words just before
the marked word (frame slots ``ctrl_marker_slot`` - 2 and - 1) then leave with
``out_valid`` low and their lanes that come from the lost input words at
32'h80808080. The marked word and every word after it are
exact. A slip that lengthens the delay, a load that keeps the cycle part or
moves it by an even number of cycles to a symbol part of 0 (such as 2,048 to
1,792), and any fixed delay lose nothing.

Invalid words
~~~~~~~~~~~~~

Every cycle is one slot, and an invalid input word keeps its place in the
stream and in the frame count. It enters the correlator as zeros, and its
validity travels through the buffer as a reserved code. A valid word is
stored with every byte of -128 replaced by -127, and an invalid word is stored
with every byte at -128. On the way out a lane whose X-I byte is -128 is
invalid, and ``out_valid`` is the AND of the eight lanes' validity. Every
output word that holds a symbol of an invalid input word is therefore invalid.
``out_valid`` is also low while the buffer fills, from the reset to output slot
511, and the fill is counted from the first ``ctrl_frame_start`` after the
reset (input slot 0). Words that arrive ahead of input slot 0 enter as
invalid.

As an example, take D = 2,051 (a cycle part of 256 and a symbol part of 3),
long after the buffer has filled, and an input stream in which only slot
1,001 is invalid. Slot 1,001 holds stream indices 8,008 to 8,015.

===========  ================  ==================================  ===========
Output slot  Stream indices    Lanes from input slot 1,001         out_valid
===========  ================  ==================================  ===========
1,257        8,005 to 8,012    3 to 7                              0
1,258        8,013 to 8,020    0 to 2                              0
1,259        8,021 to 8,028    none                                1
===========  ================  ==================================  ===========

The lanes of slots 1,257 and 1,258 that come from slots 1,000 and 1,002 keep
their data, and the lanes from slot 1,001 leave as 32'h80808080. With a
symbol part of 0 the invalid word fills exactly one output word.

Frame marker
~~~~~~~~~~~~

While ``ctrl_track`` is 1, the output word of frame slot ``ctrl_marker_slot``
is marked. A load of ``ctrl_delay`` and every slip take effect at a marked
slot (at frame slot ``ctrl_marker_slot``, whether ``ctrl_track`` is 1 or not),
so the marked word is the first word built with the new delay. Lane 0 of a
marked word is then pilot symbol 0, because the top chooses the delay as
D = 8·``ctrl_marker_slot`` - p (mod N) for a pilot at position p, and the loop
keeps that relation as the pilot moves.

Tracking loop
~~~~~~~~~~~~~

The loop runs while ``ctrl_track`` is 1. A load of ``ctrl_delay`` clears the
timing NCO, the integrators, the pending slip and the frequency estimate in
the cycle of ``ctrl_delay_load``, and so does ``ctrl_track`` at 0. From that
cycle the loop works with the loaded delay, although the buffer reads with
the old one until the next marked slot.

The predicted pilot position is pred = (8·``ctrl_marker_slot`` - D + pending)
mod N, where D is the delay that the loop works with and pending is a slip
(-1, 0 or +1) that the NCO has asked for and that has not yet taken effect.
The NCO phase φ is a signed 32-bit fraction of a symbol (2^32 is one symbol),
so it wraps at ±0.5 symbol, and the estimated pilot position is pred + φ.

A frame qualifies when ``peak_metric`` is at least ``TRACK_THRESHOLD`` and the
peak lies within 4 symbols of pred, compared modulo N. For a qualified frame:

1. The timing error is e = wrapN(p - pred) - φ, in 2^-32 symbol units
   (wrapN takes the difference into -N/2 to N/2 - 1).
2. φ := φ + x, with the proportional step x = e >>> KP_SHIFT limited to
   -2^31 to 2^31 - 1 (half a symbol), and the integrator I := I + (e >>>
   KI_SHIFT). I is in symbols a cycle (2^-32 units) and is limited to ±2^24.
3. The frequency error is d = 32·(wrap(θX - θX') + wrap(θY - θY')) - f, where θ'
   is the phase of the previous frame, wrap takes a 10-bit phase difference
   into -512 to 511, and f is the frequency estimate (16 bits, signed, in
   1/64 phase step a frame). Then f := f + g, saturated to 16 bits, where g is
   d / 2^KF_SHIFT rounded away from zero ((d + 2^KF_SHIFT - 1) >> KF_SHIFT for d ≥ 0,
   d >>> KF_SHIFT for d < 0), so that any nonzero d moves f by at
   least one and f settles on the true value from either side. This step only
   runs when the previous frame qualified too.

A frame that does not qualify leaves φ, I and f as they are. Every cycle φ
:= φ + I. When an addition carries φ past +0.5 symbol, pending becomes +1 (the
pilot has moved one symbol later), and past -0.5 symbol -1. At the next marked
slot D := D - pending and pending := 0, so a slip happens at a frame boundary
and at most once a frame. The error stays continuous through a slip, because
pred includes pending.

In detail, each addition forms the exact sum t = φ + x. If t ≥ 2^31, then
φ := t - 2^32 and pending := pending + 1. If t < -2^31, then φ := t + 2^32 and
pending := pending - 1. A carry that would take pending beyond ±1 instead
holds φ at the limit it crossed (2^31 - 1 or -2^31) and leaves pending alone.
The error e lies within ±4.5·2^32, and the proportional step is limited to
half a symbol, so an addition carries at most once. A limited step of exactly
half a symbol from φ = 0 ends at 2^31 - 1 with no carry. The update of a qualified frame
happens in one cycle, at most 16 cycles after ``peak_valid``, and the per-cycle
addition skips that cycle. The partition makes it 15 cycles after the cycle
in which ``peak_valid`` is high at its port.

With these definitions a constant offset drives f to its true value and no
further, a lone frame with a misplaced peak moves nothing, and a one-symbol
step of the pilot causes exactly one slip. The proportional gain per frame is
2^-KP_SHIFT, and the integral gain per frame is F·2^-KI_SHIFT. The loop's
overshoot stays below half a symbol for a damping factor of 0.5 or more, that
is 2^-KP_SHIFT ≥ sqrt(F·2^-KI_SHIFT), which the defaults meet (1/8 and 1/64
at F = 256).

``peak_limit`` is high while D lies outside 256 to 3,840.

Rules at the edges of the loop:

* "Within 4 symbols" means abs(wrapN(p - pred)) ≤ 4.
* A frame that does not qualify keeps its per-cycle addition. Only the cycle
  of a qualified update skips it.
* A loaded delay reaches the buffer at the next marked slot, and a slip that
  is pending there is made on it. The loop's first frame is the one after the
  frame that completed CONFIRM, and it is judged against the loaded delay.
  When its update comes before that marked slot, its slip lands on the load.
  A slip uses pending as it stands at the edge 9 cycles before the marked
  word is sampled at ``out_``, and ``peak_delay`` shows the new delay from 7
  cycles before it.
* When a slip would take D outside 64 to 4,000, no slip is made and pending
  is kept.
* The flag that the previous frame qualified and the previous phases θ' are
  cleared with the rest of the loop state.
* ``out_freq`` takes f at each marked word and holds it otherwise, also after
  the lock is lost.
* The correlator's history before the first slot after a reset counts as
  zeros.

The estimator and filter registers sit behind a clock gate whose enable is
the update strobe OR the reset, so a reset clears them too.

Top
---

Deskew and lag rotator
~~~~~~~~~~~~~~~~~~~~~~

Each partition's metric stream is captured at the top and written into its
``fakeregfile_64x64`` every cycle. A deskew of c cycles (1 to 63) reads the
entry c cycles after its write into an output register, and a deskew of 0
takes a register bypass with the same latency. An 8:1 lag rotator follows,
driven by the symbol part r of the deskew: output lag j is lag j - r of the
current word for j ≥ r, and lag j - r + 8 of the previous word otherwise. In
the first word after a change of c, lags j < r take the word read with the
old deskew. The deskew of a subcarrier in symbols is 8c + r, from 0 to 511.

Fusion and peak search
~~~~~~~~~~~~~~~~~~~~~~

A pipelined adder tree sums the four deskewed metrics of each lag into a
10-bit fused metric. The running peak search keeps the largest fused metric
of each frame and its position, with the earlier slot and lower lag winning
ties. The compare and update close in one cycle. The position is expressed in
the partitions' input slots, as for ``peak_position``, and stands for the
subcarrier with the least deskew. It is formed with the ``PILOT_OFFSET`` with
which the partitions correlated the peak's slot, which the top delays to
match the metric path.

Metric latency
~~~~~~~~~~~~~~

==============================================  ======
Stage                                           Cycles
==============================================  ======
partition input register and quantizer          2
(I+Q), (I-Q), sign choice, tree, final adder    3
squares, sum, scaling, output register          3
top capture register                            1
deskew RAM write and read, or its bypass        2
lag rotator                                     1
fusion adder tree, peak search register         2
total                                           14
spare against the limit of 16                   2
==============================================  ======

The path is counted from the last correlated pilot symbol at the partition's
``in_`` port to its fused metric at the peak search, with zero deskew. The
buffer read offsets are computed from this latency (``METRIC_LATENCY`` in
``fsync_pkg``). It is fixed at 14 and leaves 2 cycles of margin.

Joint estimator
~~~~~~~~~~~~~~~

Once a frame, after the four ``peak_valid`` pulses, the estimator takes the
four peak positions p_i and metrics. In HUNT and CONFIRM it sets the deskews:
with rel_i = wrapN(p_i - p_0) for every subcarrier whose peak metric reaches
``TRACK_THRESHOLD`` and late the largest rel_i, the deskew of subcarrier i is
late - rel_i, limited to 511. A subcarrier below the threshold keeps its last
deskew. New deskews take effect at the next frame boundary.

At the change to LOCK it chooses the delays. With P the fused position of
the frame that completed CONFIRM and deskew_i the deskews that this frame was
fused with, the latest subcarrier gets D = 1,792 + ((-P) mod 8), the
marker slot is ((D + P)/8) mod F, and subcarrier i gets D + deskew_i. These sit
near the middle of the buffer, far from both guard limits.

In LOCK the partitions' loops own the delays. The estimator follows them at
every frame boundary: deskew_i = D_i - min D, and the expected fused position
of a frame fused with these deskews is 8·``MARKER_SLOT`` - min D (mod N). So
skews that drift while the loops track them keep the four peaks on one lag.

The estimator also forms ``FREQ_i`` with one multiplier shared in turn by the
four subcarriers, as (``cr_freq_i`` × ``FREQ_SCALE``) >> 8, rounded down and
saturated to 16 bits. It takes at most 64 cycles.

Rules at the edges of the estimator:

* In HUNT, p_0 is the reference for the wrap even when subcarrier 0 is below
  the threshold. With no subcarrier above the threshold, every deskew is
  kept. While ``ENABLE`` is 0 the machine stays in HUNT and the deskews are
  still set every frame.
* The rule that sets the deskews follows the state in which the frame was
  seen. The following rule of LOCK is limited to 511 as well.
* Deskews set from the peaks of frame k take effect at frame k + 2. A frame
  in CONFIRM counts towards ``CONFIRM_FRAMES`` only when the deskews that its
  own peaks give equal both the deskews that it was fused with and those
  already in effect for the next frame. Otherwise it fails like a frame off
  position. The change to LOCK therefore takes P and deskews that come from
  the same peaks, and so do the first two LOCK frames.
* After the change to LOCK, a partition's ``peak_delay`` still shows the old
  delay until its load takes effect at its first marked slot. The estimator
  therefore keeps the deskews chosen at the lock, and follows D_i from the
  peaks of the second frame after the one that completed CONFIRM, when every
  partition's ``peak_delay`` holds the delay of its first marked slot after
  the load (the loaded delay or one symbol from it).
* The expected fused position of a LOCK frame is 8·``MARKER_SLOT`` - B
  (mod N), where B goes with the deskews that the frame was fused with. For
  the deskews taken at the change to LOCK, B is the latest subcarrier's D
  (so the first LOCK frames expect P), and for deskews that follow the
  loops, B is min D of the frame whose ``peak_delay`` values gave them.

Lock state machine
~~~~~~~~~~~~~~~~~~

==========  ====================================================  ===========
State       Leaves when                                           To
==========  ====================================================  ===========
HUNT        fused peak ≥ ``FUSED_THRESHOLD``                      CONFIRM
CONFIRM     a frame whose fused peak is below the threshold,      HUNT
            more than 1 symbol (mod N) from the last one, or
            whose own deskews differ from those it and the next
            frame are fused with
CONFIRM     ``CONFIRM_FRAMES`` frames matched in a row            LOCK
LOCK        ``MISS_FRAMES`` missed frames in a row                HUNT
LOCK        any ``peak_limit``                                    HUNT
any         ``ENABLE`` is 0, or a *restart* register is written   HUNT
==========  ====================================================  ===========

CONFIRM compares each frame with the one before it, so a pilot that drifts by
one symbol a frame still locks. The frame that started CONFIRM does not count
towards ``CONFIRM_FRAMES``, and a failed frame returns to HUNT without
starting a new CONFIRM. In LOCK a frame is missed when the fused peak is
below the threshold or more than 1 symbol (mod N) from the expected
position. Each frame's decision sees an AXI write whole, the setting
together with its restart, and a write that reaches the core after a
decision restarts the machine at the next one. Frame markers are sent only
in LOCK. On leaving LOCK the partitions stop tracking and hold their delays,
and the next lock chooses centred delays again.

Clocks, resets and modes
------------------------

========  ===========  ====================  ============================================
Clock     Port         Period (func)         Holds
========  ===========  ====================  ============================================
core_clk  ``clk``      1.0 ns                everything but the AXI slave
axi_clk   ``axi_clk``  2.0 ns                AXI slave, register file, ``lock_`` outputs
========  ===========  ====================  ============================================

The two clocks are synchronous (axi_clk is clk divided by two outside the
block, with aligned rising edges), and they are timed together. The
``s_axi_`` and ``lock_`` ports are timed against axi_clk as it arrives at its
pin. Settings are copied every cycle from the register file into core-clock
shadow registers at the top, so no partition port carries data launched on
axi_clk. Core pulses bound for the AXI side last two cycles, so that an AXI
edge sees each.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at the top strip, and a spine in the west
margin reaches each partition's clock pin at the middle of its west edge. The
partition's own tree has an insertion delay of at most 250 ps at SS, and its
port registers are clocked within 30 ps of the tree's mean arrival. The top
drives each partition's clock pin early by that partition's insertion delay,
so partition and top registers share one mean arrival and the port budgets
of the two levels add up across the boundary. ``axi_clk`` enters on the north
edge, and its tree is balanced against the core tree at the registers that
pass data between the domains. Flat timing across the hierarchy, a project
script, is the judge of both.

The partition's tree is built from SLVT buffers on M4 to M6, its sinks
clustered in groups of at most 12 within 20 um, with a repeater every 40 um
of tree wire, and each clock gate is the kit's SLVT ``ICGx2``, whose shorter
branch leaves the enable paths more time than the smallest gate. A branch
buffer that falls on a memory is moved by the legalizer to the channel
beside it, at most 17 um away. The tree builder's own obstruction handling
is not used, because it moves such a buffer back along its branch, up to
125 um from its sinks. A rail that ends at a memory or at the core's edge is
fed from one end only, and a quarter strap pitch (1.08 um) from its M5
strap it drops as much as a rail fed from both ends does at its middle. A
clock buffer that the legalizer leaves on such a rail farther than that from
the strap is moved onto the strap. Wire delay
shrinks less from SS to FF than cell delay, so a register at the end of a
long leaf wire is early against the mean at SS and late at FF, and a port
register there narrows its port's window at both corners. Every register
farther than 30 um from its clock buffer therefore gets a buffer of its own
beside it after the tree is built. The four buffer memories are taken off the
clock while the tree is built and are then each hung on the register leaf
net whose buffer lies nearest their clock pin, one memory a leaf, so that
they are clocked with the registers and not ahead of them. A strong buffer at the clock pin drives
the run to the roots of the tree, and the partition's flow writes the mean
arrival at its registers beside each timing model.

At the top, the deskew memories are treated alike, and each partition's clock
pin is driven by a buffer of its own at the pin, fed from the clock port, so
that the pin sees the clock about one partition tree ahead of the top's
registers. A chain of buffers ahead of the root of each of the top's trees
then delays the top's registers to the partitions' registers, which lie at
their pin's arrival plus the partition's written insertion delay. Both trees
take the same target, 10 ps after the partitions at SS, because the top's
trees shrink more from SS to FF than the partitions' (by a third against a
quarter on placement estimates), which would leave the top's registers early
at FF.

As in the partition, every top register farther than 30 um from its clock
buffer gets a buffer of its own beside it. That buffer then takes its input
from the nearest leaf of the same clock whose output arrives within 10 ps of
its own leaf's and which hangs from the same net above its chain of buffers,
the clock port's for a free tree or a clock gate's output for a gated one,
so that no register passes from one tree to another. Where that leaf lies
within 30 um of all the buffer's registers, the registers go onto the leaf
and the buffer is removed, since it would clock them a stage late.

A buffer fed so drives a few registers over a short wire and runs ahead of
its clock's tree. So do the four leaves of axi_clk's free root, which carry
the AXI slave's registers, most of the top's AXI port registers among them,
beside the clock gates of the pilot and settings registers. The registers
behind those gates are most of axi_clk's and set its mean arrival. Where the
registers of a far-sink buffer, or of a leaf buffer of the tree builder that
clocks a port register, arrive more than 7.5 ps (half the 15 ps step of a
delay buffer) before their clock's mean on placement estimates, delay
buffers are added beside that buffer one at a time, until they no longer do
so. They go ahead of a far-sink buffer (three at most), and between a leaf
buffer and its registers (six at most), so that the clock gates on the leaf
keep their arrival.

Resets
~~~~~~

Each clock has its own reset, ``rst_n`` for the core domain and ``axi_rst_n``
for the AXI domain. Each passes through two flip-flops of its own clock as
data, with no asynchronous clear. The logic therefore sees both the
assertion and the release on clock edges, and every path from the
synchronizer is timed. A
reset must be held low for at least 4 cycles of its own clock with the clock
running. The top sends the core reset to every partition as a registered
signal on the partition's ``rst_n``, which is synchronous and stays low for at
least 2 cycles.

Registers that need a reset use a synchronous one, because no ASAP7 scan flop
has an asynchronous reset, and datapath registers have none. The enable of
every functional clock gate includes its domain's reset, so gated registers
are reset too. In test mode both synchronizers are bypassed, and their four
flip-flops are the only ones that are not scan flip-flops.

At the top, a gate by which a register takes its synchronous reset, and
which drives only that register, is moved onto the register after global
placement where it stands more than 20 um away, as where its data comes
from a distant partition pin. The buffers on the reset paths are then
removed, and the electrical repair builds the reset's buffer tree from the
placed loads (``flow/top/reset_gates.tcl``).

The interface manual (Resets) gives the behaviour at the ports, which is, in
short:

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 30

   * - Reset alone
     - Clears
     - Seen at the ports
     - Left running
   * - ``rst_n``, at least 4 ``clk`` cycles
     - lock state machine (to HUNT), joint estimator, fused peak search, and
       in every partition the peak detector, the tracking loop, the buffer
       delay (to 2,048) and ``cr_freq_i`` (to 0)
     - ``cr_valid_i`` and ``cr_marker_i`` are low as sampled from the third
       edge after the one that first samples ``rst_n`` low until the buffer
       has filled again, 512 cycles after input slot 0
     - register file and AXI slave. Accesses complete normally, status
       registers read their reset values, and settings apply from the first
       cycle after the release.
   * - ``axi_rst_n``, at least 4 ``axi_clk`` cycles
     - AXI slave, register file (every setting to its default), pending events
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low as
       sampled from the third AXI edge after the one that first samples
       ``axi_rst_n`` low, up to the second edge after the one that first
       samples it high. A transfer started at that last edge is accepted at
       the next, and one in flight at the assertion is dropped with no
       response.
     - core. With ``CONTROL.ENABLE`` back at 0 the lock state machine returns to
       HUNT at the next frame boundary and the markers stop, while symbols
       keep flowing through the buffers.

After ``rst_n`` the slots are counted afresh from the first edge at which it
is sampled high (interface manual, Word slots).

Modes and scan
~~~~~~~~~~~~~~

=====  =============  ===========  ========  ===========
Mode   ``test_mode``  ``scan_en``  ``clk``   ``axi_clk``
=====  =============  ===========  ========  ===========
func   0              0            1.0 GHz   500 MHz
shift  1              1            100 MHz   100 MHz
=====  =============  ===========  ========  ===========

Test mode bypasses the reset synchronizers, and every clock gate takes
``scan_en`` as its test enable. At the top, the flow builds the buffer tree
by which ``scan_en`` reaches every register and clock gate with at most 40
loads a buffer. The block has 40 chains:

===============  ==============================================  ==========
Top chains       Flip-flops                                      Clock
===============  ==============================================  ==========
0 to 31          chain c of ``u_subcarrier_i`` is chain 8i + c   core_clk
32 to 37         top, core domain                                core_clk
38 and 39        top, AXI domain                                 axi_clk
===============  ==============================================  ==========

A chain holds flip-flops of one clock domain only. The tester shifts at
100 MHz and loads all 40 chains at once, so a pattern takes 10 ns for each
flip-flop of the longest chain. The requirements set no test time. This
specification assumes 2,000 patterns for stuck-at and transition faults with
full scan and no compression, and budgets 20 ms of shift a die for them, so
one pattern may take 10 µs to load. A chain therefore holds at most 1,000
flip-flops, and each clock domain of a level needs at least its flip-flops
over 1,000 chains, rounded up. If the chip's test plan sets another budget,
the bar follows from it in the same way.

=================  ==========  =============  ======  =============
Domain             Flip-flops  Chains needed  Chains  Longest chain
=================  ==========  =============  ======  =============
partition          5,955       6              8       745
top, core_clk      3,195       4              6       533
top, axi_clk       684         1              2       342
=================  ==========  =============  ======  =============

The partition's 8 chains are fixed by its ports, and with 744 or 745
flip-flops each they meet the bar. The block loads a pattern in 7.45 µs. A
budget under that would need a ninth chain in every partition, and so new
scan ports at both levels. The lengths are those of the scan shift
simulation of both routed netlists (``make scan_shift``), and the floorplan
check holds every partition chain to the bar.

Chains are stitched by placement. The flip-flops that drive clock-gate
enables and synchronous resets are spread over different chains, as
proposed in "Novel algorithm for scan insertion" (Proposed solution). A
pattern often needs several of them at set values at once, and spread over
the chains they avoid most of the care-bit conflicts that a decompressor or
a shared scan input, if the chip adds one, would cause.

Timing budgets
--------------

The signoff corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also
checked at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps. At most
32% of the cells may be SLVT.

Port delays count from the mean clock arrival at the registers, which is the
same at both levels (Clock tree). Minimum input and output delays are 0. At a
registered port the time left inside is the period less the outside budget
and the 30 ps of setup uncertainty, before the register's own setup or
clock-to-output time. The ``eq_`` and ``cr_`` ports have no register at the top,
and their inside figure is the part of the partition's outside budget that
the top takes.

=================================  =========  ========  =======  =========================================
Ports                              Level      Clock     Outside  Inside
=================================  =========  ========  =======  =========================================
``eq_`` inputs                     top        core_clk  450 ps   50 ps to the partition's ``in_`` pin
``in_`` inputs                     partition  core_clk  500 ps   470 ps
``out_`` outputs                   partition  core_clk  450 ps   520 ps
``cr_`` outputs                    top        core_clk  400 ps   50 ps from the partition's ``out_`` pin
``metric_``, ``peak_`` outputs     partition  core_clk  700 ps   270 ps
``ctrl_`` inputs                   partition  core_clk  700 ps   270 ps
``s_axi_`` inputs and outputs      top        axi_clk   1.0 ns   0.97 ns
``lock_`` outputs                  top        axi_clk   1.0 ns   0.97 ns
=================================  =========  ========  =======  =========================================

The ``eq_`` and ``cr_`` ports reach the partitions through buffers only. Each
buffer with its wire across the 5 um margin gets 500 - 450 = 50 ps on the way
in and 450 - 400 = 50 ps on the way out, which only an LVT or SLVT buffer
meets at SS. These 2,124 buffers (4 × 257 inputs and 4 × 274 outputs) are
under 2% of the block's 112,000 cells and barely touch the SLVT limit.

The 700 ps outside the partition on its north ports cover the top's longest
route, from the north edge of ``u_subcarrier_0`` across two partitions to the
strip (about 250 um on M7, with repeaters in the north margin and the
channel), and the top's register. The partition keeps 270 ps and registers
these ports next to their pins.

Floorplan
---------

Die
~~~

The top is a rectangle. The four partitions are stacked from north to south,
all in orientation R0, and each spans the die from west to east with a margin
of 5 um on either side for the top's port buffers. The top's own logic sits in
a strip between ``u_subcarrier_1`` and ``u_subcarrier_2``, because the four
metric streams meet at the fusion tree. Every partition's north pins face
north. The stream of ``u_subcarrier_0`` therefore crosses two partitions to
reach the strip, those of ``u_subcarrier_1`` and ``u_subcarrier_3`` cross one,
and that of ``u_subcarrier_2`` none. The coordinates below are in um from the
die's lower-left corner.

::

         north: s_axi_*, lock_*, axi_clk, axi_rst_n
     470 +-------------------------------------------+
         |  margin                                   |
     465 |  +-------------------------------------+  |
         |  |  u_subcarrier_0                     |  |
     365 |  +-------------------------------------+  |
         |  channel                                  |
     355 |  +-------------------------------------+  |
   west  |  |  u_subcarrier_1                     |  |  east
   eq_*  |  +-------------------------------------+  |  cr_*
     255 |  top strip: deskew RAMs, fusion, peak     |
   clk   |  search, joint estimator, lock FSM, AXI   |
     215 |  +-------------------------------------+  |
         |  |  u_subcarrier_2                     |  |
     115 |  +-------------------------------------+  |
         |  channel                                  |
     105 |  +-------------------------------------+  |
         |  |  u_subcarrier_3                     |  |
       5 |  +-------------------------------------+  |
       0 +-------------------------------------------+
         0  5                                   135  140
         south: scan_in, scan_out, scan_en, test_mode

.. list-table::
   :header-rows: 1
   :widths: 10 70 10

   * - Edge
     - Ports
     - Pins
   * - west
     - ``eq_data_i`` and ``eq_valid_i``, opposite the ``in_`` pins of
       ``u_subcarrier_i``, and ``clk`` and ``rst_n`` at the strip
     - 1,030
   * - east
     - ``cr_data_i``, ``cr_valid_i``, ``cr_marker_i`` and ``cr_freq_i``,
       opposite the ``out_`` pins of ``u_subcarrier_i``
     - 1,096
   * - north
     - ``s_axi_*``, ``lock_state``, ``lock_irq``, ``axi_clk``, ``axi_rst_n``
     - 111
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 82

The top's pin script places every top port by querying the partition's pins.
A partition's 257 input pins lie within its 100 um height, at about 0.4 um a
pin. Partition signals route on M1 to M6 and the top's up to M7. The top
routes over the partitions on M7 and can place repeaters only in the
channels, the strip and the margins. M8 and M9 carry only power.

The global router takes the layer above a block's top obstruction as blocked
too, so with the partition's abstract as written it saw no M7 over the
partitions and overflowed on M3 and M5 there. The top's flow therefore reads
a copy of the abstract without the M6 obstruction and places a routing
obstruction on M6 over each instance itself, which blocks the same layers
(``flow/top/routing_abstract.tcl``). The abstract handed to an integrator is
the partition's own, with the M6 obstruction.

Partition outline
~~~~~~~~~~~~~~~~~

Inside the partition the data flows from west to east. The input registers
and the quantizer sit at the west edge, followed by the correlator array, the
peak detector and the tracking loop. The four ``fakeram_256x128`` (16.72 by
84 um, all signal pins on their west edge on M4) are flush with the south
edge as two facing pairs. In each pair the first macro is mirrored (MY) and
the second is not, so both pin edges face the channel between them, and the
two pairs stand back to back. No macro is turned by 90 degrees. The rotator
and the output registers lie between the macros and the east edge, and the
north pins sit above the macros. ``clk`` enters at the middle of the west
edge, and the scan pins lie on the south edge west of the macros.

::

                 north: metric_*, peak_*, ctrl_*
     100 +---------+-------------------------------+---------+
         |         |  peak detector, tracking loop,|         |
         |         |  north port registers         |         |
      84 | input   +-----+---+-----+-----+---+-----+ rotator,|
   west  | regs,   |RAM 0|   |RAM 1|RAM 2|   |RAM 3| output  |  east
   in_*  | quant-  | MY  |ch |  R0 | MY  |ch |  R0 | regs    |  out_*
   clk   | izer,   |     |   |     |     |   |     |         |
   rst_n | correl- |     |   |     |     |   |     |         |
         | ator    |     |   |     |     |   |     |         |
       0 +---------+-----+---+-----+-----+---+-----+---------+
         0        39                             118       130
           south: scan_*, test_mode, west of the macros

Sizes
~~~~~

Partition utilization is the standard-cell area of the synthesized netlist
with scan flops (taps, fill and decap excluded) over the core area less the
macro footprints and the macro channels. It is 56%, because the die is priced
by area, and the project's floorplan script measures it. It differs from
sign-off's utilisation_pct, which counts macros. The script also reports the
density of the correlator region, which must sit near the same value. The
outline is computed from the frozen netlist at RTL freeze and stays fixed
after that. Until then the sizes rest on the estimate of 3,600 um² of cells
for 24,000 cells.

A macro channel holds the write and read registers of its two macros and
their hold buffers. That is about 520 scan flops of 0.36 um² (2 × 128 write
data, the address and enables, 2 × 128 read data) and the hold cells of the
276 macro inputs, which need about 50 ps of hold at every corner. The pins of
both macros, 532 nets, also leave the channel at its north end on the
vertical layers M3 and M5. A channel of 6 um holds the cells at 56% but gives
those nets only about 290 tracks, and the first global route of the
partition overflowed at the north end of the channels. A channel is
therefore 8 um wide (7.992 um on the routing grid), which gives about 390
tracks.

The partition core is then 3,600 / 0.56 = 6,430 um² of free area, plus
4 × 16.72 × 84 = 5,620 um² of macros and 2 × 8 × 84 = 1,340 um² of channels,
about 13,400 um² in all (for example 134 by 100 um). The macro row is
2 × (16.72 + 8 + 16.72) = 82.9 um wide. Of the remaining 51 um, about 39 um on
the west hold the input registers, the quantizer and the correlator, and about
12 um on the east the rotator and the output registers. The 16 um above the
macros hold the peak detector, the tracking loop and the north port
registers.

The top's own 16,000 cells take about 2,400 um² at the partition's 0.15 um² a
cell, or 2,600 um² with 8% of growth, and its four ``fakeregfile_64x64`` (8.36
by 28 um) take 4 × 234 = 940 um². Across the die's 144 um, a strip of 35 um
would leave 5,040 - 940 = 4,100 um² and run at 59 to 63%. At 40 um it leaves
4,820 um² and runs at 50 to 54%, near the partition's density, and the strip
is therefore about 40 um high. The deskew RAMs stand in it unturned, as two
back-to-back pairs (R0, then MY) west of the north pins of ``u_subcarrier_2``,
at three eighths and seven eighths of the way from the core's west edge to
the first of those pins. Every pin edge of a RAM then faces open strip, and
the strip in front of the north pins is left to the control registers that
feed them. The port buffers and repeaters of the
top stand in the margins and channels, and the strip's figure is an upper
bound.

The channels between partitions are at most 10 um wide, as the requirements
allow, and the estimate takes the full 10 um. Each holds the top's buffers for
the 313 north pins of the partition south of it and the repeaters of the
routes that cross it, a few hundred cells in all. Neither is full, but
together they cost only 2 × 10 × 144 = 2,880 um², about 4% of the die.

The die is 134 + 2 × 5 = 144 um wide and 5 + 4 × 100 + 2 × 10 + 40 + 5 = 470
um high, 67,680 um² in all. The floorplan script snaps the margins, channels
and partition origins to the routing grid. Its figures differ from these by
a fraction of a micron, and a narrower channel lowers the height.

=============================  ===========================
Item                           Size
=============================  ===========================
``fakeram_256x128``            16.72 × 84 um
macro channel                  8 um
partition core                 134 × 100 um (13,400 um²)
channel between partitions     at most 10 um
top strip                      about 40 um high
margin on every edge           about 5 um
die                            144 × 470 um (67,680 um²)
=============================  ===========================

The synthesized netlist replaces the estimate. At ``CORR_LENGTH`` 12 the
partition holds 6,401 um² of cells (50,416 cells), so at 56% its core grows
wider at the planned height, and the die with it.

RTL freeze and the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 86883b4. The outline below was computed by the
floorplan scripts from the netlist that this RTL synthesizes, at 56%
partition utilization by the definition above, and it stays fixed: for a
later netlist the partition's floorplan takes the frozen core width instead
of sizing it, and the floorplan check holds that netlist's utilization
within half a point of 56%. The corrections after the freeze (review table,
rows S7 to S10) change the top's control logic and, in row S10, add 35
register bits to the partition.

Against the estimate, the macro channel is 7.992 um (the routing grid's
nearest step to 8 um, for the nets that leave the channel at its north end),
and the strip is 45.864 um high instead of about 40. At 40.68 um the strip
held the top's cells at about the partition's density, but its global route
overflowed across the strip's height around the eastern pair of deskew
memories, where the 512 pilot registers and their clock gates meet the
memories' read and write registers. On the memories only M6 runs east to
west, and the 5.184 um added to the strip give about 240 more horizontal
tracks on M2, M4 and M6 across it, after the router's 25% reserve. The top's global route then had no overflow (the record of
the top's route), but only by leading 129 nets up to 500 um round through
the partition channels, which broke setup by 1.2 ns after routing. The RAMs
were first placed as two facing pairs on either side of the strip's centre,
and each pair's 8.64 um channel held the pins of both RAMs with no exit but
north and south. In back-to-back pairs west of the north pins, the first
global route of the same strip overflows on 896 edges instead of 3,752
before the router's extra rounds (the record of the top's route).

=============================  ==============================================
Item                           Frozen
=============================  ==============================================
partition outline              203.742 × 100.440 um, 20,463.8 um²
partition core                 199.422 × 96.120 um, 2.16 um inside the outline
macro channel                  7.992 um
channel between partitions     8.424 um
top strip                      45.864 um high
margins                        5.184 um west, east and south, 5.274 um north
die                            214.110 × 474.930 um, 101,687 um²
=============================  ==============================================

Power grid and IR drop
----------------------

There is one supply, VDD and VSS. The bumps form a 50 um array over the whole
block. Bump (i, j) lies at x = 25 + 50i and y = 25 + 50j um from the die's
lower-left corner, and it is VDD where i + j is even and VSS where it is odd.
Each bump is a 20 um square pad above M9, which is not drawn in the block. It
joins the M9 straps of its own rail inside that square, and the IR analysis
feeds each rail along those straps, at a point every 2 um under the pad. On the frozen die of 214.110 by
474.930 um, i runs from 0 to 3 and j from 0 to 8, which gives 36 bumps (18 VDD
and 18 VSS), and the top's sign-off configuration lists their feed points
(generated by ``scripts/bump_sources.tcl``). The nearest bumps of one rail are
diagonal neighbours, 70 um apart.

Partition grid
~~~~~~~~~~~~~~

The partition grid has M1 and M2 followpins, M5 vertical and M6 horizontal
straps, and its M6 straps are its supply pins. Over the macros, M5 straps
reach the macros' M4 supply pins. The straps are denser over the correlator
array, whose adder trees toggle every cycle, than over the buffer. The
512-bit read bus from the macro channels to the rotator runs east on M6 and
crosses the macro row, where it needs 512 of the 84 / 0.064 = 1,312 M6
tracks. The M6 strap pitch over the macros and the bus tracks are therefore
planned together, and the straps there leave those tracks free.

Top grid
~~~~~~~~

The top grid has M7 vertical straps over the whole die, which land on the
partitions' M6 pins and on the strip's own grid, and M8 horizontal and M9
vertical straps that carry the bump current. Along each bump column
(x = 25, 75 and 125 um) the rails alternate, so the 20 um band under every
column carries M9 straps of both rails, and each pad joins only the straps of
its own rail. M8 and M9 run at about 0.34 ohm a square, so their straps are
2.0 um wide, the kit's widest, and the rails alternate every 3 um at the
kit's 1.0 um spacing for wide metal, which puts three or four straps of its
rail under every pad. With 1.6 um straps alternating every 5 um, the drop at
the partitions' pins was 2.2% at the top's sign-off on the sustained
workload, and with 1.8 um straps every 3 um it was 1.6% on that workload and
1.82% on the power virus (the records of the top's route and of its
detailed route).

The partition pitch (110 and 140 um) is not a multiple of 50 um, so the four
instances see four different bump offsets. With the estimated outline each
has two bump rows and six bumps over it, three of each rail, as below. The
per-instance script takes the offsets from the placed die.

================  ==========  =========  ==========================
Instance          Origin      Bump rows  Lowest VDD bump, local x, y
================  ==========  =========  ==========================
u_subcarrier_0    5, 365      j = 7, 8   70, 10
u_subcarrier_1    5, 255      j = 5, 6   70, 20
u_subcarrier_2    5, 115      j = 2, 3   20, 10
u_subcarrier_3    5, 5        j = 0, 1   20, 20
================  ==========  =========  ==========================

The row j = 4 lies over the strip.

IR budget
~~~~~~~~~

The limit is 3% per rail at 1.25 times the power-virus power. Static drop is
linear in current, so at the power-virus power the limit is 3 / 1.25 = 2.4%.
The drops of the two levels add, and the 2.4% is shared between them where
the drop arises. Most of it lies between the bumps and the partition pins,
because each rail's bumps are 70 um apart and M9 is thin. Inside the
partition the current travels a few microns from an M6 pin to a cell.

=========  ==================  ==============================================
Level      At power-virus      Drop from
           power
=========  ==================  ==============================================
top        1.8%                bumps to the partition pins and the strip's cells
partition  0.6%                M6 pins to cells
sum        2.4%                (3% at 1.25 times the power)
=========  ==================  ==============================================

The locked limits hold ``ir_drop_pct = 1.8`` at the top and ``0.6`` at the
partition, and sign-off runs on the power-virus activity. The partition is
analysed once, fed evenly at its pins. A project script therefore adds, for
every instance and rail, the top's drop at that instance's pins to the
partition's drop at that position, and holds the sum to 2.4%.

SRAM power for the analysis is 3.0 mW for each ``fakeram_256x128`` (12 mW a
partition) and 1.2 mW for each ``fakeregfile_64x64`` (4.8 mW at the top). Both
are estimates and the macros' whole power. The kit's Liberty views of both
macros carry placeholder internal and leakage power (about 2.8 and 5.5 mW at
1 GHz), which the analysis would add to these figures, so the flow makes
run-time copies of those views without their power groups and names them for
the macros. IR figures that rest on these powers are estimates.

Hot spots are cleared with added straps and vias and by spreading clock
buffers. The outline and utilization stay as frozen.

Workloads
---------

Two testbench runs give the activity for power and IR drop.

====================  =====================================================  =========================================
Run                   Stimulus                                               Gives
====================  =====================================================  =========================================
``+test=workload``    random symbols with the pilot in every frame, all      ``FIGURE aggregate_gbaud``, sustained
                      four subcarriers locked at different skews, loops       activity
                      tracking a small frequency offset
``+test=virus``       every data bit toggles every cycle, pilot in every     sign-off power and IR activity
                      frame, all four tracking loops updating, buffers at
                      full access rate
====================  =====================================================  =========================================

``aggregate_gbaud`` counts the symbols delivered on the four ``cr_`` outputs
per nanosecond over a locked window of at least 1,000 cycles, and it must be
32.0. The power virus's standard-cell power must exceed the sustained
workload's on the same netlist, and the ratio is recorded per level. The
partition's power is that of ``u_subcarrier_0`` in the same run.

The virus alone is not the worst case everywhere. Because every bit toggles
every cycle, each input word outside the pilot is the complement of the one
before. The buffer then writes the same 512-bit pair of words at every access
and reads it back unchanged. The correlation of each cycle is nearly the
negative of the one before, and its squares, the metrics, the deskew data,
the fusion and the CORDIC inputs are nearly constant. The buffer path, the
top's datapath and their neighbourhood therefore draw less than in normal
work. A project script also
holds the sustained workload's drop, at its own power, to the same shares
(1.8 and 0.6%, and 2.4% in sum per instance) at every level and instance,
which is the same as 3% at 1.25 times that power.
