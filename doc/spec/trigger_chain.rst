Trigger chain
=============

Every channel has its own trigger chain in the 62.5 MHz trigger domain. Each
trigger clock the chain takes one block of eight samples. Block ``b`` holds the
samples with global sample index ``8b`` to ``8b + 7``. This section defines the
arithmetic of every step exactly, because the C++ model and the RTL must agree
to the bit. Where a value is said to be rounded, the rule is given. Arithmetic
shifts of signed values (written ``>>>``) round towards minus infinity.

Time formats
------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - sample index
     - 64 bits
     - global index of a sample, counted in the trigger domain, never wraps
   * - short time
     - 32 bits
     - ``{index[23:0], fraction[7:0]}``, a time in 1/256 sample, modular
   * - fine time
     - signed, 2^-14 sample
     - the recovery loop's time, kept relative to the start of the current block
   * - trigger time
     - 64 + 8 bits
     - sample index and 8-bit fraction of a trigger event

All times are exact values. The RTL keeps them in modular or block-relative
registers, but every width is chosen so that the result equals the exact value.
A short time is converted to fine time by shifting left 6 bits, and fine time
to short time by an arithmetic shift right of 6 bits (floor).

Validity and settings
---------------------

Every block carries a valid flag from the elastic buffer. A channel is invalid
from the block in which it goes invalid to the block before it is valid again.
An invalid block resets every stage of the chain to its start state when it
reaches that stage, and produces no edges, bits, symbols or events. The first
valid block after an invalid one starts a new run.

A setting change is applied at a block start ``s`` that the trigger domain
chooses. It applies to data block ``s`` and later in every stage, so every
stage switches when the first block of index ``s`` reaches it. A change of
offset, gain or either tap also makes block ``s`` invalid, which flushes the
filter. A change of the nominal period also sets the loop's period register to
the new value at block ``s``, unless the value written gives the same ``Tnom``
as the one held (see Recovery loop and slicer). All other changes keep the
stage state.

Correction and filter
---------------------

The raw code ``x`` is unsigned 8-bit. With the offset ``o`` (unsigned 8-bit) the
corrected code is ``d = x - o``, signed 9-bit.

The gain ``g`` is unsigned 16-bit with 14 fraction bits (``0x4000`` is 1.0).
The taps ``h0`` (centre) and ``h1`` (both sides) are signed 16-bit with 14
fraction bits. The gain is folded into the taps in the control domain::

    e_k = sat18((g * h_k + 2^13) >>> 14)

where ``sat18`` saturates to the signed 18-bit range. The filter has the fixed
length N = 3 and is centred on its output sample::

    y[n] = e0 * d[n] + e1 * (d[n-1] + d[n+1])
    f[n] = sat16((y[n] + 2^9) >>> 10)

``f`` is signed 16-bit with 4 fraction bits (Q12.4). Because the output is
labelled with the centre sample ``n``, the group delay (N - 1)/2 is already
removed and an edge time refers to the raw sample index. In the first sample
of a run ``d[n-1]`` is taken as ``d[n]``, and in the last sample of a run
(before an invalid block) ``d[n+1]`` is taken as ``d[n]``.

The filter needs the first sample of block ``b + 1`` to finish block ``b``, so
its output lags its input by at least one block. Because every change of
offset, gain or taps invalidates the block at which it applies, one output
sample never mixes two settings.

Edge detector
-------------

The detector has a threshold ``th`` (Q12.4, signed 16-bit) and a hysteresis
``hy`` (Q12.4, unsigned 16-bit). The levels ``th - hy`` and ``th + hy`` are
computed without saturation. Two arming flags, ``ar`` and ``af``, are carried
from sample to sample and across blocks. For the first sample ``n`` of a run
there is no edge, and the flags are set to ``ar = f[n] <= th - hy`` and
``af = f[n] >= th + hy``. For every later sample, in order::

    rise = ar and f[n-1] <  th and f[n] >= th
    fall = af and f[n-1] >= th and f[n] <  th
    ar'  = (ar and not rise) or f[n] <= th - hy
    af'  = (af and not fall) or f[n] >= th + hy

With ``hy = 0`` this is a plain crossing detector. With ``hy > 0`` an edge is
reported at the first crossing of ``th`` after the signal has been beyond
``th - hy`` (rising) or ``th + hy`` (falling), so noise smaller than ``hy``
around the threshold gives one edge.

An edge at sample ``n`` lies between ``n - 1`` and ``n``. Its raw position is
the interpolated distance back from ``n`` in 1/256 sample::

    rising:  num = f[n] - th,   den = f[n] - f[n-1]
    falling: num = th - f[n],   den = f[n-1] - f[n]
    raw = min(255, floor(256 * num / den))

The division is exact integer division (``num >= 0``, ``den > 0``). The
correction table then gives ``corr = table[bank][polarity][raw]`` (8 bits,
polarity 1 for rising) and the edge time is::

    time = 256 * n - corr            (short time)

The table has two banks of 2 x 256 entries. The identity table
(``table[b][p][k] = k``) is its content at configuration, and a reset of the
trigger domain keeps whatever the host has written since. The host writes only the bank that
is not selected, and selects a bank with a setting, so a table update takes
effect at a known block. The table is filled from a code-density histogram of
``raw`` on a random-phase link (see Statistics).

At most three edges per block are passed on, the first three in sample order,
in slots 0, 1 and 2, so the valid slots of a block always come first. Further
edges in the same block still update ``ar`` and ``af`` but are dropped, and
each is counted in the channel's edge overflow counter. Edges of block ``b``
have times in ``(8b - 1, 8b + 7]``.

Recovery loop and slicer
------------------------

The loop is a phase accumulator with a proportional-integral update from the
edge times. It holds:

* ``c``, the next bit centre in fine time relative to the current block start;
* ``T``, the bit period in fine time (unsigned);
* ``acq``, set once the loop has acquired;
* ``L``, the line state, which is the polarity of the last edge;
* the error sums ``E(b-1)``, ``E(b-2)``, ``E(b-3)``;
* the pending edge, the last edge after the last centre so far;
* the previous bit's end time and the run count (see below).

The host writes the nominal period ``P`` in 2^-20 sample (3 to 512 samples)
and the gains as shifts ``kp`` (0 to 15) and ``ki`` (0 to 31). The loop drops
the six bits of ``P`` below fine time, so its nominal period is
``Tnom = P >> 6``. ``Tmin = Tnom - (Tnom >> 6)`` and
``Tmax = Tnom + (Tnom >> 6)`` bound the period. At the start of a run
``T = Tnom``, ``acq = 0``, the error sums are zero and there is no pending
edge. The loop's period is read back in 2^-20 sample as ``T << 6``, so its
six low bits are zero.

Edge times enter the loop relative to the block start:
``t = (256 * pos - corr) << 6``. Let ``U = 8 * 2^14`` be one block.

**Acquisition.** In a block with ``acq = 0`` no bits are produced. If the block
has an edge, with ``t0`` the time of its first edge, the loop sets ``acq = 1``
and::

    c' = t0 + (T >>> 1) + j*T - U

for the smallest ``j`` in 0..3 that gives ``c' >= 0``. The last edge of the
block becomes the pending edge, and ``L`` its polarity. ``T`` is unchanged and
``E(b) = 0``.

**Centres.** In a block with ``acq = 1`` the centres are
``C_j = c + j*T`` for ``j = 0, 1, 2`` while ``C_j < U``; there are ``m`` of
them (0 to 3). ``C_m = c + m*T`` is the first centre beyond the block.

**Phase detector.** For each edge with time ``t``, ``k`` is the number of
centres ``C_j`` (``j < m``) with ``C_j <= t``. The error is the distance from
the bit boundary before centre ``C_k``::

    e = t - (C_k - (T >>> 1))

and ``E(b)`` is the sum of the errors of the block's edges (at most three).

**Update.** At the end of block ``b``, with ``E = E(b-3)``::

    c' = c + m*T - U + (E >>> kp),   then c' = 0 if c' < 0
    T' = min(Tmax, max(Tmin, T + (E >>> ki)))

So an edge in block ``b`` first changes the centres of block ``b + 4``. This is
the loop update latency, and the gains are chosen stable with it (see
Statistics for the defaults).

**Bits.** Each centre ``C_j`` of the block gives one bit. An edge belongs to the
first centre after it, so the edges with ``k = j`` belong to bit ``j``, and the
edges with ``k = m`` become the pending edge for the first bit of a later
block. The bit's own edge is the last edge that belongs to it, or the pending
edge for the first bit after it. The bit value is ``L XOR invert``, where ``L``
is the polarity of the last edge before ``C_j``.

**Bit times.** Every bit carries a start and an end time (absolute fine time,
reported as short time). With ``T`` the period of the block in which the
bit's centre lies::

    if the bit has its own edge at t_e:  run = 1,        end = t_e + T
    else if run_prev + 1 <= 5:           run = run_prev + 1, end = end_prev + T
    else:                                run = 6,        end = C_j + (T >>> 1)
    end = min(C_j + T, max(C_j, end))
    start = end_prev, or C_j - (T >>> 1) for the first bit after acquisition

The end of a bit is extrapolated from its last edge by whole periods, as long
as an edge lies within the last five bits. A bit with no edge in its last
five bits, which valid 8b/10b never has but a code error can, takes its end
from the slicer's own centre. The end is always kept within one period after
the centre, which bounds the decision delay (see Release).

The fraction of fine time sets the smallest step of both updates. Fourteen
bits is the fewest with which every gain pair of the loop statistics, up to
``ki = 14``, keeps the lock and bit-error figures it has with 20 bits. With
fewer bits a large ``ki`` gives an integral step that is mostly 0 or -1,
because ``>>>`` rounds down, and that pulls ``T`` towards ``Tmin``. Edge
times have only 8 fraction bits, and a step of ``T`` moves a bit end by less
than 1/256 sample over the five periods of a run.

Comma alignment
---------------

Bits enter the aligner in order. It keeps a position counter ``p`` (bit count
since the run started, modulo 10), the last 11 bits, a locked flag, the
alignment ``a``, a candidate alignment and a counter. A comma is the 7-bit
group ``0011111`` or ``1100000`` in the positions a to f of a code word. For
each bit:

1. If locked and ``p = (a + 9) mod 10``, the last ten bits form a symbol.
2. If the last seven bits are a comma, its start position is
   ``cp = (p - 6) mod 10``. When locked with ``cp = a``, the counter is
   cleared. Otherwise the counter is incremented if ``cp`` equals the
   candidate and the counter is non-zero, or else the candidate becomes
   ``cp`` and the counter 1. When the counter reaches the lock count (1 to 15),
   the aligner locks (or relocks) at the candidate, clears the counter, sets
   the decoder's running disparity to unknown and clears the compare history.
3. ``p`` advances.

At most one symbol completes in a block. The symbol's start time is the start
of its first bit and its end time the end of its last bit.

Decoder
-------

The decoder uses the standard 8b/10b code (the code of Widmer and Franaszek, as
tabulated in IEEE 802.3 clause 36) with the bit order ``abcdei fghj``, ``a``
first and in ``code[9]``. The valid control codes are K28.0 to K28.7, K23.7,
K27.7, K29.7 and K30.7. Running disparity ``rd`` is minus, plus or unknown;
it is unknown at the start of a run and after every lock.

* A code that is no encoding of any data or control value under either
  running disparity is a code error. Its data and K flag are zero. The next
  ``rd`` is plus if the code has more ones than zeros, minus if fewer, and
  unchanged otherwise.
* A code that is an encoding only under the other running disparity than
  ``rd`` (``rd`` known) is a disparity error. It decodes normally.
* Otherwise it decodes normally without error. With ``rd`` unknown, no
  disparity error is raised.

For a decoded code the next ``rd`` is the running disparity after encoding that
value in the column in which the code was found.

Compare and qualifier
---------------------

The compare history holds the last 16 symbols, each with its valid flag,
``{K, data}`` and code error flag. It is cleared at the start of a run and at
every lock. The pattern has a length ``P`` (1 to 16) and, for each entry ``i``,
a 9-bit value and mask. Entry 0 is the first transmitted symbol of the
pattern. With ``h[0]`` the newest symbol, the pattern matches when for every
``i < P`` the symbol ``h[P-1-i]`` is valid, has no code error, and
``({K, data} XOR value[i]) AND mask[i]`` is zero.

Each mode gives a candidate event with a trigger time:

.. list-table::
   :header-rows: 1

   * - Mode
     - Candidate
     - Trigger time
   * - pattern
     - each symbol at which the pattern matches
     - end of that symbol
   * - code error
     - each symbol with a code error
     - end of that symbol
   * - disparity error
     - each symbol with a disparity error
     - end of that symbol
   * - any error
     - each symbol with either error
     - end of that symbol
   * - edge
     - each edge whose polarity is enabled in the edge polarity setting
     - the edge time
   * - level
     - each edge of the selected polarity after which no edge follows for the level time ``W``
     - edge time + ``256 * W``
   * - sequence
     - each symbol at which B is a sequence candidate (below)
     - end of that symbol

A candidate's data block is the block in which the symbol's last bit centre,
the edge, or (level mode) the time ``t_e + 256 W`` lies, where block ``b`` owns
the times in ``(8b - 1, 8b + 7]``. A level candidate is cancelled by any edge,
of either polarity, with a time at or before ``t_e + 256 W``.

The holdoff ``H`` (samples, 24-bit) suppresses a candidate whose trigger time is
less than ``256 H`` after the trigger time of the channel's previous candidate
that was not suppressed. Every candidate that is not suppressed is a
qualified event. The match counter counts qualified events.

Sequence mode
-------------

Sequence mode (mode 7) is the option of release 1.1. A channel in this mode
triggers on pattern B when B ends within a time or symbol count after
pattern A. Entries 0 to 7 of the pattern registers hold A, with the length
``PA`` (1 to 8), and entries 8 to 15 hold B, with the length ``PB`` (1 to 8).
Entry 0 is the first transmitted symbol of A and entry 8 that of B. A
matches at a symbol when for every ``i < PA`` the symbol ``h[PA-1-i]`` is
valid, has no code error and ``({K, data} XOR value[i]) AND mask[i]`` is zero.
B matches in the same way with ``PB`` and the entries ``8 + i``. The pattern
length ``P`` is not used in this mode.

An A match opens the window with ``tA``, the end of A's last symbol (1/256
sample). We count ``k``, the symbols that enter the history after A's last
symbol, up to and including the current one. A B match at a symbol with end
``tB`` is a sequence candidate when all of these hold:

* the window is open;
* ``k >= PB``, so B began after A ended and never borrows a symbol of A;
* with the time limit, ``tB - tA <= 256 Wt``, where ``Wt`` is the limit in
  samples (1 to 2^28 - 1), so a B that ends exactly ``Wt`` samples after A
  fires and one that ends 1/256 sample later does not;
* with the count limit, ``k <= Nc``, where ``Nc`` is the limit in symbols.

The candidate's trigger time is ``tB`` and its data block is that of B's last
symbol, as in pattern mode. The window is defined on these trigger times
only. When A and B are decided does not matter, so a limit below the
decision latency works like any other.

On each symbol the qualifier works in this order:

1. B is tested against the window as it stood before the symbol.
2. A sequence candidate closes the window, whether or not the holdoff
   then suppresses it.
3. An A match opens the window again with this symbol's end as ``tA`` and
   ``k = 0``. The latest A always counts, also inside an open window.

So a symbol that completes both patterns can fire B for an earlier A and
then open a window of its own. Between symbols the window stays open until
one of these closes it:

* a sequence candidate;
* every clear of the compare history, which happens at the start of a run
  (this includes an invalid block) and at a lock, after the symbol of the
  locking bit has been compared;
* the apply of a sequence setting (below);
* the limit, once no later symbol can meet it. This changes no outcome,
  because a later B fails the limit test anyway, but it lets the hardware
  keep its window counter narrow.

Settings
^^^^^^^^

The sequence settings are the mode, ``PA``, ``PB``, the limit kind and the
limit. They reach the chain through the event list like every other setting.
At the block of an apply that carries a SET of any of them, the window closes
before that block's symbol is tested. If the same apply carries a SET of the
mode, ``PA`` or ``PB``, and the mode before or after the apply is 7, the
compare history is cleared before that block's symbol enters it, because
the hardware keeps the two halves of the history apart in this mode. A write
counts even when it repeats the value held. An apply of pattern values or
masks alone changes neither the window nor the history.

In count kind the limit is taken as ``Nc = min(limit, 65535)``. A count
limit below ``PB`` gives no candidate, since ``k`` can never be both at least
``PB`` and at most ``Nc``.

Events and counters
^^^^^^^^^^^^^^^^^^^

A sequence candidate passes the holdoff exactly like a pattern candidate and
restarts it when it is qualified. A qualified sequence event carries the
mode 7 and the A-to-B distance, ``floor(tB / 256) - floor(tA / 256)``, the
distance between the trigger indices of B and A in samples. It is at most
``Wt`` with the time limit, and below 2^29 with the count limit (65,535
symbols of at most 5,120 samples), so it fits 32 bits. The model gives the
distance with every qualified sequence event, while the hardware forms it
only for the accepted trigger, from the position of the last A match that it
keeps per channel. The channel counts every A match in its A match counter, at the
decision of the A symbol's data block, beside the match counter, which counts
qualified events as in every mode. When a sequence trigger is accepted, a
SEQUENCE entry with the distance follows its TRIGGER entry in the event list,
and the segment header carries the distance.

On an image without the option, mode 7 acts as off, as it did in release
1.0: no candidate, no A match, no effect on the history, and the capability
bit reads 0. The sequence registers still hold and list their values.

Release and combiner
--------------------

A qualified event from data block ``b`` is decided in the trigger clock in
which block ``b + 30`` enters the chain. This decision latency is fixed for
every mode and rate, and the RTL pads every path to it.

The trigger time is never earlier than the decision's data block allows: a
symbol end is at most one period after the last centre and at least at it, an
edge time and a level time lie in their block. So a qualified event from data
block ``b`` has a trigger index of at least ``8b - 1``, and it is released in
the clock in which the block containing index ``trigger index + L`` enters the
chain, with the release latency ``L = 256`` samples. Decision (block
``b + 30``) then always comes before release (block ``b + 31`` or later).

Each channel holds at most one event between decision and release. An event
is held only if the system is armed at its decision and the event's record
start ``trigger index - pre`` is at or after the arm index. While a channel
holds an event, its later events are dropped and counted, because the held
event is released first and either is accepted or is discarded with every
other held event. An invalid block that reaches the qualifier discards the
channel's held event.

In every clock the combiner takes the events released by the channels whose
source bit is enabled. The earliest trigger time (index, then fraction) wins,
and the lower channel number breaks a tie. If the system is armed, the winner
is accepted: the system disarms, every held event is discarded (also one
decided in the same clock), and the capture rings record the segment around
the trigger index. The armed flag that a clock uses is its value at the start
of that clock. A forced trigger
is requested by the host and takes effect at a block start ``f`` while armed;
its trigger time is ``max(f, arm index + pre)`` with fraction zero, it is
released like a channel event and loses a tie to every channel.

The displayed trigger point is the trigger time, which equals
``release index - L`` to the sample.

Ordering and corner cases
-------------------------

The rules below settle what the sections above leave open. The model and the
RTL follow them, and the testbench checks them where they are observable.

Events and settings
^^^^^^^^^^^^^^^^^^^

* The events of one block are applied in the order in which they were
  posted. An event whose index is not a block start is applied at the next
  block start. An event posted for a block that has already entered is
  applied in the next step, and one posted before the first step for an
  earlier block is applied in the first step.
* The model ignores the event kinds ``INVALID``, ``VALID``, ``TRIGGER``,
  ``RETRAIN`` and ``DROP``. Validity comes from the valid flags of ``step``.
  ``ARM`` and ``FORCE`` act on the system whatever their channel.
* Every ``SET`` of offset, gain or a tap makes its block invalid, even when
  it writes the value already held, because the RTL sees a write and not a
  change.
* Through the interface, a register value keeps only the width of its
  register. On an image without the sequence option a mode of 7 acts as
  off. A pattern length of 0 acts as 1 and one
  above 16 acts as 16, and a lock count of 0 acts as 1. The command line
  refuses such values.
* The record length belongs to the capture rings and changes no record of
  the model. The command line checks its range and the model ignores it.
* A correction-table write takes effect at once. The host must write only the
  bank that is not selected, so the moment does not matter.

Chain
^^^^^

* Only the three edges that are passed on in a block count for the loop,
  edge mode and the level detector. An overflow edge updates the arming flags
  and the overflow counter and nothing else.
* In acquisition, if no ``j`` in 0 to 3 gives ``c' >= 0``, ``c'`` is 0. This
  cannot happen with a nominal period of 3 samples or more.
* The RTL holds the period in 24 bits and each bit end as a 24-bit offset
  from its centre. It follows these rules up to a nominal period of about
  1,008 samples (``Tmax`` below 2^24), which covers the range of 3 to 512
  samples.
* The loop takes the low 11 bits of an edge's time within its block from the
  edge's stamp, so an edge record must carry the stamp that the edge detector
  forms.
* A bit slot that is not valid carries no defined value or times. The aligner
  reads only the valid slots, and only they are compared with the model.
* The first bit after acquisition always has its own edge, since the pending
  edge of the acquisition block belongs to it. The run count starts at 0.
* The aligner starts a run with an empty bit history. A comma is looked for
  only once seven bits of the run have entered, so the reset state never
  forms a false comma.
* A symbol that completes on a bit is decoded and compared before a lock on
  that same bit clears the running disparity and the compare history.
* With the running disparity unknown, a code that is found in both columns
  (neutral in both sub-blocks, such as D21.5 ``1010101010``) leaves it
  unknown. A code found in one column sets it as that column gives.

Qualifier
^^^^^^^^^

* The level detector follows the edges in every mode. It takes the level
  polarity and level time of the edge's block, and a candidate is emitted
  only if the mode of its data block is level. A level time of 0 makes every
  edge of the level polarity a candidate at its own time.
* Edge mode can give up to three qualified events from one data block, and
  level mode up to four (one pending from an earlier edge and one per edge of
  the block, with a level time under 8 samples). Each one gets a ``QUAL``
  record, is counted and restarts the holdoff. Only the first that passes the
  arming and record-start tests can be held, so the RTL passes all four to
  the combiner.
* The holdoff compares with the last qualified event of the last 2^24
  samples. An older one is forgotten, which is exact because the holdoff is
  below 2^24 samples.
* The holdoff state and pending level candidates are cleared at the start of
  a run and kept across a mode change.

Decision, release and combiner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The step of block ``g`` runs in this order:

  1. The system events of block ``g`` (``ARM``, ``FORCE``, system ``SET``).
  2. The chains finish data block ``g - 1``.
  3. For every channel, an invalid data block ``g - 30`` discards the held
     event, and then the qualified events of data block ``g - 30`` are
     decided.
  4. Releases of block ``g`` enter the combiner.

  So the armed flag and settings of a clock are those after its own events,
  and acceptance disarms from the next clock on.
* A decision sees the slot as the earlier decisions of the same clock left
  it. A held event that is released in this clock still fills the slot, so a
  new event decided in that clock is dropped.
* An event is held when the system is armed, its record start is at or after
  the arm index (``int64(index - arm) >= pre``), and the slot is empty. The
  dropped counter counts only events that pass the first two tests and find
  the slot full. The ``held`` flag is 0 for every other event.
* The source mask only gates the combiner. A channel whose source bit is
  clear still fills and drops its slot, and its released event is discarded.
* An arm while armed is ignored and not recorded (Trigger registers and the
  event list), so the list never holds an ``ARM`` while armed. The arm index
  stays that of the first arm, and the pre-trigger wait runs from it.
* ``FORCE`` is ignored while not armed or while a forced trigger is already
  held. The forced trigger is reported with source 4 and mode 0 (off).
