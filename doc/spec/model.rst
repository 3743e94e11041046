Trigger-chain model
===================

The model is a C++17 library (``libdsomodel.a``) that computes the four
trigger chains, the hold slots and the combiner exactly as the trigger chain
section defines them, plus a command-line program (``dsomodel``) that runs it
on files. It uses only the standard library and keeps no global mutable
state, so one testbench can run several ``dso::System`` objects side by side.
``make cmodel`` builds both into ``build/cmodel/``.

A ``dso::System`` is stepped once per trigger clock with the eight raw codes
and the valid flag of every channel. We keep the sample index as a 64-bit
value that wraps at 2^64 and the block index modulo 2^61. Times are held as
72-bit values in 1/256 sample (index and fraction), and every compare uses a
signed modular difference. A run that starts just below 2^24, 2^32 or 2^64
samples therefore gives the same records as one that starts at 0, with short
times taken modulo 2^32.

Programming interface
---------------------

The interface is declared in ``model/include/dso_model.h``.

.. list-table::
   :header-rows: 1

   * - Call
     - Use
   * - ``System(sequence_option)``
     - Builds the four chains. With ``sequence_option`` false (the default is true) the model is the image
       without the sequence option, where mode 7 acts as off as in release 1.0.
   * - ``post(event)``
     - Queues an entry of the event list. It is applied in the step of the block whose start index equals ``event.index``.
   * - ``write_table(channel, bank, polarity, raw, value)``
     - Writes one correction-table entry. The write takes effect at once.
   * - ``step(block, samples, valid)``
     - Runs one trigger clock. ``block`` must follow the previous call, modulo 2^61, or ``std::invalid_argument`` is thrown.
   * - ``edges``, ``bits``, ``symbols``, ``qualified``, ``triggers``
     - Records produced since the last ``clear_outputs()``, in order.
   * - ``counters(channel)``, ``armed()``
     - Current counters and armed flag.

A step produces its records at these points:

.. list-table::
   :header-rows: 1

   * - Record
     - Produced in the step of block
   * - edge, bit and symbol of data block ``b``
     - ``b + 1``, because the filter needs the first sample of ``b + 1``
   * - qualified event of data block ``b``
     - ``b + 30``, the decision
   * - accepted trigger
     - the release block

The match counter and the A match counter (``a_matches``) are advanced at the
decision of their data block, and the edge overflow and error counters in the
step of block ``b + 1``. The ``distance`` of a qualified event and of an
accepted trigger is the A-to-B distance in sequence mode and 0 in every other
mode. A testbench that compares
records with the RTL should compare them per data block, not per clock.

Command line
------------

::

    dsomodel --blocks FILE --events FILE --out FILE [--tables FILE] [--no-sequence-option]
    dsomodel --self-test

The program reads all inputs before it runs. On any malformed input it prints
the file, the line or record, and the fault, and exits with status 1. A bad
command line exits with status 2. ``--no-sequence-option`` runs the model of
an image without the sequence option.

``--self-test`` checks the 8b/10b tables and then runs a built-in four-channel
link from block 0 and from just below the carries of 2^24, 2^32 and 2^64
samples, once with the release 1.0 modes and once with channels 0 and 2 in
sequence mode (one with the time limit, one with the count limit). It fails
unless every run gives the same records and counters after re-basing, and
unless both sequence channels fire and win the first trigger. ``make
check-cmodel`` runs it.

Blocks file
^^^^^^^^^^^

The blocks file is binary, with one 48-byte record per trigger clock.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 7
     - block index, unsigned little-endian, below 2^61
   * - 8
     - valid mask, bit ``c`` for channel ``c``, bits 4 to 7 zero
   * - 9 to 15
     - zero
   * - 16 to 47
     - raw codes, eight per channel, channel 0 first and sample 0 of the block first

Each record must carry the index after that of the record before it, modulo
2^61.

Events file
^^^^^^^^^^^

The events file is text with one event per line in the form
``INDEX CHANNEL KIND FIELD VALUE``. Numbers are decimal or ``0x`` hex, and
``#`` starts a comment. ``INDEX`` is a sample index that must be a block start
inside the blocks file. Events of one block are applied in file order.

.. list-table::
   :header-rows: 1

   * - Kind
     - Channel
     - Field and value
   * - ``SET``
     - 0 to 3
     - a channel setting identifier (0x01 to 0x16, 0x20 to 0x3F) and its register value
   * - ``SET``
     - 4
     - 0x40 (pre), 0x41 (length) or 0x42 (sources)
   * - ``ARM``, ``FORCE``
     - 4
     - ignored, write 0
   * - ``INVALID``, ``VALID``
     - 0 to 3
     - ignored, write 0

The valid mask of the blocks file decides validity. Every change of a
channel's bit in the mask must have its ``INVALID`` or ``VALID`` line at that
block, and every such line must match a change, or the input is refused.

A value must fit its register. The signed fields (threshold and both taps)
also take a negative decimal value, which is stored as 16-bit two's
complement. These limits are checked beyond the register width:

.. list-table::
   :header-rows: 1

   * - Field
     - Accepted values
   * - period
     - 3 to 512 samples (0x300000 to 0x20000000)
   * - lock count
     - 1 to 15
   * - mode
     - 0 to 7, or 0 to 6 with ``--no-sequence-option``
   * - pattern length
     - 1 to 16
   * - A and B length (0x13, 0x14)
     - 1 to 8
   * - limit (0x16)
     - 1 to 2^28 - 1
   * - pre
     - 0 to 65536
   * - length
     - 1 to 65536

For example, this list sets a threshold of 128 codes and the pattern mode on
channel 0, a pre-trigger depth of 64 samples, and arms at sample 80::

    # index channel kind field value
    0   0 SET 0x05 2048
    0   0 SET 0x0D 1
    0   4 SET 0x40 64
    80  4 ARM 0 0

Tables file
^^^^^^^^^^^

The optional tables file has lines ``CHANNEL BANK POLARITY RAW VALUE`` (0 to
3, 0 to 1, 0 to 1 with 1 for rising, 0 to 255, 0 to 255). It is loaded
before the first block. Entries that are not written keep the identity.

Output file
^^^^^^^^^^^

The output is text with one record per line. Block numbers, slots and flags
are decimal. Short times are eight hex digits, trigger indices sixteen and
fractions two, all in lower case and without a prefix. Modes are the numbers
of ``dso::Mode``, and the forced source is 4.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``EDGE``
     - channel, block, slot, pos, polarity (1 rising), raw, corr, time
   * - ``BIT``
     - channel, block, slot, value, start, stop
   * - ``SYM``
     - channel, block, code (3 hex digits), K, data (2 hex digits), code error, disparity error, start, stop
   * - ``QUAL``
     - channel, data block, mode, index, fraction, held, distance
   * - ``TRIG``
     - release block, source, mode, index, fraction, distance
   * - ``COUNT``
     - channel, edge overflow, matches, dropped, code errors, disparity errors, A matches
   * - ``ARMED``
     - armed flag after the last block

Records are written as they are produced. Within one step, every channel's
``EDGE``, ``BIT``, ``SYM`` and ``QUAL`` lines come in that order, channel 0
first, and ``TRIG`` lines come last. The four ``COUNT`` lines and ``ARMED``
close the file. A short example from a 125 Mb/s link::

    EDGE 0 4 0 2 1 53 53 000021cb
    EDGE 0 4 1 6 0 53 53 000025cb
    BIT 0 4 0 1 000021cb 000025cb
    BIT 0 4 1 0 000025cb 000029cb
    SYM 0 29 305 1 bc 0 0 0000c9cb 0000f1cb
    QUAL 0 29 1 00000000000000f1 cb 0 0
    QUAL 3 21 6 00000000000000ac 42 1 0
    TRIG 53 3 6 00000000000000ac 42 0
    COUNT 0 0 23 0 0 0 0

The distance is decimal. A sequence trigger of channel 2 whose B ended 320
samples after its A reads::

    QUAL 2 120 7 00000000000003c2 7a 1 320
    TRIG 152 2 7 00000000000003c2 7a 320

Sequence mode
-------------

The model keeps one 16-entry compare history in every mode. In sequence mode
A is compared with its newest ``PA`` entries and B with its newest ``PB``, so
the clear at an apply of the mode, ``PA`` or ``PB`` is what keeps the model
equal to the RTL, whose halves of the history are apart. The window holds
``tA`` as a 72-bit time and ``k`` as a 64-bit count, and it is closed at the
first symbol after which no later symbol can meet the limit. Through the
library, a length ``PA`` or ``PB`` of 0 acts as 1 and one above 8 acts as 8,
as the pattern length does, and a limit keeps its 28 bits.

The sequence rules have unit tests of their own (``model/tests/test_sequence.cpp``,
run by ``make check-cmodel``) on short hand-built links at 125 Mb/s. Each case
sends A, some idle and B, reads A's and B's symbol ends from the model's own
symbol records, and checks the qualified events against them. Every limit is
tried at the limit and one step beyond: the time limit by a whole sample and,
with the falling edges moved 1/256 sample late through the correction table,
by 1/256 sample, and the count limit at ``Nc`` and ``Nc + 1``, also at 65,535
with the widest limit. The other cases cover B before A, a repeated A, a
symbol that completes both patterns, the ``PB`` gate, the holdoff, every
event that closes the window, the history clear, the A match counter and the
image without the option. ``make check-model-sequence-bad`` builds the same
tests against a model whose ``PB`` gate is one symbol short, so B may borrow
A's last symbol, and passes only if the gate cases fail.

Corner cases
------------

The rules that the model follows at the edges of the trigger chain section
(event order within a block, the filter flush, register widths, the hold slot
in its release clock, re-arming) are part of the specification, under
Ordering and corner cases in the trigger chain section.
