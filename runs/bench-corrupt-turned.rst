bench-corrupt-turned: a header found again behind a missed header, 1/8 symbol late
==================================================================================

The testbench's ``corrupt`` run sends one dwell of four frames: an 8PSK frame
with a broken SOF, a 16APSK frame, an 8PSK frame with a broken SOF and a
short QPSK frame. The two frames that must be decoded have their PLS fields
displaced at right angles to their modulation axis, the 16APSK field towards
-1 + j and the QPSK field towards 1 - j. The run now has a twin dwell with the
same symbols and the same timing against every clock, in which the QPSK field
is displaced towards -1 + j as well. The QPSK frame follows a header that is
missed in track, so the search must find it again on the live stream.

Before the fix
--------------

The code decodes correctly in both dwells, but the twin's QPSK header fails
the error vector limit on its SOF symbols (header symbols 26 to 89 are
displaced and not judged)::

   [11317.043 ns] ERROR: dwell 2 symbol 1657: error vector 0.255 over 0.200
   [11319.710 ns] ERROR: dwell 2 symbol 1658: error vector 0.238 over 0.200
   ...
   [11334.821 ns] ERROR: dwell 2 symbol 1681: error vector 0.365 over 0.200
   symbols 5112, values checked 4624, RMS error 0.0363, peak 0.3653 (unit symbol energy)
   BENCH FAIL: 12 errors

Symbol 1656 is the QPSK frame's first symbol, so the failures are header
symbols 1 to 25. No symbol after the header fails.

Cause
-----

Probes on the trial correlator (not part of the bench) show the search
deciding the QPSK header at the same trial position in both dwells, 11,754.88
samples for slot 0 of the cycle, with the header's last SOF symbol in slot 1.
The SOF magnitude of that symbol per branch (offsets 0, 2,099, 4,198 and
6,297 in 2^-12 sample) is:

.. list-table::
   :header-rows: 1

   * - Dwell
     - Branch 0
     - Branch 1
     - Branch 2
     - Branch 3
     - Plateau
     - Header position (sample)
   * - QPSK field towards 1 - j
     - 25
     - 50
     - 50
     - 50
     - 1 to 3
     - 11,706.705
   * - QPSK field towards -1 + j
     - 25
     - 49
     - 50
     - 50
     - 2 to 3
     - 11,706.961

The sent header starts at 11,706.71. Branch 1 samples the last SOF symbol
half a branch step early, where the pulse of header symbol 26 leaks in. With
the field towards -1 + j that symbol is displaced along the axis of the SOF
symbol's own modulation, so one differential of branch 1 turns a quarter and
its magnitude drops to 49. The plateau loses its first branch, and its middle
moves by half a branch step, T / 8 = 0.256 sample (1/8 symbol). The
reference model's ``search.branch_symbols`` and ``units.sof_magnitude`` give
exactly the same four magnitudes on the testbench's samples at these
positions, and the header position follows the specification's rule (the
middle of the first and last branch that reach the largest magnitude, less
25 symbols). The RTL is therefore correct.

The frame behind a missed header carries ``frame_restart`` and
``loop_clear``, exactly as a dwell's first frame. Its first symbols leave
with the search's timing error, and the loop's first correction reaches the
accumulator 27 cycles after the first symbol. With four trial phases the
plateau's edges are resolved to a branch step of T / 4, so one edge gives a
header position up to T / 8 off. At 1/8 symbol and roll-off 0.25 the
intersymbol interference of unit-energy symbols is 0.18 RMS and at most
0.41, and the pulse peak loses 0.026, so a limit of 0.2 cannot hold there.
The testbench already waits 180 symbols (``SETTLE_SYMBOLS``) at each dwell's
first header for that reason, but not at a frame found again within a dwell.

Fix
---

The testbench marks the first symbol of every frame that follows a missed
header in the same dwell, and the decision and error vector checks start 180
symbols after it, as they do after a dwell start. The checks of tags, code
and the lane of the first symbol stay. Only the ``corrupt`` run has such
frames, and it now judges 232 values fewer: 116 undisplaced symbols of each
QPSK frame. The other eleven runs are unchanged and pass.

.. list-table::
   :header-rows: 1

   * - ``corrupt`` run
     - Before
     - After
   * - Errors
     - 12
     - 0
   * - Values checked
     - 4,624
     - 4,392
   * - RMS error
     - 0.0363
     - 0.0328
   * - Peak error
     - 0.3653
     - 0.1023

The twin dwell replaces a run of its own, because the bench may hold twelve
runs and has twelve. It keeps the failing direction in every sign-off and
mutant run, and lengthens the ``corrupt`` run from 9.2 to 14.0 us of
simulated time.

After the fix, ``signoff run signoff/vychegda_str.toml --only bench`` passed
all 20 items in 175 s, build included, and ``--only design`` passed with the
twelve runs.

Not checked
-----------

The coverage, mutant and gate-level checks were not run after the change.
The symbols that a restart leaves unjudged are held to no figure of their
own. A header position more than T / 8 off, which two plateau edges moving
the same way would give, was not seen and is not covered.
