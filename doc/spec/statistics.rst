Generated links and statistics
==============================

The testbench and the statistics runs are fed by our own link generator,
``linkgen``. It builds an 8b/10b line for each of the four channels, passes it
through a model of the analogue front end and the ADC, and writes the sample
blocks together with the truth that the results are checked against. The
statistics programs drive the same generator in memory and run the blocks
through the model library, so the figures below come from the bit-exact model.

Link generator
--------------

Line
^^^^

The encoder is written from the code of Widmer and Franaszek as tabulated in
IEEE 802.3 clause 36, with the bit order ``abcdei fghj`` and ``a`` sent first.
A channel sends a stream of tokens (idle ordered sets, a programmed sequence,
random data bytes or literal symbols), repeated until the record is full, from
a chosen starting running disparity.

Bit boundary ``k`` is launched at ``link_start + k * UI`` plus jitter, where
the unit interval in samples is ``UI = 500e6 / (rate * (1 + ppm * 1e-6))``.
Random jitter is drawn for every boundary, and periodic jitter is a sine of
the given peak amplitude and frequency with a random phase. Boundaries are
kept at least 0.05 UI apart, so heavy jitter never reorders them. Before the
first bit the line rests at the level of that bit.

Faults are placed by symbol number:

.. list-table::
   :header-rows: 1

   * - Fault
     - What is sent
   * - ``code``
     - a word that is no code word, of the same weight as the correct one, with no comma and no run longer than four
   * - ``flip:N``
     - the correct word with N random bits inverted
   * - ``disparity``
     - the symbol in the other column. The transmitter then carries on from that column, so the line has exactly one disparity error. A symbol whose two columns are equal cannot be sent wrongly, so the fault moves on to the next symbol whose columns differ.
   * - ``high:N``, ``low:N``
     - N symbols of all ones or all zeros

In every case except ``disparity`` the transmitter keeps its own running
disparity, as if the correct word had been sent. Note that a code error of a
word with a different weight, a bit flip or a stuck symbol can therefore make
the receiver flag a disparity error on a later, correct symbol. The random
code errors of ``code_error_rate`` are of the ``code`` kind.

Front end and ADC
^^^^^^^^^^^^^^^^^

The front end is a Gaussian response with its -3 dB point at the bandwidth
``B``. Its standard deviation is ``sigma = sqrt(ln 2) / (2 pi B)``, which is
0.331 sample at 200 MHz. The response is taken without delay, so the output
is rendered analytically as the level before the window plus
``+-2 * Phi((t - t_k) / sigma)`` for every edge within ``8 sigma`` of ``t``,
with ``Phi`` the normal distribution function. The line swings from -1 to +1.

Sample ``n`` is taken at time ``n`` plus the sampling jitter, and its code is::

    code = clamp(floor(mid + offset_error + (1 + gain_error) * amplitude / 2 * v + noise + 0.5), 0, 255)

The defaults are ``mid = 127.5`` and ``amplitude = 200`` (codes 27.5 to
227.5), so the mid level sits exactly on the threshold 2040 of the identity
filter.

An ADC clock stop of ``length`` samples at sample ``s`` makes every block that
overlaps ``s`` to ``s + length + retrain - 1`` invalid, whether or not the
stop is block-aligned. The codes of an invalid block are written as zero. The
line time runs on through the stop, so the link is found again mid-stream.

Truth
^^^^^

The true crossing of every transition is where the front-end output passes
the ideal mid level, found by bisection on the analytic waveform. It ignores
the ADC errors, noise and sampling jitter. For an isolated edge it equals the
launch time, and in the CI cases it differs from the launch time by less than
1e-10 sample.

Files
^^^^^

``linkgen CASE PREFIX`` writes three files. Times in the truth file are
absolute sample indices with six decimals.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``PREFIX.blocks``
     - the model's blocks file
   * - ``PREFIX.events``
     - the model's events file: the initial settings and ``ARM`` at the first block, the case's own events, and an ``INVALID`` or ``VALID`` line at every change of a valid flag
   * - ``PREFIX.truth``
     - ``C`` lines (channel, rate, ppm and UI), ``E`` lines (channel, crossing, ``R`` or ``F``, launch time, bit number after the edge) and ``S`` lines (channel, symbol number, name, code as sent, transmitter column, start, end, fault or ``ok``)

The initial settings of every channel are the nominal period
``round(500e6 / rate * 2^20)``, which leaves out the rate offset as the host
would, and the threshold ``round(16 * mid)``, followed by the case's own
settings.

Case files
^^^^^^^^^^

A case file holds ``key = value`` lines, and ``#`` starts a comment. A channel
key without a prefix applies to every channel, and ``chN.key`` overrides it
for channel N. Unknown keys and bad values are refused with the line number.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``seed``, ``blocks``, ``start_block``
     - random seed, record length and first block index
   * - ``arm``
     - ``yes`` (default) arms at the first block
   * - ``event``
     - ``BLOCK CHANNEL SET FIELD VALUE``, ``BLOCK 4 ARM`` or ``BLOCK 4 FORCE``, with the block counted from the record start and the field by name (``threshold``, ``pat_value3``)
   * - ``sys.pre``, ``sys.length``, ``sys.sources``
     - system settings at the first block
   * - ``stream``
     - tokens ``idle``, ``seq``, ``random`` or a symbol, each with an optional ``*count``
   * - ``idle``, ``sequence``
     - symbol lists (default idle ``K28.5 D16.2``)
   * - ``repeat``
     - ``no`` sends idle after one pass of the stream
   * - ``rd``
     - starting running disparity, ``-`` or ``+``
   * - ``faults``
     - ``SYMBOL:KIND[:N]`` entries as in the table above
   * - ``code_error_rate``
     - probability of a code error per symbol
   * - ``rate``, ``ppm``, ``link_start``
     - bit rate (1 to 125 Mb/s), rate offset, first boundary in samples
   * - ``rj``, ``pj``, ``pj_freq``
     - random jitter (RMS, UI), periodic jitter (peak, UI) and its frequency (Hz)
   * - ``bandwidth``, ``mid``, ``amplitude``
     - front-end bandwidth (Hz), mid level and swing in codes
   * - ``gain_error``, ``offset_error``, ``noise``, ``sample_jitter``
     - ADC errors (fraction, codes), noise (RMS codes), sampling jitter (RMS samples)
   * - ``stop``, ``retrain``
     - ``SAMPLE:LENGTH`` clock stops, and the samples held invalid after each
   * - ``pattern``
     - up to 16 symbols, setting the pattern length, values and full masks
   * - ``pattern_a``, ``pattern_b``
     - up to 8 symbols each for sequence mode, setting ``seq_a_length`` or ``seq_b_length`` and the values and full masks of entries 0 to 7 or 8 to 15
   * - ``set.FIELD``
     - any channel setting by name

For example, this case sends idle and random data at 125 Mb/s with one code
error, and triggers on it::

    blocks = 3000
    rate = 125e6
    stream = idle*4 random*40
    faults = 60:code
    set.mode = code_err

The short CI cases are in ``tests/cases`` and the statistics cases in
``tests/cases/stats``. ``make gen-cases`` writes the files of every CI case
to ``build/gen/cases``.

Edge time error
---------------

We measure on clean 125 Mb/s random data, with each channel at a small rate
offset (-211 to +151 ppm) so that the crossings sweep every sub-sample phase.
The filter is the identity and the threshold is 2040, the mid level of the
waveform. Each edge of the model is paired with the nearest true crossing of
the same polarity, and an edge with no crossing within one sample is counted
as unmatched. The error is the model's edge time minus the true crossing. We
report its mean, its RMS about zero and its RMS about the mean, and compare
the RMS about zero with the target of 1/16 sample. At least 100,000 edges must
be matched and none left unmatched, or the run fails.

Code density and correction table
---------------------------------

The histogram counts the raw fractions of the same edges, separately for each
polarity. With ``N`` edges of a polarity, ``n = N / 256`` per bin is expected
on a random-phase link. Following the code-density test of the reference
dissertation (Development of Time-to-Digital Converter based on
Field-Programmable Gate Arrays, section 7.3.2.1), the nonlinearities in LSB
(1/256 sample) are::

    DNL_i = (n_i - n) / n
    INL_j = DNL_0 + ... + DNL_j

We report the largest ``|DNL|``, the largest ``|INL|`` and the standard
deviation of the INL over the 256 codes.

The correction maps each raw code to the centre of its bin in the cumulative
histogram. For each polarity, with ``n_k`` the count of raw code ``k``,
``C_k = n_0 + ... + n_(k-1)`` the count below it and ``N`` the total, the
table entry is computed in integers as::

    table[k] = min(255, floor((512 * C_k + 256 * n_k + N) / (2 * N)))

which is ``256 * (C_k + n_k / 2) / N`` rounded to the nearest integer, half
up. An empty histogram gives the identity. For example, with ``N = 1000``,
``C_k = 300`` and ``n_k = 10``, the entry is
``floor((153600 + 2560 + 1000) / 2000) = 78``. The host builds the table in
the same way, writes it to the bank that is not selected, and then selects
that bank with the bank setting. The statistics run pools the histogram of
its four channels, because they share one front-end model, and loads the same
table into every channel. It then measures again on the same link and on a
fresh link (other data and phases).

Note that a clean link gives a comb of empty bins, because the two codes
around each crossing take only a few values. With the threshold between two
codes, raw 0 and 255 never occur. After correction the per-bin DNL mostly
shows how wide each raw bin is, so the INL and the time error are the figures
to judge the table by.

Board calibration
-----------------

The image has no histogram counter, so the table of a board is made on the
host by ``calib`` from segments of a random-phase link. Any clean link whose
bit rate is not locked to the sample clock will do, for example 125 Mb/s
idle and random data from a free-running transmitter. The chain must have the
offset, gain, taps, threshold and hysteresis that it will trigger with,
because the table corrects the fraction of the filtered waveform.

``calib`` reads the segment files as the host reads them over Ethernet (see
Segment header) and runs each record through the model library as a run of
its own. It takes the whole blocks of the record, whose first sample index
is a multiple of 8, and leaves out the last one, because the filter needs the
sample after it. A channel's record is used up to its first invalid sample
and no further. The settings given with ``--set`` hold at the start of every
record, and the SET entries of the record's event list take effect at their
index, as in the chain. The raw fraction of every edge that the model passes
on is counted per channel and polarity. The three lookup slots of the edge
detector hold copies of the same table, so the histogram is not split by
slot. The table then follows from the histogram by the method of the
previous section, which is that of ``stats_timing``.

Every channel gets a table from its own histogram, because each ADC and
front end has its own nonlinearity. With ``--pool`` all channels share one
table from the sum of their histograms, as in the statistics run. A table is
refused with fewer than 10,000 edges of either polarity, which is about two
full-depth segments at 125 Mb/s. Note that the phase must also be swept
evenly. A link a few tens of ppm from the sample clock sweeps it only a few
times in one segment, so we take more segments rather than longer ones.

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``-o FILE``
     - the write file (below)
   * - ``--set [chN.]FIELD=VALUE``
     - ``offset``, ``gain``, ``tap0``, ``tap1``, ``threshold`` or ``hysteresis`` of every channel, or of channel N, as register values
   * - ``--bank B``
     - the free bank to load, 1 by default. The host finds the bank in use in APPLIED_BANK.
   * - ``--pool``
     - one table for all channels
   * - ``--channels LIST``
     - channels to calibrate, such as ``0,2`` (all four by default)
   * - ``--min-edges N``
     - the fewest edges of each polarity per table, 10,000 by default
   * - ``--load-only``
     - leaves out the bank select and the apply
   * - ``--histogram FILE``
     - also writes the counts, one line per raw code with the falling and rising counts of channels 0 to 3

Write file
^^^^^^^^^^

The write file is plain text that the host, or the top-level testbench,
replays over the register bus in file order. A line starting with ``#`` is a
comment. The first comments give the bank, the number of segments and the
``--set`` settings, and one before each channel its edge counts. Every other
line is ``write ADDRESS DATA``, with the word address as ``0x`` and four hex
digits and the data as ``0x`` and eight hex digits. For each calibrated
channel ``c`` in turn, with ``base = 0x1000 + 0x400 c``, the file holds:

.. list-table::
   :header-rows: 1

   * - Writes
     - Address
     - Data
   * - 1
     - ``base + 0x48`` (TABLE_ADDR)
     - ``bank << 9``
   * - 512
     - ``base + 0x49`` (TABLE_DATA)
     - the falling table for raw 0 to 255, then the rising table
   * - 1
     - ``base + 0x07`` (CORR_BANK)
     - ``bank``
   * - 1
     - ``base + 0x40`` (CONTROL)
     - 1, the apply

The TABLE_DATA writes rely on the increment of TABLE_ADDR. The apply also
sends every other field of the channel that was written and not yet applied,
so the host should replay the file with no settings pending. The new table
takes effect at the block of the apply. For channel 1 and bank 1 the file
starts::

    # channel 1: 15031 falling and 15032 rising edges
    write 0x1448 0x00000200
    write 0x1449 0x00000000

Generated segments
^^^^^^^^^^^^^^^^^^

As a stand-in for the records read over Ethernet, ``linkseg CASE PREFIX
[LENGTH]`` cuts the generator's record into consecutive segments of LENGTH
samples (65,536 by default) and writes them as ``PREFIX-000.seg`` and on. A
rest shorter than LENGTH is not written. Each header describes a forced
trigger in the middle of its record (``pre`` is half the length), with the
segment number as slot and generation 1. It holds the generator's events
inside the record window (see Files) and no symbols, and the channel status
follows the valid flags of the blocks.

``make check-calib`` makes one full-depth segment from each of the cases
``tests/cases/calib/check_*.case`` and builds the tables per channel and
pooled. ``calib_check`` then runs ``stats_timing``'s own histogram and table
code on the same cases, replays the write file through a model of the table
registers, and fails on any histogram bin or table entry that differs. The
links of ``check_d`` toggle from their first bit on, so the first block of its
record holds an edge on every channel. The check also plants three faults,
which must be caught: 4,000 samples of channel 1 zeroed in one segment, a
segment without its magic, and a copy of ``calib`` that skips the first block
of every record, which must make a histogram bin of every channel differ. ``make
calib-tb`` writes the tables per channel of the check cases to
``build/calib/tb/channels.writes`` for the top-level testbench, and ``make
calib-run`` calibrates on 16 segments of ``tests/cases/calib/board.case`` and
measures the trigger time error on fresh links with the tables.

Loop defaults
-------------

The loop is checked at 1, 10 and 125 Mb/s. Each run has two clean channels at
+300 and -300 ppm and two stressed channels at the same offsets, with 6 codes
RMS noise, 0.03 UI RMS random jitter, 0.1 UI peak periodic jitter at
1/1000 of the bit rate and a hysteresis of 160. Random data follows four idle
sets, and every gain pair in kp 2 to 5 and ki 8 to 14 (even) is run. The loop
counts as locked at the block of the first decoded symbol. After it, each bit
is compared with the true bit under the middle of its start and end times. A
bit whose true bit does not follow that of the bit before counts as a slip,
and a symbol that differs from the one sent or is flagged counts as a symbol
error. The run fails if the defaults (kp 3, ki 10) lose a bit or a symbol on
a clean channel.

The same runs decide the fraction of fine time (see Recovery loop and
slicer). A fraction is accepted when every gain pair that loses no bit, slip
or symbol with 20 bits still loses none, on all four channels.
