vychegda-str interface
======================

This is what you see at the ports and registers of vychegda-str. Together with
the specification (doc/plan.rst) it is enough to build a testbench from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fe_clk0`` .. ``fe_clk3``
     - in
     - 1
     -
     - Forwarded lane clocks, 375 MHz, mesochronous to each other
   * - ``fe_lanek_i``, ``fe_lanek_q``
     - in
     - 8 each
     - ``fe_clkk``, both edges
     - Sample, valid from 200 ps before to 200 ps after each edge
   * - ``fe_lanek_frame``
     - in
     - 1
     - ``fe_clkk``, both edges
     - Set on every sample of the first eight-sample group of a dwell
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz
   * - ``rst_core_n``, ``rst_fe0_n`` .. ``rst_fe3_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous
     - Active-low resets, one per clock domain
   * - ``cr_sym0_i``, ``cr_sym0_q``, ``cr_sym1_i``, ``cr_sym1_q``
     - out
     - 10 each
     - ``core_clk``
     - Symbols on symbol lanes 0 and 1
   * - ``cr_valid``
     - out
     - 2
     - ``core_clk``
     - Bit ``n`` set: symbol lane ``n`` carries a symbol. Bit 1 is never set
       without bit 0.
   * - ``cr_slot``
     - out
     - 2
     - ``core_clk``
     - Bit ``n`` set: the symbol is the first of a slot (the header is slot 0)
   * - ``cr_pilot``
     - out
     - 2
     - ``core_clk``
     - Bit ``n`` set: the symbol is a pilot symbol
   * - ``cr_pls_code``
     - out
     - 8
     - ``core_clk``
     - PLS code of the frame of the symbols presented
   * - ``cr_phase``
     - in
     - 12
     - ``core_clk``
     - Carrier phase prediction, 2^-12 turn
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - Request level and write enable
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Register address (one 32-bit register per address)
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13 each
     - each chain's clock
     - Scan chains: 0 to 3 the lanes, 4 ``cfg_clk``, 5 to 12 ``core_clk``

East outputs
------------

Symbols leave in stream order: lane 0 before lane 1 in a cycle, and a cycle
before the next. A cycle carries zero, one or two symbols. Every frame's first
symbol is on lane 0, and ``cr_pls_code`` never changes within a frame. The
outputs begin, after each dwell start, with the first header that the search
finds in that dwell. When the next dwell starts, every frame of the old dwell
whose header was decoded before it, queued or not, is output up to its last
symbol whose samples lie before the dwell start, except where a waiting
restart is dropped (see Where requests meet). A header cut short by the dwell
start is never output.
A frame also ends early when the history overruns the read window
(``HISTORY_OVERRUN``), and the output goes on from the header of a later frame.

``cr_phase`` sampled at the rising edge ``t`` of ``core_clk`` applies to the
symbols that the neighbor captured at edge ``t - 2``. It must be the
neighbor's prediction of their carrier phase.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``.

1. You drive ``reg_addr``, ``reg_we`` and, for a write, ``reg_wdata``, and then
   raise ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``;
   for a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You drop ``reg_req``, and the block then drops ``reg_ack``.

A new request may start once ``reg_ack`` is low. ``reg_ack`` stays low while
``rst_cfg_n`` is asserted. While the core domain is in reset a request is held
and is acknowledged after the reset ends. An access to an address that is not
listed reads 0, and a write there is ignored; both are acknowledged.

Registers
---------

The registers are in the core domain, so a core reset returns them to their
reset values. ``TABLE_DATA0`` to ``TABLE_DATA3`` have no reset value and keep
their contents through a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x56535452
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000000E
     - [0] ``ENABLE``, [1] ``LOOP_ENABLE``, [2] ``PILOT_CORRECT``, [3]
       ``BRANCH_GATING``
   * - 0x02
     - ``PERIOD_NOMINAL``
     - RW
     - 0x020CCCCD
     - [25:0] nominal samples per symbol, 2^-24 sample (2.05)
   * - 0x03
     - ``LOOP_GAIN``
     - RW
     - 0x00040C04
     - [4:0] ``KP_SHIFT``, [12:8] ``KI_SHIFT``, [19:16] ``PILOT_SHIFT``
   * - 0x04
     - ``SOF_THRESHOLD``
     - RW
     - 0x00005024
     - [7:0] ``SOF_CANDIDATE``, least SOF magnitude of a candidate header
       (at most 50); [15:8] ``SOF_HEADER``, least SOF and PLS pair magnitude
       of a header (at most 114)
   * - 0x05
     - ``PILOT_THRESHOLD``
     - RW
     - 0x00000780
     - [15:0] pilot correlation magnitude threshold (the specification's
       Trial correlator section gives the expected magnitude)
   * - 0x06
     - ``SCRAMBLE_X``
     - RW
     - 0x00001
     - [17:0] ``x`` state at scrambling code number ``n``, bit ``i`` = ``x(i)``
   * - 0x07
     - ``SCRAMBLE_XS``
     - RW
     - 0x01008
     - [17:0] ``x`` state at ``n`` + 131072
   * - 0x08
     - ``SCRAMBLE_YS``
     - RW
     - 0x2FAA8
     - [17:0] ``y`` state at 131072
   * - 0x09
     - ``HEADER_RADIUS``
     - RW
     - 0x00000100
     - [9:0] header and pilot decision radius, interpolator units
   * - 0x0A
     - ``LAG_MIN``
     - RW
     - 0x00000260
     - [11:0] least lag of the interpolators behind the write pointer,
       samples. A value above 0xF80 (3,968), the largest lag that the block
       serves, is stored as 0xF80.
   * - 0x10
     - ``STATUS``
     - RO, W1C
     - 0
     - [1:0] state (0 idle, 1 search, 2 track, 3 miss), [2] ``LOCKED``, [7:4]
       ``FIFO_OVERFLOW`` per lane, [8] ``LANE_ERROR``, [9] ``HISTORY_OVERRUN``,
       [10] ``HEADER_MISS``. Bits 4 to 10 are sticky and cleared by writing 1.
   * - 0x11
     - ``PLS_CODE``
     - RO
     - 0
     - [7:0] code of the last symbol output, [8] set from the first symbol
       output after reset
   * - 0x12
     - ``PERIOD_ESTIMATE``
     - RO
     - 0x020CCCCD
     - [25:0] the loop's period estimate ``T``, equal to ``PERIOD_NOMINAL``
       while the integrator is clear
   * - 0x13
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames whose first symbol was output since reset, whole or cut short
       by a dwell start
   * - 0x14
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - Symbols output since reset
   * - 0x15
     - ``PILOT_COUNT``
     - RO
     - 0
     - Pilot blocks matched in track and passed to the accumulator before
       it reached them, since reset
   * - 0x20 .. 0x23
     - ``TABLE_DATA0`` .. ``TABLE_DATA3``
     - RW
     - none
     - Bits 31:0 to 127:96 of a table entry. Unknown after power-up until
       written or loaded by ``TABLE_READ``, and kept through a core reset.
   * - 0x24
     - ``TABLE_WRITE``
     - WO
     -
     - [7:0] PLS code, [8] table. Writes ``TABLE_DATA`` into that entry.
       A read returns 0.
   * - 0x25
     - ``TABLE_READ``
     - WO
     -
     - [7:0] PLS code, [8] table. Reads that entry into ``TABLE_DATA``.
       A read returns 0.

Parameter table entries
~~~~~~~~~~~~~~~~~~~~~~~

Each PLS code has an entry in table 0 and one in table 1.

.. list-table::
   :header-rows: 1

   * - Table
     - Bits
     - Field
   * - 0
     - 27:0, 55:28, 83:56, 111:84
     - rings 0 to 3
   * - 0
     - 114:112
     - number of rings less one
   * - 0
     - 124:115
     - ``S``, data slots in the frame, at most 704
   * - 0
     - 125
     - pilots on
   * - 1
     - 27:0, 55:28, 83:56, 111:84
     - rings 4 to 7

The block follows every frame with two data slots or more, as long as each
two consecutive frames together span at least ``LAG_MIN`` samples. Every
frame of DVB-S2 and DVB-S2X has at least 36 slots. An entry with ``S`` of 0
or 1 is accepted, and its own frame is output whole, but the frame after it
is lost at 2.05 samples per symbol (with ``S`` of 1 it is followed from about
2.3 samples per symbol up). The frame after two frames that span less than
``LAG_MIN`` can be lost in the same way. A lost frame sets ``HEADER_MISS``,
and the output goes on with the next frame, from its header. The
specification's Shortest frame section gives the exact bound.

A ring field holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``radius``, the decision amplitude, in interpolator units
   * - 19:10
     - ``bound``, the largest slicer magnitude that still selects this ring
       (the slicer magnitude is 0.82338 times the interpolator amplitude)
   * - 25:20
     - ``N - 1``, points on the ring
   * - 27:26
     - ``q``, the angle of the first point, in quarters of the point spacing

Rings are listed from the innermost outwards.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table write while the block reads the tables for a frame
     - The block's reads go first. The write follows within three cycles and
       is then acknowledged.
   * - A write to the entry of a frame that has been decoded
     - The frame reads its length and pilot flag when the accumulator takes
       the frame ahead of it, or at its decode if it waits behind none, and
       its rings when its own first symbol is output. A write that lands
       later does not change the frame.
   * - A register access while the core domain is in reset
     - Held, and acknowledged after the reset ends. An access that the core
       performed before the reset can still be acknowledged at the first
       three ``cfg_clk`` edges of the reset, because its acknowledge is
       already in the synchronizer.
   * - ``TABLE_DATA`` writes and a ``TABLE_WRITE``, any of them held over a
       core reset
     - The entry stays the old one until the ``TABLE_WRITE`` lands, and it
       then holds the four words last written to ``TABLE_DATA``.
   * - ``rst_cfg_n`` during an access
     - The access may complete in the core domain; its acknowledge is
       discarded.
   * - A dwell start while a restart (a frame that carries ``frame_restart``,
       specification, Frame control) waits or has been released
     - A waiting restart is dropped with any frame queued behind it. A
       released one is output up to the dwell start.
   * - A dwell start while a frame is being output
     - The frame ends at the last symbol before the dwell start.
   * - A status bit set in the cycle that a write clears it
     - The bit stays set.
   * - A dwell start less than 48 groups after a lane FIFO began to drop
       words
     - It can be lost. The block then outputs nothing of that dwell and
       follows the next dwell start (specification, Alignment).
