vychegda-str specification
==========================

vychegda-str recovers symbol timing for a wideband DVB-S2X receiver. Four
source-synchronous lanes deliver 3.0 GS/s of matched-filtered samples at 2.05
to 2.6 samples per symbol. The block interpolates up to two symbols per core
cycle at the recovered symbol instants and hands them to the carrier-recovery
neighbor on the east side, tagged with slot, pilot and PLS code. It is one flat
ASAP7 block clocked at 1.125 GHz with ten SRAM macros. In run route-11-t8 it
synthesized to 113,610 standard cells and was routed with 120,736, of which
13,143 are scan flip-flops.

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
best branch, ``param_table`` reads the frame's length, and ``frame_ctrl``
releases the frame to ``timing_nco``. The interpolators lag the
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

A frame with ``S = 0`` is a header alone. Frames shorter than two data slots
are accepted, but the frame after them is lost, as the next section derives,
so a header alone should only end a dwell.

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

Shortest frame
~~~~~~~~~~~~~~

In track, the correlator predicts the header of frame ``n + 1`` from the
length ``L_n`` of frame ``n`` (in symbols) and decides on it 24 symbols into
that header. It must therefore have ``L_n`` from the parameter table before
then, and two limits follow from that.

* Decode. The code of frame ``n`` is decoded within 100 cycles of the last
  symbol of its header, and the format read adds four. The decision on the
  next header comes ``L_n - 65`` symbols after that last symbol. At 2.05
  samples per symbol 100 cycles are 130 symbols, so ``L_n`` must exceed about
  195 symbols. A frame of two data slots (270 symbols) meets this at every
  oversampling from 2.05 to 2.6. One data slot (180 symbols) is enough only
  from about 2.3 samples per symbol up, and a header alone never is.
* Queue. The format is read for the oldest waiting frame only, so ``L_n`` is
  read once frame ``n - 1`` has been released to the accumulator, which runs
  ``LAG_MIN`` samples behind the write pointer. The header of frame ``n + 1``
  must therefore begin at least ``LAG_MIN`` samples after the header of frame
  ``n - 1``, with the 24 symbols up to the decision as margin.

The block follows frame ``n + 1`` when frame ``n`` has at least two data
slots and frames ``n - 1`` and ``n`` together span at least ``LAG_MIN``
samples. At the reset ``LAG_MIN`` of 608 samples the second condition holds
for any two frames of two slots or more, which span at least 1,107 samples at
2.05 samples per symbol.

If either condition fails, frame ``n + 1`` can be lost. The correlator reaches
the decision point before it knows the length, reports the header as missed
(``HEADER_MISS``, state Miss) and searches the live stream from there. It
finds the header after the lost frame, and that frame is released with
``frame_restart``, so the output goes on from its header. The loss is
certain at 2.05 samples per symbol when frame ``n`` has one data slot or
none, and at any oversampling once ``LAG_MIN`` exceeds ``L_n-1 + L_n + 24``
symbols, taken in samples, by 16 samples or more, unless frame ``n - 1``
carries ``frame_restart``.

The largest ``LAG_MIN`` is set by the history. Inside a frame, a symbol at
``n`` waits while ``n + 2`` is above the write pointer of two cycles before
less ``LAG_MIN``, and one group of eight samples can arrive in those two
cycles, so the writer is at most ``LAG_MIN + 9`` samples ahead of the waiting
symbol. The window's first sample lies at most 16 samples behind ``n``,
because the accumulator rewinds the window beyond that. The writer is
therefore at most ``LAG_MIN + 25`` samples ahead of the window, which the
4,096 samples serve up to a ``LAG_MIN`` of 4,071 (Sample history). A rewind
restarts the window at most four samples behind the symbol but keeps it
invalid for up to seven cycles, in which four more groups can arrive, so a
rewind after a correction of ``d`` samples backwards puts the writer up to
``LAG_MIN + 45 + d`` samples ahead.

A dwell start sets a tighter limit. The old dwell's last frame ends when its
next symbol reaches the dwell start. The symbol before it left when the write
pointer of two cycles before was at most ``LAG_MIN + 6`` samples past the
dwell start. The dwell end is found in the next cycle, and the age check of
the release sees the write pointer three cycles after the one that let that
symbol leave, so two more groups can have arrived. The new dwell's first
header, which can begin at the dwell start, is then up to ``LAG_MIN + 22``
samples behind the writer, and it is restarted only while it lies less than
4,032 samples behind (Frame control). That holds up to a ``LAG_MIN`` of
4,009, or 3,977 if a rewind stops the window for seven cycles just before the
dwell end. ``LAG_MIN`` is therefore held at 3,968 (0xF80), and a larger value
written to it is stored as 3,968. A rewind inside a frame then has room for a
backward correction of up to 83 samples.

The frames that DVB-S2 and DVB-S2X define are far longer. A PLFRAME is a
90-symbol PLHEADER followed by ``S`` slots of 90 symbols, with a 36-symbol
pilot block after every 16 slots when pilots are on (ETSI EN 302 307-1,
Digital Video Broadcasting (DVB); Second generation framing structure,
channel coding and modulation systems for Broadcasting, Interactive Services,
News Gathering and other broadband satellite applications; Part 1: DVB-S2,
clause 5.5). The shortest PLFRAMEs have 36 slots: the dummy PLFRAME (clause
5.5.1) and a short FECFRAME of 16,200 bits at 32APSK, the highest order that
short frames use in DVB-S2 and in DVB-S2X (ETSI EN 302 307-2, Part 2: DVB-S2
Extensions (DVB-S2X), clause 5.5). That is 3,330 symbols without pilots. A
normal FECFRAME of 64,800 bits fills at least 90 slots, even at 256APSK, and
the VL-SNR frames of DVB-S2X carry one bit per symbol or less, so they are
longer still. Two frames of 3,330 symbols span 13,653 samples at 2.05 samples
per symbol, more than the largest ``LAG_MIN``, so every frame of the
standards is followed at any ``LAG_MIN``. These figures are taken from the
standards as published, whose text is not among the project's references.

Units
-----

Lane capture and FIFOs
~~~~~~~~~~~~~~~~~~~~~~

``lane_rx`` captures I, Q and the frame flag in pin registers on the rising
edge of ``fe_clkk`` and again on the falling edge. On the next rising edge it
writes the word below into the FIFO, one word in every lane cycle. The word
count starts at 0 after the lane's reset and wraps at 4,096. The rising-edge
sample of the first cycle after the reset is released was taken while the
reset was still asserted, so the first word is written on the second rising
edge and holds the first two samples taken out of reset.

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
FIFO is full is dropped. Its count is still used up, so the aligner sees the
gap. Each dropped word flips a toggle in the lane domain, and the toggle is
synchronized into the core, where every change gives a one-cycle pulse on the
lane's ``overflow``. ``FIFO_OVERFLOW`` in ``STATUS`` holds the pulses.

The read side shows the head word (``rd_valid``, ``rd_word``), and a pop
removes it in the same cycle. The head and the next word are held in two
registers that take the macro output directly in the cycle after the read. A
word is fetched while fewer than two words are held or on their way, so the
FIFO can be popped in two cycles out of three, and a word is at the head four
to six core cycles after it was written.

Both sides of a lane FIFO are reset by the lane reset combined with the core
reset, and each side releases it through its own synchronizer. ``lane_up`` is
the write side's reset level passed through a synchronizer into
``core_clk``. The level is asserted asynchronously, so it falls even while the
lane clock is stopped. The read side fetches nothing while ``lane_up`` is low,
which keeps the head empty. If the lane clock stops during the reset, the
write pointer keeps its old value until the clock returns. The write side then
clears at its first edge, and ``lane_up`` rises two lane edges and two core
edges later, after the synchronized write pointer has settled at 0. While the
lane is down the core follows the overflow toggle without a pulse, so a
toggle that was left set gives no false overflow.

Alignment
~~~~~~~~~

``lane_align`` pops the four FIFOs together, in the same cycle that all four
heads are valid and ``sample_history`` is ready. The popped words form one
eight-sample group on ``live_data`` in that cycle. Lane ``k`` gives samples
``2k`` and ``2k+1``, and sample ``s`` is at bits ``16s+15:16s`` as ``{Q, I}``.
``live_index`` is the index of sample 0. It starts at 0 after the core reset,
grows by 8 for every group and wraps at 65,536. ``live_dwell`` marks a group
whose eight frame flags are set, which is the first group of a dwell.

After the core reset, and after any lost lane word, the aligner flushes. It
discards each lane's words until that lane's head carries a frame flag on
both samples, and then waits until all four heads carry one. The first pop is
therefore a dwell start. A lane waits at most 32 core cycles with a flagged
head. If the other lanes have not caught up by then, the flagged heads are
discarded as well and the search goes on at the next dwell start. Lane skew
and synchronizer delay are well below that limit, and it keeps a lane that is
down, or one that missed a flag, from filling the other FIFOs.

Between two aligned pops, the count of every lane must grow by exactly one.
Any of the following marks a lost lane word, and ``lane_error`` pulses for one
cycle:

* a lane count that did not grow by one,
* frame flags set on some samples of a group but not on all,
* an overflow pulse of any lane,
* ``lane_up`` low on any lane.

These are checked only while the lanes are aligned. The check is made on the
popped group, so that group is passed on and ``lane_error`` follows it in the
next cycle. The aligner then flushes, ``frame_ctrl`` returns to idle and
``LANE_ERROR`` is set.

A lane FIFO overflows only when its lane delivers words while another lane
does not, which happens when a lane clock stops outside its reset. The
aligner then waits for the missing lane, and the other FIFOs are full about
33 groups after the stop. This is an error: the overflow sets
``FIFO_OVERFLOW`` and ``LANE_ERROR``, and the aligner flushes. A lane clock
that stops for a shorter time is not noticed at once, because the word count
counts the lane's own cycles. The lanes are then misaligned by the length of
the stop until the next dwell start, whose frame flags disagree and give a
lane error. The front end must therefore never stop a lane clock outside its
reset.

After an overflow, each FIFO that overflowed holds up to 34 words (32 in the
macro and two at the head) from before the first dropped word. The flush
discards two words every three cycles while one word arrives, so the backlog
shrinks by one word a group. A dwell start among the held words makes those
lanes wait 31 cycles (10.3 groups) on it before they go on. Once every lane
clock runs again, the block follows the first dwell start that comes at least
48 groups after the first dropped word: 34 words, two groups for the
overflow pulse to reach the aligner, one held dwell start and a margin of 1.7
groups. This holds when dwell starts are at least 48 groups apart, so that at
most one is held. Every dwell that carries a frame is far longer (850 groups
for the shortest frame of the standards).

A dwell start that comes sooner is lost when the FIFOs that overflowed still
hold more than about 25 words ahead of it, because they reach it more than
31 cycles after the lane that stopped, whose FIFO is almost empty. With no
dwell start held, this is the case up to 8 groups after the first dropped
word, and a held dwell start extends it to about 30 groups. A held dwell
start can also meet the new one in the lane that stopped, so that the aligner
starts on two different dwells. Their word counts or frame flags then
disagree within 44 groups, before a frame could be ready (about 65 groups
after its header), and ``LANE_ERROR`` is set again. Either way the dwell is
lost: nothing of it is output, the state is idle from then on, and the block
follows the next dwell start that meets the bound.

Sample history
~~~~~~~~~~~~~~

The history stores sample ``n`` in word ``n / 4`` (four samples, 64 bits, I in
the low byte of each 16-bit sample). Word ``w`` goes to bank ``w mod 4`` at
address ``(w / 4) mod 256``. A group writes two words, so banks {0, 1} or {2,
3}. The four banks are ``u_bank0`` to ``u_bank3``.

A group is taken into a two-word write buffer in the cycle that it is popped,
and ``write_pointer`` then points past it. Reads have priority over writes.
Each buffered word is written to its bank in the first cycle in which that bank
is not read. A bank is never read in two cycles running while a buffered word
waits for it, so the buffer is empty again within two cycles. ``wr_ready`` is
high while the buffer is empty, and the aligner can pop every second or third
cycle, which is faster than the lanes deliver.

The read window is three consecutive words (12 samples) starting at word
``win_word``. Sample ``s`` of the window is at bits ``16s+15:16s`` of
``win_data``. Behind the window, each bank has one slot for the next word that
the window will need from it, so up to four words are fetched ahead. One word
is read in every cycle that a slot is free, and the bank output is registered
straight into its slot. The window takes its next word from its slot or, while
the word is still in the write buffer, from the buffer.

.. list-table::
   :header-rows: 1

   * - Event in cycle ``c``
     - Window
   * - ``win_restart`` with ``win_restart_word``
     - ``win_word`` is the new word from ``c + 1``, but the window is invalid
       in ``c + 1`` and valid from ``c + 7`` if the words are written
   * - ``win_advance`` while ``win_valid``
     - starts at ``win_word + 1`` in ``c + 1``, and is valid if the new last
       word has been written
   * - ``win_advance`` while ``win_valid`` is low
     - ignored
   * - writer more than 4,096 samples ahead of ``win_word``
     - ``overrun`` pulses once, and the window stays invalid, with
       ``win_lost`` high, until the next restart

After an advance, the window is late by up to two cycles in one case only: the
new last word belongs to the group before the latest one, and the latest
group arrived in the cycle before. This cannot happen while the window is more
than four words (16 samples) behind the write pointer. Catching up, the window
advances once in every cycle, which is four samples a cycle. The unit test of
``sample_history`` measures 4.000 samples a cycle over 2,938 cycles with a group
arriving every third cycle, and the writer is never held back by more than one
group.

The window is idle after the core reset until the first restart, and an idle
window never gives ``overrun``. Once started, it stays where the accumulator
leaves it, so ``HISTORY_OVERRUN`` is also set when the block stops tracking for
longer than the history lasts.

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

The accumulator keeps ``P`` relative to the window, as ``P - 4 win_word - 1``,
so every check of a symbol is a comparison of four bits. It computes the
updates for no step, one step and two steps in parallel, and the decision of
a cycle only selects among them. This sets the cycle relations below, which
the model must follow to match the RTL bit for bit. Cycle ``c`` ends at the
edge where the accumulator registers are loaded.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - Update
     - ``P`` becomes ``P + k T + corr``, where ``k`` is the number of symbols
       emitted in cycle ``c``, ``T`` is the period estimate of cycle ``c - 1``
       and ``corr`` the sum of the loop correction presented in cycle
       ``c - 1`` and the pilot correction of cycle ``c``
   * - Window
     - The symbol at ``n`` fits when ``1 <= n - 4 win_word <= 9``.
       ``win_advance`` is raised in cycle ``c + 1`` when the symbol at hand
       after the update has ``5 <= n - 4 win_word <= 16`` and the window is
       valid. While the window is invalid the advance waits, because the
       history would ignore it and ``P`` would then be counted from a word
       that the window never reached.
   * - Rewind
     - When a correction leaves the symbol at hand behind the window
       (``n - 4 win_word < 1``) or far ahead of it (``n - 4 win_word > 16``),
       ``win_restart`` restarts the window at word ``(n - 1) >> 2`` and no
       symbol leaves in that cycle
   * - Lag
     - A symbol is emitted only if ``n + 2 <= write_pointer - LAG_MIN``, with
       the write pointer of cycle ``c - 2``
   * - Dwell end
     - ``dwell_end_valid`` is held from its first cycle to the next restart
       and applies from the second cycle after it. The frame ends when its
       next symbol fits the window and has ``n + 2 >= dwell_end_index``.
   * - Frame start
     - ``frame_go`` is taken in a cycle with ``frame_done`` high. After a
       restart no symbol leaves in the next cycle, and the window restarts at
       word ``(n - 1) >> 2`` in the cycle of ``frame_go``.
   * - Frame end
     - ``frame_done`` rises in the cycle after the frame's last symbol, after
       the cycle in which the dwell end was found, or after a cycle with
       ``win_lost`` high, other than the first cycle of a frame that restarts
   * - Corrections after a restart
     - A loop correction presented in the cycle of a restart or in the 24
       cycles after it comes from the previous dwell and is dropped, and so
       is a pilot correction added in those 24 cycles
   * - Pilot correction
     - For the symbol emitted in cycle ``c`` with index ``pilot_symbol``, the
       difference ``P_pilot - P`` is registered at the end of cycle ``c``, the
       shifted value at the end of cycle ``c + 1``, and it is added to ``P``
       in the update of cycle ``c + 2``. It is dropped while
       ``PILOT_CORRECT`` is low.

The pilot measurement (``pilot_valid``) can arrive at any time before its
symbol and is forgotten at the end of the frame. The slot tag marks the first
symbol of the header and of each data slot, never a pilot symbol. Two frames
are always at least one cycle apart, which costs less than 1% of the
throughput because a frame that the block follows has at least 270 symbols.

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

The interpolator registers the four coefficients first and then performs one
multiplication with its following addition per cycle (``h3 + V2``, ``h2 +
V1``, ``h1 + V0``), followed by the scaling. Its latency is five cycles from
the accumulator's output register to its own output register. No
intermediate value can overflow, because ``|V3| <= 1020``, ``|V2|`` and
``|V1|`` are at most 1530, the sums fit s13 and ``y6`` fits s14. Every
multiplier has its own copy of ``mu``, which keeps the fan-out of each
fraction register small.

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

The slicer's latency is twelve cycles, given stage by stage in the table of
the decision loop. The first stage forms iteration 0 directly from ``I + Q``,
``I - Q`` and their negatives, which gives the same values as the rotation of
the left half plane followed by the iteration. Ring selection registers the
ring number, and the next stage reads its fields. A negative cosine or sine
negates the radius instead of the table value, which gives the same product. ``COS`` and ``SIN`` are read from one quarter-wave table of 257
entries. The table gives exactly the values defined above, because ``2047
cos(2 pi i / 1024)`` is never half an integer. The phase ``phi`` of a symbol is
sampled at phase removal and travels with the symbol to step 5. The slicer
raises ``params_swap`` while the frame's first symbol is at ring selection, so
``param_table`` switches sets at the edge after which that symbol reads its
ring fields. The symbol ahead of it has then read its fields from the old set,
and the first symbol itself, a header symbol, uses neither set.

Mueller-Muller detector
~~~~~~~~~~~~~~~~~~~~~~~

For two consecutive symbols in stream order, the earlier ``(y1, d1)`` and the
later ``(y2, d2)``:

.. code-block:: text

   e = dI1 * yI2 + dQ1 * yQ2 - dI2 * yI1 - dQ2 * yQ1

The pairs are (previous cycle's last symbol, lane 0) and (lane 0, lane 1), over
the symbols in the order that they were emitted, across idle cycles. The first
symbol of every restarted frame (one released with ``frame_restart``) has no
predecessor and gives no error. The two errors of a cycle are summed, and
``e_out = (e_a + e_b) >>> 10`` saturated to s16 is passed on with a valid
flag. Sampling late gives a negative error on average.

Both pairs share the lane 0 symbol, so their sum needs only four products:

.. code-block:: text

   e_a + e_b = yI0 (dIL - dI1) + yQ0 (dQL - dQ1) + dI0 (yI1 - yIL) + dQ0 (yQ1 - yQL)

Here ``L`` is the previous cycle's last symbol, and a missing pair leaves its
symbol out of the differences. The detector takes five cycles: the
differences, each product in two halves of its lane 0 factor (the low six bits
unsigned, the high six signed), the whole products, two partial sums, and the
total with its shift and saturation. Only a reset makes it forget the previous
symbol.

Each error carries a header flag, which is set when a header symbol (one of
the 90 SOF and PLS symbols of any frame) belongs to either pair of the cycle.
The pair of a header's last symbol and the first data symbol therefore gives a
header error, and so does the whole sum of the cycle that holds that pair.
Pilot symbols are not header symbols.

Loop filter
~~~~~~~~~~~

On each valid error, ``integ += (e_out << 16) >>> KI_SHIFT`` (s26,
saturating) and the phase correction ``(e_out << 16) >>> KP_SHIFT`` is sent to
the accumulator, once. The period estimate is ``T = PERIOD_NOMINAL + integ``.
With ``LOOP_ENABLE`` low the detector's errors are ignored and ``T =
PERIOD_NOMINAL``.

A header error is sent as a correction but leaves the integrator as it is. A
found header can be a fraction of a symbol off (see `Header decision`_), and
while the proportional path pulls that error in during the header, the
integrator would otherwise take up a frequency error of a few hundred ppm. The
decision-directed detector on 256APSK cannot pull such an error back.

The integrator is cleared by ``loop_clear``, which comes with the ``frame_go``
of every frame that carries ``frame_restart``, in the cycle of the
accumulator's restart. An error of a symbol emitted before a restart changes
neither the correction nor the integrator. The accumulator drops the
corrections (see `Timing accumulator`_), and the filter leaves the integrator
as it is for every error that arrives in the 22 cycles after the clear. A
symbol emitted in cycle ``c`` reaches the filter in cycle ``c + 23``. The old
frame's last symbol leaves at least two cycles before the restart, so its
errors arrive up to 21 cycles after the clear, and the restarted frame's first
symbol leaves at least two cycles after it, so its first error arrives 25
cycles after the clear at the earliest. The accumulator drops the corrections
of exactly the errors that arrive up to 22 cycles after the clear, because a
correction reaches it two cycles after its error reaches the filter.

The integrator is updated in the cycle after the error arrives, and the
correction and ``T`` are registered together one cycle later. The filter keeps
its own copy of ``KP_SHIFT`` and ``KI_SHIFT``, because the register bank lies
across the block, so a new gain applies to the errors from the cycle after it
is written. The correction
is saturated to s26, because ``KP_SHIFT`` below 6 can exceed it, and ``T`` is
saturated to 0 to ``2^26 - 1``. While ``LOOP_ENABLE`` is low the integrator is
held at zero, so the loop starts from ``PERIOD_NOMINAL`` when you enable it.
A clear also drops the error that is in flight. The header flag and the count
after a clear are registers that only enable the integrator register, so they
stay off the loop's critical path.

Trial correlator and PLS decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator has ``TRIAL_PHASES`` branches (4 to 12 accepted, set once in
the package). The block uses 4, the least accepted: the other units alone
came to about 60,000 cells at the first synthesis, so four branches bring the
block nearest the roughly 50,000 cells first planned for it, and the
throughput does not depend on the count. Each branch is 4,289 cells in the
count by unit under `Sizes`_. A trial position ``Q`` steps through the live stream
by ``PERIOD_NOMINAL`` in search and by the loop's period estimate in track.
Branch ``b`` interpolates two symbols a cycle at ``Q + b T / TRIAL_PHASES`` at
reduced precision, so each branch keeps up with the 1.30 symbols a cycle that arrive at 2.05
samples per symbol.

A branch symbol ``z`` is a linear interpolation on six-bit samples (``a =
x(n) >>> 2``, ``b = x(n+1) >>> 2``) with a six-bit fraction (``m = mu >> 4``):
``z = 4a + (((b - a) * m) >>> 4)``, four times the six-bit sample. Linear
interpolation is enough here, because the branches only need the quadrant of
each symbol and the pilot sums, and it costs one multiplier for each part of a
symbol where a cubic costs three. The branches correlate hard decisions, so that no
multiplier is needed beyond the interpolators and the result does not depend
on the signal level. The quadrant of a value ``w`` is ``q = 0`` for ``Re w >=
0, Im w >= 0``, 1 for ``Re w < 0, Im w >= 0``, 2 for both negative and 3 for
``Re w >= 0, Im w < 0``, so that ``q`` grows by one for each quarter turn.

Each symbol can be decided in one of two sets. The straight set takes the
quadrant of ``w = z``, and the diagonal set that of ``w = z (1 + j) = (Re z -
Im z) + j (Re z + Im z)``, whose axes lie halfway between the straight ones. A
symbol is near an axis when ``5 s < 2 l``, that is, within 21.8 degrees of a
straight axis. Here ``l`` and ``s`` are the sizes of the larger and the
smaller part of ``z`` in ones' complement (a negative part has its bits
inverted, so -5 counts as 4), and ``Re z`` counts as the larger part when ``Re
z - Im z`` and ``Re z + Im z`` have the same sign. The differential ``d_k =
(q_k - q_k-1) mod 4`` takes both symbols in the diagonal set when both are near
an axis, and in the straight set otherwise. All header symbols lie at the same
angle to the axes, so every one of them is decided at least 21.8 degrees from
the axes of its set, at any carrier phase. With the straight set alone, a
carrier phase that puts the header within a few degrees of the axes turns the
decisions into noise and the header is lost. A single symbol near an axis does
not switch the set, so that the correlation at the branches beside the best
timing phase, and with it the position of the header, stays as it is with one
set.

The differential is compared with the SOF's own: header symbol ``m`` lies in
quadrant ``g_m = (m mod 2) + 2 v_m`` of the straight set for its bit ``v_m``,
and ``e_k = (g_k - g_k-1) mod 4``, the same in either set. The SOF correlation
at a symbol is the sum of ``j^((d_k - e_k) mod 4)`` over the 25 differentials
of the SOF that ends there, and its magnitude is ``M = 2 max(|Re C|, |Im C|) + min(|Re
C|, |Im C|)``, at most 50. In search, the first branch whose ``M`` reaches
``SOF_CANDIDATE`` (``SOF_THRESHOLD`` bits 7:0) starts a comparison over that
symbol and the next; the branch and symbol with the largest ``M`` give a
candidate header, whose sample position, with fraction, is that branch's
interpolation position of the header's first symbol.

The candidate is confirmed on the PLS field. With ``p1 = 0`` the two symbols
of PLS pair ``i`` (header symbols ``26 + 2i`` and ``27 + 2i``) differ by
``f_i = (1 + 2 (s_2i ^ s_2i+1)) mod 4`` quarter turns, where ``s`` is the PLS
scrambling sequence, and ``p1 = 1`` adds a half turn to every pair. The pair
correlation ``C_P`` is the sum of ``j^((d - f_i) mod 4)`` over the 32 pairs,
with ``d`` the measured differential within the pair, and ``M_P = 2 max(|Re
C_P|, |Im C_P|) + min(|Re C_P|, |Im C_P|)``, at most 64. ``C_P`` is formed in
both sets, and ``M_P`` is the larger of the two magnitudes. The header is found
if ``M + M_P`` reaches ``SOF_HEADER`` (``SOF_THRESHOLD`` bits 15:8); else the
candidate is dropped and the search goes on.

``pls_decoder`` takes the 90 soft header symbols of the candidate branch. It
forms the phase reference ``R = sum of z_m conj(h_m)`` over the SOF, where
``h_m`` is the known SOF symbol, and for each PLS symbol the real value ``u_i =
Re(z_26+i conj(h'_i) conj(R))``, where ``h'_i`` is the modulation rotation of
symbol ``26 + i``. The decoded code is the ``p`` that maximizes ``sum (1 - 2
c_i(p)) u_i``; a tie goes to the lowest ``p``. The decoder works serially, one
butterfly pass at a time, and has its result within 100 cycles of the last PLS
symbol.

In track, ``frame_ctrl`` predicts each header and pilot block on the live
stream from the current frame's length. The branches are centred on the
predicted position, half a symbol either side, and run only from a little
before to a little after a predicted header or pilot block; outside these
windows they are clock-gated. A header found within the window is decoded as
in search, so consecutive frames with different PLS codes are each decoded. A
pilot block is matched by ``C = sum z_i j^-R(i) (1 - j)`` over its 36
symbols, with ``R`` the scrambling phase of each pilot symbol, and the
magnitude ``M = max(|Re C|, |Im C|) + min(|Re C|, |Im C|) / 2`` is compared
with ``PILOT_THRESHOLD``. Symbols whose components have amplitude ``A`` on the
input scale give ``z`` of amplitude ``A`` and ``M`` of about ``72 A``. For a matched block, the best branch's
position, with fraction, is passed to the accumulator as ``P_pilot``.

Live buffer and window
^^^^^^^^^^^^^^^^^^^^^^

The correlator keeps the last 20 groups of the live stream (160 samples) at
the branch precision, six bits for I and for Q. The buffer is a shift register,
newest group first, on a clock that is gated by ``live_valid``, so no register
of it needs an enable. The buffer must still hold a header's first sample when
the search has decided on it: 25 symbols to the correlation peak (65 samples
at 2.6 samples per symbol), 14 cycles from the window to the rewind (37
samples at the input rate), half a symbol of centring, the group being written
and the group that the window holds add up to about 120 samples.

Each cycle one group is read into a hold of three groups. The group is
selected by its age, the newest group less the wanted one, through a one-hot
multiplexer, and the window's eight samples are taken the same way. The
branches take eight consecutive samples from sample ``floor(Q)``, and the
slopes ``x(n+1) - x(n)`` of the window are formed once for all branches. The
trial period must therefore be below 3.0 samples, which covers the 2.05 to 2.6
samples per symbol of the requirements with room for the loop. If the trial
position falls behind the oldest group, the correlator searches again from the
newest group.

The branches interpolate on a grid of 2^-12 sample. Branch ``b`` sits at
``Q + b T_b``, where ``T_b`` is ``floor(T / TRIAL_PHASES)`` with its low 12
bits cleared, recomputed by a serial divider every 27 cycles. Slot 0 of a
cycle is at ``Q``, slot 1 at ``Q + T``, and ``Q`` grows by ``2 T``. Only the
top 12 bits of the fraction of ``Q`` and ``T`` reach the branches, so an
interpolation instant lies less than 2^-11 sample from the position that the
correlator reports for it.

Branch pipeline
^^^^^^^^^^^^^^^

Each branch computes ``z`` for both slots, I and Q, with one multiplier for
each part of a symbol. Every width below holds the exact range of its value
over all six-bit samples and fractions (``z`` lies between -128 and 124), so
nothing saturates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
     - Width
   * - 0
     - Window of eight samples, fraction of slot 0 and position of slot 1,
       tags
     - s6 samples
   * - 1
     - Tap choice, the sample ``a``, the slope ``b - a`` and the six-bit
       fraction ``m``
     - s6, s7, u6
   * - 2
     - ``z = 4 a + (((b - a) m) >>> 4)``
     - s8
   * - 3
     - Decision set and quadrant differentials ``d`` of the last 26 symbols;
       pilot sums
     - 2 bits each; s15
   * - 4
     - For each slot, the counts of ``t[1]`` and of ``t[1] ^ t[0]`` over the 25
       terms ``t = (d_k - e_k) mod 4``, in four groups of up to seven terms
     - u3
   * - 5
     - ``Re C = 25 - A - B`` and ``Im C = B - A`` from the two totals
     - s7
   * - 6
     - ``M = 2 max + min``
     - u6
   * - 7, 8
     - Largest ``M`` of each slot over the branches, with the first and the
       last branch that reach it
     - u6

The counting follows from ``j^t (1 + j)``, which is ``(1 - 2 (t[1] ^ t[0]))
+ j (1 - 2 t[1])``, so ``C`` needs no adder wider than five bits. The pilot sum
adds ``z (1 - j)`` turned back by the scrambling phase. Both slots enter one
sum, and a negated term enters as its inverted word with a carry, so the sum
is a single four-input adder per part. The 36 terms of a block are at most 256
each, so the sum fits s15.

Each branch has its own clock gate (``clock_gate``, test enable on
``scan_en``). In the rest of the correlator the live buffer and the stage 0
registers are gated by their load conditions.

Header decision
^^^^^^^^^^^^^^^

In search, a symbol counts from the 25th symbol after the search started. The
first symbol whose largest ``M`` reaches ``SOF_CANDIDATE`` opens a comparison
with the next symbol. Hard decisions give the same ``M`` over a range of
phases around the best one, so the candidate's peak is the middle between the
first and the last branch position that reach the largest ``M`` of the
compared symbols. The peak less ``25 T`` is the candidate header position. It
is formed in three cycles relative to the position of the first symbol of the
plateau, so only the last addition is as wide as a position.

The middle of the first and the last branch on the plateau lies less than half
a branch spacing from the middle of the plateau. The plateau is not centred on
the header even on a clean signal, because the symbols on either side of the
SOF make the eye asymmetric about the true instant. A found header is placed
less than ``1 / (2 TRIAL_PHASES) + 1/8`` symbol from its true position, which
is 1/4 symbol with four trial phases. The 1/8 symbol holds the largest offset
of the plateau's middle that the reference model gives on clean signals,
0.081 symbol, with a margin that also covers the branch grid of 2^-12 sample
and the interpolation instants (see `Reference model`_ for the cases).

The trial position then moves back to the candidate position less the offset
of the centre branch (``TRIAL_PHASES / 2``), so that the centre branch
interpolates exactly at the header, and ``pls_decoder`` starts. The centre
branch's 90 symbols go to the decoder. Its pairs of symbols 26 to 89 form
``M_P`` as counts in both sets, in the same way as ``C``. The turns of each
pair are registered before they are counted. Five cycles after symbol 89
leaves stage 2, the header is found (``header_found``) if ``M +
M_P`` reaches ``SOF_HEADER``. Otherwise the candidate is dropped and the search goes on from
the current trial position with a new count of 25 symbols. A header that
begins within the 90 symbols of a dropped candidate is therefore found one
frame later. With random quadrants ``M`` reaches 36 for about 7 in a million
branch symbols and 38 for about 1.3 in a million, so a long search meets false
candidates. The first header of a dwell that random symbols precede is found a
frame later in the same way.

In track, a frame of ``L`` symbols puts the next header's correlation peak on
symbol ``L + 25``. The decision compares symbols ``L + 24`` to ``L + 26``. If
the largest ``M`` reaches ``SOF_CANDIDATE``, the header is confirmed on its
PLS pairs as in search, else it is missed. A candidate that fails the
confirmation in track is missed as well. Pilot block ``j`` (from 1) starts on
symbol ``1476 j + 54`` and is matched on all branches. After the block the
branches are scanned one a cycle through three registered steps: the branch's
sums are selected and their sizes taken, the magnitude is formed, and it is
compared with the best so far. A block whose largest magnitude reaches
``PILOT_THRESHOLD`` is matched two cycles after the last branch is selected.
A matched block moves ``Q`` by the best branch offset less the centre branch
offset. The pilot magnitude does not peak at the true instant. Its form
``max + min / 2`` exceeds ``|C|`` by up to 12% depending on the phase of
``C``, and the symbols around the block turn that phase as the timing
changes, so the flat top of ``|C|`` is tilted. The linear interpolation adds a
smaller pull towards the sample instants. ``P_pilot`` therefore lies less than
``1 / (2 TRIAL_PHASES) + 1/4`` symbol from the block's true position, which is
3/8 symbol with four trial phases. The 1/4 symbol holds the largest offset of
the peak that the reference model gives on clean signals, 0.173 symbol, with a
margin.

The branch clocks run while the trial position is on the header (symbols 0
to 91), on symbols ``L - 4`` to ``L + 28``, and on each pilot block from four
symbols before to 38 symbols after its start, and for 8 cycles after each of
these so that the pipeline empties. They also run while the frame's length is
not yet known, and always when ``BRANCH_GATING`` is low or outside track.

Decoder schedule
^^^^^^^^^^^^^^^^

The decoder sums ``R`` over the SOF (s14). It shifts ``R`` right by ``r``,
the position of the leading one of ``max(|Re R|, |Im R|) + min(|Re R|, |Im
R|) / 2`` less 3 (0 at least), which leaves the components within s5, and
forms ``W = (1 + j) (R >>> r)``. The products take the six-bit sample ``x =
z >>> 2``, so each symbol needs four 6 by 6 multipliers. For an even header
symbol ``u = Re(x conj(W))``, for an odd one ``u = Im(x conj(W))``, which
equals ``Re(z conj(h'_i) conj(R))`` up to the scale. Each ``u`` is shifted
right by ``r - 3`` (0 at least), saturated to -31 to 31 and descrambled. A
clean symbol gives ``|u|`` of about 4 to 20, depending on where the level
falls within an octave.

The 64 values are stored in four shift registers of 16, one for each value of
``n mod 4``, behind two clock gates. The 256 metrics come from four 32-point
Hadamard transforms, one for each value of ``p1`` and ``p0``, on ``u_2i + (1 -
2 p1) u_2i+1`` with the sign ``(1 - 2 p0 q(i))``, ``q(i) = (i4 & i3) ^ (i2 &
i1)``. Each step reads ``u_4k`` to ``u_4k+3`` as the registers rotate, forms
the two pairs ``i = 2k`` and ``2k + 1`` and their butterfly over ``i0``, and
passes the two results through four delay-feedback butterfly stages over
``i4`` to ``i1`` (delays of 8, 4, 2 and 1 steps). Output element ``e`` of lane
``l`` is the metric of the codes with bits 6 to 3 equal to ``e[3:0]``, bit 2
equal to ``l`` and bits 1 and 0 equal to the variant. Its sign gives bit 7,
and a running comparison keeps the largest magnitude, a tie going to the lower
code.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last PLS symbol at the decoder input to the stored ``u``
     - 3
   * - Four variants of 16 steps
     - 64
   * - Pipeline drain and the last comparison
     - 19
   * - Total after the last PLS symbol
     - 86

The first of the three cycles is an input register. The centre branch sits
far from the decoder, and the SOF sum would otherwise end a long path.

Note that the header is confirmed when its last symbol reaches the
correlator, and decoded 86 cycles (229 samples) later. Together with the
format read, a frame is ready about 520 samples after its header began on the
live stream. A ``LAG_MIN`` below that lets the accumulator reach a header
before its frame is released, and it then waits for ``frame_go``.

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
     - waits for a dwell start. A dwell start while ``ENABLE`` is low is
       ignored, and the first one after ``ENABLE`` is set is followed.
   * - Search
     - at a dwell start
     - branches at the nominal period; the first header found is decoded
   * - Track
     - when a header is decoded and its format read
     - predicts headers and pilots, gates the branches between them. When the
       old dwell's last decoded header has its format read just after a dwell
       start, the state reads Track while the correlator searches the new
       dwell, and the trial position steps by the loop's period estimate,
       until the new dwell's first header is read.
   * - Miss
     - when a predicted header is not found
     - the accumulator finishes the current frame; then search on the live stream

A dwell start in any state ends the current dwell: the accumulator finishes
the frame it is in and the decoded frames queued behind it, each up to the
last symbol whose samples lie before the dwell start, and then restarts from
the new dwell's first header once search has found it. A waiting frame that
carries ``frame_restart`` is dropped with any frame behind it, and one already
released is output up to the dwell start like any other frame. A header that
the dwell start cuts short is never confirmed, because its PLS field is not
whole, so its frame is not output and the old dwell's output ends with the
frame before it.

Decoded frames wait in a queue of two for the accumulator. The format is read
for the oldest waiting frame only, and the frame is released with
``frame_go`` once its format is read and the accumulator
has no frame. The first frame after a dwell start, a missed header or lost
samples carries ``frame_restart``, ``frame_pos`` and ``loop_clear``. A restart
whose header lies 4,032 samples or more behind the write pointer is no longer
in the history: it is dropped together with the frame queued behind it,
``HEADER_MISS`` is set and the search goes on. A third decoded frame is dropped
the same way. A frame is released without ``frame_restart`` only when it
follows directly on the frame before it. Every frame decoded after a dropped
frame, a missed header or lost samples carries ``frame_restart``, so the
accumulator never runs on into a frame with the previous frame's code, length
or position.

At a dwell start, ``dwell_end_index`` is set to the new dwell's first sample
and stays until the new dwell's first frame is released. If an older dwell
end is still pending, it is kept, and every waiting frame that starts a dwell
is dropped with the frames behind it. After a missed header the correlator
searches at once on the live stream, and the state stays Miss until a header
is decoded and its format read. A lane error or ``ENABLE`` low returns to
idle, empties the queue and ends the dwell at the next live sample.

A history overrun inside a frame (``HISTORY_OVERRUN``) ends that frame at
once. The symbols already output stand, and the rest of the frame is not
output. Only a restart refills the window, so the next frame that is
released without ``frame_restart`` is dropped like a restart that is no longer
in the history, with ``HEADER_MISS`` and state Miss, and the output goes on
from the next header that the search finds. A lane error, ``ENABLE`` low or a
dwell start after an overrun acts as in any other state. With any
``LAG_MIN`` that the register holds (Shortest frame), an overrun inside a
frame takes a period estimate below 4/3 samples per symbol, at which two
symbols a cycle fall behind the writer, or a backward correction of more
than 83 samples.

``LOCKED`` is set in track when a predicted header or a pilot block is found,
and cleared when one is missed and when track is left. A pilot measurement is
passed to the accumulator once its frame has been released, and only while
the accumulator has not reached the block's first sample. It is dropped when
a later frame is released first.

The aligner decides a pop late in the cycle, so ``frame_ctrl`` registers the
dwell flag and the group index before it acts on them. A dwell start
therefore takes effect one cycle after its group is popped, and a lane error
reported for that group in the same cycle wins. The age check of a waiting
restart is registered as well and sees the write pointer of the cycle before,
which can lag by eight samples. The 64 samples between 4,032 and the
history's 4,096 cover that.

Parameter table
~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` tables, indexed by PLS code, hold each code's
constellation (up to eight rings) and frame format. They are written over the
register port. Each frame reads its entry twice, and each read has its own
timing:

* The format read gives ``frame_ctrl`` the number of data slots and the pilot
  flag from table 0 as soon as the frame is the oldest waiting frame, so that
  the correlator gets the frame length early enough to predict the next
  header.
* The ring read fills the slicer's second set of registers, the shadow set,
  with both tables' entries when the frame's first symbol leaves the
  interpolator on symbol lane 0. The PLS code comes with the symbol's tag.
  The same symbol swaps the shadow set in when it reaches ring selection.

Each table sits behind an ``sram_256x128`` wrapper. The wrapper registers the
macro's read data in the cycle after a read, because the macro output is
undefined after any other cycle, and ``param_table`` drives the macro pins
from registers. One access reaches the macros in each cycle. A ring read goes
first, then a format read, then a register-port write, then a
register-port read.

.. list-table::
   :header-rows: 1

   * - Access
     - Request
     - Completion
   * - Format read by ``frame_ctrl``
     - ``load_req`` high for one cycle, with ``load_code`` held until
       ``load_done``
     - ``load_done`` pulses four cycles later, or five when the request meets
       a ring read. ``load_rings``, ``load_slots`` and ``load_pilots`` hold the
       entry's fields from then on.
   * - Ring read
     - ``first_valid`` high for one cycle, with ``first_code``
     - The shadow set holds the entry from the fourth edge after the one that
       samples ``first_valid``.
   * - Register-port write
     - ``wr_req`` held until ``wr_done``
     - ``wr_done`` one cycle later, plus one cycle for each read that is
       taken while it waits
   * - Register-port read
     - ``rd_req`` held until ``rd_done``
     - ``rd_done`` three cycles later, plus one cycle for each read that is
       taken while it waits. ``rd_data`` is valid while ``rd_done`` is high.

``load_rings`` is the number of rings less one, as the entry stores it. The
active set (``params_active``, table 1 entry above table 0 entry) is loaded
from the shadow set at every clock edge where ``params_swap`` is high. The
core reset clears both sets to 0, and the tables keep their contents.

``frame_ctrl`` has one format read in flight at a time, the first symbols of
two frames are at least three cycles apart, and a format read that meets a
ring read waits one cycle. At most two reads therefore come back to back, and
a register-port access waits at most two cycles for them. A read sees every
write that was taken before it, and a write that waits behind a read is not
seen by that read.

The shadow set holds a single entry, which is enough because the ring reads
come in the order of the frames' first symbols. ``first_valid`` is the
interpolator output register of symbol lane 0 with its first-symbol tag, so
if it is sampled at edge ``e``, the ring read fills the shadow set at edge
``e + 4`` and the slicer raises ``params_swap`` for edge ``e + 5``. The frame
ahead swapped its set in at edge ``e + 4`` or earlier, since its first symbol
came at least one cycle before. Every frame is therefore decided on its own
entry, whatever the order of releases, restarts, dwell starts and missed
headers. A frame of which no symbol is output reads no rings.

Register port
~~~~~~~~~~~~~

``reg_port`` runs on ``cfg_clk`` and passes one access at a time to
``reg_bank`` in the core domain. It takes a request when ``reg_req`` is high,
``reg_ack`` is low and the synchronized ``port_ack`` is low. It stores
``reg_we``, ``reg_addr`` and ``reg_wdata`` in registers and raises
``port_req`` one cfg cycle later, so the held access has been stable for a
full cfg period before the core samples it. ``reg_bank`` passes ``port_req``
through a two-stage synchronizer and then performs the access. A register
access takes one core cycle, and a table access waits until the table reports
it done. ``reg_bank`` then raises ``port_ack``, with ``port_rdata`` already
valid. When the synchronized acknowledge arrives, ``reg_port`` drops
``port_req``, copies ``port_rdata`` into ``reg_rdata`` and raises ``reg_ack``.
``reg_bank`` drops ``port_ack`` once it sees ``port_req`` low, and
``reg_port`` drops ``reg_ack`` once ``reg_req`` is low. A register access
takes about five cfg cycles from ``reg_req`` to ``reg_ack``.

The registers of the interface description behave as follows where that
description leaves a choice.

.. list-table::
   :header-rows: 1

   * - Case
     - Behavior
   * - Bits that a register does not define
     - Read 0. Writes to them are ignored.
   * - A write to a read-only register
     - Ignored, and acknowledged
   * - ``reg_rdata`` after a write
     - 0
   * - ``FIFO_OVERFLOW``
     - Set by each overflow pulse, so a word dropped after a clear sets it
       again.
   * - ``LANE_ERROR``, ``HISTORY_OVERRUN``, ``HEADER_MISS``
     - Set by a one-cycle pulse from their unit
   * - ``FRAME_COUNT``, ``SYMBOL_COUNT``
     - Count ``out_frame`` pulses and the symbols of ``out_symbols`` (0 to 2
       a cycle). Both wrap at 2^32.
   * - ``SCRAMBLE_XS``, ``SCRAMBLE_YS`` reset values
     - 0x01008 and 0x2FAA8, the ``x`` and ``y`` states at 131072 for code
       number 0
   * - ``TABLE_WRITE``, ``TABLE_READ``
     - Acknowledged after the table access is done. ``TABLE_DATA0`` to
       ``TABLE_DATA3`` hold the entry after a ``TABLE_READ``.

Four groups of registers are kept out of the resets on purpose. The held access in
``reg_port`` has no reset, because a cfg reset must not change an access that
the core may be performing. The synchronizer of ``port_ack`` is outside the
cfg reset, so that right after that reset it shows whether the core still
acknowledges an older access, and a new request waits until it falls.
``port_rdata`` in the core has no reset, so that a core reset cannot change
the read data under an acknowledge that ``reg_port`` has already
synchronized. A request that meets a core reset before its acknowledge
reaches ``reg_port`` is performed again after the reset, like any request that
is held during the core reset. ``TABLE_DATA0`` to ``TABLE_DATA3`` have no
reset, so that such a ``TABLE_WRITE`` writes the words that were written
before the reset, and a ``TABLE_DATA`` write that is performed again joins
them. Whatever the order of the requests and a core reset, a ``TABLE_WRITE``
writes the four words last written to ``TABLE_DATA``, and the entry stays the
old one until it lands. After power-up the four registers are unknown until
they are written or loaded by a ``TABLE_READ``.

The held access (``port_we``, ``port_addr``, ``port_wdata``) is qualified in
the core by the synchronized ``port_req``, and ``port_rdata`` in the cfg
domain by the synchronized ``port_ack``. Both must settle within one cfg
period.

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
   * - Ring fields
     - 1
   * - Point decision
     - 2
   * - Decision angle plus phase
     - 1
   * - Cosine and sine
     - 1
   * - Radius product
     - 1
   * - Mueller-Muller differences, products and sums
     - 5
   * - Loop filter
     - 2
   * - Correction register in the accumulator
     - 1
   * - Accumulator register
     - 1
   * - Total, against a limit of 24
     - 21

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

Each row of the table is the number of registers of that stage in the RTL.
The stages were added where the placed design missed the clock period: the
ring fields, the phase addition and the detector's multiplier each have a cycle
of their own. The loop correction is registered in the accumulator before it
joins the update, which keeps the loop filter out of the accumulator's
one-cycle loop. The period estimate is not delayed there, so it first applies
to the steps of the cycle in which the correction is added.

Counted from the accumulator's decision, the accumulator output register and
the five interpolator stages come first, so a symbol emitted in cycle ``c``
moves ``P`` at the end of cycle ``c + 26``. The first symbol that it moves is
emitted in cycle ``c + 27``, which is the loop delay of the reference model.
The forward path from an update of
``P`` to the east pins is fixed at eight edges: the accumulator output
register, the five interpolator stages, the east output register and the
neighbor's capture. A testbench derives the loop latency from a port
measurement with this figure.

Reference model
---------------

The reference model in ``model/`` is a Python 3 package that computes the
frame structure, the scrambling register values for any code number, the
parameter table entries, and every unit of the decision loop bit-exactly: the
Farrow interpolator, the slicer, the Mueller-Muller detector, the loop filter
and the accumulator arithmetic. It also gives the trial correlator's
magnitudes and the PLS decoder's decision. You run its self-tests with
``python3 tests/model/run.py`` and write the unit test vectors in
``tests/cases/`` with ``python3 model/gen_vectors.py``.

``python3 model/simulate.py`` runs the whole loop cycle by cycle on
raised-cosine samples at roll-off 0.2 and 0.35 and 2.05 and 2.6 samples per
symbol, with a correction delay of 27 cycles, and prints how fast the loop
settles and how well it holds. ``--reset`` uses the reset register values
instead of the recommended ones.

Where this specification leaves a detail open, the model saturates the loop
filter's correction to s26 and the period to u26 and holds the integrator at
zero while ``LOOP_ENABLE`` is low. The halving in the pilot magnitude is a
right shift, and a frame with ``S = 0`` is a header alone. The RTL follows the
model in each of these. The branch symbols need no saturation, because the
linear interpolation of six-bit samples always lies between -128 and 124.

The model's branch symbol, SOF magnitude and pilot magnitude follow the trial
correlator section bit for bit. The SOF magnitude is built from hard decisions,
so a clean SOF gives 50 at any level and any carrier phase.
``python3 model/simulate.py --thresholds`` prints the peaks
against the largest values away from the header and the pilot block.

.. list-table::
   :header-rows: 1

   * - RMS radius at the input
     - SOF peak
     - SOF elsewhere, largest
     - Pilot peak
     - Pilot elsewhere, largest
   * - 64 LSB (recommended)
     - 50
     - 34
     - 3,102 to 3,201
     - 1,734
   * - 96 LSB (``HEADER_RADIUS`` 0x180)
     - 50
     - 33
     - 4,629 to 4,765
     - 2,565

The recommended settings are an RMS symbol radius of 64 LSB at the input,
``HEADER_RADIUS`` 0x100, ``LOOP_GAIN`` 0x00040C04, ``SOF_THRESHOLD`` 0x5026
and ``PILOT_THRESHOLD`` 0x0900. The candidate threshold of 38 gives about a
fifth of the false candidates of 36 (`Header decision`_), and the pilot
threshold lies between the largest misaligned sum and about 70% of the peak.
At the input level that matches ``HEADER_RADIUS`` 0x180, 3% to 9% of the
samples clip, and you should raise ``PILOT_THRESHOLD`` to about 0x0D00 there.

``python3 model/placement.py`` finds headers and measures pilot blocks by the
header decision and the branch scan of `Header decision`_, at the recommended
thresholds, and gives the largest position errors behind the bounds there.
Each case is a clean signal at an RMS radius of 64 LSB: s8 raised-cosine
samples at roll-off 0.2 or 0.35, a constant carrier phase, -200 to 200 ppm and
2.05 to 2.6 samples per symbol. Half of the cases take one of the rates 2.05, 2.1, 2.125, 2.2, 2.25,
7/3, 2.4, 2.5 and 2.6, the ends of the range and rates at which the symbol
instants repeat on the sample grid within a few symbols. A header of a random
PLS code lies between random data of random modulations. The search starts at
a random place before it. In track the branches are centred up to 3/8 symbol
from it, as far as a matched pilot block can move ``Q``. A pilot block with
random scrambling phases lies between data, with the branches centred up to
3/8 symbol from it. With 64 trial phases the branch spacing no longer
matters, so that row gives the offsets of the plateau's middle and of the
pilot peak (``--phases 64``).

.. list-table::
   :header-rows: 1

   * - Trial phases
     - Header, search
     - Header, track
     - Pilot block
   * - 4
     - 0.162
     - 0.155
     - 0.230
   * - 5
     - 0.128
     - 0.127
     - 0.228
   * - 6
     - 0.135
     - 0.131
     - 0.187
   * - 7
     - 0.122
     - 0.107
     - 0.184
   * - 8
     - 0.108
     - 0.105
     - 0.168
   * - 9
     - 0.103
     - 0.103
     - 0.176
   * - 10
     - 0.108
     - 0.097
     - 0.166
   * - 11
     - 0.095
     - 0.091
     - 0.149
   * - 12
     - 0.089
     - 0.091
     - 0.168
   * - 64
     - 0.076
     - 0.081
     - 0.173

The errors are the largest over 20,000 cases for each count and kind, in
symbols. At roll-off 0.05, 0.1 and 0.15 (``--rolloffs 0.05,0.1,0.15``, 5,000
cases at 4 and 64 trial phases) the largest errors of headers and of pilot
blocks were 0.165 and 0.230 symbol with four trial phases and 0.074 and 0.164
symbol with 64.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer in its own domain. Only the synchronizers are
reset asynchronously. Control flip-flops take the synchronized reset
synchronously, and datapath registers and ``TABLE_DATA0`` to ``TABLE_DATA3``
have no reset. ``scan_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every register of the core domain returns to its reset value (the
       configuration too; the tables and ``TABLE_DATA0`` to ``TABLE_DATA3``
       keep their contents). Each lane's write
       side is held in reset as well, through the core reset carried into each
       ``fe_clk`` domain, so both pointers are cleared together. ``cr_valid``
       is low while the reset is asserted. A register request that the core
       has not performed is held and is acknowledged after the reset ends. After the reset the FIFOs are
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

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Setup uncertainty, func
     - Period, shift
     - Setup uncertainty, shift
     - Hold uncertainty
   * - ``core_clk``
     - core PLL
     - 888.9 ps
     - 26.7 ps
     - 10 ns
     - 300 ps
     - 8 ps
   * - ``fe_clk0`` .. ``fe_clk3``
     - forwarded with each lane
     - 2,666.7 ps
     - 80 ps
     - 10 ns
     - 300 ps
     - 8 ps
   * - ``cfg_clk``
     - register port
     - 10 ns
     - 300 ps
     - 10 ns
     - 300 ps
     - 8 ps

The four lane clocks have the same frequency but no fixed phase to each other,
so they are timed as asynchronous to each other and to ``core_clk``, and so is
``cfg_clk``. The crossings are the FIFO pointers (Gray code, two-stage
synchronizers), the FIFO read data (qualified by the synchronized write
pointer), the overflow toggles and ready levels of the lanes, the register port
handshake (request and acknowledge levels through synchronizers, with address
and data held stable), and each reset. All control and status registers live
in the core domain, so no quasi-static configuration crosses a clock boundary.

In ``shift`` all six clocks run at 100 MHz, ``scan_en`` is high and every
timed port has 5 ns of input or output delay.

Budgets
-------

Sizes
~~~~~

The lane FIFO must absorb the pointer round trip (a write is seen in the core
after about three core cycles, and a pop in the lane after about three lane
cycles, so about four words), the skew between the four mesochronous lanes
(one word), and the two cycles that a pop can wait for the history's write
buffer. About eight words are in use at most, so the 32-word FIFO has four
times that in reserve, which also covers the flush after a reset.

The history must hold the dwell's first header from the time the search finds
it until the interpolators reach it. The header is 90 symbols (234 samples at
2.6 samples per symbol), its decode and table read take about 100 cycles (267
samples), and the interpolators finish the previous dwell first, at a lag of
``LAG_MIN`` (608 samples at reset). A rewind therefore starts at most about
1,100 samples behind the write pointer and catches up at 4 - 8/3 = 1.33
samples a cycle. The 4,096-sample history leaves room for a dwell whose first
header starts up to about 2,900 samples after the dwell start.

The block was planned at about 50,000 standard cells, less than half of the
route-11-t8 count given at the top of this document. Repair in that run added
3,274 hold buffers, 2,834 after the clock trees and 440 after global routing,
and the ECO's two rounds added 211 more. Beside the scan flip-flops, the 20 flip-flops of
the reset synchronizers stay without scan.

The table below gives the count by unit, with the estimate per unit that the
plan started from. That estimate took 3,000 cells a trial branch and nothing
for the correlator's shared logic, so it came to 53,800 cells with the eight
branches first planned and comes to 41,800 with four. The counts are those of
``doc/unit_size.rst``, which also lists every instance and is written by
``scripts/unit_size.py``. The script synthesizes the RTL with the Liberty and
the steps of ``flow/synth.tcl`` but counts each module before the netlist is
flattened. You run it from the repository root, and it takes a few minutes
on one thread. Its hierarchical count is 113,932 cells and 13,297
flip-flops. The flat netlist of the same run has 113,611 cells and 13,163
flip-flops, because the cleanup after the flatten removes
flip-flops and gates whose outputs no other unit reads. For example, the PLS
code is carried through the interpolator of symbol lane 1 as well, but only
lane 0 passes it east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Flip-flops
     - Cause of the excess
   * - ``lane_rx`` x4
     - 1,200
     - 904
     - 376
     -
   * - ``lane_fifo`` x4
     - 1,200
     - 2,908
     - 604
     - Each read side holds two 46-bit words ahead of the pop, 92 flip-flops a
       lane, and both Gray pointers cross through two-stage synchronizers.
   * - ``lane_align``
     - 800
     - 432
     - 68
     -
   * - ``sample_history``
     - 3,500
     - 3,830
     - 800
     - The write buffer, the four read slots and the 12-sample window hold
       most of the 800 flip-flops.
   * - ``timing_nco``
     - 1,500
     - 10,847
     - 600
     - To close its one-cycle loop, the accumulator forms the position after
       no, one and two steps in parallel, each with the positions one and two
       periods further, as nine 40-bit carry-save sums with their adders. It
       keeps the lag, dwell end and pilot distances for each of four window
       moves, and each symbol lane selects its four samples from the
       12-sample window.
   * - ``farrow_interp`` x2
     - 7,000
     - 16,962
     - 716
     - Each lane has, for I and for Q, three multipliers of up to 13 by 11
       bits and a multiplication by the constant 1365, one to a pipeline
       stage, with a copy of ``mu`` for each multiplier.
   * - ``trial_branch`` x4
     - 12,000
     - 17,664
     - 1,068
     - 4,289 cells a branch. Each branch interpolates two symbols a cycle,
       each through a tap select over up to seven samples and two
       multipliers, and forms two 25-term SOF correlations and two pilot sums
       a cycle.
   * - ``trial_correlator``, shared logic
     -
     - 17,646
     - 3,940
     - Not in the estimate. The live buffer of 20 groups at 12 bits a sample
       (1,920 flip-flops) with its 20-way read, the three-group hold and the
       eight-way window shift, a nine-stage tag pipeline, header and pilot
       prediction, the header decision, the pilot scan and the pilot
       scrambler.
   * - ``pls_decoder``
     - 2,500
     - 5,763
     - 939
     - The 64 soft values wait in a register store (384 flip-flops), and the
       phase reference, the products with its weight and the five butterfly
       stages of the transform are pipelined.
   * - ``frame_ctrl``
     - 1,500
     - 2,470
     - 409
     - A queue of two decoded frames, each with its 40-bit position, code and
       length, a held pilot measurement with its position, and the frame
       length formed from the table fields.
   * - ``param_table``
     - 1,000
     - 4,610
     - 947
     - The active and the shadow parameter set of 256 bits each, the 128-bit
       write data at the macro pins and the read data registered behind each
       macro.
   * - ``apsk_slicer`` x2
     - 5,000
     - 18,755
     - 1,590
     - Each slicer carries the symbol through 12 stages (288 flip-flops)
       beside a five-stage CORDIC of two iterations a cycle. It selects the
       ring against seven bounds, forms the point index and the decision angle
       with two products, reads two 257-entry cosine tables built from gates
       (about 940 cells) and a reciprocal table, and ends with two radius
       products of 11 by 11 bits.
   * - ``mm_detector``, ``loop_filter``
     - 2,000
     - 7,346
     - 628
     - The detector forms four 13 by 12 products, each in two halves that are
       added a stage later, over five stages (5,845 cells). The loop filter
       shifts by the programmed gains and saturates (1,475 cells).
   * - ``reg_port``, ``reg_bank``
     - 2,000
     - 3,265
     - 511
     - The bank holds 152 configuration bits, a 128-bit table entry, three
       32-bit counters and the read select.
   * - ``east_port`` (pin registers)
     - 600
     - 406
     - 81
     -
   * - ``reset_sync`` x10
     -
     - 60
     - 20
     -
   * - Top level and ``acquisition`` wiring
     -
     - 64
     - 0
     -
   * - Total
     - 41,800
     - 113,932
     - 13,297
     -

Two things raise the count in every unit. The arithmetic is pipelined for
1.125 GHz, so every operand and tag travels in registers beside the
multipliers and adders. Synthesis maps for speed (the platform's ABC speed
script at a 650 ps target, Kogge-Stone adders), which gives larger adders and
gates than an area mapping would. How much that costs was not measured. The
estimate also left out the correlator's shared logic, which is larger than
the four branches together. The eight branches first planned would add about
17,200 cells.

No area recovery has been attempted, and the block stays at more than twice
its planned size. The open candidates are the following:

* the 3,485 hold buffers that repair added in route-11-t8,
* the 13,143 scan flip-flops, of which the correlator's live buffer holds
  1,920,
* the largest units: the two slicers (18,755 cells), the four trial branches
  (17,664), the correlator's shared logic (17,646), the two interpolators
  (16,962) and the timing accumulator (10,847).

Throughput
~~~~~~~~~~

The lanes bring 3.0 GS/s, 2.67 samples per core cycle. At 2.05 samples per
symbol that is 1,463.4 MBaud, 1.30 symbols a cycle. The accumulator takes up to
four samples a cycle and emits up to two symbols, so it can run at 4/2.05 =
1.95 symbols a cycle and recovers any lag at 1.33 samples a cycle. The output
rate over a dwell therefore equals the input symbol rate, at least 1,460
MBaud.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block at SS
     - Derivation
   * - East outputs
     - 284 ps from the mean clock arrival to the pin
     - 888.9 - 578 - 26.7; one flip-flop and one port buffer
   * - ``cr_phase``
     - 284 ps from the pin to the phase input register
     - 888.9 - 578 - 26.7; one port buffer and the register's setup
   * - Register port
     - 5.2 ns each way
     - 10,000 - 4,500 - 300
   * - Lanes
     - clock minus data within 60 ps at every capture flip-flop
     - data valid 200 ps either side of each edge, less 80 ps of setup
       uncertainty and the flip-flop's setup time

Each lane is timed against its clock's pin, on both edges. Its capture
flip-flops are clocked by a branch of their own from the clock pin, one buffer
deep like the data path from the pins, so that the clock minus data arrival stays
within 60 ps at both corners. That leaves at least 200 - 60 - 80 - 20 = 40 ps
of setup slack and 200 - 60 - 10 - 8 = 122 ps of hold slack.

Clock trees
~~~~~~~~~~~

Every clock has at most 350 ps of insertion delay and 80 ps of skew at the slow
corner. ``core_clk`` is one tree with the macro clock pins balanced against the
flip-flops. At most 35% of the cells may be SLVT, so SLVT is kept for the paths
that need it.

Power
~~~~~

The static IR drop must stay within 2% on each rail at the slow corner (12.6
mV of 0.63 V), with the macros taken at 3.0 mW for each history bank, 4.0 mW
for each parameter table and 1.5 mW for each lane FIFO.

How the budgets are measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off does not judge the SLVT share, the outline, the clock trees, the lane
offsets or the loop latency, so the project's own checks measure them. You run
them with the targets in ``scripts/checks.mk``, and each one prints its figures
and fails on a miss. The figures are defined as follows.

.. list-table::
   :header-rows: 1

   * - Budget
     - Measured as
   * - SLVT share
     - SLVT cells over all standard cells, with fill, decap and taps left out
   * - Aspect
     - height over width of the die and of the core, each within 1% of 1.3
   * - Utilization
     - standard cells with taps, without fill and decap, plus the macros, over
       the core area, within one point of 54%. A database from before the
       clock tree is judged with the growth ``g`` added to its cells.
   * - Insertion delay
     - latest arrival of the active edge at any register, latch or macro clock
       pin, counted from the clock port, at the slow corner with the late
       derate. Falling-edge flip-flops and lockup latches count from the
       falling edge.
   * - Skew
     - spread of those arrivals over all pins of one clock
   * - Clock minus data
     - clock arrival at a capture flip-flop, counted from the lane clock pin,
       less the data arrival at its D pin, counted from the lane data pin. The
       setup path (earliest clock, latest data) and the hold path (latest
       clock, earliest data) give the two ends of a range, and both ends must
       lie within 60 ps at both corners.
   * - Loop latency
     - edges from the first changed value in the interpolator output register
       to the first changed accumulator register, between two copies of the
       loop that differ in one input sample. A step of ``cr_phase`` is counted
       from the phase input register, plus the four edges by which a symbol's
       phase follows it, and the larger of the two counts is the latency.

A clock that reaches its registers through no buffer has no tree, and the
clock check then fails without timing it. Until the tree is built, the lane
table rests on parasitics estimated from placement and says so.

Timing constraints
------------------

Each mode has one SDC file, ``constraints/func.sdc`` and
``constraints/shift.sdc``, which the flow and sign-off read alike. Times are in
ps and loads in fF, as the ASAP7 libraries give them. Both files derate cells
and nets by 5% early and late, and the memory macros by 10%, because their
Liberty is typical only. Every input, clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

The east and north delays count from the mean clock arrival at the block's
registers (``at_mean_arrival``), so the SDC must be read again once the clock
tree is built. The lanes count from their clock pin, on both edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, min and max
     - ``shift``, min and max
   * - ``fe_lanek_*``
     - ``fe_clkk``, both edges, at the pin
     - 200 ps, 1,133.4 ps
     - cut
   * - ``cr_phase``, east outputs
     - ``core_clk``, mean arrival
     - 0, 578 ps
     - 0, 5 ns
   * - ``reg_*``
     - ``cfg_clk``, mean arrival
     - 0, 4.5 ns
     - 0, 5 ns
   * - ``scan_in[k]``
     - the chain's clock
     - bounded, 5 ns
     - 0, 5 ns
   * - ``scan_out[k]``
     - the chain's clock
     - cut
     - 0, 5 ns
   * - ``rst_*``
     - its own domain's, replaced by the bound
     - bounded, 888.9 ps
     - bounded, 5 ns

``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in ``shift``
by case analysis. Their own transitions are timed in neither mode, so you must
change them at least one shift period before the next clock edge.

Every path between ``core_clk`` and a lane clock or ``cfg_clk`` is a crossing
with its own synchronizer or handshake. It is bounded by ``set_max_delay
-ignore_clock_latency`` to one ``core_clk`` period in ``func`` (888.9 ps, which
also keeps the bits of a Gray pointer within one period of each other) and to 5
ns in ``shift``, and its hold check is cut. The reset pins are asynchronous
and are bounded in the same way. No clock group is declared. A path between two
lane clocks, or between a lane clock and ``cfg_clk``, has no exception and would
be timed as synchronous, and the sign-off crossing check holds every crossing
to its listed scheme.

In ``func`` no scan input is loaded while ``scan_en`` is low and nothing
samples a scan output. The scan inputs are bounded to 5 ns rather than cut, so
that the first flip-flop of each chain keeps a constrained endpoint, and the
scan outputs are cut. In ``shift`` the lane pins are cut, since their capture
flip-flops load the scan input while shifting and the falling-edge half of
them could not meet a 5 ns delay. For the same reason each lane chain must
begin and end on a rising-edge flip-flop, because a falling-edge flip-flop next
to a scan port leaves no time inside the 5 ns budget.

Floorplan and power grid
------------------------

The block is a rectangle 1.3 times as tall as wide, and its outline is frozen
at 181.116 x 235.440 um (42,642 um2), within the 42,650 um2 that the top level
plans around. The floorplan stage takes the die from its settings and no longer
derives it from the cell area, so a small netlist change does not move the
outline. It reports the utilization that the cells reach in it, and the outline
check fails when the die differs from the frozen figures by a database unit.

The outline was sized at RTL freeze so that the standard cells (fill and decap
excluded) and the macros cover 54% of the core once the clock trees and repair
are in:

.. code-block:: text

   A_core = ((A_cells + A_taps) * (1 + g) + A_macros) / 0.54

``g`` is the growth assumed for the clock trees, port buffers and repair, 6%.
The first routed run (route-03) grew its cells by 5.3%, from 15,015 um2 after
the scan swap to 15,816 um2, so the 15% first assumed left it at 50.1%.
``A_taps`` is estimated from the row count and the 25 um tap distance, and the
ten macros take 6,026.5 um2. The die is the core plus a margin of 2.16 um
(eight rows, forty sites) on every side, and it is the die that is 1.3 times as
tall as wide. The core height is a whole number of eight-row groups and the
width a whole number of sites, which the floorplan stage checks, since the
macros are flush with the core edges and their pins must lie on the M4 tracks.
The floorplan check fails when the placed design, grown by ``g``, leaves 54% by
more than one point.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Frozen netlist (RTL of e54162f)
   * - Standard cells after the scan swap
     - 15,015 um2 (13,094 scan flip-flops)
   * - Taps, estimated
     - 228 um2
   * - Core
     - 176.796 x 231.120 um
   * - Die
     - 181.116 x 235.440 um

Macros
~~~~~~

Every macro is found by its master and the index in its instance path, and is
placed on the manufacturing grid and fixed. Each keeps a 2 um halo, which holds no
rows and is blocked during global placement. The channels between the history
banks carry a soft blockage, so that only buffers are placed there.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - History banks 0 to 3
     - in a row along the south edge from the west corner, flush with the
       core, 8 um apart
     - ``MY``, pins east
   * - Parameter tables
     - in the north-east corner, flush with the north and east edges, table 0
       in the corner, 24 um apart
     - ``R0``, pins west
   * - Lane FIFOs
     - 10.8 um from the west edge of the core, each centred on its lane's pin
       group
     - ``MY``, pins east

Every memory pin must lie on an M4 track, or the detailed router places its
access points beside the pin and cannot leave it. The M4 tracks have a pitch
of 48 nm, so the core edges, the banks and tables that are flush with them, and
the FIFOs lie on multiples of 2.16 um (eight rows) from the die origin. The core
margin is 2.16 um for that reason.

The 10.8 um strip between the west pins and the FIFOs is left for the capture
flip-flops. The FIFO pins face east, so the write data runs round the macro to
its pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Arrangement
   * - West, on M4
     - ``fe_clk0`` to ``fe_clk3``, ``fe_lane*``
     - the edge above the banks in four equal spans, lane 0 lowest; each group
       of 18 pins at 0.576 um, from the south ``i[0]`` to ``i[7]``, the lane
       clock, the frame flag, ``q[0]`` to ``q[7]``
   * - East, on M4
     - ``cr_*``
     - centred on a quarter of the height, 0.96 um apart, symbols, tags, code,
       then ``cr_phase``
   * - North, on M5
     - ``reg_*``, ``cfg_clk``, ``rst_cfg_n``
     - centred between the west edge and the tables, 0.768 um apart, the
       clock and reset between the write data and the acknowledge
   * - South, on M5
     - ``core_clk``, the other ``rst_*``, ``scan_*``
     - centred between the banks and the east edge, 0.96 um apart, clock
       first

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018, 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12, 5.4
     - straps, also over the SRAMs, where they land on the M4 supply pins
   * - M5
     - vertical
     - 0.12, 1.08
     - straps over the lane FIFOs only, joined to the M6 straps
   * - M6
     - horizontal
     - 0.288, 5.4
     - straps
   * - M7
     - vertical
     - 0.544, 10.8
     - straps that join M6 to M8
   * - M8
     - horizontal
     - 1.6, 10.8
     - mesh
   * - M9
     - vertical
     - 1.6, 10.8
     - mesh, the block's supply pins

The memory pins are 24 nm squares on M4 at the macro's edge. Along each pin
edge a strip from 3.5 um outside the macro to 0.5 um inside it holds no power
shape on M4 or M5. An M5 obstruction covers the strip while the grid is built,
so the straps are cut there and no via stack stands in front of the pins, and
it is removed before routing. Without the strips a strap lay over the pin
column of a parameter table and the detailed router found no way out of its
pins.

A lane FIFO is 6.08 um wide, so the core M5 pitch crossed it with one strap
pair or with one strap of a pair, and its supply dropped 4.8% at the slow
corner in run route-03, against 2% allowed. The FIFOs have a grid of their
own: M5 straps at a fifth of the core pitch, five pairs a FIFO, each landing on
every M4 supply rail of the macro and joined to the core M6 straps above. The
core M5 straps stop at the FIFO's halo.

The pitch is that of a VDD and VSS pair. M6 and M8 both run horizontally, so
vias alone cannot join them, and the M7 straps take about 10% of the M7
tracks. The vias above M6 are placed at a cut pitch of 0.078 um (V6 and V7)
and 0.114 um (V8), since the default arrays break the cut spacing rules.
Signals use M2 to M7.

Scan chains
~~~~~~~~~~~

The floorplan stage swaps every flip-flop but those of the reset
synchronizers for its scan twin, with its scan enable on ``scan_en``. After
global placement the flow stitches 13 chains by location, each within one
clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 3
     - ``fe_clk0`` to ``fe_clk3``
   * - 4
     - ``cfg_clk``
   * - 5 to 12
     - ``core_clk``, split into eight chains of equal length

The flip-flops of a domain are ordered in 10 um bands from south to north,
alternately west to east and east to west, and a domain with several chains is
cut along that order. A synchronizer's first stage is put right in front of
its second stage, so it feeds nothing else and no chain ends on it. A lane
chain begins and ends on rising-edge flip-flops; its falling-edge flip-flops
follow the first one behind a lockup latch (``DLLx1``), which is transparent
while the clock is low, so every stage shifts exactly one bit a cycle. Every
flip-flop passes its inverted output to the next, so the chain inverts at each
flip-flop but not at the latch. The order is written to
``build/flow/scan_chains.txt`` for the scan shift simulation.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches about 13,100 SE pins. The enable is a constant in both
modes, so its delay does not matter, only its slew and capacitance, whose
limits are 0.32 ns and 23 fF at every pin. Left to ``repair_design``, the
net became a chain of about 200 large buffers (``BUFx16f`` and ``BUFx24``),
up to 20 deep, each driving 40 to 80 SE pins over up to 44 um. At
placement its worst slew read 166 ps, well inside the 10% margin of the
repair; routed on M2 and M3 its nets read on average 1.6 times their
placement figure, and route-08's worst reached 0.297 ns at FF. A rebuild of
the same commit, whose placement differed, read 0.333 ns on 17 pins and
failed sign-off.

The detailed placement stage therefore builds the enable's tree itself
(``flow/scan_enable.tcl``), before any repair. The loads below the port's
buffer are split in two at the median of the longer side of their bounding
box until each group has at most 32 pins within a half perimeter of 24 um;
each group gets a ``BUFx6f`` at its centre of gravity. The leaf buffers'
inputs are grouped the same way by at most 12 within 60 um (``BUFx8``), then
8 within 120 um and 8 at any distance (``BUFx12f``), until the port's buffer
drives one group. At placement the worst SE slew then reads 98 ps (on
route-08's placement). ``repair_design`` runs after the tree at every stage
that repairs, and the ECO repairs slew and capacitance on the extracted wires
with 15% of margin. ``make signoff`` reads the ECO's block at SS, TT and FF in
both modes (``flow/electrical.tcl``, one session each) and fails where a worst
slew or capacitance keeps less than 5% of its limit.

Clock trees and routing
-----------------------

The trees are built on the legalized placement, and routing follows on M2 to
M7 for signals and M4 to M7 for clocks. Every stage from the tree on loads the
slow and the fast Liberty, so that hold is repaired at both corners, and
writes its figures to ``build/flow/reports/STAGE.txt``.

Clock trees
~~~~~~~~~~~

``core_clk`` is one tree from its pin on the south edge, with a ``BUFx24``
root and ``BUFx12f`` buffers, both SLVT, and leaf clusters of at most 24
sinks within 20 um. Its wires are estimated with the resistance of M5, on
which the trunk runs, in place of the platform's average. The memory clock
pins are taken off the clock before the tree is built, because the tree
builder would give them a shallow tree of their own. Once the register tree
exists, each gets a buffer of its own, driven from the input of the leaf
buffer nearest its pin and placed 2.5 um from the macro edge, so that a memory
is clocked at the level of the flip-flops around it. A memory clock pin loads
25 fF, so hung directly on a leaf net it slowed that leaf and arrived 70 ps
after the flip-flops (route-01). The nine clock
gates hang on the trunk, and each gated branch gets its own tree behind its
gate, so a gate is clocked about 150 ps ahead of the flip-flops and its enable
path loses that time.

The tree builder left two flip-flops on trunk nets, which run between
buffers across the tree's region, and their clock pins saw 72 ps of slew at the
typical corner against 60 (route-03). After the tree every flip-flop found on
a net that also drives clock buffers gets a buffer of its own, driven from
that net like the leaf buffers there and placed beside it.

Each lane clock drives a small tree at the west edge that holds the write side
of its FIFO and the FIFO's ``wclk``. The lane's 34 capture flip-flops, whose
data come from the lane pins through one input buffer, are taken off the clock
before the tree is built and hang on a branch of their own: one ``BUFx12f``
driven from the clock pin's net and placed at their centre. Their clock then
passes one buffer, as their data does. On the lane's tree their clock came 50
to 67 ps after their data at the slow corner (route-03), against the 60 ps
that a lane allows; on their own branch the clock minus data read 9 to 17 ps
from the placement of route-03's netlist. The flip-flops behind them are
clocked about 50 ps later, which hold repair covers.
``cfg_clk`` enters on the north edge beside the register port, next to the
registers that it clocks.

After the tree the constraints are read again, because the port budgets count
from the mean clock arrival at the registers. Setup is then repaired on the
worst fifth of the failing endpoints. From the tree on, repair may also size
the scan flip-flops and change their threshold voltage, which the stages
before leave alone so that scan cells come only from the swap. The paths that
route-05 missed launch from LVT ``SDFHx1`` flip-flops with about 70 ps from
clock to output; on its routed block an SLVT ``SDFHx1`` at
``u_nco.pilot_adjust_valid`` took the worst path from -21.7 to -6.7 ps, and an
SLVT ``SDFHx4`` to +8.6 ps.

Useful skew follows on what setup repair left (``flow/useful_skew.tcl``).
Those paths launch late and capture early: on route-05 each was launched
about 45 ps after its capture clock, from a flip-flop on a leaf buffer that
drove over 20 sinks. Each launch flip-flop of a path below 5 ps gets a
``BUFx12f`` of its own, driven from the net ahead of its leaf buffer and
placed beside it, where the paths that it captures keep 35 ps; then each
capture flip-flop of a path still below 5 ps gets a ``BUFx2`` ahead of its
clock pin, where the paths that it launches keep 35 ps. Setup is repaired
again. Here every new clock net is estimated like the rest, and global and
detailed routing route it with the others. Hold is then repaired at both
corners with 10 ps of margin, and the cells are legalized again.

The table gives the trees at the slow corner after that repair, from the
placement and the clock check (``scripts/check_clocks.tcl``), which estimates
the wires with the platform's values. The figures from extracted wires will
replace them once the block routes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - 11,591
     - 642
     - 401.2
     - 70.4
   * - ``fe_clk0`` .. ``fe_clk3``
     - 122 each
     - 17 to 25
     - 81.5 to 107.2
     - 16.6 to 22.2
   * - ``cfg_clk``
     - 80
     - 14
     - 247.5
     - 22.1

With the clock wires on M5, the same tree reads 248 to 331 ps of insertion for
``core_clk`` (the earliest early arrival against the latest late one). The
``core_clk`` insertion therefore lies between 331 and 401 ps and may exceed
the 350 ps target. The table predates the lane capture branches. On the
extracted wires of route-05, ``core_clk`` reads 302.8 ps of insertion and
53.5 ps of skew, the lane clocks 83.7 to 93.4 ps and at most 47.4 ps, and
``cfg_clk`` 67.8 ps. Route-07, with the useful skew buffers, reads 326.6 ps
and 63.2 ps for ``core_clk``, 81.1 to 92.5 ps and at most 50.4 ps for the
lane clocks, and 67.8 ps for ``cfg_clk``.

Routing
~~~~~~~

Global routing keeps back 50% of M2, 35% of M3 and 20% of M4 to M7, so that
pin access has room on the lower layers. It is run once, then again after
each repair, and fails if any overflow is left. The ASAP7 technology LEF has
no antenna rules, so the antenna check has nothing to find. Detailed routing
stops after 30 iterations, and a run that still has violations then writes
``5_3_detail_route_failed.odb`` and fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ns)
     - Hold WNS, FF (ps)
     - Overflow
     - Cells
     - Time (s)
   * - Clock trees and repair
     - -88.7
     - -28.2
     - 5.6
     -
     - 118,812
     - 1,003
   * - Global routing and repair
     - -127.0
     - -61.7
     - 10.0
     - 0
     - 119,112
     - 1,097

The global route is 777 mm long and uses 41% of M2 and 45% of M3. Setup is
read from placement estimates after the tree and from the global routes after
routing, which accounts for most of the loss between the two rows.

The first detailed routing stopped after 976 s, 60% into its first iteration,
on 23 nets (DRT-0255) whose pins on the west edge of the two parameter tables
had no path out. At ``u_table1`` a VDD strap on M5 lies over the pin column
and a VSS strap beside it, and at ``u_table0`` a strap's stack of vias down to
the rails stands 3 um in front of the pins. The power grid must keep its M5
straps and their via stacks clear of each macro's pin edge before the block
can route.

Timing ECO
----------

The ECO stage (``flow/eco.tcl``) starts from the final database and its
extracted parasitics at both corners. It takes the fill out, then:

1. repairs slew and capacitance with 15% of margin, then setup by sizing
   and threshold voltage alone, scan flip-flops included, to 8 ps, then hold
   at both corners to 9 ps where setup keeps its 8 ps, and only what is then
   still below zero allowing setup misses. The ECO times a new net without wires, so
   buffers and clones that it added for setup read fast and came out slow
   once routed. For the same reason it changes no clock: on route-05 its
   buffers ahead of failing capture and launch flip-flops took the setup
   estimate from -21.7 to +0.4 ps, and routed it read -13.1 ps, with the
   launch at ``u_nco.pilot_adjust_valid`` still at 274.6 ps (275.2 before).
   Useful skew is the clock tree stage's;
2. legalizes with every unchanged cell locked, takes the wires off every net
   whose cells were added, resized or moved, routes those globally in
   incremental mode and writes ``eco/7_1_eco_place.odb``.

Detailed routing runs in a session of its own (``flow/eco_route.tcl``). It
takes every signal wire off and routes the whole block again along the guides,
about as long as the flow's own detailed routing. Routing only the changed
nets on route-05 stopped each time at a scan enable pin that the ECO had not
touched (DRT-1231, no access point), and, in the same session or a fresh one,
the router then kept 1,359 violations spread over the block, most of them
shorts and spacing on M2 and M3; the cause was not found. Should a pin still have no access
point, its net's wires are taken off, the database is written again and make
starts the router afresh, at most four times. The stage then fills, writes the
database before extraction, which drops the router's patches, extracts and
reports. It writes ``build/flow/eco/``, from which the GDS, the netlist and
the sign-off run are taken.

Margins
~~~~~~~

The routed block is to keep 3 ps of setup at SS and 3 ps of hold at FF, and
5% of every slew and capacitance limit at SS, TT and FF in both modes. The
margins cover the spread between two layouts of one commit: release 1.0,
rebuilt on a second machine, placed differently from route-08 because its
feed-through buffers came out of synthesis under other numbers, and ended 2 ps apart in setup
(+3.2 against +5.1 ps) and 3 ps in hold (+5.2 against +1.9 ps), with its
worst slew 36 ps higher (0.333 against 0.297 ns). The ECO's own estimate
moved by up to 4.1 ps of hold and 1.4 ps of setup once routed, so it repairs
to 8 ps of setup and 9 ps of hold: 3 ps of margin, the spread and that move.
A move can be larger: in route-09's first attempt one ECO round ended at
-0.1 ps of hold (estimate +9.0 ps) at a memory's write data input, whose net
the ECO's slew repair had split and whose new wires its estimate did not
have. Where the routed block keeps less than 3 ps of setup or hold, make
therefore runs a second round from the routed and extracted output
(``ECO_ROUNDS``, 2 by default); a block that still misses the margins after
the last round is reported, not failed, since sign-off judges 0 ps.

Hold repair at every stage keeps setup: it puts no buffer where it would take
the loads' setup slack below the margin (0 ps before the ECO, 8 ps in it).
Allowed to take setup, as up to release 1.0, it put hold buffers for scan
shift paths on drivers that setup-critical paths share (runs/route-09.rst
gives the cases).
