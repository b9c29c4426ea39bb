Eleuthera-FSYNC interface
=========================

This manual gives every port and register of the block (``fsync``) and of
its hardened partition (``fsync_subcarrier``), with the behaviour seen at
them. The algorithms behind the registers are in the specification.

Conventions
-----------

All vectors are little-endian (bit 0 is the least significant). Signed
values are two's complement. A cycle is one period of ``clk`` (1.0 ns) unless
it is called an AXI cycle (one period of ``axi_clk``, 2.0 ns).

Word slots
~~~~~~~~~~

Every ``clk`` cycle carries one word slot at each subcarrier input and
output, whether the word is valid or not. Let e0 be the first rising edge of
``clk`` at which ``rst_n`` is sampled high after a reset. The ``eq_`` word
sampled at edge e0 + 4 + s is input slot s, and the ``cr_`` word sampled at
edge e0 + 4 + s is output slot s. The frame slot of slot s is s mod F, where F
is ``FRAME_CYCLES``, for as long as F is not changed. A frame holds N = 8F
symbols.

Symbol s·8 + k is lane k of slot s, so the stream index of every symbol is
known from the reset on. The symbol position of stream index n is n mod N.
Every position register and port gives the symbol position of pilot symbol 0
(the first symbol of a frame).

Input word
~~~~~~~~~~

A 256-bit word holds 8 symbols, and lane 0 is the earliest. Lane k occupies
bits 32k+31 down to 32k:

========  ==================
Bits      Field
========  ==================
7:0       polarization X, I
15:8      polarization X, Q
23:16     polarization Y, I
31:24     polarization Y, Q
========  ==================

The code -128 (8'h80) is reserved. A byte of -128 in a valid input word
leaves the block as -127. A lane whose symbol came from an invalid input word
leaves as 32'h80808080.

Top level, ``fsync``
--------------------

Ports
~~~~~

In the names below, i is the subcarrier (0 to 3), so ``eq_data_0`` belongs to
``u_subcarrier_0``.

===================  ====  =====  ========  ==========================================================
Port                 Dir   Width  Clock     Function
===================  ====  =====  ========  ==========================================================
``clk``              in    1      (clock)   core clock, 1.0 GHz
``rst_n``            in    1      async     core reset, active low
``eq_data_i``        in    256    clk       equalizer word of subcarrier i
``eq_valid_i``       in    1      clk       ``eq_data_i`` is valid
``cr_data_i``        out   256    clk       realigned word of subcarrier i
``cr_valid_i``       out   1      clk       every lane of ``cr_data_i`` is valid
``cr_marker_i``      out   1      clk       lane 0 of ``cr_data_i`` is pilot symbol 0 of a frame
``cr_freq_i``        out   16     clk       frequency estimate of subcarrier i, signed
``axi_clk``          in    1      (clock)   AXI clock, 500 MHz, rising edges on alternate ``clk`` edges
``axi_rst_n``        in    1      async     AXI reset, active low
``s_axi_awaddr``     in    12     axi_clk   write address
``s_axi_awvalid``    in    1      axi_clk
``s_axi_awready``    out   1      axi_clk
``s_axi_wdata``      in    32     axi_clk
``s_axi_wstrb``      in    4      axi_clk   byte enables
``s_axi_wvalid``     in    1      axi_clk
``s_axi_wready``     out   1      axi_clk
``s_axi_bresp``      out   2      axi_clk   OKAY (0) or SLVERR (2)
``s_axi_bvalid``     out   1      axi_clk
``s_axi_bready``     in    1      axi_clk
``s_axi_araddr``     in    12     axi_clk   read address
``s_axi_arvalid``    in    1      axi_clk
``s_axi_arready``    out   1      axi_clk
``s_axi_rdata``      out   32     axi_clk
``s_axi_rresp``      out   2      axi_clk   OKAY (0) or SLVERR (2)
``s_axi_rvalid``     out   1      axi_clk
``s_axi_rready``     in    1      axi_clk
``lock_state``       out   2      axi_clk   0 HUNT, 1 CONFIRM, 2 LOCK
``lock_irq``         out   1      axi_clk   high while any enabled event is pending
``scan_in``          in    40     clk       scan chain inputs
``scan_out``         out   40     clk       scan chain outputs
``scan_en``          in    1      static    scan shift enable
``test_mode``        in    1      static    test mode, 0 in functional use
===================  ====  =====  ========  ==========================================================

The ``eq_`` inputs reach the partitions through buffers only, and the
``cr_`` outputs are the partitions' ``out_`` ports through buffers only.
Scan chains 0 to 31 are the partitions' chains (chain 8i + c is chain c of
``u_subcarrier_i``), and chains 32 to 39 are the top's own. ``scan_out`` is low
until the chains are stitched.

Resets
~~~~~~

Each reset passes through two flip-flops of its own clock as data, with no
asynchronous clear, so the block sees it asserted and released on clock
edges. Each reset must be held low for at least 4 cycles of its clock with
the clock running. In test mode both synchronizers are bypassed.

``rst_n`` alone
   clears the lock state machine to HUNT, the joint estimator, the fused peak
   search and every partition (peak detector, tracking loop, buffer delay to
   its default of 2,048 symbols, ``cr_freq_i`` to 0). ``cr_valid_i`` and
   ``cr_marker_i`` are low as sampled from the third edge after the one that
   first samples ``rst_n`` low until the buffer has filled again (512 cycles
   after input slot 0). The register file is not reset, and
   settings apply again from the first cycle after the release. AXI accesses
   during a core reset complete normally, and status registers read their
   reset values.

``axi_rst_n`` alone
   clears the AXI slave, the register file (every setting returns to its
   default) and the pending events. ``s_axi_awready``, ``s_axi_wready`` and
   ``s_axi_arready`` are low as sampled from the third AXI edge after the one
   that first samples ``axi_rst_n`` low, up to the second edge after the one
   that first samples it high, and a transfer started at that last edge is
   accepted at the next. Any
   write or read in flight when the reset is asserted is dropped with no
   response. The core is not reset, but it follows the register file: with
   ``CONTROL.ENABLE`` back at 0, the lock state machine returns to HUNT at the
   next frame boundary and the markers stop, while symbols keep flowing
   through the buffers.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high while the slave is idle and each channel has not
yet been taken, so the write address may come before, with or after the
write data. The write takes effect at the AXI edge after both have been
taken, and ``s_axi_bvalid`` rises at that edge. Both ready signals stay low
until the response has been taken. ``s_axi_arready`` is high while no read
response is pending. A read address taken at an AXI edge is answered at that
edge: ``s_axi_rvalid`` rises, and ``s_axi_rdata`` holds the register's value
as it stood before that edge.

Requests that meet:

* A read taken at the edge at which a write to the same register takes
  effect returns the old value. A read one AXI cycle later returns the new one.
* A write and a read of different registers in one cycle are independent.
* A setting written while traffic runs reaches the core within 3 cycles of the
  edge at which the write takes effect. A write to a register marked
  *restart* while ``CONTROL.ENABLE`` is 1 returns the lock state machine to
  HUNT at the next frame boundary, even when the value is unchanged. A write
  that sets ``ENABLE`` from 0 to 1 is such a write. Each frame's decision
  sees a write's setting and its restart together, so the first decision
  that sees ``ENABLE`` at 1 keeps the machine in HUNT.
* Byte lanes with ``s_axi_wstrb`` low keep their old value. Bits that a
  register does not hold read 0 and ignore writes.
* A write to a read-only register changes nothing and answers OKAY. An access
  to an address that maps no register answers SLVERR, and its read data is 0.
* Address bits 1:0 are ignored.

Registers
~~~~~~~~~

==========  ==============  ====  ===========  =========================================================
Address     Name            Type  Reset        Fields
==========  ==============  ====  ===========  =========================================================
0x000       ID              RO    0x46530100   block identifier and version
0x004       CONTROL         RW    0x00000000   [0] ENABLE (restart)
0x008       STATUS          RO    0            [1:0] STATE, [7:4] LIMIT (one bit a subcarrier)
0x00C       EVENTS          W1C   0            [0] LOCKED, [1] LOST, [2] LIMIT
0x010       IRQ_ENABLE      RW    0            [2:0] one bit an event
0x014       FRAME           RW    256          [9:0] FRAME_CYCLES (restart)
0x018       QUANT           RW    0x00000804   [2:0] QUANT_SHIFT, [11:8] METRIC_SHIFT (restart)
0x01C       PILOT_OFFSET    RW    0            [4:0] PILOT_OFFSET (restart)
0x020       THRESHOLD       RW    0x00400190   [9:0] FUSED_THRESHOLD, [23:16] TRACK_THRESHOLD
0x024       COUNTS          RW    0x00000403   [3:0] CONFIRM_FRAMES, [11:8] MISS_FRAMES
0x028       LOOP            RW    0x00030E03   [3:0] KP_SHIFT, [12:8] KI_SHIFT, [19:16] KF_SHIFT
0x02C       FUSED           RO    0            [11:0] POSITION, [25:16] METRIC
0x030       MARKER          RO    0            [8:0] MARKER_SLOT
0x034       FREQ_SCALE      RW    0x00000100   [15:0] unsigned, 8 fraction bits
0x040+16i   PEAK_i          RO    0            [11:0] POSITION, [23:16] METRIC
0x044+16i   DELAY_i         RO    2048         [11:0] DELAY, [24:16] DESKEW
0x048+16i   PHASE_i         RO    0            [9:0] PHASE_X, [25:16] PHASE_Y
0x04C+16i   FREQ_i          RO    0            [15:0] FREQUENCY, signed
0x100+32i   PILOT_X_LO_i    RW    see below    pilot of polarization X, symbols 0 to 15 (restart)
0x104+32i   PILOT_X_HI_i    RW    see below    pilot of polarization X, symbols 16 to 31 (restart)
0x108+32i   PILOT_Y_LO_i    RW    see below    pilot of polarization Y, symbols 0 to 15 (restart)
0x10C+32i   PILOT_Y_HI_i    RW    see below    pilot of polarization Y, symbols 16 to 31 (restart)
==========  ==============  ====  ===========  =========================================================

Field notes:

* Strobes are applied first, and a clamp acts on the merged field.
* ``FRAME_CYCLES`` holds 128 to 512. A write below 128 stores 128, and one
  above 512 stores 512.
* ``QUANT_SHIFT`` holds 0 to 4 (a larger write stores 4). ``METRIC_SHIFT``
  holds 0 to 15.
* ``PILOT_OFFSET`` holds 0 to 32 - ``CORR_LENGTH``; a larger write stores that
  maximum.
* ``CONFIRM_FRAMES`` and ``MISS_FRAMES`` hold 1 to 15; a write of 0 stores 1.
* ``KP_SHIFT`` holds 1 to 8, ``KI_SHIFT`` 8 to 24 and ``KF_SHIFT`` 1 to 8;
  writes outside are clamped to the nearest end.
* ``STATE`` is the lock state (0 HUNT, 1 CONFIRM, 2 LOCK) and ``LIMIT`` the
  partitions' ``peak_limit`` flags.
* ``EVENTS.LOCKED`` is set on every change to LOCK, ``LOST`` on every change
  from LOCK to HUNT, and ``LIMIT`` when any partition raises ``peak_limit``
  while locked. Writing 1 clears a bit. An event that arrives in the cycle of
  its clearing write stays set. A core reset sets no event.
* ``FUSED`` holds the fused peak of the last frame. ``PEAK_i`` and ``PHASE_i``
  hold the last frame's peak of partition i. ``DELAY_i`` holds partition i's
  ``peak_delay`` as sampled at the frame's ``peak_valid`` and its deskew delay
  in symbols (8 × cycles + lag rotation).
* ``FREQ_i`` is (``cr_freq_i`` × ``FREQ_SCALE``) >> 8, rounded down, saturated
  to 16 bits, taken once a frame, for each subcarrier at one cycle within the
  64 cycles after the frame's peaks are in.
* Status registers are sampled from the core at the read edge, so all fields
  of one register belong to one cycle.

Each pilot register holds 16 symbols, two bits a symbol: bit 2m is the sign
of I and bit 2m+1 the sign of Q of symbol m (0 for +1, 1 for -1). The defaults
are:

==========  ====================  ====================
Subcarrier  PILOT_X (HI, LO)      PILOT_Y (HI, LO)
==========  ====================  ====================
0           16FB6803 9B8B425A     F450609E 890F6F48
1           4A3D391C 1852180F     630C5B09 FFDDE052
2           4B38A5A6 8E7A84D2     9048A33F 39F5DC3A
3           9B004654 5A8C9E96     03FA615B E475825F
==========  ====================  ====================

Partition, ``fsync_subcarrier``
-------------------------------

Every port is on ``clk``. The partition's ``rst_n`` is a synchronous reset,
registered at the top, and it must stay low for at least 2 cycles.

=========================  ====  =====  ====  ==============================================================
Port                       Dir   Width  Edge  Function
=========================  ====  =====  ====  ==============================================================
``clk``                    in    1      W     core clock
``rst_n``                  in    1      W     synchronous reset, active low
``in_data``                in    256    W     input word
``in_valid``               in    1      W     ``in_data`` is valid
``out_data``               out   256    E     realigned word
``out_valid``              out   1      E     every lane of ``out_data`` is valid
``out_marker``             out   1      E     lane 0 is pilot symbol 0
``out_freq``               out   16     E     frequency estimate, updated at each marked word
``metric_data``            out   64     N     metric of lag j in bits 8j+7:8j
``peak_valid``             out   1      N     one cycle per frame, the peak fields below are new
``peak_position``          out   12     N     symbol position of the frame's peak
``peak_metric``            out   8      N     metric at the peak
``peak_phase_x``           out   10     N     pilot phase of polarization X, 1024 steps a turn
``peak_phase_y``           out   10     N     pilot phase of polarization Y
``peak_delay``             out   12     N     buffer delay D in symbols, after slips
``peak_limit``             out   1      N     D lies outside 256 to 3,840
``ctrl_frame_start``       in    1      N     high with the ``in_data`` word of frame slot 0
``ctrl_frame_cycles``      in    10     N     F
``ctrl_quant_shift``       in    3      N     ``QUANT_SHIFT``
``ctrl_metric_shift``      in    4      N     ``METRIC_SHIFT``
``ctrl_pilot_offset``      in    5      N     ``PILOT_OFFSET``
``ctrl_pilot_x``           in    64     N     pilot of polarization X
``ctrl_pilot_y``           in    64     N     pilot of polarization Y
``ctrl_delay``             in    12     N     new buffer delay in symbols
``ctrl_delay_load``        in    1      N     one-cycle pulse, load ``ctrl_delay``
``ctrl_marker_slot``       in    9      N     frame slot of the marked output word
``ctrl_track``             in    1      N     1 in LOCK: markers on, loops running
``ctrl_track_threshold``   in    8      N     ``TRACK_THRESHOLD``
``ctrl_kp_shift``          in    4      N     ``KP_SHIFT``
``ctrl_ki_shift``          in    5      N     ``KI_SHIFT``
``ctrl_kf_shift``          in    4      N     ``KF_SHIFT``
``scan_in``                in    8      S     scan chain inputs
``scan_out``               out   8      S     scan chain outputs, low until stitched
``scan_en``                in    1      S     scan shift enable
``test_mode``              in    1      S     test mode
=========================  ====  =====  ====  ==============================================================

The partition counts slots from ``ctrl_frame_start``, and ``in_`` and ``out_``
slots are counted alike: lane k of the output word in slot s is the input
symbol of stream index 8s + k - D. At a load or a slip the delay register
changes, and a slip reads pending, at the edge 9 cycles before the marked
word that first uses the new delay is sampled at ``out_``, and
``peak_delay`` shows the new delay from 7 cycles before it.

Macros
------

The symbol buffer uses four single-port ``fakeram_256x128`` (pins ``clk``,
``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in[127:0]``, ``rd_out[127:0]``). A
read with ``ce_in`` high and ``we_in`` low gives the addressed word on
``rd_out`` after the clock edge. A write stores ``wd_in`` whole and leaves
``rd_out`` at its previous value. The buffer never reads and writes one macro
in one cycle.

The deskew memories are two-port ``fakeregfile_64x64`` (pins ``wclk``,
``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``, ``rclk``,
``ren_in``, ``raddr_in[5:0]``, ``rdata_out[63:0]``). A write stores the bits
whose mask bit is 1. A read gives the addressed entry after the ``rclk`` edge.
A read of the entry written at the same edge returns the old entry; the
deskew never does this, because a read follows its write by 1 to 63 cycles.
