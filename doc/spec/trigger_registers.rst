Trigger registers and the event list
====================================

The trigger system and the four channels are set from the register bus in
the 50 MHz control domain. Register addresses are word addresses of the
16-bit bus. A write to a channel field goes into a register file in the
control domain and marks the field as written. Nothing reaches the chain
until the host writes the channel's apply bit. The apply then sends every
field written since the last apply, in field order, through one ordered
command FIFO to the trigger domain, followed by an apply marker. The trigger
domain takes the marker at a block start ``s``, tags that block, and writes
one SET entry per field into the event list with the index ``8s``. The apply
write is acknowledged once the marker is in the FIFO.

Commands take effect in the order in which they were acknowledged. After an
apply marker the trigger domain holds further commands for 34 trigger
clocks, until the tagged block has left the qualifier, so a correction-table
write or a second apply never changes settings that a stage has not copied
yet.

The gain is folded into the taps in the control domain during the apply
(see Correction and filter in the trigger chain section). The folded taps
travel as two internal fields (``0x50`` and ``0x51``) that are not written to
the event list, because the list already holds the gain and tap registers.

Channel registers
-----------------

Channel ``c`` occupies ``0x1000 + 0x400 c``. The offset of a setting equals
its identifier in the event list.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Width
     - Reset
     - Meaning
   * - 0x01
     - OFFSET
     - RW
     - 8
     - 0
     - offset code subtracted from the raw code
   * - 0x02
     - GAIN
     - RW
     - 16
     - 0x4000
     - unsigned, 14 fraction bits
   * - 0x03, 0x04
     - TAP0, TAP1
     - RW
     - 16
     - 0x4000, 0
     - centre and side taps, signed, 14 fraction bits
   * - 0x05
     - THRESHOLD
     - RW
     - 16
     - 0
     - signed Q12.4
   * - 0x06
     - HYSTERESIS
     - RW
     - 16
     - 0
     - unsigned Q12.4
   * - 0x07
     - CORR_BANK
     - RW
     - 1
     - 0
     - correction table bank in use
   * - 0x08
     - PERIOD
     - RW
     - 32
     - 0x00400000
     - nominal bit period, 2^-20 sample, 3 to 512 samples
   * - 0x09, 0x0A
     - KP, KI
     - RW
     - 4, 5
     - 3, 10
     - loop gains as right shifts
   * - 0x0B
     - INVERT
     - RW
     - 1
     - 0
     - invert the sliced bits
   * - 0x0C
     - LOCK_COUNT
     - RW
     - 4
     - 2
     - commas at one alignment before lock (1 to 15)
   * - 0x0D
     - MODE
     - RW
     - 3
     - 0
     - 0 off, 1 pattern, 2 code error, 3 disparity error, 4 any error, 5 edge, 6 level,
       7 sequence (option, otherwise off)
   * - 0x0E
     - EDGE_POL
     - RW
     - 2
     - 3
     - bit 0 rising, bit 1 falling
   * - 0x0F
     - LEVEL_TIME
     - RW
     - 20
     - 64
     - level mode time in samples
   * - 0x10
     - LEVEL_POL
     - RW
     - 1
     - 1
     - level mode polarity, 1 for high
   * - 0x11
     - HOLDOFF
     - RW
     - 24
     - 0
     - holdoff in samples
   * - 0x12
     - PAT_LENGTH
     - RW
     - 5
     - 1
     - pattern length, 1 to 16
   * - 0x13
     - SEQ_A_LENGTH
     - RW
     - 4
     - 1
     - length ``PA`` of pattern A in sequence mode, 1 to 8
   * - 0x14
     - SEQ_B_LENGTH
     - RW
     - 4
     - 1
     - length ``PB`` of pattern B in sequence mode, 1 to 8
   * - 0x15
     - SEQ_LIMIT_KIND
     - RW
     - 1
     - 0
     - 0 time limit, 1 count limit
   * - 0x16
     - SEQ_LIMIT
     - RW
     - 28
     - 1,024
     - time limit ``Wt`` in samples, or count limit ``Nc`` in symbols, 1 to 2^28 - 1
   * - 0x20 to 0x2F
     - PAT_VALUE
     - RW
     - 9
     - 0x1BC (K28.5)
     - pattern entry ``{K, data}``, entry 0 first transmitted
   * - 0x30 to 0x3F
     - PAT_MASK
     - RW
     - 9
     - 0x1FF
     - compare mask of each entry
   * - 0x40
     - CONTROL
     - W
     - 1
     - \-
     - bit 0 applies the written fields
   * - 0x41
     - STATUS
     - R
     - 4
     - \-
     - bit 0 fields written but not applied, bit 1 valid, bit 2 loop acquired, bit 3 aligner locked
   * - 0x42
     - APPLIED_BANK
     - R
     - 1
     - 0
     - correction bank as of the last apply or replay
   * - 0x48
     - TABLE_ADDR
     - RW
     - 10
     - 0
     - ``{bank, polarity, raw}``
   * - 0x49
     - TABLE_DATA
     - W
     - 8
     - \-
     - writes the entry and increments TABLE_ADDR
   * - 0x50
     - EDGE_OVERFLOW
     - R
     - 32
     - 0
     - edges dropped beyond three per block
   * - 0x51
     - MATCHES
     - R
     - 32
     - 0
     - qualified events
   * - 0x52
     - DROPPED
     - R
     - 32
     - 0
     - qualified events not held because the slot was taken
   * - 0x53, 0x54
     - CODE_ERRORS, DISP_ERRORS
     - R
     - 32
     - 0
     - decoded symbols with each error
   * - 0x55
     - LOOP_PERIOD
     - R
     - 32
     - \-
     - the loop's current period
   * - 0x56
     - A_MATCHES
     - R
     - 32
     - 0
     - matches of pattern A in sequence mode

The channel fields (0x01 to 0x3F) take their Reset values at configuration
only, because a control reset keeps them (Replay after a trigger reset). The
other registers return to their Reset values with every control reset.

A write of TABLE_DATA to the bank in use is refused as if the entry were
not there (below), and TABLE_ADDR does not step. A TABLE_DATA write is
answered once the trigger domain has taken its command, and a taken write
reaches the table also when a reset of the trigger domain follows at once.
The command is pushed only behind an empty command FIFO, so the write waits
for the commands ahead of it (an apply keeps the trigger side busy for up to
about 2 us) and then for its own, at most 100 control clocks each. A reset
that empties the FIFO before the write is taken refuses it with
``0xE0000002``, and a wait that runs out refuses it with ``0xE0000003``. In
both cases TABLE_ADDR does not step, so the host repeats the write. A write
refused while its command was already on its way may still reach the table,
and its repeat then writes the same entry again. The tables keep their
contents through a reset of the trigger domain. A counter read names its
counter with the request and takes a snapshot of that counter alone in the
trigger domain through a request and acknowledge handshake, so the bus
stalls for a few clocks. The counters wrap at 2^32 and are cleared by a
reset of the trigger domain. The handshake keeps its state through a reset
of either side, so a read that meets a trigger reset returns its own
counter, counted before the reset or cleared by it.

PERIOD takes ``0x00300000`` to ``0x20000000``, the nominal periods of 3 to
512 samples that the recovery loop supports. A value outside that range is
refused with the error code ``0xE0000009``, and the register, its written
flag and the chain keep what they had. PRE and LENGTH refuse a value outside
their range with the same code, and so do SEQ_A_LENGTH and SEQ_B_LENGTH
outside 1 to 8 and SEQ_LIMIT outside 1 to 2^28 - 1. Every range test takes
the whole written word, so a value with bits set above the register's width
is refused and never cut to the width (a PRE of 0x20000 is refused like
one of 65,537).

The sequence registers are written and applied like every other field and
carry their offsets as setting identifiers. An apply that
carries one of them, or the mode, closes a sequence window that is open at
its block, as the trigger chain section describes under Sequence mode. A
host that changes the limit in the middle of a burst therefore loses at most
the window open at that moment.

Replay after a trigger reset
----------------------------

A reset of the trigger domain returns every chain to its reset settings,
while the register file in the control domain keeps the host's values. When
the trigger domain leaves the reset, the register path therefore sends the
settings again by itself, so the chains use what the registers show. First
come PRE, LENGTH and SOURCES, each only if it differs from its reset value.
Then each channel in turn sends every field that the host has written since
power-up, in field order, the folded taps if the gain or a tap was among
them, and an apply marker. The trigger domain handles this like any apply,
so the event list receives the SET entries and the apply flushes the filter
when the offset, gain or taps were sent. A field that was written but not
yet applied is sent too and is no longer marked as written, while a field
that the host writes during the replay stays marked. A channel whose
fields were never written sends nothing, because its chain already holds the
reset values.

The replay also follows a control reset, which resets the trigger domain
with it. The channel register file keeps its values and its record of the
written fields through a control reset, so after an oscillator stop the
channel registers read what was written before it and the replay sends
those fields again. PRE, LENGTH and SOURCES return to their reset values
and are not sent. A replayed CORR_BANK also sets APPLIED_BANK, so the
TABLE_DATA refusal and every later apply follow the bank that the chain
uses.

The replay proceeds one field at a time between bus transfers, and a
transfer that arrives meanwhile is answered first, so the register slave is
ready again in the first clock after the reset. The fields of one channel
form a group that only that channel's marker may close. If the host applies
a channel while a group is open, the register path first sends the open
group's marker, and the replay continues with a new group after the host's
apply. A reset of the trigger domain during a replay starts the replay
again. The replay looks at each of the 63 field offsets of a channel in
three control clocks, so it takes about 770 control clocks (15 µs) and more
when the command FIFO is full. The register path's testbench
(``tb_trig_regs``) measured 763 clocks with no field written. With every field of every channel written it
adds 219 entries to the event list, which the same testbench counts.

System registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0100
     - TRIG_CONTROL
     - W
     - \-
     - bit 0 arms, bit 1 forces a trigger. A write with both bits set is an
       arm alone.
   * - 0x0101
     - TRIG_STATUS
     - R
     - 0
     - bit 1 armed, bit 2 a trigger was accepted since the control reset (a
       reset of the trigger domain leaves it set), bit 3 event list overflow,
       bit 4 a re-arm of the drain was refused (below)
   * - 0x0102
     - PRE
     - RW
     - 32,768
     - pre-trigger samples, 0 to 65,536
   * - 0x0103
     - LENGTH
     - RW
     - 65,536
     - record length in samples, 1 to 65,536
   * - 0x0104
     - SOURCES
     - RW
     - 0xF
     - enabled source channels
   * - 0x0108 to 0x010A
     - TRIGGER
     - R
     - 0
     - last accepted trigger: index low, index high, ``{frac, source, mode}``.
       The third word holds frac in bits 15:8, source in 6:4 and mode in 2:0,
       the other bits zero. A reset of the trigger domain leaves it
       unchanged until the next acceptance, so its index can lie before
       the reset, which restarts the sample index.
   * - 0x0110
     - EVENT_STATUS
     - R
     - 0
     - bit 0 an entry is available, bit 1 overflow
   * - 0x0111 to 0x0114
     - EVENT_HEAD
     - R
     - \-
     - oldest entry: index low, index high, ``{channel, kind, field}``, value.
       The third word holds channel in bits 26:24, kind in 20:16 and field in
       7:0, the other bits zero.
   * - 0x0115
     - EVENT_POP
     - W
     - \-
     - removes the oldest entry

PRE, LENGTH and SOURCES reach the trigger domain at once and are recorded as
SET entries of channel 4. Like an apply marker, an ARM, a FORCE and a system
SET take effect at a block start ``s``, the first block that enters the chain
after the trigger domain has taken the command, and their entries carry the
index ``8s``. The record-start test of a decision uses the PRE of its clock,
and the record window uses the PRE and LENGTH of the clock of the acceptance.
A force while not armed is ignored and not recorded.

An arm, from TRIG_CONTROL or from the drain's re-arm, is ignored and not
recorded in three cases:

* while the system is armed;
* while ``drain_ready`` is low (below);
* from the acceptance of a trigger until the drain has taken its record,
  that is while the record is still being written, or is frozen and not yet
  taken by the drain.

So an arm never cancels a record, and every accepted trigger gives a
segment or a dropped record (DROPPED of the segment registers), unless a
reset of the trigger domain ends its record before the freeze. A host learns
from the ARM entry in the event list whether its arm was taken.

Refused transfers
-----------------

The slave covers 0x0100 to 0x1FFF. Every address there that the two tables
above do not list holds no register, and this includes 0x0200 to 0x0FFF and
the channel offsets 0x17 to 0x1F, 0x43 to 0x47, 0x4A to 0x4F and 0x57 to
0x3FF. A read of a write-only register (access W) answers zero. The other
transfers below are answered with ``err`` and leave every register and the
command stream as they were.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Code
   * - an address that holds no register, read or write
     - ``0xE0000004``
   * - a TABLE_DATA write while TABLE_ADDR points into the bank in use
     - ``0xE0000004``
   * - a write of a read-only register (access R)
     - ``0xE0000005``
   * - a PERIOD, PRE, LENGTH, SEQ_A_LENGTH, SEQ_B_LENGTH or SEQ_LIMIT value outside its range
     - ``0xE0000009``
   * - a transfer that the slave takes while the trigger domain is in reset
     - ``0xE0000002``
   * - a TABLE_DATA write whose command a reset of the trigger domain removes before it is taken
     - ``0xE0000002``
   * - a TABLE_DATA write that waits more than 100 clocks for the commands ahead of it, or for its own
     - ``0xE0000003``
   * - a counter read whose snapshot is not answered within 255 clocks
     - ``0xE0000003``

Event list
----------

Every change that reaches a trigger chain, and every state change of the
trigger system, is written to the event list with the sample index at which
it took effect. The host reads the list, the segment header carries the
entries of its record, and the bit-exact model takes the same list as input.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Channel
     - Field
     - Value
   * - SET
     - 1
     - 0 to 3, or 4 for PRE, LENGTH, SOURCES
     - setting identifier
     - register value
   * - INVALID
     - 2
     - channel
     - 0
     - 0
   * - VALID
     - 3
     - channel
     - 0
     - 0
   * - ARM
     - 4
     - 4
     - 0
     - 0
   * - FORCE
     - 5
     - 4
     - 0
     - 0
   * - TRIGGER
     - 6
     - source (4 for forced)
     - fraction
     - ``mode << 4 | source``, index is the trigger index
   * - RETRAIN
     - 7
     - channel
     - 0
     - 0
   * - DROP
     - 8
     - 4
     - 0
     - entries lost since the last DROP
   * - SEQUENCE
     - 9
     - source
     - 0
     - A-to-B distance in samples, index is the trigger index

A SEQUENCE entry with the same index is written after the TRIGGER entry of
every accepted sequence trigger. A VALID, INVALID, RETRAIN or replayed SET
entry that is pending at that moment can come between them. INVALID and VALID follow the valid flag of the blocks that enter the chain,
which includes the block that an apply of the offset, gain or taps makes
invalid. Entries are written in the order in which they arise, which is not
strictly the order of their indices, so a reader sorts them. The list holds
512 entries. When it is full, entries are lost, counted, and reported by a
DROP entry once there is room, which carries the count as it stands when the
DROP entry is written. A DROP entry that meets a list just filled again is
lost itself, and the next one carries its count and one more. A full list holds up nothing else: commands, applies
and re-arms are taken as usual and their entries still reach the event copy
of the segment drain.

A reset of the trigger domain empties the list and clears its overflow flag.
The entries lost with it are not counted, and no DROP entry follows.

Trigger record for the segment drain
------------------------------------

The segment drain in the system domain reads the rings, the symbol records,
a copy of the event list and the record of the accepted trigger. All of them
stay unchanged from the moment ``ring_frozen`` rises until the next arm, so
the drain reads them without a handshake. A reset of the trigger domain does
not end that time. Once every ring shows frozen, ``ring_frozen``, the trigger
fields, the matched symbols, the flags and the pointers of the symbol records
and of the event copy keep their values through the reset, because the drain
copies the record only when it has a slot, which may be long after the
freeze (after a release in stop mode, or after the manager's second search
in overwrite mode). The record therefore gives its segment, or its dropped
record, whether the reset comes before or after the drain takes it. A reset
that comes before the freeze ends the record instead. After a reset the
rings, symbol records and event copy are not written until the first arm.

The drain signals ``drain_ready`` while it can take a record. A change of
the ``rearm`` toggle is an arm with its ARM entry, and it is ignored under
the same rules as an arm from TRIG_CONTROL (System registers). The
toggle passes one synchronizer flop more than the ready level, so a toggle
sent together with the rising ready is taken.

A toggle that the trigger domain sees while it is in reset or in any of the
first four clocks after it, and one that still waits for the command slot
when a reset comes, is refused. It arms nothing and writes no ARM entry, and it sets
TRIG_STATUS bit 4. The bit stays set until the host writes TRIG_CONTROL with
bit 0 set, whether or not that arm is taken, so a host that finds it set
arms again. The refusal reaches the control domain through a toggle of its
own that no reset clears, so a reset of the trigger domain cannot hide it.

The event copy holds the last 256 entries sent to the event list since the
arm, in the order they were sent. It starts empty at every arm and stops
when the rings freeze or the trigger domain is reset. It takes every entry, also one that the full list
drops, so a record's ARM, SET and TRIGGER entries reach the drain whatever
the host does with the list.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``seg_trigger_*``
     - index, fraction, source and mode of the accepted trigger, as in TRIGGER
   * - ``seg_pre``, ``seg_length``
     - PRE and LENGTH that the combiner used for the record
   * - ``seg_pattern_length``
     - matched symbols in ``seg_matched``: the pattern length in pattern
       mode, ``PB`` in sequence mode, 1 in the three error modes, 0 for edge,
       level and forced triggers
   * - ``seg_distance``
     - the A-to-B distance of a sequence trigger, 0 for every other mode
   * - ``seg_matched``
     - the symbols of the source channel that end with the trigger symbol,
       first transmitted first, each ``{code_err, disp_err, K, data}``, and
       zero beyond ``seg_pattern_length``
   * - ``seg_flags[c]``
     - bit 2 channel ``c`` retrained during the record, bit 1 its loop
       acquired and bit 0 its aligner locked when the trigger was accepted

In pattern mode the matched symbols are those that the qualifier compared,
and in sequence mode those of pattern B,
so every masked bit equals the pattern. In an error mode the one symbol is
the symbol with the error. Every symbol that enters a qualifier is also
written into a 64-entry ring of its channel (a block RAM read one clock
ahead of the copy), and a held event keeps the position of its trigger
symbol. After the acceptance the source channel's
symbols are copied out of that ring, one per clock, and ``ring_frozen`` is
shown high only once the copy is complete, 18 clocks after the acceptance.
A held event waits at most about 70 clocks for its release and a new symbol
comes at most every third clock, so the ring still holds the symbols when
they are copied.

A retrain counts for the record when its RETRAIN entry lies between the
record start and the record end. The last retrain before the acceptance
counts if it is not older than the record start, so for a record that ends
before the trigger, a retrain after the record end and before the
acceptance also sets the flag. A retrain after the acceptance counts up to
the record end.
