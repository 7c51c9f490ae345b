vychegda-str specification
==========================

vychegda-str recovers symbol timing for a wideband DVB-S2X receiver. Four
source-synchronous lanes deliver 3.0 GS/s of matched-filtered samples at 2.05
to 2.6 samples per symbol. The block interpolates up to two symbols per core
cycle at the recovered symbol instants and hands them to the carrier-recovery
neighbor on the east side, tagged with slot, pilot and PLS code. It is one flat
ASAP7 block clocked at 1.125 GHz, with about 50,000 standard cells and ten SRAM
macros.

This document is the specification. The ports and registers are given in the
interface description (doc/interface.rst), and the timing and physical budgets
at the end of this document.

Normal operation
----------------

Each lane ``k`` captures one sample on each edge of its forwarded clock
``fe_clkk``. In one ``fe_clk`` cycle ``t``, lane ``k`` carries sample ``8t+2k``
on the rising edge and ``8t+2k+1`` on the falling edge, so one word from each
lane gives eight consecutive samples. ``lane_rx`` packs the two samples of a
cycle, their frame flags and a 12-bit lane word count into a 46-bit word and
writes it into the lane's two-clock FIFO (``lane_fifo``, 32 words).

``lane_align`` pops the four FIFOs together in the core domain, once every
three core cycles on average. Each pop gives eight samples, which go to the
trial correlator as the live stream and to ``sample_history`` as two 64-bit
words. The history keeps the last 4,096 samples in four single-port banks.

``timing_nco`` holds the sample position of the next symbol and steps it by the
symbol period estimate once for each symbol, at most twice a cycle. For each
symbol it takes four samples and the fraction ``mu`` from the read window of
the history and passes them to its symbol lane's ``farrow_interp``. The two
interpolated symbols go east through the output registers and into the decision
loop: ``apsk_slicer`` decides each symbol against the constellation of the
current frame, less the carrier phase that the neighbor returns;
``mm_detector`` forms the Mueller-Muller timing error; ``loop_filter`` turns it
into a phase correction and a period estimate for ``timing_nco``.

The trial correlator works ahead of the interpolators on the live stream. Its
branches interpolate the stream at ``TRIAL_PHASES`` trial phases, one symbol
apart in total, and correlate against the start-of-frame field and the pilot
blocks. When a header is found, ``pls_decoder`` decodes its PLS code from the
best branch, ``param_table`` reads the frame's constellation and length, and
``frame_ctrl`` releases the frame to ``timing_nco``. The interpolators lag the
write pointer by at least ``LAG_MIN`` samples (a header plus the decode and
table-read latency), so every header is decoded before they reach it.

Number formats
--------------

All values are two's complement unless marked unsigned. ``sN`` is an N-bit
signed integer, ``uN`` an N-bit unsigned integer. ``a >>> n`` is an arithmetic
right shift, which rounds towards minus infinity. Where a rule says "round", it
means ``(a + 2^(n-1)) >>> n``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - Input sample I, Q
     - s8
     - full scale 128
   * - Sample index
     - u16, wraps
     - one sample; the history holds the last 4,096
   * - Sample position
     - u16 integer, u24 fraction
     - the fraction counts 2^-24 sample
   * - Symbol period ``T``
     - u26
     - 2^-24 sample (2 integer bits)
   * - Interpolator fraction ``mu``
     - u10
     - the top ten bits of the position fraction
   * - Interpolated symbol ``y``
     - s12
     - four times the input scale
   * - East symbol ``cr_symN_i``, ``cr_symN_q``
     - s10
     - ``y`` saturated to -512 to 511
   * - Carrier phase ``cr_phase``
     - u12
     - 2^-12 turn
   * - Slicer angle
     - u16
     - 2^-16 turn
   * - Timing error ``e``
     - s16
     - see the detector

Frame structure
---------------

A physical-layer frame is a header of 90 symbols (one slot) followed by ``S``
data slots of 90 symbols. If the frame has pilots, a pilot block of 36 symbols
follows every 16th data slot, as long as more data slots follow. A frame
therefore has ``90 + 90 S + 36 floor((S - 1) / 16)`` symbols with pilots, and
``90 + 90 S`` without. ``S`` and the pilot flag come from the parameter table,
indexed by the frame's PLS code, so any frame of up to 704 slots (65,535 symbols) can be
programmed.

The header is the 26-symbol start-of-frame field (SOF) followed by the 64
symbols of the PLS field, all pi/2-BPSK. Header symbol ``m`` (0 to 89) carries
bit ``v`` as ``(1 - 2v)(1 + j)/sqrt(2)`` for even ``m`` and ``(1 - 2v)(-1 +
j)/sqrt(2)`` for odd ``m``. The SOF bits are 0x18D2E82, most significant bit
first.

The PLS code ``p`` has eight bits. Its 64 field bits ``c_0`` to ``c_63`` are
formed as follows, for ``i = 0`` to 31 and ``i4..i0`` the bits of ``i``:

* ``y_i = p7 ^ (p6 & i4) ^ (p5 & i3) ^ (p4 & i2) ^ (p3 & i1) ^ (p2 & i0)``, a
  first-order Reed-Muller (32, 6) code,
* ``g_i = p0 & ((i4 & i3) ^ (i2 & i1))``, a quadratic coset that carries bit 0,
* ``b_2i = y_i ^ g_i`` and ``b_2i+1 = y_i ^ g_i ^ p1``,
* ``c_n = b_n ^ s_n``, where ``s`` is 0x719D83C953422DFA, most significant bit
  first.

Bits 7 to 1 follow the structure of the DVB-S2 PLS code (ETSI EN 302 307-1,
clause 5.5.2). The eighth bit is carried by the quadratic coset, which keeps a
minimum distance of 16 between codewords. This mapping is the block's own; it
must be matched to the modulator's before the block is used with a real
signal, because the standard's text is not among the references.

Pilot symbols are ``(1 + j)/sqrt(2)`` before scrambling. Every symbol after the
header (data and pilots) is scrambled: symbol ``i``, counted from 0 at the
first symbol after the header, is multiplied by ``j^R(i)``. ``R(i) = 2 z(i +
131072) + z(i)`` with ``z(i) = x(i) ^ y(i)`` from the two 18-bit sequences of
DVB-S2 (``x`` by ``x^18 + x^7 + 1``, ``y`` by ``y^18 + y^10 + y^7 + y^5 + 1``),
where the code number shifts ``x``. The block takes three 18-bit starting
states from registers: ``x`` shifted by the code number, ``x`` shifted by the
code number plus 131072, and ``y`` shifted by 131072. The register reset
values are those of code number 0.

Data symbols are never descrambled in the block. Every constellation that the
slicer serves is unchanged by a rotation of a quarter turn, so decisions need
no descrambling; only the pilot match does.

Units
-----

Lane capture and FIFOs
~~~~~~~~~~~~~~~~~~~~~~

``lane_rx`` captures I, Q and the frame flag on the rising edge of ``fe_clkk``
and again on the falling edge, each in a register at the pins. On the next
rising edge it writes the word below into the FIFO. The word count starts at 0
after the lane's reset and wraps at 4,096.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0, 15:8
     - I and Q of the rising-edge sample (``8t+2k``)
   * - 23:16, 31:24
     - I and Q of the falling-edge sample (``8t+2k+1``)
   * - 43:32
     - lane word count
   * - 44, 45
     - frame flag of the rising-edge and the falling-edge sample

``lane_fifo`` is a 32-word FIFO on a ``fakeregfile_32x46`` macro, written at
``fe_clkk`` and read at ``core_clk``. The pointers are six-bit Gray counts,
each passed through a two-stage synchronizer. A word that arrives while the
FIFO is full is dropped, and a sticky overflow flag is set in the lane's domain
and passed to the core as a level.

Alignment
~~~~~~~~~

After reset, and after any lane or core reset, ``lane_align`` flushes: it pops
and discards each lane's words until that lane's head word carries a frame flag
on both samples, and then waits until all four lanes hold such a word. From
then on it pops all four lanes in the same cycle, only when all four are not
empty and ``sample_history`` can take the words. At the first aligned pop it
records the four word counts; at every later pop the counts must keep their
differences. A mismatch, a FIFO overflow, or a frame flag on some lanes but not
all marks a lost lane word: the sticky status bit ``LANE_ERROR`` is set, the
aligner flushes again, and ``frame_ctrl`` returns to idle.

Each aligned pop is one eight-sample group. A group whose frame flags are set
starts a dwell.

Sample history
~~~~~~~~~~~~~~

The history stores sample ``n`` in word ``n / 4`` (four samples, 64 bits, I in
the low byte of each 16-bit sample). Word ``w`` goes to bank ``w mod 4`` at
address ``(w / 4) mod 256``. A pop writes two words, so banks {0, 1} or {2, 3}.
Reads have priority over writes. A pop waits in a two-word write buffer until
neither of its banks is read in that cycle, which takes at most two cycles, and
``lane_align`` pops only while the buffer is empty. The read window takes a
word from the write buffer when it needs one that the buffer holds.

The read window is three consecutive words (12 samples) starting at word
``win_base``. ``timing_nco`` advances it one word per cycle at most and can
restart it at any word address. The history fills the window ahead of its use,
so the read gets one word in every cycle that it asks for one.

Timing accumulator
~~~~~~~~~~~~~~~~~~

``timing_nco`` holds the position ``P`` of the next symbol. A symbol at
``P = n + f`` uses samples ``n - 1`` to ``n + 2`` and ``mu = f >> 14``. In each
cycle the accumulator emits symbols on lane 0 and then lane 1 while all of the
following hold for the symbol at hand:

* the window holds samples ``n - 1`` to ``n + 2``,
* ``n + 2`` is at least ``LAG_MIN`` samples behind the write pointer,
* the frame has a symbol left, and the symbol lies before the end of the dwell,
* for lane 1, the symbol on lane 0 was emitted and is not the frame's last.

Lane 1 is never used alone. After each emitted symbol ``P`` grows by the period
estimate ``T``; the proportional correction of the loop filter is added to
``P`` once, in the cycle that it arrives.

At the end of a frame the accumulator waits for ``frame_ctrl`` to release the
next frame. A frame that starts a dwell carries a new start position, which is
loaded into ``P``; the window restarts there. Otherwise the frame continues
from the current ``P``. Because a frame's first symbol always goes on lane 0,
``cr_pls_code`` and the slicer parameters change on a cycle boundary.

When the symbol with the index of a measured pilot block reaches the
accumulator, the pilot correction ``(P_pilot - P) >>> PILOT_SHIFT`` is added to
``P``, where ``P_pilot`` is the block's position as the trial correlator
measured it. The correction uses the accumulator's own position at that symbol,
so the error that the decision-directed loop has already removed is not
corrected a second time.

Each symbol carries its tags down the pipeline: lane, index in the frame,
header, first symbol of a slot, pilot, and the frame's PLS code.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Each ``farrow_interp`` computes one cubic Lagrange interpolation per cycle for
I and, separately, Q. For samples ``a = x(n-1)``, ``b = x(n)``, ``c = x(n+1)``,
``d = x(n+2)`` and ``m = mu`` (u10):

.. code-block:: text

   V3 = -a + 3b - 3c + d
   V2 = 3a - 6b + 3c
   V1 = -2a - 3b + 6c - d
   V0 = 6b
   h3 = (V3 * m) >>> 10
   h2 = ((h3 + V2) * m) >>> 10
   h1 = ((h2 + V1) * m) >>> 10
   y6 = h1 + V0
   y  = (y6 * 1365 + 1024) >>> 11

``y`` is four times the interpolated sample (1365/2048 is 4/6 to within 0.02%),
saturated to s12. The east output saturates ``y`` to s10.

APSK slicer
~~~~~~~~~~~

The slicer finds the constellation point nearest, in polar terms, to ``y``
rotated back by the carrier phase, and returns that point in the interpolator's
own frame.

1. Vectoring CORDIC. If ``yI < 0``, negate both parts and start the angle at
   0x8000; else start at 0. With ``x = yI``, ``z = yQ`` (s15), for ``i = 0`` to
   9: if ``z >= 0`` then ``x += z >>> i``, ``z -= x_old >>> i``, angle
   ``+= A_i``; else ``x -= z >>> i``, ``z += x_old >>> i``, angle ``-= A_i``,
   where ``A_i = round(atan(2^-i) * 65536 / (2 pi))``. The magnitude is
   ``mag = min(x >>> 1, 1023)``, which carries the CORDIC gain of 1.64676.
2. Phase removal. ``theta = (angle - 16 phi) mod 65536``, with ``phi`` the
   carrier phase of the symbol.
3. Ring. The ring is the first ``r`` in ``0 .. rings - 2`` with ``mag <=
   bound_r``, else ``rings - 1``.
4. Point. With ``N`` points and offset ``q`` in the ring:
   ``k = floor((theta * N - q * 16384 + 32768) / 65536) mod N`` and
   ``theta_d = ((4k + q) * RECIP(N)) >> 2 mod 65536``, where ``RECIP(N) =
   round(65536 / N)``.
5. Back to the interpolator's frame. ``theta_o = (theta_d + 16 phi) mod 65536``
   and ``dI = (radius * COS(theta_o >> 6) + 1024) >>> 11``, ``dQ`` likewise
   with ``SIN``, where ``COS(i) = round(2047 cos(2 pi i / 1024))`` and ``SIN(i)
   = round(2047 sin(2 pi i / 1024))``.

Header and pilot symbols use a built-in set instead of the frame's: one ring of
four points with ``q = 2`` (points at odd multiples of 45 degrees) and the
radius ``HEADER_RADIUS``. The frame's ring set takes effect when the frame's
first data symbol reaches step 3, and each symbol carries its own ring fields
from there on.

Mueller-Muller detector
~~~~~~~~~~~~~~~~~~~~~~~

For two consecutive symbols in stream order, the earlier ``(y1, d1)`` and the
later ``(y2, d2)``:

.. code-block:: text

   e = dI1 * yI2 + dQ1 * yQ2 - dI2 * yI1 - dQ2 * yQ1

The pairs are (previous cycle's last symbol, lane 0) and (lane 0, lane 1), over
the symbols in the order that they were emitted, across idle cycles. The first
symbol of a dwell has no predecessor and gives no error. The two errors of a
cycle are summed, and ``e_out = (e_a + e_b) >>> 10`` saturated to s16 is passed
on with a valid flag. Sampling late gives a negative error on average.

Loop filter
~~~~~~~~~~~

On each valid error, ``integ += (e_out << 16) >>> KI_SHIFT`` (s26,
saturating) and the phase correction ``(e_out << 16) >>> KP_SHIFT`` is sent to
the accumulator, once. The period estimate is ``T = PERIOD_NOMINAL + integ``. The
integrator is cleared when a dwell starts. With ``LOOP_ENABLE`` low the
detector's errors are ignored and ``T = PERIOD_NOMINAL``.

Trial correlator and PLS decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator has ``TRIAL_PHASES`` branches (8 planned, 4 to 12 accepted,
set once in the package). A trial position ``Q`` steps through the live stream
by ``PERIOD_NOMINAL`` in search and by the loop's period estimate in track.
Branch ``b`` interpolates two symbols a cycle at ``Q + b T / TRIAL_PHASES`` at
reduced precision (a cubic Farrow on six-bit samples and a six-bit fraction),
so each branch keeps up with the 1.30 symbols a cycle that arrive at 2.05
samples per symbol.

A branch symbol ``z`` is on the input scale (s8): the samples enter as ``x >>>
2`` and the fraction as ``mu >> 4``, and the interpolator of the symbol lanes
is used with ``m`` on six bits (``>>> 6`` in place of ``>>> 10``). Each branch
forms the differential products ``w_k = z_k conj(z_k-1)`` of its symbols and
correlates the last 25 of them with the 25 differential products of the SOF,
``C = sum w_k conj(v_k)``, where ``v_k = h_k conj(h_k-1)`` from the known SOF
symbols with unit components. Its magnitude is ``M = (max(|Re C|, |Im C|) +
min(|Re C|, |Im C|) / 2) >>> 4``, saturated to u16. A header whose symbols
have components of amplitude ``A`` gives about ``M = 6.25 A^2``. In search,
the first branch whose ``M`` exceeds ``SOF_THRESHOLD`` starts a comparison over
that symbol and the next. The branch and symbol with the largest magnitude give the
header's position: its sample position, with fraction, is that branch's
interpolation position of the header's first symbol.

``pls_decoder`` takes the 90 header symbols of the best branch. It forms the
phase reference ``R = sum of z_m conj(h_m)`` over the SOF, where ``h_m`` is the
known SOF symbol, and for each PLS symbol the real value ``u_i =
Re(z_26+i conj(h'_i) conj(R))``, where ``h'_i`` is the modulation rotation of
symbol ``26 + i``. The decoded code is the ``p`` that maximizes ``sum (1 - 2
c_i(p)) u_i``; a tie goes to the lowest ``p``.

In track, ``frame_ctrl`` predicts each header and pilot block on the live
stream from the current frame's length. The branches are centred on the
predicted position, half a symbol either side, and run only from a little
before to a little after a predicted header or pilot block; outside these
windows they are clock-gated. A header found within the window is decoded as
in search, so consecutive frames with different PLS codes are each decoded. A
pilot block is matched by ``C = sum z_i j^-R(i) (1 - j)`` over its 36
symbols, with ``R`` the scrambling phase of each pilot symbol, and the
magnitude ``max(|Re C|, |Im C|) + min(|Re C|, |Im C|) / 2`` (about ``72 A``,
saturated to u16) is compared with ``PILOT_THRESHOLD``. For a matched block, the best branch's
position, with fraction, is passed to the accumulator as ``P_pilot``.

Frame control
~~~~~~~~~~~~~

``frame_ctrl`` has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Action
   * - Idle
     - after reset, a lane error, or ``ENABLE`` low
     - waits for a dwell start
   * - Search
     - at a dwell start
     - branches at the nominal period; the first header found is decoded
   * - Track
     - when a header is decoded and its table entry read
     - predicts headers and pilots, gates the branches between them
   * - Miss
     - when a predicted header is not found
     - the accumulator finishes the current frame; then search on the live stream

A dwell start in any state ends the current dwell: the accumulator finishes
the frame it is in, up to the last symbol whose samples lie before the dwell
start, and then restarts from the new dwell's first header once search has
found it. A dwell start during a restart (a rewind that has not reached its
header yet) replaces the pending header: the newer dwell wins.

Parameter table
~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` tables, indexed by PLS code, hold each code's
constellation (up to eight rings) and frame format. They are written over the
register port. When a header is decoded, ``param_table`` reads both tables at
that code into a second set of slicer registers, which takes over at the
frame's first data symbol. A table read by ``frame_ctrl`` has priority over a
write from the register port, which waits until the read is done (at most two
cycles) and is acknowledged after it. A write to the code of the frame in
progress changes that frame's parameters only if the write lands before the
frame's header is decoded.

The decision loop
-----------------

The loop runs from the interpolator output register through the slicer, the
detector and the loop filter to the accumulator. Its latency is fixed, so
pipelining cannot shorten it. It must not exceed 24 core cycles from the
interpolator output register to the accumulator update that it causes, the
phase input register included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Interpolator output register (start)
     - 0
   * - Vectoring CORDIC, two iterations a cycle
     - 5
   * - Phase removal, ring selection
     - 1
   * - Point decision
     - 2
   * - Decision angle plus phase, cosine and sine, radius product
     - 2
   * - Mueller-Muller products and the two-symbol sum
     - 3
   * - Loop filter
     - 2
   * - Accumulator register
     - 1
   * - Total, against a limit of 24
     - 16

The carrier phase enters through the phase input register at the east pins and
one retiming register, and reaches the phase removal stage with its symbol.
The symbol leaves the interpolator output register at edge ``e``, is on
``cr_sym`` after edge ``e + 1``, and the neighbor captures it at edge ``e + 2``.
The phase removal stage needs ``phi`` from the retiming register after edge
``e + 5``, so ``cr_phase`` is sampled at edge ``e + 4``. ``cr_phase`` is
therefore defined as the neighbor's prediction of the carrier phase of the
symbols that it captured two edges earlier: the value sampled at edge ``t``
applies to the symbols captured by the neighbor at edge ``t - 2``. A neighbor
whose own estimate is older must extrapolate it by its frequency estimate.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer in its own domain. All flip-flops but those of
the reset synchronizers use synchronous reset. ``scan_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every register of the core domain returns to its reset value (the
       configuration too; the tables keep their contents). Each lane's write
       side is held in reset as well, through the core reset carried into each
       ``fe_clk`` domain, so both pointers are cleared together. ``cr_valid``
       is low while the reset is asserted. A register request is held and is
       not acknowledged until the reset ends. After the reset the FIFOs are
       flushed and the lanes realign at the next frame flag.
   * - ``rst_fek_n``
     - Lane ``k``'s capture registers, word count and FIFO write side are
       cleared, and its samples are ignored. The lane reset is carried into
       ``core_clk`` and holds the FIFO's read side too. The core treats the
       lane as empty until the ready level from the lane's own domain
       arrives, which also covers a lane clock that is stopped during its
       reset. All four FIFOs are flushed, ``frame_ctrl`` returns to idle, and
       the lanes realign at the next frame flag.
   * - ``rst_cfg_n``
     - The register port returns to idle and ``reg_ack`` is low. An access
       that the core domain had already begun completes there, and its
       acknowledge is discarded. A new request is not forwarded until the
       core domain has dropped its acknowledge.

No port accepts a transfer while the logic behind it is in reset: lane data
is ignored during its lane's reset and the core reset, ``cr_phase`` during the
core reset, and ``reg_req`` during the cfg reset, and is held during the core
reset.
